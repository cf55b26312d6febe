Release 1.2: four repairs and a new layout
==========================================

Release 1.2 mends four faults of release 1.1 (the specification, Release 1.2: four repairs) and
is laid out again from its own synthesis, since the repairs change the TLP builder, the write
buffer and the APB slave well beyond what an ECO on the 1.1 layout could carry. This record
covers the tests that show each fault, the timing work that the new RTL needed, and the runs
of the layout.

Faults and their tests
----------------------

Each RTL fault has a test that fails on the 1.1 RTL (721d1e3) and passes on the mended RTL.

- 4DW header below 4 GB, bench ``split``. The run starts with a directed case (512 bytes at
  0x3B6BE000 with ``CQ_BASE_HI`` 0, splits across 4 GB both ways, one-dword writes on both sides,
  a CQ at 0xFFFFFFE0 whose tail crosses 4 GB), and the east checker of every run reads the
  format. On 1.1::

      BENCH FAIL east: four-dword header for address 000000003b6be000, below 4 GB

  On 1.2::

      split: data writes with 3DW headers 8, 4DW 8; entries 3DW 4, 4DW 2; 4 splits across 4 GB, one-dword writes 3DW 1, 4DW 2
      BENCH PASS

- Rate with interleaved west beats, bench ``workload``. Six commands send at once, a beat is
  offered every cycle at random and held until taken, and the rate is measured over the chunks
  between the 20th and 80th entry. On 1.1 ``FIGURE cycles_per_read 149`` and ``BENCH FAIL``
  (seeds 1 to 8 give 148 or 149). On 1.2 ``FIGURE cycles_per_read 146`` and ``BENCH PASS``.
- A write that takes effect and ends with ``apb_pslverr``, ``tests/test_apb_reset_sim.py``:
  1,872 ``REQ_ID`` writes around core resets of 3 to 15 cycles, with the request path delayed by
  0.1, 0.3 and 0.9 ns. On 1.1::

      apb_reset_sim: 1872 writes, 1178 ended with pslverr, 808 took effect, 114 violations

  On 1.2::

      apb_reset_sim: 1872 writes, 1502 ended with pslverr, 370 took effect, 0 violations

The rate figure rounds up: the mended RTL sent 942 chunks in 8,538 cycles between the 20th and
the 80th entry, 145.02 cycles per read, which the bench prints as 146, at the limit. The east
port was busy in every cycle of that window. Beats sent one command at a time give 145 by the
same measure. A separate study bench (not in the repository) measured east-port occupancy
directly, 12 runs each with 1 to 4 queues and three seeds: 145.00 cycles per read for 3, 6, 12
and 32 commands interleaved at random, for beats sent one command at a time, and for orders
timed to meet the reader's bank, with ``bm_ready`` never low while fewer than 16 slots are held.
The 1.1 RTL gave 147.9 to 150.2 with random interleave and 156 to 159 with reader-timed orders.

The fourth fault, ``scan_en`` held constant in every mode, is a constraint. The shift
constraints now leave it free, and ``make scan-enable-timing`` reports it (below).

Write buffer timing
-------------------

The first form of the write buffer's head choice compared each waiting beat's bank with the
reader's bank as it left the reader, on the east side, and took the tag table's lookup of the
port beat into the choice. Run 47, placement of e96ea67 at 4 threads, read -117.7 ps at SS with
ideal clocks::

    Startpoint: u_ingress.incoming[1]_reg
    Endpoint: link_slot[1]_reg
    ...
         2   11.2  144.6   68.5  727.8 ^ _53720_/Y (AOI21x1_ASAP7_75t_L)
        21   24.6  130.7  117.1 1002.4 ^ place19665/Y (BUFx3_ASAP7_75t_R)
                                -117.7   slack (VIOLATED)

The choice now uses a registered copy of the reader's bank and avoids it and the next two banks
(the reader steps one bank a cycle at most), and treats every valid port beat as pushed. Run 48,
placement of 9d4cf99, read -35.8 ps on the tag lookup into the head's SQ field, a path that 1.1
has too, and the clock tree and global route stages repaired it: run 49 read +24.2 ps at SS after
global routing. At the clock tree run 49 read -59.7 ps from ``read_bank_q[0]_reg`` to
``link_desc[26]_reg``, behind eight hold buffers that the hold repair put on the head's D pin:
the head's gated clock arrives 77 ps after the clocks of the buffer entries at FF. The global
route stage's setup repair cleared it.

Flow trial (run 46)
-------------------

