Release 1.1: queue attributes by functional ECO
===============================================

Release 1.1 adds Relaxed Ordering and No Snoop to each submission queue (the specification,
Release 1.1). It is built as an all-layer functional ECO on the routed layout of release 1.0:
every 1.0 instance keeps its master, place and orientation, no port or pin moves, and only new
cells and the nets that they touch are routed again. This record covers the 1.0 base, the ECO
stage and its trials.

The base
--------

``make base`` extracts the files of the 1.0 release commit (59f21c5, whose flow inputs equal
those of 9fc7cc4) into ``build/base/src`` with ``git archive`` and runs that commit's own
``make route`` there at 12 threads, with none of the 1.1 make's settings in its environment. Its
routed database before fill, ``5_2_route.odb``, is the ECO's start and the frozen check's
reference.

Run 34 started the base from an empty folder at the start of the session. It was stopped when
its detailed route began, to give the machine to run 35, and every saved stage up to then is
byte for byte the same as run 30's:

=================== ============ ============
file                run 34       run 30
=================== ============ ============
``synth/rsch.v``    3d27e348a31a 3d27e348a31a
``2_floorplan.def`` 0d15acc62837 0d15acc62837
``3_place.def``     a96a1d3a944e a96a1d3a944e
``4_cts.def``       fedcf0f3e303 fedcf0f3e303
``5_1_grt.def``     d1c09b984427 d1c09b984427
=================== ============ ============

