# RSCH

RSCH is the NVMe read-data return scheduler of a PCIe Gen5 x4 SSD controller. It takes flash read
data from the buffer manager on its west edge as 256-bit beats, stages it in eight SRAM banks, and
returns it to the host on its east edge as PCIe memory-write TLPs, split at 4 KB boundaries and
realigned by dword, each command followed by its 16-byte NVMe completion entry. Submission queues
are served by weighted round robin under posted-credit and completion-queue gating. It is one flat
ASAP7 block at 900 MHz with 21 SRAM macros, scan and memory BIST.

![Routed block](runs/rsch_route_1_2.png)

The picture shows the routed 1.2 block of run 53 without its supply grid: macro rows on the
north and south edges and the data flow from west to east in the centre band.

**Status: release 1.2 is signed off.** Run 55, `make signoff THREADS=12` in one invocation from
a clean clone of 432fc2a in an empty build folder, built every stage from synthesis to GDS, the
timing ECO included, passed every own script, the view checks and the BIST and scan simulations
on the final netlist, and ended with

    SIGNOFF PASS rsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 56, `signoff run signoff/rsch.toml --release` on run 55's build, gave

    SIGNOFF PASS rsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with `record` holding all 17 recorded figures (runs/release_1_2.rst). Commit 432fc2a differs
from ae7ce0a, the commit of runs 53 and 54, in documents, run records and a bench check of
addresses with bits 1:0 not 0 in the `contract` run; run 55's stage files equal run 53's byte for
byte, and its report figures equal run 53's except the RTL simulation's time. The commits after
432fc2a change documents and run records only.

## Release 1.2

Release 1.2 mends four faults of release 1.1 and adds no function (doc/plan.rst, Release 1.2;
doc/design_review.rst, DR-22 to DR-25):

| fault | repair | test that fails on 1.1 and passes on 1.2 |
|---|---|---|
| data writes and entries below 4 GB carried a 4DW header | fmt 3'b010 and a 3DW header below 4 GB, decided per TLP, payload from dword 3 (doc/interface.rst, TLP formats) | bench `split`, directed case first; the east checker of every run |
| randomly interleaved west beats gave 148 to 149 cycles per 4 KB read | the write buffer's head takes the oldest beat for a bank that the reader cannot read next | bench `workload`, now with random interleave |
| after a short core reset a write could take effect and still end with `apb_pslverr` | the APB side registers its echo of the core-in-reset flag | `tests/test_apb_reset_sim.py`, with the request path delayed |
| `scan_en` was held constant in every mode and never timed | the shift constraints time it from its port with the 2 ns scan budget | sign-off `shift`, `make scan-enable-timing` |

Ports, registers, outline and pin positions are those of 1.1. The block is laid out again from
its own synthesis by the full flow, and runs/release_1_2.rst records the runs.

## Release 1.1

| register | bits | access | function |
|---|---|---|---|
| `CTRL` | [1] `RELAXED_ENABLE`, [2] `NO_SNOOP_ENABLE` | RW, reset 0 | gate the queue bits for every queue; firmware keeps them equal to the function's Device Control enables |
| `SQ_CFG[s]` | [16] `RELAXED`, [17] `NO_SNOOP` | RW, reset 0 | Relaxed Ordering and No Snoop for the data writes of queue `s` |

Every data write of a chunk granted from queue `s` carries `RELAXED AND RELAXED_ENABLE` in
Attr[1] (DW0 bit 13) and `NO_SNOOP AND NO_SNOOP_ENABLE` in Attr[0] (DW0 bit 12), sampled once at
the grant, so both writes of a split chunk agree. The completion entry carries 0 in both.

