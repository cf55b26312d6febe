# RSCH

RSCH is the NVMe read-data return scheduler of a PCIe Gen5 x4 SSD controller. It takes flash read
data from the buffer manager on its west edge as 256-bit beats, stages it in eight SRAM banks, and
returns it to the host on its east edge as PCIe memory-write TLPs, split at 4 KB boundaries and
realigned by dword, each command followed by its 16-byte NVMe completion entry. Submission queues
are served by weighted round robin under posted-credit and completion-queue gating. It is one flat
ASAP7 block at 900 MHz with 21 SRAM macros, scan and memory BIST.

![Routed block](runs/rsch_route.png)

The picture shows the routed block without its supply grid: macro rows on the north and south
edges and the data flow from west to east in the centre band.

**Status: not signed off.** The full design has been taken from RTL to a routed, filled GDS by
`make signoff`, and one complete `signoff run` in all four modes gave SIGNOFF FAIL: 23 checks
pass and 5 fail (slack, electrical, IR drop, one routing marker, and the RTL comparison).
Every miss stands in `signoff/pending` with its figure, and runs/full_pass.rst gives the causes.
That run reran every stage from synthesis, but in a build folder that held earlier stages, so a
rebuild from a clean checkout to GDS is still to be done. The RTL is frozen at commit 8ab895e.

## Targets and results

Figures are from the sign-off run of runs/full_pass.rst (run 15), unless a row says otherwise.
Macro timing rests on typical-only views, so every path through a macro is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate | at most 146 cycles per 4 KB read | 145 | bench `workload`, sign-off run 15 |
| last beat in to header out | at most 13 cycles | 12 | bench `latency`, sign-off run 15 |
| setup, all modes at SS, TT and FF | slack at least 0 | -28 ps func and capture, -239 ps BIST, at SS; met at TT and FF and in shift | run 15 |
| hold, all modes and corners | slack at least 0 | +3.6 ps worst (FF) | run 15 |
| size | about 50,000 cells | 50,194 logic cells at `NUM_SQ` = 16, the nearest legal value (55,844 with buffers and ties) | run 15 |
| outline at RTL freeze | about 1.6:1 at 50% starting utilisation | die 301.86 x 189.00 um, core 295.38 x 182.52 um (53,913 um2, 1.618:1), 50.0% at start, 54.9% routed | run 15 |
| macros | 21 | 21 | run 15 |
| static IR drop | at most 3% per rail at SS | 3.41% VDD, 3.16% VSS (miss) | run 15 |
| power at SS | not limited | 145.2 mW, 123.9 mW of it in the macros | run 15 |
| DRC, LVS | no class beyond a stock block's | DRC 0, LVS clean; 1 router marker (miss) | run 15 |
| BIST | every macro in at most 6,000 cycles, at most 10 active, a fail flag per macro | 3,848 cycles, 10 active at most, each of the 21 flags seen alone on an injected fault, also on the final netlist (gatesim) | run 15, `make own-checks` |
| scan | 16 chains within 2%, port registers included | 16 chains of 660 and 661 flops (0.15%), all 10,566 flops | `make own-checks`, run 15 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | `make own-checks`, run 15 |
| hold buffers | under 10% of cell area | 9.63% (13,292 buffers) | `make own-checks`, run 15 |
| coverage | 90% of lines and branches | 99.6% and 99.6% | run 15 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | run 15 |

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

- Setup at SS: 42 CQ free-count endpoints at -28 ps in func and capture, and the BIST write-bit
  net at -239 ps, which placement buffered as a chain of 16 buffers. `make eco` (not yet part of
  `make signoff`) repairs both on the extracted routed database, with port buffers and slew, but
  its detailed route took up the whole layout again and was stopped (runs/full_pass.rst).
- 63 pins over the 0.32 ns slew limit at SS, and 107 ports without a buffer.
- IR drop of 3.41% on VDD at the west macros' supply pins. The power grid needs more straps or
  vias there.
- The `rtl` check cannot pair about 450 registers, because synthesis names them after the nets
  that they drive. Synthesis should keep the RTL's register names.
- Hold buffers are 9.63% of the cell area, close to the 10% limit, mostly on scan links
  between gated and ungated clock branches. Stitching the chains in clock-tree order would
  remove most of them.
- The flow's own final-stage timing extracts without via resistance and reads about 100 ps
  optimistic. Sign-off's figures are the ones given.
- Hand-off Liberty views (`make views`) have not been built yet.
- Mutant 8 (redundant writes to bank 7 that beat 7 always overwrites under the 512-byte length
  contract) survives. It is not visible at the ports within the contracts.