Run 46 took the 1.1 RTL (ce8e83f) through the full flow again, with the routed database from the
detailed route and the timing ECO on its extraction, as in release 1.0, and the shift hold repair
with ``scan_en`` free. It placed at -4.0 ps, reached +11.9 ps at SS after the clock tree and
global routing with no overflow, and its timing ECO stage added 58 cells. It was stopped in the
ECO's detailed route to free the memory for run 49. ``make scan-enable-timing`` on its global
route, at FF: ``scan_en`` hold +12.1 ps, setup +1,836.9 ps, 10,201 endpoints, every scan input's
hold 10.66 ps or more except ``scan_in[15]``, which has no timed path in shift.

Run 49: layout of 0565c62
-------------------------

Run 49 is ``make gds THREADS=8`` from a clean checkout of 0565c62 in an empty build folder,
then ``make signoff THREADS=12`` in the same checkout moved to f6ef807, which changes documents
and the report script only, so no stage ran again. It took 1 h 55 min to GDS (00:25 to 02:20),
of which 51 min in the detailed route (0 violations) and 20 min in the timing ECO's route (one
session, 0 violations, no DRT-1231).

========================== ============= ============== ============= ================
stage                      WNS SS (ps)   hold SS (ps)   WNS FF (ps)   hold FF (ps)
========================== ============= ============== ============= ================
placement (ideal clocks)   +42.0         not run        not run       not run
clock tree                 -59.7         +13.1          +274.4        +8.8
global route               +24.2         +12.9          +282.6        +8.8
final (flow, extracted)    +25.0         +21.0          +297.6        +9.2
========================== ============= ============== ============= ================

The timing ECO added 173 cells and resized one, with no overflow. Sign-off failed one check::

    FAIL  clocks       20 of 23 items passed, 1005 s
        fail port_skew/func/SS/clk: 0.07701 ns (at most 0.05555), ctx_data[81]_reg/CLK at 0.4518, mean 0.3748; 39 of 816 port registers over
        fail port_skew/capture/SS/clk: 0.061673 ns (at most 0.05555), tlp_data[110]_reg/CLK at 0.4354, mean 0.3738; 11 of 358 port registers over
    SIGNOFF FAIL rsch (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``slack`` with 72 of 72 items, ``shift`` included with ``scan_en``
free.

The late port registers sit on two gated trees. The clock of ``u_cmd_port.u_port_gate`` passes
``max_length26019`` and ``wire26017``, and that of ``u_tlp_builder.u_sender.u_data_gate``
passes ``wire26018``. ``repair_clock_nets`` put these buffers on clock wires over 50 um after
the tree builder had balanced the tree, so they add 49 ps and 30 ps that the balance never saw.
Grouped by the buffers on their clock path, the port registers of ``func`` at SS read (ps):

=============================================== ========= ======= =======
clock path through                              registers mean    latest
=============================================== ========= ======= =======
command gate, with ``wire26020`` after it       12        451.2   451.8
command gate, with ``wire26021`` after it       8         447.9   449.2
data gate, with ``wire26031`` after it          11        434.1   435.4
command gate                                    123       421.3   433.0
data gate                                       247       404.7   410.3
ingress port gate                               290       394.4   398.7
ungated ``clk``                                 102       354.4   371.0
=============================================== ========= ======= =======

against a mean over all registers of 374.8 ps. The same layout passed in 1.0 and 1.1 with 54.7
and 54.3 ps, so the margin was never large. The timing ECO stage now connects these two gates'
clock pins to the net ahead of the wire buffers and removes the buffers left without a load,
before its repairs (61b615d). Setup into the affected registers and gates had at least 134 ps
at SS, and the paths out of them are left to the ECO's hold repair.

Run 50: the timing ECO on run 49's route
----------------------------------------

Run 50 is ``make gds THREADS=12`` in run 49's checkout moved to 61b615d, which reran the timing
ECO (its script changed) and every stage after it, then ``make signoff THREADS=12``. The ECO
moved both gates and removed ``wire26017`` and ``max_length26019``::

    u_cmd_port.u_port_gate.u_cell: clock taken ahead of 2 wire buffers, from delaynet_0_clk
    u_tlp_builder.u_sender.u_data_gate.u_cell: clock taken ahead of 1 wire buffers, from delaynet_0_clk
    ECO cells: 553 added, 0 resized or moved, 2 removed; nets on them: 1005

Of the 553 cells, 550 are hold buffers: 347 in the functional setting, on the paths from the
command port registers, now clocked earlier, into the context macros' write data, 197 on scan
chain hops, and 6 more. The ECO's detailed route took one session (0
violations, 1,053 of 70,007 nets rerouted), and the stages from the ECO to GDS took 31 min.

============================== ================== ==================
figure                         run 49             run 50
============================== ================== ==================
``clk`` port skew, ``func`` SS 77.0 ps            49.9 ps
``clk`` port skew, capture SS  61.7 ps            50.6 ps
clock slew at TT               not recorded       37.2 ps
setup, SS (``func``)           +25.0 ps           +19.7 ps
hold, FF                       +9.2 ps            +3.0 ps
hold, SS                       +20.7 ps           +20.7 ps
hold buffers                   not recorded       7,411 (5.51%)
cell area                      9,776.7 um2        9,804.1 um2
power at SS                    147.1 mW           147.1 mW
============================== ================== ==================