Release 1.1 is an all-layer functional ECO on the routed 1.0 layout. Its verdicts are those of
runs 40 and 41 (`SIGNOFF PASS`, with `frozen` against the rebuilt 1.0 base), repeated by runs 43
and 44 (runs/release_1_1.rst). It is rebuilt by `git checkout 721d1e3` and `make signoff` in an
empty build folder. The ECO's files stay in the tree but are outside the 1.2 build and CI:
`flow/eco.mk`, `flow/eco/`, `flow/rsch/functional_eco.tcl`, `flow/rsch/eco_route.tcl` as the
functional ECO uses it, `scripts/eco_cones.py`, `scripts/eco_map.py`,
`scripts/check_register_names.py`, `scripts/check_frozen_cells.py` and their tests
(`tests/test_frozen_cells.py`, `tests/test_register_names.py`, left out by `tests/conftest.py`).
The 1.2 timing ECO uses `flow/eco_route.sh` and `flow/rsch/eco_route.tcl` for its own detailed
route.

## Release 1.0

Release 1.0 is the layout of run 30 with the views that `make signoff` wrote from it, built from
the flow of 9fc7cc4, and is rebuilt by `git checkout 59f21c5` and `make signoff` in an empty build
folder (59f21c5 has the flow inputs of 9fc7cc4). Its verdicts, word for word: the sign-off run of
`make signoff` (run 30)

    SIGNOFF PASS rsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/rsch.toml --release` on the same build (run 31)

    SIGNOFF PASS rsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold are met in all four modes at SS, TT and FF, and the own scripts of `make signoff`
pass on that build. That `make signoff` ended with an error from one arc of its Liberty view
check; the check was wrong (it left out the output pin's own capacitance, which a parent's timer
adds), and the corrected check passes every arc of run 30's views (run 32, runs/views.rst).
runs/closure.rst gives the changes from run 18 to run 30.

## Targets and results

The figures are release 1.2's from run 53 (the sign-off command's report and the own scripts of
`make signoff`), which run 55 repeats, with release 1.1's from run 40 in brackets where they differ. Macro timing rests
on typical-only views, so every path through a macro is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate | at most 146 cycles per 4 KB read | 146 with random beat interleave over six commands (145.02 measured: 942 chunks in 8,538 cycles, rounded up) [145, beats one command at a time] | bench `workload`, run 53 |
| last beat in to header out | at most 13 cycles | 12 | bench `latency`, run 53 |
| setup, all modes at SS, TT and FF | slack at least 0 | +19.7 ps worst (`func` at SS, `u_ingress.incoming[1]_reg` to the clock gate of write buffer entry 2) [+17.3 ps] | run 53 |
| hold, all modes and corners | slack at least 0 | +3.0 ps worst (FF, a chain hop into `stg_rd_data[242]_reg/SI`); +20.7 ps at SS [+9.6 ps] | run 53 |
| `scan_en` in shift, 2 ns budget | slack at least 0 | setup +1,229.0 ps at SS, hold +25.2 ps at FF (`mbist_fail[14]_reg/SE`), 10,234 endpoints [not timed] | run 53, `make scan-enable-timing` |
| scan input hold at FF | at least 10 ps, as the review of 1.0 asked | 15.03 ps worst (`scan_in[3]`); `scan_in[15]` has no timed path in shift (open items) [16.96 ps] | run 53, `make scan-enable-timing` |
| gate simulation | every bench run on both netlists from four starting states | 24 of 24 | run 53 |
| size | about 50,000 cells | 50,474 logic cells at `NUM_SQ` = 16, the nearest legal value (56,122 with buffers and ties) [50,373] | run 53 |
| outline at RTL freeze | about 1.6:1 at 50% starting utilisation | die 301.86 x 189.00 um, core 295.38 x 182.52 um (53,913 um2, 1.618:1), 50.0% at start, 54.40% routed (fill and decap left out) [54.45%] | run 53 |
| macros | 21 | 21 | run 53 |
| static IR drop | at most 3% per rail at SS | 1.90% VDD (12.0 mV), 1.88% VSS | run 53 |
| power at SS | not limited | 147.1 mW, 123.9 mW of it in the macros [145.1 mW] | run 53 |
| DRC, LVS | no class beyond a stock block's | DRC 0 on the 118 of 589 windows that the command drew; LVS clean, 0 router markers | run 53 |
| RTL against netlist | every register paired | `equiv` (final netlist against the synthesis, 10,651 registers) and `rtl` (against the RTL) pass | run 53 |
| BIST | every macro in at most 6,000 cycles, at most 10 active, a fail flag per macro | 3,848 cycles, 10 active at most, each of the 21 flags seen alone on an injected fault, on the final netlist (22 runs) | run 53, `make own-checks`, `make bist-netlist-sim` |
| scan | 16 chains within 2%, port registers included | 16 chains of 665 and 666 flops (0.15%), all 10,651 flops; shift simulation passes all 16 on the final netlist [663 and 664] | run 53, `make own-checks`, `make scan-shift-sim` |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | run 53, `make own-checks` |
| hold buffers | under 10% of cell area | 5.51% (7,411 buffers) [5.92%, 7,989] | run 53, `make own-checks` |
| clock slew | at most 60 ps | 37.2 ps [31.2 ps] | run 53 |
| port register clock skew | at most 55.6 ps | 50.6 ps (`clk` at SS in `capture` and `bist`, `tlp_data[110]_reg`), 49.9 ps in `func` [54.3 ps] | run 53 |
| coverage | 90% of lines and branches | 99.68% and 99.62% [99.65% and 99.60%] | run 53 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | run 53 |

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
| `make route` | the routed database `5_2_route.odb`: the detailed route (`5_2_1_droute.odb`), then the timing ECO on its own extraction (`flow/rsch/eco.tcl`: the port register clock gates taken ahead of their wire buffers, then electrical, setup and hold repair), whose detailed route runs in fresh sessions (`flow/eco_route.sh`), which route the nets around a cell again when the router stops with DRT-1231 on it |
| `make fill`, `make final` | fill, and the final database with its netlist, abstract and per-corner SPEF |
| `make gds` | the GDS, streamed by KLayout with the kit's layer map |
| `make views` | hand-off views in `build/rsch/views`: GDS, abstract, netlist, SPEF of each corner, an SDC for each mode and a Liberty view at SS and FF, then `make views-check` |
| `make views-check` | reads each mode's SDC back on the hand-off netlist in a fresh session, and holds each Liberty view to the block's own port timing at its corner |
| `make bist-netlist-sim` | every BIST group on the final netlist in Verilator: a clean run and a stuck read bit in each macro alone |
| `make pin-map RUN=n` | the pin map and the BIST flag table in `doc/` from the final DEF of run `n` |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` in all four modes and the own scripts below on `THREADS` cores, with the views and the BIST simulation on the final netlist beside them on `SIDE_THREADS` (3) cores each; their output goes to `build/logs` |
| `make own-checks` | BIST schedule, SLVT share, hold-buffer area, outline, floorplan and scan chains on the latest stage |
| `make scan-shift-sim` | a shift through all 16 chains of the stage's netlist |
| `make x-reset-sim` | a four-state Icarus simulation of the stage's netlist, in which no control output may be unknown after reset |
| `make scan-enable-timing` | shift-mode setup and hold of `scan_en` from its port, and each scan input's hold, at SS and FF on the final stage |
| `make model` | the two Murphi models (outside CI) |
| `make test` | the reference model's tests |