(first 12 hex digits of each file's MD5). The trials of the ECO below therefore start from run
30's ``5_2_route.odb``, with its SPEF of each corner extracted by ``flow/rsch/extract.tcl``.

The ECO
-------

1. ``make register-names``: the 1.1 synthesis, by the unchanged script, keeps all 10,566
   register names of 1.0 and adds exactly the 52 of the specification's table
   (``scripts/check_register_names.py``; it fails on ``tests/cases/register_names/renumbered.v``,
   where a job field inserted below the old bits renumbers them).
2. ``scripts/eco_cones.py`` walks back from the D pin of each new register through the 1.1
   netlist to 1.0 registers, and lists the 405 cells on the way with their connections. Every
   cone ends on a register, none on a port, macro or tie cell.
3. The hand patches on 1.0 registers are ``flow/eco/rsch_attr_patch.sv``, mapped to 72 cells by
   ``flow/eco/patch_synth.tcl``. Each computes new D = old D OR (select AND attribute): for DW0
   bits 12 and 13 of the east port register the select is ``select_head1`` or ``select_head2``,
   so the completion entry's header (``select_entry``) stays untouched; for the APB read data it
   is a local read of ``CTRL`` or ``SQ_CFG``.
4. ``flow/rsch/functional_eco.tcl`` creates the 52 registers as scan flops under their RTL names,
   the cone and patch cells, binds the patch to the old D nets and register outputs, places every
   new cell at the centre of the placed cells it connects to and legalises them with every other
   cell locked. Each new flop takes the clock leaf of the nearest flop of the ungated ``clk``
   tree. The flops go into the chains about four a chain, shortest chain first, each ahead of
   the nearest flop of its chain.
5. The repair sizes new cells with every 1.0 instance dont_touch, then buffers and repairs hold
   with no move that resizes, swaps or removes a cell. The stage fails if any 1.0 instance
   changed, then routes the changed nets globally and saves ``5_2_2_functional_placed.odb``.
   ``flow/eco_route.sh`` routes it in detail in fresh sessions (below). ``scripts/check_frozen_cells.py``
   compares the stage's DEF with the base's after it, and fails on each case of
   ``tests/cases/eco_frozen``.
6. ``5_2_route.odb`` is the timing ECO of 1.0 (``flow/rsch/eco.tcl``) on the functional ECO's own
   extraction, with the same frozen repair, routed in detail the same way.

Trials
------

Run 35 is the functional ECO on run 30's layout. Its first attempt stopped in setup repair with
ODB-0370: the resizer rebuffered a 1.0 net whose loads included a dont_touch 1.0 instance, which
OpenDB refuses. Only buffering and hold repair now run with the base free, and the moves that
resize, swap or remove are left out of those passes. The setup margin of the ECO stages is 10 ps,
so that 1.0 paths, whose worst reads 22 ps in the flow, are left alone.

Its second attempt placed and repaired the ECO, but the clock search traced only through clock
gates, so after the clock tree it took each flop's leaf net as its root and matched only the 13
flops of ``ctrl_enable_reg``'s leaf: every new flop would have hung on that one leaf. It was
stopped in its detailed route. The search now traces through the tree's buffers too and finds
6,531 flops on ungated leaves of ``clk``.

The third attempt stopped in the second iteration of its detailed route with DRT-1231 (pin
``u_ingress.tag_group[5].slot_bits[2][4]_reg/SI`` without an access point), a 1.0 flop with no
new cell within 3 um. The ECO had left the old wires on nets that lost a pin. The stages now
destroy the wires of every net on a new or changed cell before the incremental global route.

The fourth attempt routed clean (0 violations after five iterations) with 629 new cells and no
1.0 instance changed, but its timing ECO stopped in ``repair_design`` with RSZ-3006: the QN net
of ``apb_req_addr[4]_reg`` drove 22 new pins of the SQ selection beside its six 1.0 loads, and
the resizer may not put a buffer in front of a dont_touch 1.0 load. The new loads of each 1.0
net now hang behind one new buffer at the 1.0 driver.

The fifth attempt routed clean with 655 new cells (36 of them those buffers), but its timing
ECO stopped the same way on the same net, now with one new load. The cause was elsewhere: the 52
new flops' scan enables hung on the ``scan_en`` port net itself, which read 1,121 ps of slew
against 320 ps, and the buffer's input read 321.7 ps. Each new flop now takes the scan enable
net of the chain flop that it is inserted ahead of, and a stop of ``repair_design`` in the frozen
repair is reported and leaves the rest to sign-off's electrical check.

The sixth attempt stopped with DRT-1231 on the same pin as the third, in the second iteration of
its detailed route. The seventh routed again in the same session after such a stop, with the
wires of the stopped cell's nets destroyed. Its second route stopped the same way on the
neighbouring flop ``slot_bits[2][3]``, and its third stalled at 1,249 violations (mostly M2
shorts and end-of-line spacing) through all 64 iterations. It had added 664 cells (52 registers,
405 cone, 72 patch, 36 isolation, 99 repair) and changed no 1.0 instance.

The cause is local. The two flops sit in a row of ``u_ingress.tag_group[5]`` flops at about
(48, 96) um, and 18 of the 72 patch cells, those of the ``SQ_CFG`` read selection, were legalised
within 10 um of them, where the APB address registers that the selection reads lie. Routing again
in the same session made it worse, so the stages route once again.

The eighth attempt legalised every new cell with a free site on each side. It placed and
repaired as the seventh (664 cells), and stopped with DRT-1231 on the same SI pin, again in the
second iteration of its detailed route, so crowding by new cells is not the cause. The pin's own
nets are 1.0 nets that the ECO did not touch. Of six detailed routes of this ECO, four stopped on
this pin or its neighbour and two routed clean. The padding stays in the flow.

Since 347dd1a both ECO stages end after their global route, and ``flow/eco_route.sh`` runs the
detailed route in fresh sessions from the saved database. When a session stops with DRT-1231, the
script lists the pin's cell, and the next session destroys the wires of every net on that cell
and on the cells within 3 um of it and one row above and below (clock nets and nets of more than
32 pins keep theirs) before it routes. A repeated pin, any other error or a fifth stop fails the
stage. Run 37 tried it on the eighth attempt's placed database, with the route script as it stood just
before 347dd1a (the same route and retry, with the figures written differently). Its first session stopped on the
same SI pin, as expected. Its second was killed by the kernel's out-of-memory handler when the
base of run 38 reached its own detailed route, since two routes of this block need about 70 GB
together. Run 38 is then the first full test of the route sessions.

The ECO's wall time, taken from the fourth attempt, whose functional stage ran to a clean route
(stamp at 19:51:17, database at 20:27:37): 36 minutes for the functional stage, of which the
detailed route took 29 (``DRT-0267 ... elapsed time = 00:28:57``), against 76 minutes for run
30's global and detailed route of the whole block. The timing ECO after it has not yet run to
its end.

Continuous integration on 08c198b (``.ci/run`` in a clean clone, empty home, ``THREADS=4``)
ended "ci: 5 passed, 0 failed" in about 16 minutes.

Release run (run 38)
--------------------

Run 38 is ``make signoff THREADS=12`` in one invocation, from a clean clone of 347dd1a in an
empty build folder, with an empty home and the locked limits beside the clone. It took 3 h 20 min
(23:37:36 to 02:58:17) and ended with exit 2, because the sign-off command failed one item of
``gatesim``. Every other stage and script passed.

The base took 1 h 28 min to its routed database, whose DEF is byte for byte run 30's
(``5_2_route.def``, MD5 6e8198a7...). The functional ECO's first route session stopped after
19 minutes with DRT-1231 on ``u_ingress.tag_group[5].slot_bits[2][4]_reg/SI``, as in the trials.
The second routed the 38 nets of the 16 cells around that flop again with the ECO's, and ended
clean after five iterations (23 min of detailed route). The timing ECO routed clean in its first
session.

====================================== ============================================
figure                                 run 38
====================================== ============================================
cells added, functional ECO            664: 52 registers, 405 cone, 72 patch,
                                       36 isolation, 99 repair
cells added, timing ECO                37: 3 scan-input buffers, 11 slew buffers,
                                       23 hold buffers
1.0 instances changed                  0 of 74,205 (``frozen_cells`` after each
                                       stage, and sign-off's ``frozen``: 0 moved,
                                       0 removed, 0 resized, 701 added)
nets rerouted                          1,311 of 70,894 against the base
                                       (sign-off's ``nets_rerouted``); the
                                       functional route changed 1,181, 316 of them
                                       on no touched cell, and the timing route 105
scan chains                            16 of 663 and 664 flops (0.15%), 2 to 4 new
                                       flops each
functional ECO, wall time              48 min: 4.6 placing and repairing, 19 in the
                                       stopped route session, 24 in the clean one
base global and detailed route         49 min in the same run (11 and 38)
timing ECO, wall time                  31 min: 1.5 extraction, 5 repair, 24 route
====================================== ============================================

Sign-off's verdict, word for word::

    SIGNOFF FAIL rsch (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record

The own scripts of ``make signoff`` all passed on the final stage: ``scan_shift_sim`` (16 of 16
chains), ``x_reset_sim``, BIST schedule, SLVT share (0%), hold buffers (7,989, 5.92% of cell
area), outline, floorplan and scan chains, the four SDC read-backs and the two Liberty view
comparisons (18 of 18 arcs each), and ``bist_netlist_sim`` (22 of 22 runs, 3,848 cycles each).

Timing against release 1.0 (sign-off, run 30 and run 38, ps):

======= ====== ================= ================= =================
mode    check  SS                TT                FF
======= ====== ================= ================= =================
func    setup  +24.2 / +17.3     +192.5 / +190.7   +262.3 / +261.4
func    hold   +23.1 / +26.2     +15.7 / +16.0     +7.2 / +9.6
shift   setup  +2615.6 / +2613.7 +2733.3 / +2733.6 +2796.8 / +2795.8
shift   hold   +23.1 / +26.2     +16.1 / +16.9     +7.2 / +9.6
capture setup  +32.1 / +17.3     +229.3 / +227.1   +301.0 / +301.1
capture hold   +23.1 / +26.2     +16.1 / +16.9     +7.2 / +9.6
bist    setup  +32.1 / +17.3     +235.6 / +237.1   +301.0 / +301.1
bist    hold   +23.1 / +26.2     +16.1 / +16.9     +7.2 / +9.6
======= ====== ================= ================= =================

Hold is better or equal everywhere. The worst hold at FF moved from ``scan_in[14]`` to a chain
hop, ``u_ingress.fifo_entry[2].stored[116]_reg`` to ``cfg_rdata_valid_reg/SI`` (+9.6 ps). The
setup figures that are worse than 1.0's:

- ``func``, ``capture`` and ``bist`` at SS: ``u_tlp_builder.u_sender.kind[0]_reg`` to
  ``stg_wr_data[115]_reg`` (+17.3 ps, against +32.1 ps on the same path in 1.0). The ECO put
  an isolation buffer (``BUFx4_ASAP7_75t_L``) on the flop's output net ``_07006_`` for two new
  loads, which took the net from 2.3 to 3.0 fF. The flop's output is 5.2 ps slower and the
  sharper slew is lost down the 22 stages behind it, so the path arrives 15.8 ps later. The
  isolation buffer's size was chosen for fanout, and a smaller one would have cost less here.
- ``func`` at TT and FF (-1.8 and -0.9 ps): ``cmd_valid`` to ``u_cmd_port.u_port_gate.u_cell``,
  the same path as 1.0. ``shift`` at SS and FF (-1.9 and -1.0 ps): ``apb_prdata[3]_reg`` to
  ``apb_prdata[3]`` and ``u_completion.forward_word[13]_reg`` to ``scan_out[9]``, the same paths.
  These are port paths, whose budgets the constraints take from the register nearest the mean
  clock arrival. With the 52 new flops on ``clk`` leaves, the mean arrival rose by 0.5 to 0.8 ps
  per corner (366.2 to 367.0 ps at SS).
- ``capture`` at TT (-2.2 ps): ``u_tlp_builder.u_context_low.u_macro`` to
  ``u_tlp_builder.g_page[5].u_page.u_macro``, the same path as 1.0. Run 42 gives its cause.

Port register clock skew is 54.3 ps (1.0: 54.7 ps; limit 55.6 ps), clock slew 31.2 ps, static IR
drop 1.90% on VDD as in 1.0 (the drop analysis takes the macros' fixed power, which the ECO does
not change), and power at SS 145.1 mW (1.0: 145.4 mW). The block has 50,373 logic cells and
10,618 registers, and routed utilisation is 54.45%.

Scan input hold at FF, per port, from a flow session on run 38's final database at FF with
sign-off's Liberty copies, which reads sign-off's worst hold (+9.60 ps) exactly:

=========== ========== ==========
port        1.0        1.1
=========== ========== ==========
scan_in[14] 7.17       18.16
scan_in[13] 7.60       19.05
scan_in[8]  12.01      22.69
others      19 or more 16.96 or more (``scan_in[10]``)
=========== ========== ==========

Each of the three port buffers added 10.7 to 11.5 ps. ``scan_in[9]``, whose first flop is on
``pclk`` (``apb_req_wdata[18]_reg``), has no hold path to ``clk`` in that session and keeps its
1.0 margin. Its setup slack in ``func`` at SS is 61.2 ps (1.0: 64.1 ps).

The failed item is the gate simulation of the synthesis netlist, test ``mbist``, random initial
state 3 (the final netlist passed all four starting states)::

    [1112] cycle 1: mbist: 11 macros active in one cycle
    BENCH FAIL mbist: 11 macros active in one cycle

The testbench counted the macros' enables from the first clock edge. In test mode ``rst_n``
reaches the BIST sequencer through the second stage of ``u_rst_sync`` only, so the sequencer's
broadcast registers (``bist_en``, ``bist_we``, ``bist_re``, ``bist_addr``) hold their reset value
from the second rising edge of ``clk``, and the enables seen at the first two edges follow the
power-up state. With random state 3 of the synthesis netlist, 11 macros were enabled at the first
edge, none at the second and third. With all flops at 1, 8 were enabled at the first edge and 10
at the second. Release 1.0's netlists happened to pass the same starting states. From 95d17de the
bench applies the limit, the peak and the per-macro seen flags from the third edge, and it still
fails on two mutated sequencers (a group of 11 macros, and a reset state that enables all 21 from
cycle 3). The design itself is unchanged, so at power-up with ``mbist_mode`` high up to 21 macros
can be enabled at the first two clock edges. That is listed as a weakness.

Release sign-off on run 38 (run 39)
-----------------------------------

Run 39 is ``signoff run signoff/rsch.toml --release`` in run 38's clone after it was brought to
62cb051, which holds the corrected bench and run 38's recorded figures, on run 38's build (17
minutes at 12 threads)::

    SIGNOFF PASS rsch: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen``, ``equiv``, ``rtl`` and ``gatesim`` (24 of 24) passed, ``record`` held run 38's 17
figures, and mutants stayed at 29 of 30 and 20 of 20 in control with mutant 8 surviving. The
layout is run 38's, built from 347dd1a, so this is not the release run of one commit that 1.1
needs. Since the flow from the base to GDS repeated run 30's base byte for byte, a release run
of 62cb051 or later is expected to give run 38's layout again.

Continuous integration on 4efe29c (``.ci/run`` in a clean clone, empty home, ``THREADS=4``)
ended "ci: 5 passed, 0 failed" in 14.5 minutes.

Release run (run 40)
--------------------

Run 40 is ``make signoff THREADS=12`` in one invocation, from a clean clone of 2b1fbb3 in an
empty build folder, with an empty home and the locked limits beside the clone. 2b1fbb3 holds the
corrected bench of 95d17de and the same flow inputs as 347dd1a. It took 3 h 22 min (03:56:51 to
07:19:18, ``/usr/bin/time``: 3:22:26, peak resident 37.1 GB) and exited 0::

    SIGNOFF PASS rsch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is N/A in this run because ``make signoff`` writes the figures; it wrote the 15
figures of ``runs/signoff.csv`` unchanged. Every own script passed: ``register_names``,
``frozen_cells`` after each of the four ECO databases (0 of 74,205 changed; 664 and then 701
added), ``scan_shift_sim`` (16 of 16 chains), ``x_reset_sim``, BIST schedule, SLVT share (0%),
hold buffers (7,989, 5.92%), outline, floorplan and scan chains (16 of 663 and 664 flops), the
four SDC read-backs, both Liberty view comparisons (18 of 18 arcs each) and
``bist_netlist_sim`` (22 of 22 runs, 3,848 cycles each). ``gatesim`` passed 24 of 24.

The layout repeats run 38's: the base's ``5_2_route.def`` (MD5 6e8198a7...), the functional
ECO's placed DEF (e5a40db7...), the routed 1.1 DEF (f8d83785...) and the final DEF (816d248a...)
equal run 38's byte for byte, and every sign-off figure of the two runs is equal to the last
digit, so the figures and tables of run 38 above are run 40's too. As in run 38, the functional
ECO's first route session stopped with DRT-1231 on
``u_ingress.tag_group[5].slot_bits[2][4]_reg/SI``, the second routed clean, and the timing ECO
routed clean in its first session.

Wall time by stage, from the logs' times (a 2-thread job, run 42's finishing of the 1.0 layout,
ran beside it from 06:08 to 06:43):

====================================== ============================================
stage                                  run 40
====================================== ============================================
base, 1.0 flow to its routed database  1 h 36 min, of which global route 11 min and
                                       detailed route 40 min
functional ECO                         52 min: 5.8 synthesis of the patch, cones,
                                       placement and repair, 21 in the stopped
                                       route session, 25 in the clean one
timing ECO                             28 min: 1.4 extraction, 5.3 repair, 21 route
fill, final and GDS                    7 min
sign-off, own scripts, views, BIST     20 min
====================================== ============================================

Release sign-off of run 40 (run 41)
-----------------------------------

Run 41 is ``signoff run signoff/rsch.toml --release -D build=build -D
base=build/base/src/build/rsch -j 12 --out build/release/rsch`` in run 40's clone, still at
2b1fbb3, on run 40's build (07:25:25 to 07:40:01)::

    SIGNOFF PASS rsch: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed (0 moved, 0 removed, 0 resized, 701 added, 1,311 nets rerouted), as did
``equiv`` against the 1.1 synthesis, ``rtl`` against the 1.1 RTL, ``gatesim`` (24 of 24) and
``record`` (17 of 17 figures). Mutants stayed at 29 of 30, and 20 of 20 in control, with mutant
8 surviving. Coverage is 99.65% of lines and 99.60% of branches. Runs 40 and 41 are the release
build of 1.1: one commit, one ``make signoff``, one thread count, an empty build folder and no
restart.

Continuous integration on fff6afd, which holds the records of runs 40 to 42 and the same design
and flow files as 2b1fbb3 (``.ci/run`` in a clean clone, empty home, ``THREADS=4``), ended
"ci: 5 passed, 0 failed" in 10 minutes.

Capture at TT against 1.0 (run 42)
----------------------------------

Run 42 finished the 1.0 layout, run 38's rebuilt base, by the base's own ``make gds`` at 2
threads, and ran ``signoff run --only timing`` on it with the 1.0 configuration. Its slack in
every mode and corner equals run 30's (setup +24.172 ps, hold +7.17 ps), so its path reports
stand for 1.0's. The ``capture`` setup path at TT, ``u_context_low`` to ``g_page[5]``, has the
same cells in both releases, and each of its data nets and its clock nets below the point
common to launch and capture keeps its 1.0 route (base and final DEF compared). The difference
is the launch clock: ``clknet_3_0_0_clk_regs`` carries 13.47 fF in 1.1 against 11.31 fF in 1.0,
and its driver and the next buffer reach ``clkbuf_5_2_0_clk_regs`` 2.9 ps later. On the capture
side ``clknet_3_1_0_clk_regs`` rose from 11.45 to 11.91 fF, and the macro's clock arrives 0.8 ps
later. With 0.2 ps more data delay and 0.1 ps more pessimism removed, the path loses 2.2 ps.
Since these nets keep their routes and pins, the added capacitance can only be coupling to new
ECO wires beside them, as sign-off's extraction counts it; the wires were not traced one by one.
Above the common point, the functional route rerouted the clock root nets (``clk_regs`` among
them), which clock reconvergence pessimism removal cancels on this path (19.5 and 19.6 ps).

Release run on a replaced machine (runs 43 and 44)
--------------------------------------------------

Run 43 is ``make signoff THREADS=12`` in one invocation, from a clean clone of fff6afd in an
empty build folder, with an empty home and the locked limits beside the clone, on a machine that
had replaced run 40's. fff6afd holds the records of runs 40 to 42 and the same design, flow and
constraint files as 2b1fbb3. It took 2 h 40 min (10:43:30 to 13:23:27, ``/usr/bin/time``:
2:39:56, peak resident 37.0 GB) and exited 0::

    SIGNOFF PASS rsch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It left ``runs/signoff.csv`` unchanged, and every own script passed as in run 40:
``register_names``, ``frozen_cells`` after each of the four ECO databases (0 of 74,205 changed;
664 and then 701 added), ``scan_shift_sim`` (16 of 16 chains), ``x_reset_sim``, BIST schedule,
SLVT share, hold buffers, outline, floorplan and scan chains, the four SDC read-backs, both
Liberty view comparisons (18 of 18 arcs each) and ``bist_netlist_sim`` (22 of 22 runs, 3,848
cycles each). ``gatesim`` passed 24 of 24.

The layout is run 40's again, byte for byte: the base's saved stages up to the global route
(``synth/rsch.v`` 3d27e348..., ``2_floorplan.def`` 0d15acc6..., ``3_place.def`` a96a1d3a...,
``4_cts.def`` fedcf0f3..., ``5_1_grt.def`` d1c09b98...) and its ``5_2_route.def`` (6e8198a7...)
equal run 30's, and the functional ECO's placed DEF (e5a40db7...), the routed 1.1 DEF
(f8d83785...) and the final DEF (816d248a...) equal run 40's. The functional ECO's first route
session stopped with DRT-1231 on ``u_ingress.tag_group[5].slot_bits[2][4]_reg/SI`` once more, and
the second routed clean; the timing ECO routed clean in its first session. Every figure of run
40 above therefore holds for run 43.

====================================== ============================================
stage, run 43                          wall time (from file and log times)
====================================== ============================================
base, 1.0 flow to its routed database  1 h 11 min, of which global route 7.5 min,
                                       detailed route 31 min and the 1.0 timing ECO
                                       20 min
functional ECO                         42 min: 4.7 synthesis of the patch, cones,
                                       placement and repair, 17 in the stopped
                                       route session, 20 in the clean one (19 of
                                       detailed route)
timing ECO                             24 min: 4.8 extraction and repair, 19 route
fill, final and GDS                    6 min
sign-off, own scripts, views, BIST     17 min
====================================== ============================================

The ECO's three route sessions took 56 minutes, 17 of them in the session that DRT-1231
stopped, against 38.5 minutes of global and detailed route for the whole 1.0 block on the same
machine. Each detailed route of the routed block took 18 to 20 minutes however few nets it
routed, so the ECO saves placement, the clock tree and repair, not routing time.

Run 44 is ``signoff run signoff/rsch.toml --release -D build=build -D
base=build/base/src/build/rsch -j 12 --out build/release/rsch`` in run 43's clone, at fff6afd, on
run 43's build (14:16:15 to 14:28:58)::

    SIGNOFF PASS rsch: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed (0 moved, 0 removed, 0 resized, 701 added, 1,311 nets rerouted), as did
``equiv``, ``rtl``, ``gatesim`` (24 of 24) and ``record`` (17 of 17 figures). Mutants stayed at
29 of 30, and 20 of 20 in control, with mutant 8 surviving, and coverage at 99.65% of lines and
99.60% of branches.

Continuous integration on 683d2f0, which holds the records of runs 43 to 45 and
``scripts/view_figures.py`` with its tests (``.ci/run`` in a clean clone, empty home,
``THREADS=4``), ended "ci: 5 passed, 0 failed" in 11 minutes.

Timing views of both releases (runs 43 and 45)
----------------------------------------------

Run 45 wrote the 1.0 views on run 43's rebuilt base, whose routed DEF equals run 30's, by the
base's own ``make views THREADS=3`` (fill, final, GDS and views, 13 minutes, every view check
passed). ``scripts/view_figures.py`` reads each view's clock insertion delays (least of the
``min_clock_tree_path`` arc to greatest of the ``max_clock_tree_path`` arc) and the greatest hold
requirement that an input sets after a clock edge. It cannot run on a view without tree path
arcs or hold arcs (``tests/test_view_figures.py``). Times in ps, 1.0 (run 45) against 1.1
(run 43):