Sign-off's verdict, word for word::

    SIGNOFF PASS rsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack per mode and corner (ps):

======= ====== ======== ======== ========
mode    check  SS       TT       FF
======= ====== ======== ======== ========
func    setup  +19.7    +209.2   +275.5
func    hold   +20.7    +10.4    +3.0
shift   setup  +1,229.0 +1,667.1 +1,909.7
shift   hold   +20.7    +10.4    +3.0
capture setup  +25.0    +236.2   +301.1
capture hold   +20.7    +10.4    +3.0
bist    setup  +25.0    +236.2   +301.1
bist    hold   +20.7    +10.4    +3.0
======= ====== ======== ======== ========

The worst setup in shift is now ``scan_en`` to an SE pin, since shift times it at the 5 ns
period. The worst setup at SS is ``u_ingress.incoming[1]_reg`` to the clock gate of write buffer
entry 2, and the worst hold everywhere is a chain hop into ``stg_rd_data`` (``u_tlp_builder.u_reader.buffer[3][87]_reg``
to ``stg_rd_data[242]_reg/SI`` at FF).

The own scripts of ``make signoff`` all passed on the final stage: ``scan_shift_sim`` (16 of 16
chains), ``x_reset_sim`` (10 control outputs), BIST schedule, SLVT share (0%), hold buffers
(5.51%), outline, floorplan and scan chains (16 chains of 665 and 666 flops), the four SDC
read-backs, the two Liberty view comparisons (18 of 18 arcs each) and ``bist_netlist_sim`` (22 of
22 runs, 3,848 cycles each). ``make scan-enable-timing``::

    scan_en setup at slow: worst slack 1229.0 ps to u_ingress.fifo_entry[1].stored[29]_reg/SE
    scan_en hold at slow: worst slack 86.4 ps to mbist_fail[14]_reg/SE
    scan_en setup at fast: worst slack 1909.7 ps to u_ingress.fifo_entry[1].stored[29]_reg/SE
    scan_en hold at fast: worst slack 25.2 ps to mbist_fail[14]_reg/SE
    scan_en endpoints: 10234
    scan_in hold at fast: no timed path for scan_in[15]
    scan_in hold at fast: 15.03 ps for scan_in[3]

(the other 14 scan inputs read 20.89 ps or more at FF). The 10,234 endpoints are the 10,218
flops and 16 clock gates of the timed shift graph; the 433 flops behind the two port gates are
not in it (README, Open items), and the first flop of ``scan_in[15]`` is one of them.

Release run (run 51)
--------------------

