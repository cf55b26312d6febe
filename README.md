# RSCH

RSCH is the NVMe read-data return scheduler of a PCIe Gen5 x4 SSD controller. It takes flash read
data from the buffer manager on its west edge as 256-bit beats, stages it in eight SRAM banks, and
returns it to the host on its east edge as PCIe memory-write TLPs, split at 4 KB boundaries and
realigned by dword, each command followed by its 16-byte NVMe completion entry. Submission queues
are served by weighted round robin under posted-credit and completion-queue gating. It is one flat
ASAP7 block at 900 MHz with 21 SRAM macros, scan and memory BIST.

![Placed block](runs/rsch_place.png)

The picture shows the placed block (cell density), macro rows on the north and south edges and
the data flow from west to east in the centre band.

**Status: not signed off.** The design is synthesised, placed with its scan chains stitched, and
taken through the clock tree and global routing in a trial. Detailed routing, GDS and a full
`signoff run` have not been done yet, so every sign-off check beyond function and constraints is
still open, and every timing figure below is an estimate without extracted parasitics.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained rate | at most 146 cycles per 4 KB read | 145 | bench `workload`, commit 5a5d850 |
| last beat in to header out | at most 13 cycles | 12 | bench `latency`, commit 5a5d850 |
| main clock, setup at SS with 5% OCV | 1.111 ns, slack at least 0 | 0 violations after placement with scan chains (ideal clocks, placement parasitics: an estimate) | runs/README.rst run 10, commit 4581db0 |
| setup and hold after the clock tree, at SS and FF | slack at least 0 | setup +16.6 / +275.5 ps, hold +34.1 / +13.9 ps at global route (estimates, on an unstitched placement) | runs/cts_grt.rst, run 9 |
| size | about 50,000 cells | 55,897 cells at `NUM_SQ` = 16, the nearest legal value | runs/sizing.rst, commit 5a5d850 |
| outline | about 1.6:1 at 50% starting utilisation | core 295.2 x 182.5 um (1.617:1), 50.0% | runs/placement.rst, commit 5a5d850 |
| macros | 21 | 21 | runs/placement.rst |
| BIST | every macro in at most 6,000 cycles, at most 10 active, a fail flag per macro | 3,848 cycles, 10 active at most, each of the 21 flags seen alone on an injected fault (RTL) | bench `mbist`, commit ac5ef26 |
| scan | 16 chains within 2%, port registers included | 16 chains of 660 and 661 flops (0.15%), all 10,566 flops; shift simulation passes on the placed netlist | `make ci-place`, `make scan-shift-sim`, commit 4581db0 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | `make own-checks`, runs/cts_grt.rst |
| hold buffers | under 10% of cell area | 3.18% (4,291 buffers) after the clock tree and global route | runs/cts_grt.rst, run 9 |
| global route | no overflow | 0 overflow on every layer | runs/cts_grt.rst, run 9 |
| static IR drop | at most 3% per rail at SS | not run | |
| coverage | 90% of lines and branches | 99.6% and 99.6% | `signoff --only coverage`, commit ac5ef26 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants`, commit ac5ef26 |

## Using it

The tools are those installed on the machine: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, and the project's sign-off command `signoff`, which judges every check of the block.
Nothing in this repository copies or wraps its checks. `rumur` (Debian package) is needed only for
`make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and check tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement with the floorplan and scan check, the own checks, and `signoff run --early` on the placed database |
| `make synth` | synthesis to `build/rsch/synth/rsch.v` |
| `make place` | floorplan, power grid, placement and scan stitching to `build/rsch/3_place.odb` |
| `make cts`, `make grt` | clock tree and global routing to `4_cts.odb` and `5_1_grt.odb` |
| `make route`, `make fill`, `make final` | detailed routing, fill and the final database with its netlist, abstract and per-corner SPEF |
| `make gds` | the GDS, streamed by KLayout with the kit's layer map |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` in all four modes and the own scripts below |
| `make own-checks` | BIST schedule, SLVT share, hold-buffer area, outline, floorplan and scan chains on the latest stage |
| `make scan-shift-sim` | a shift through all 16 chains of the stage's netlist |
| `make x-reset-sim` | a four-state Icarus simulation of the stage's netlist, in which no control output may be unknown after reset |
| `make model` | the two Murphi models (outside CI) |
| `make test` | the reference model's tests |

A flow stage reruns only when the content of its inputs changes. `build/` may be a link to a
cache folder; a clean checkout rebuilds everything into it.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the behavioural models of the four macro types |
| `tb/` | the self-checking top-level testbench (12 runs) |
| `model/` | the transaction-level reference model and the Murphi models |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, and for the physical flow |
| `flow/` | synthesis script and the Tcl flow library with the block's stage scripts |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | the floorplan and scan check, the own target checks and the scan shift simulation |
| `doc/` | specification (`plan.rst`), interface, design review, models |
| `runs/` | run records and the table of runs |
| `tests/` | model and check tests; `tests/cases/` holds their inputs |

## Open items

- Detailed routing, GDS and the full sign-off run in all four modes.
- The clock-tree trial ran on a placement before scan stitching; it has to be repeated on the
  stitched placement. In capture and BIST modes `rst_n` misses its 1.111 ns bound by about 150 ps
  there (reset fan-out), and shift mode has not been timed.
- `make signoff` (the full rebuild to GDS with the sign-off run) does not exist yet.
- The placer leaves the east end of the centre band sparse; the TLP builder's datapath is not yet
  held near the east port.
- Mutant 8 (redundant writes to bank 7 that beat 7 always overwrites under the 512-byte length
  contract) survives; it is not visible at the ports within the contracts.