=============================================== ============== ==============
figure                                          1.0            1.1
=============================================== ============== ==============
``clk`` insertion, SS view                      302.9 to 538.9 303.9 to 540.1
``clk`` insertion, FF view                      184.8 to 309.5 185.4 to 310.2
``pclk`` insertion, SS view                     95.2 to 117.2  95.6 to 117.7
``pclk`` insertion, FF view                     60.6 to 74.3   60.9 to 74.5
``clk`` hold requirement, FF view, all inputs   173.1          162.4
                                                (``scan_in[14]``) (``scan_in[10]``)
``clk`` hold requirement, FF view, ``scan_in``  160.5          160.6
left out                                        (``cmd_data[79]``) (``cmd_data[113]``)
``pclk`` hold requirement, FF view              20.0           20.2
                                                (``apb_pwdata[2]``) (``apb_pwdata[2]``)
=============================================== ============== ==============

The insertion delays of run 45 round to the figures that the integration notes gave for run 30.
The hold requirement that they gave, "up to 152 ps (``cmd_data``)", was ``cmd_data[0]``'s fall
constraint, not the greatest: the 1.0 fast view asks up to 160.5 ps on ``cmd_data[79]`` and
173.1 ps on ``scan_in[14]``. The 1.1 views ask 0.6 to 1.2 ps more insertion, 0.1 ps more on the
functional inputs, and 10.7 ps less on ``scan_in``, where the timing ECO's three buffers sit.