A flow stage reruns only when the content of its inputs changes. `build/` may be a link to a
cache folder; a clean checkout rebuilds everything into it.

## Hand-off views

`make views` writes the views of the final stage into `build/rsch/views`. They are built, not
committed.

| view | file |
|---|---|
| layout | `rsch.gds` (the four macro types are empty cells, as the kit has no layout for them) |
| abstract | `rsch.lef` |
| scan-inserted netlist | `rsch.v` |
| parasitics | `rsch_slow.spef`, `rsch_fast.spef` |
| timing views | `rsch_slow.lib` (SS), `rsch_fast.lib` (FF); no TT view, since the flow extracts no TT parasitics |
| constraints | `rsch_func.sdc`, `rsch_shift.sdc`, `rsch_capture.sdc`, `rsch_bist.sdc` |

The pin map (`doc/pin_map.rst`), the BIST group schedule (`doc/bist_schedule.rst`) and the
integration notes (`doc/integration.rst`) go with them.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the behavioural models of the four macro types |
| `tb/` | the self-checking top-level testbench (12 runs) |
| `model/` | the transaction-level reference model and the Murphi models |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, and for the physical flow |
| `flow/` | synthesis script, the Tcl flow library with the block's stage scripts; `flow/eco.mk` and `flow/eco/` belong to the 1.1 ECO and are not part of the build |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | the floorplan and scan check, the own target checks, the scan shift and BIST netlist simulations, the view comparison and the views' figures for the integration notes (`scripts/view_figures.py`), the pin map, and the 1.1 ECO's register-name check, cone extraction, frozen-cell check and cell map (not part of the build) |
| `doc/` | specification (`plan.rst`), interface, design review, models, integration notes, pin map, BIST schedule |
| `runs/` | run records and the table of runs |
| `tests/` | model and check tests; `tests/cases/` holds their inputs |