Run 51 was ``make signoff THREADS=8`` in one invocation from a clean clone of 61b615d in an empty
build folder, with an empty home and the locked limits beside the clone, started while run 50's
ECO route ran. The kernel killed its detailed route (exit 137) when the two routes together
needed more memory than the machine has. Its saved stages before that equal run 49's byte for
byte (first 12 hex digits of each file's MD5):

=================== ============
file                runs 49 and 51
=================== ============
``synth/rsch.v``    018225a56a51
``2_floorplan.def`` ec74bbc2433a
``3_place.def``     1b726a39e201
``4_cts.def``       972cee4fa059
``5_1_grt.def``     bba77f39e245
=================== ============

Run 51 therefore does not stand as the release run; run 53 does (below).

Release sign-off (run 52)
-------------------------

``signoff run signoff/rsch.toml --release -D build=build -j 12`` on run 50's build at 61b615d,
after ``make signoff`` had recorded its figures in ``runs/signoff.csv``, gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``frozen`` has nothing to judge, since release 1.2 is a new layout and not an ECO of 1.1.

Release run (run 53)
--------------------

Run 53 is ``make signoff THREADS=12`` in one invocation from a clean clone of ae7ce0a in an empty
build folder, with the locked limits beside the clone and nothing else running on the machine.
Commit ae7ce0a differs from 61b615d only in documents and run records. The run took 2 h 05 min
(05:06 to 07:11): 1 h 40 min to GDS, of which 40 min in the detailed route (0 violations) and
28 min in the timing ECO and its route (one session, 0 violations, 553 cells added and 2
removed, as in run 50), then 25 min for the sign-off command and the own scripts. Its largest
process held 35.0 GB. Make exited with 0.

The run reached run 50's layout. Its saved stages equal those of runs 49 and 50 byte for byte
(first 12 hex digits of each file's MD5):

======================== ============
file                     runs 50 and 53
======================== ============
``synth/rsch.v``         018225a56a51
``2_floorplan.def``      ec74bbc2433a
``3_place.def``          1b726a39e201
``4_cts.def``            972cee4fa059
``5_1_grt.def``          bba77f39e245
``5_2_1_droute.def``     3d7f5630b274
``5_2_route.def``        33670cee85bb
``5_3_fill.def``         560eb0073a7f
``6_final.def``          560eb0073a7f
``6_final.v``            213b9446b942
``6_final.lef``          694e966a2278
``views/rsch_slow.lib``  8d61f65cbd30
``views/rsch_fast.lib``  dee12267cc46
``reports/6_final.png``  92f24b3ce040
======================== ============

The two SPEF files differ only in their ``*DATE`` line. The GDS files differ in 762 bytes, and
KLayout's ``LayoutDiff`` finds the two layouts equal (130 cells each), so the bytes are the
streams' time stamps. The four mode SDC files of the views are equal too, and so is the layout
picture from which ``runs/rsch_route_1_2.png`` was reduced. The timing ECO's port
clock gate step found the same two gates and wire buffers as in run 50::

    u_cmd_port.u_port_gate.u_cell: clock taken ahead of 2 wire buffers, from delaynet_0_clk
    u_tlp_builder.u_sender.u_data_gate.u_cell: clock taken ahead of 1 wire buffers, from delaynet_0_clk

Sign-off's verdict, word for word::

    SIGNOFF PASS rsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the sign-off report (109 in ``report.json``) equals that of run 52 on run 50's
build except the RTL simulation's time (1.906 s against 1.545 s), and the recorded figures
that ``make signoff`` wrote to ``runs/signoff.csv`` equal those committed from run 50. The own
scripts passed with the same output as in run 50: ``scan_shift_sim`` 16 of 16 chains,
``x_reset_sim`` 10 control outputs, the own checks (BIST schedule, SLVT 0%, hold buffers 5.51%,
outline, floorplan, 16 chains of 665 and 666 flops), four SDC read-backs, two view comparisons of
18 of 18 arcs each, ``bist_netlist_sim`` 22 of 22 runs, and ``make scan-enable-timing`` (``scan_en``
setup +1,229.0 ps at SS, hold +25.2 ps at FF, 10,234 endpoints, ``scan_in[3]`` 15.03 ps at FF,
no timed path for ``scan_in[15]``).

Release sign-off on run 53 (run 54)
-----------------------------------

``signoff run signoff/rsch.toml --release -D build=build -j 12`` on run 53's build, in the same
clone, gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 18 min (07:12 to 07:30). The recorded figures are those of run 50, since ``runs/signoff.csv``
did not change.

Release run on 432fc2a (run 55)
-------------------------------

Commit 432fc2a adds to the bench's ``contract`` run a check that addresses with bits 1:0 not 0,
next to each kind of register, read 0 and ignore writes, as the register map states; the RTL,
constraints and flow are those of ae7ce0a. Run 55 is ``make signoff THREADS=12`` in one
invocation from a clean clone of 432fc2a in an empty build folder, with the locked limits beside
the clone, on a replaced machine. The run took 1 h 46 min (23:36 to 01:22); the timing ECO added
553 cells and removed 2 in one route session, as in run 53. Its largest process held 34.9 GB.
Make exited with 0.

Every file of the table under run 53 has the same MD5 in run 55, the synthesis netlist through
the layout picture. The timing ECO's port clock gate step found the same two gates and wire
buffers. Sign-off's verdict, word for word::

    SIGNOFF PASS rsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 109 figures of ``report.json`` equal run 53's except the RTL simulation's time (1.62 s).
The bench passed 16 of 16 items, coverage was 99.68% of lines and 99.62% of branches, mutants
29 of 30 and 20 of 20, and gate simulation 24 of 24. ``runs/signoff.csv`` did not change. The
own scripts gave the same output as in run 53: ``scan_shift_sim`` 16 of 16 chains,
``x_reset_sim`` 10 control outputs, the own checks, four SDC read-backs, two view comparisons of
18 of 18 arcs each, ``bist_netlist_sim`` 22 of 22 runs, and ``make scan-enable-timing``
(``scan_en`` setup +1,229.0 ps at SS, hold +25.2 ps at FF, 10,234 endpoints, ``scan_in[3]``
15.03 ps at FF, no timed path for ``scan_in[15]``).

Release sign-off on run 55 (run 56)
-----------------------------------

``signoff run signoff/rsch.toml --release -D build=build -j 12`` on run 55's build, in the same
clone, gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 16 min (01:30 to 01:46). Its figures equal run 55's except the RTL simulation's time.

Continuous integration
----------------------

``.ci/run`` in a clean clone of 432fc2a with an empty home ended with ``ci: 5 passed, 0 failed``
in 10 min 11 s (118 tests, the function checks, placement with the floorplan and scan check, the
own checks and ``signoff run --early``).