Findings on release 1.0
-----------------------

The 1.0 ECO's cell count. Run 30's ECO added 134 cells, all ``BUFx2_ASAP7_75t_R`` hold buffers,
and removed or resized none (the COMPONENTS of ``5_2_1_droute.def`` and ``5_2_route.def``). Its
log said "Inserted 22" and "Inserted 68". The first call (SI pins left out, functional setting)
added 22, towards the context macros' write data and the ingress data path. The SI call in the
functional setting inserted 114, backed two out because they slowed a driver's slew or setup,
and kept 112, every one on a chain hop. The resizer sets its counter to 0 at each back-out
instead of taking one off, so its message counted only the 68 after the second back-out
(23 + 21 + 68 = 112). A replay of the repair on run 30's database backed out the same two hops
and buffered the same 112. The other seven repair calls added nothing. The 1.1 ECO stages
therefore count cells from the database before and after, never from the resizer's messages.

=========================================== ========= ========= ====================
call                                        printed   added     kept
=========================================== ========= ========= ====================
hold, 15 ps, SI left out, functional        22        22        22
hold, 10 ps, SI included, functional        68        114       112
every other repair call                     0         0         0
total                                       90        136       134
=========================================== ========= ========= ====================

One hop whose buffer was backed out, ``tlp_data[13]_reg`` to
``u_tlp_builder.u_reader.buffer[3][141]_reg/SI``, kept an estimated wire in the repair's view
(11.9 ps where it was 8.4 ps) and was not taken up again. Sign-off reads it at 8.7 ps at FF.