## Open items

- At power-up with `mbist_mode` high, the macros' enables follow the BIST sequencer's power-up
  state at the first two clock edges, before `rst_n` reaches it through the reset synchroniser:
  up to 21 macros can be enabled there, against the limit of 10. The collars do not gate the
  enables with reset. The bench applies the limit from the third edge (95d17de).
- The worst hold is +3.0 ps at FF, a scan chain hop from the read-ahead buffer into
  `stg_rd_data[242]_reg/SI`. The timing ECO repairs chain hops to a 10 ps margin on its own
  extraction estimates, and the port clock gates that it moved have no extracted wires in that
  session. The `clk` port register skew is 50.6 ps against 55.6 ps.
- The rate figure of the bench is 146 at a limit of 146, because it rounds 145.02 up. The east
  port was busy in every cycle of the measured window.
- The port clock gate step of the timing ECO names its two gates and the buffer names that
  `repair_clock_nets` gives (`wire*`, `max_length*`). A clean rebuild of the release commit
  reaches the same gates and buffers (run 53), but any change ahead of the clock tree can give
  others, and the step then has to be checked again. A clock tree that balanced the wire buffers
  itself would not need it.
- In shift, capture and BIST both the flow's timer and sign-off's take the two port clock gates
  (`u_ingress.u_port_gate`, `u_cmd_port.u_port_gate`) as stopped, since their enable is 0 in test
  mode; in shift their scan enable opens them. The shift-mode paths of the 433 flops behind them
  are therefore not timed by either, `scan_in[15]` has no timed hold path because its first flop
  is one of them, and `scan_en` reaches the other 10,218 flops and the 16 gates in the
  timed shift graph (10,234 endpoints). Their chain hops are timed in `func`, where the gates run with the same clock
  path, and the scan shift simulation, which has no delays, passes through them.
- The sign-off command's DRC deck runs on 118 of the die's 589 windows, drawn at random. Run 53's
  draw found 0 markers outside the stock classes, and the rest of the layout was not checked by
  the deck.
- Antennas are not verified: the kit gives no antenna rules, and the `antenna` check is N/A
  (runs/closure.rst, section Antennas).
- Mutant 8 (redundant writes to bank 7 that beat 7 always overwrites under the 512-byte length
  contract) survives. It is not visible at the ports within the contracts (runs/second_pass.rst).
- Some selects of the sender that are formed again while an entry beat waits never change an
  outcome, because an entry always reaches the head of its queue before its beat is due. No bench
  run can tell them apart, so a mutant there would survive.
