# RSCH

RSCH is the NVMe read-data return scheduler of a PCIe Gen5 x4 SSD controller. It takes flash read
data from the buffer manager on its west edge as 256-bit beats, stages it in eight SRAM banks, and
returns it to the host on its east edge as PCIe memory-write TLPs, split at 4 KB boundaries and
realigned by dword, each command followed by its 16-byte NVMe completion entry. Submission queues
are served by weighted round robin under posted-credit and completion-queue gating. It is one flat
ASAP7 block at 900 MHz with 21 SRAM macros, scan and memory BIST.

![Routed block](runs/rsch_route_1_1.png)

The picture shows the routed 1.1 block of run 38, whose layout run 40 repeats, without its
supply grid: macro rows on the north and south edges and the data flow from west to east in the
centre band.

Release 1.1 adds PCIe Relaxed Ordering and No Snoop to each submission queue: two bits in each
`SQ_CFG`, two enables in `CTRL`, and the attribute bits of every data write's header. It is built
as an all-layer functional ECO on the routed layout of release 1.0, in which every 1.0 cell keeps
its master, place and orientation and no port moves.

**Status: release 1.1 is signed off.** Run 40, `make signoff THREADS=12` in one invocation from
a clean checkout of 2b1fbb3 in an empty build folder, with an empty home, rebuilt the 1.0 base
(its routed DEF equals run 30's byte for byte), added the ECO with 0 of 74,205 1.0 instances
changed, passed every own script, the view checks and the BIST and scan simulations on the final
netlist, and ended with

    SIGNOFF PASS rsch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 41, `signoff run signoff/rsch.toml --release` on run 40's build at the same commit, gave

    SIGNOFF PASS rsch: 30 passed; not applicable: antenna, rebuilt, levels, faults

with `frozen` passed against the rebuilt 1.0 base (runs/release_1_1.rst). Run 40 took 3 h 22 min
at 12 threads, 1 h 36 min of it in the base. Its layout equals run 38's byte for byte, from the
base's routed DEF to the final DEF, and every sign-off figure is the same. Runs 43 and 44 repeated
runs 40 and 41 from a clean checkout of fff6afd, which has the same design and flow files, on a
replaced machine: the same two verdicts and the same layout byte for byte, in 2 h 40 min.
Release 1.0 is signed off (below).

![Cells added by the ECO](runs/rsch_eco_1_1.png)

The second picture shows where the ECO put its cells in run 38: the 664 of the functional ECO in
red, mostly around the APB registers on the west side and the TLP builder's job queue and sender
right of centre,
and the 37 of the timing ECO in blue, over the 1.0 cells in light grey and the macros in dark
grey (`scripts/eco_map.py`).

## Release 1.1

| register | bits | access | function |
|---|---|---|---|
| `CTRL` | [1] `RELAXED_ENABLE`, [2] `NO_SNOOP_ENABLE` | RW, reset 0 | gate the queue bits for every queue; firmware keeps them equal to the function's Device Control enables |
| `SQ_CFG[s]` | [16] `RELAXED`, [17] `NO_SNOOP` | RW, reset 0 | Relaxed Ordering and No Snoop for the data writes of queue `s` |

Every data write of a chunk granted from queue `s` carries `RELAXED AND RELAXED_ENABLE` in
Attr[1] (DW0 bit 13) and `NO_SNOOP AND NO_SNOOP_ENABLE` in Attr[0] (DW0 bit 12), sampled once at
the grant, so both writes of a split chunk agree. The completion entry carries 0 in both. Ports,
latency, grant spacing and throughput are those of 1.0. doc/interface.rst gives when a write takes
effect and the firmware sequence after an enable is cleared, and doc/plan.rst the registers and
the ECO method.

The 1.1 layout is built from the 1.0 layout by these stages of `make route`:

1. `make base` extracts the files of the 1.0 release commit, 59f21c5, into `build/base/src` and
   runs its own `make route` there at 12 threads, to the routed database before fill.
2. `make register-names` holds the 1.1 synthesis to every register name of 1.0 plus the 52 new
   ones.
3. The functional ECO (`flow/rsch/functional_eco.tcl`) adds the new registers as scan flops with
   their cones from the 1.1 synthesis (`scripts/eco_cones.py`), the hand patches on six 1.0
   registers (`flow/eco/rsch_attr_patch.sv`), a buffer in front of the new loads of each 1.0 net,
   clocks and chains for the new flops, and a repair that changes no 1.0 cell. It fails if any
   1.0 instance changed, and routes the changed nets.
4. The timing ECO (`flow/rsch/eco.tcl`) repairs the result on its own extraction, under the same
   rule, and puts one buffer behind `scan_in[8]`, `scan_in[13]` and `scan_in[14]`.
5. Both ECO stages end after their global route, and `flow/eco_route.sh` routes them in detail
   in fresh sessions. When the router stops with DRT-1231 on a pin, the next session also routes
   the nets of that cell and its neighbours again. In runs 38 and 40 the functional ECO needed
   one such retry, on a 1.0 flop whose own nets the ECO did not touch.

`scripts/check_frozen_cells.py` compares each stage's DEF with the base's. Sign-off's `frozen`
check holds the final layout's placement, pins and outline to the base database.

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

The figures are release 1.1's from run 40 (2b1fbb3; the sign-off command's report and the own
scripts of `make signoff`, with `record`, `frozen` and the mutants from run 41), with release
1.0's from run 30 in brackets where they differ. Runs 43 and 44 (fff6afd) gave every figure of
this table again, from the same layout. Macro timing rests on typical-only views, so every path through a macro is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate | at most 146 cycles per 4 KB read | 145 (1.0: 145) | bench `workload`, run 40 |
| last beat in to header out | at most 13 cycles | 12 (1.0: 12) | bench `latency`, run 40 |
| setup, all modes at SS, TT and FF | slack at least 0 | +17.3 ps worst (`func`, `capture` and `bist` at SS, `u_sender.kind[0]_reg` to `stg_wr_data[115]_reg`) [+24.2 ps] | run 40 |
| hold, all modes and corners | slack at least 0 | +9.6 ps worst (FF, a chain hop into `cfg_rdata_valid_reg`) [+7.2 ps on `scan_in[14]`] | run 40 |
| scan input hold at FF | at least 10 ps, as the review of 1.0 asked | 16.96 ps worst (`scan_in[10]`); `scan_in[14]`, `[13]`, `[8]` at 18.16, 19.05, 22.69 ps behind one buffer each [7.17, 7.60, 12.01] | run 38 (final DEF equal to run 40's), flow session with sign-off's Liberty copies |
| gate simulation | every bench run on both netlists from four starting states | 24 of 24 (run 38, with the bench before 95d17de: 23 of 24, failed on the bench's power-up count) | runs 40 and 41 |
| size | about 50,000 cells | 50,373 logic cells at `NUM_SQ` = 16, the nearest legal value (55,987 with buffers and ties) [50,137] | run 40 |
| ECO | every 1.0 instance at its master, place and orientation | 0 of 74,205 changed, 701 added (664 functional, 37 timing), 1,311 nets rerouted | runs 40 and 41, `frozen` and `check_frozen_cells.py` |
| outline at RTL freeze | about 1.6:1 at 50% starting utilisation | die 301.86 x 189.00 um, core 295.38 x 182.52 um (53,913 um2, 1.618:1), 50.0% at start, 54.45% routed (fill and decap left out) [54.31%] | run 40 |
| macros | 21 | 21 | run 40 |
| static IR drop | at most 3% per rail at SS | 1.90% VDD (12.0 mV), as in 1.0 | run 40 |
| power at SS | not limited | 145.1 mW, 123.9 mW of it in the macros [145.4 mW] | run 40 |
| DRC, LVS | no class beyond a stock block's | DRC 0 on the 118 of 589 windows that the command drew; LVS clean, 0 router markers | run 40 |
| RTL against netlist | every register paired | `equiv` (final netlist against the 1.1 synthesis) and `rtl` (against the 1.1 RTL) pass | run 40 |
| BIST | every macro in at most 6,000 cycles, at most 10 active, a fail flag per macro | 3,848 cycles, 10 active at most, each of the 21 flags seen alone on an injected fault, on the final netlist (22 runs) | run 40, `make own-checks`, `make bist-netlist-sim` |
| scan | 16 chains within 2%, port registers included | 16 chains of 663 and 664 flops (0.15%), all 10,618 flops; shift simulation passes all 16 on the final netlist [660 and 661] | run 40, `make own-checks`, `make scan-shift-sim` |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | run 40, `make own-checks` |
| hold buffers | under 10% of cell area | 5.92% (7,989 buffers) [5.88%, 7,867] | run 40, `make own-checks` |
| clock slew | at most 60 ps | 31.2 ps | run 40 |
| port register clock skew | at most 55.6 ps | 54.3 ps (`clk` at SS) [54.7 ps] | run 40 |
| coverage | 90% of lines and branches | 99.65% and 99.60% [99.64% and 99.58%] | run 40 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | run 41 |

## Using it

The tools are those installed on the machine: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, and the project's sign-off command `signoff`, which judges every check of the block.
Nothing in this repository copies or wraps its checks. `rumur` (Debian package) is needed only for
`make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and check tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement with the floorplan and scan check, the own checks, and `signoff run --early` on the placed database |
| `make synth` | synthesis to `build/rsch/synth/rsch.v` |
| `make place` | floorplan, power grid, placement and scan stitching to `build/rsch/3_place.odb`, as in release 1.0; CI places the 1.1 netlist this way |
| `make cts`, `make grt` | clock tree and global routing to `4_cts.odb` and `5_1_grt.odb`, as in release 1.0 |
| `make base` | the routed 1.0 layout that release 1.1 starts from: the files of the 1.0 release commit (59f21c5) in `build/base/src`, built there by that commit's own `make route` at 12 threads, and the SPEF of each corner |
| `make register-names` | holds the 1.1 synthesis to every register name of the 1.0 synthesis plus the 52 new ones |
| `make route` | the release 1.1 routed database `5_2_route.odb`: the functional ECO on the base (`5_2_2_functional.odb`: new registers and their cones from the 1.1 synthesis, the hand patches of `flow/eco`, scan insertion and a repair that changes no 1.0 cell, then its detailed route), and the timing ECO on its extraction; each detailed route runs in fresh sessions (`flow/eco_route.sh`), which route the nets around a cell again when the router stops with DRT-1231 on it, and each stage is checked against the base's instances |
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
| `flow/` | synthesis script, the Tcl flow library with the block's stage scripts, and in `flow/eco/` the hand patches of the 1.1 ECO |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | the floorplan and scan check, the own target checks, the scan shift and BIST netlist simulations, the view comparison and the views' figures for the integration notes (`scripts/view_figures.py`), the pin map, and the ECO's register-name check, cone extraction and frozen-cell check |
| `doc/` | specification (`plan.rst`), interface, design review, models, integration notes, pin map, BIST schedule |
| `runs/` | run records and the table of runs |
| `tests/` | model and check tests; `tests/cases/` holds their inputs |

## Open items

- At power-up with `mbist_mode` high, the macros' enables follow the BIST sequencer's power-up
  state at the first two clock edges, before `rst_n` reaches it through the reset synchroniser:
  up to 21 macros can be enabled there, against the limit of 10. The collars do not gate the
  enables with reset. The bench applies the limit from the third edge (95d17de).
- The functional ECO's detailed route stops once with DRT-1231 on
  `u_ingress.tag_group[5].slot_bits[2][4]_reg/SI`, a 1.0 flop whose own nets it does not touch,
  and routes clean in a second session that also routes the 38 nets around that flop (runs 38
  and 40). The sign-off command's notes on closing describe the same stop on untouched nets after
  an ECO, with the same remedy; why this pin loses its access point is not known.
- The ECO's isolation buffer on `u_tlp_builder.u_sender.kind[0]_reg`'s output costs 14.8 ps on
  the worst setup path at SS (+17.3 ps, against +32.1 ps on the same path in 1.0). The other
  figures below 1.0's are port paths whose budget reference moved by under 1 ps, and a
  macro-to-macro path at TT that lost 2.2 ps to coupling on an unchanged clock net (run 42). The isolation
  buffers are `BUFx4_ASAP7_75t_L` whatever their load.
- The `clk` port register skew is 54.3 ps against its limit of 55.6 ps.
- In shift, capture and BIST both the flow's timer and sign-off's take the two port clock gates
  (`u_ingress.u_port_gate`, `u_cmd_port.u_port_gate`) as stopped, since their enable is 0 in test
  mode; in shift their scan enable opens them. The shift-mode paths of the 433 flops behind them
  are therefore not timed by either. Their chain hops are timed in `func`, where the gates run
  with the same clock path, and the scan shift simulation, which has no delays, passes through
  them.
- In shift the flow's timer drops the kit's clock gates' rising arc, so its shift figures and its
  shift repair leave about 5,900 endpoints behind gates untimed (runs/release_1_1.rst). Sign-off
  times them.
- The sign-off command's DRC deck runs on 118 of the die's 589 windows, drawn at random. Run 30's
  draw and three more (run 33, seeds 1 to 3) found 0 markers outside the stock classes; the
  distinct windows they covered were not counted (about 59% if the draws were independent), and
  the rest of the layout was not checked by the deck.
- Antennas are not verified: the kit gives no antenna rules, and the `antenna` check is N/A
  (runs/closure.rst, section Antennas).
- Mutant 8 (redundant writes to bank 7 that beat 7 always overwrites under the 512-byte length
  contract) survives. It is not visible at the ports within the contracts (runs/second_pass.rst).