Shift timing, flow against sign-off. The flow read up to 13 ps less than sign-off in shift. Each
worst path is the same path with the same cell and wire delays in both. Only the reference of
the port budgets moves, which the constraints take as the register nearest the mean clock
arrival:

======== ============================================================ ======= ========
check    path                                                         flow    sign-off
======== ============================================================ ======= ========
setup SS ``apb_prdata[3]_reg`` to ``apb_prdata[3]``                   2,602.6 2,615.6
hold SS  ``scan_in[14]`` to ``u_completion.free_count[60][3]_reg/SI`` 19.0    31.1
setup FF ``u_completion.forward_word[13]_reg`` to ``scan_out[9]``     2,789.8 2,796.8
hold FF  ``scan_in[14]`` to ``u_completion.free_count[60][3]_reg/SI`` 1.5     7.2
======== ============================================================ ======= ========

The kit's clock-gate cells (``ICGx1_ASAP7_75t_R`` and the nine others) carry a falling CLK to
GCLK arc with the condition ``(ENA) + (!ENA * SE)`` beside an unconditional rising arc. With
``scan_en`` held at 1 the condition is true, and the flow's timer then drops the unconditional
rising arc, so the 3,512 flops behind the 14 gates that run in shift get no rising clock. The
mean arrival falls from 366.0 to 353.5 ps at SS, and the reference moves 12 to 13 ps earlier
at SS and 6 to 7 ps at FF. Sign-off reads its own copies of the libraries, in which that
condition is blank, and the same flow session with those copies gives sign-off's figures to
0.01 ps. In shift the flow therefore leaves about 5,900 endpoints behind the gates untimed, among
them sign-off's worst shift hold at SS (23.1 ps, ``u_tlp_builder.s7_tag[6]_reg`` to
``u_ingress.tag_group[1].sq_bits[11][4]_reg``), and its shift repair setting times no input port
at all. The functional, capture and BIST settings cover those ports and paths, and sign-off
times them in every mode, so no path is left unjudged at sign-off by this.

Scan input hold. With the flow's reference 7 ps late at FF in the functional setting, the repair
saw ``scan_in[14]`` at 13.9 ps, above its 10 ps margin, where sign-off read 7.2 ps. Per port at
FF, sign-off's worst were 7.2 ps (``scan_in[14]``), 7.6 ps (``scan_in[13]``) and 12.0 ps
(``scan_in[8]``), and every other port 19 ps or more. One ``BUFx2_ASAP7_75t_R`` behind a port
adds 11.1 to 11.3 ps of hold at FF and costs 24 to 28 ps of setup at SS. The least scan input
setup slack is 64.1 ps (``scan_in[9]`` in func), and every other is above 368 ps. The timing ECO
of 1.1 puts one buffer behind ``scan_in[8]``, ``scan_in[13]`` and ``scan_in[14]``.
