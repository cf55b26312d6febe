First full pass
===============

This is the first pass of the whole block from synthesis to GDS, run by ``make gds`` in one build
folder on 8 threads, at commit 8ab895e and the commit after it, which changes only how the
detailed router gets its layers. Runs 11 to 15 of the run table are its stages. Timing up to the
global route is functional mode (``constraints/rsch_func.sdc``) read one corner a session, with
propagated clocks from the clock tree on. Parasitics are placement estimates after the tree and
the global routes' estimates after routing, so every figure before the final stage is an
estimate. The macros have a typical view only, so every macro figure is an estimate too.

Reset in the test modes
-----------------------

The clock-tree trial (run 9) left ``rst_n`` and ``presetn`` failing setup in capture and BIST by
up to 168 ps. In the test modes the pin replaced the synchronised reset through a mux, so the
tester's input delay of 444 ps came before the whole reset tree and the clock gates' enables,
which the tree clocks about 200 ps early. In functional mode the same tree starts from the
synchroniser's second flop and meets timing. ``rsch_reset_sync`` now loads the pin straight into
the second flop when ``test_mode`` is high, so in every mode the reset tree starts from a
register. Scan still controls each reset through its pin, one cycle later than before. The
interface description and the bench's two test-mode reset checks were changed to the second
rising edge, and the scan stitching now finds the second stage behind the bypass gate.

Placement and scan
------------------

Synthesis gave 55,844 cells. After placement, 56,673 cells, 8,754.6 um2 of cell area and 52.45%
utilisation with taps and macros. The 16 chains hold 660 or 661 flops each (0.15% apart) and
every one of the 10,566 flops. Placement timing with ideal clocks was -119.8 ps on the cycle-7
chain, from the context macro through the page-pointer address adder to
``u_tlp_builder.g_page[5].u_page.u_macro/addr_in[2]``. Run 10, on the netlist before the reset
change, had +79.7 ps there. The placer took the page-pointer driver cone further from the south
row this time::

    240.0  u_tlp_builder.u_context_low.u_macro/rdata_out[9] (fakeregfile_128x64)
    124.2  _55271_/Y (XOR2x2_ASAP7_75t_L)         30.1 fF, 201 ps slew
    146.3  _55289_/Y (XNOR2x2_ASAP7_75t_L)         21.1 fF
   -119.8  slack (VIOLATED)

The clock tree stage's setup repair takes the chain back to +6.7 ps (slow corner).

Clock tree
----------

The tree is built as in run 9. It found 19 clock nets, the registers' ``clk_regs`` with 6,531
sinks, 16 gated nets and ``apb_clk`` with 90. Setup repair left 0 violations (+0.6 ps in the
flow's two-corner session). Hold repair then found 8,037 endpoints, against 2,147 in run 7::

    [INFO RSZ-0046] Found 8037 endpoints with hold violations.
    0 | ... | -80.733 | -32064.662 | mbist_fail[1]_reg/SI
    [INFO RSZ-0032] Inserted 12562 hold buffers.
    [INFO RSZ-0032] Inserted 141 hold buffers.
    [INFO RSZ-0033] No hold violations found.

Most new endpoints are scan inputs. The chains are stitched by location, so neighbours in a
chain often hang on different branches of the tree, and a gated branch sits up to 200 ps before
the registers' leaf buffers. Between two ungated neighbours the report shows 78 ps::

    340.45 source latency stg_wr_data[190]_reg/CLK ^
   -418.73 target latency stg_wr_data[196]_reg/CLK ^
   -123.71 hold skew

Each such link takes up to three ``BUFx2`` hold buffers. The hold buffers are 926.0 um2, 9.24% of
the cell area, under the specification's 10% but close to it. Stitching each chain in the order
of the tree's leaves instead of by location would remove most of them. That needs a new
placement and is left for the next pass.

Global route
------------

Overflow is 0 on every layer, with 1,000,973 um of wire. Repair on the routes' parasitics took
setup from -7.5 ps to +7.4 ps and added 589 hold buffers.

=================================== ============ ============ ============
figure                              placement    clock tree   global route
=================================== ============ ============ ============
setup WNS, slow (ps)                -119.8       +6.7         +9.4
setup WNS, fast (ps)                n/a          +281.2       +281.3
hold WNS, slow (ps)                 n/a          +21.0        +32.9
hold WNS, fast (ps)                 n/a          +14.1        +15.9
cycle-7 chain, slow (ps)            -119.8       n/a          +11.7
cells                               56,673       71,343       71,939
cell area (um2)                     8,754.6      10,017.7     10,061.7
hold buffers                        0            12,703       13,292
hold buffer share                   0            9.24%        9.63%
overflow                            n/a          n/a          0
=================================== ============ ============ ============

Detailed route
--------------

``detailed_route`` on 8 threads took 1 h 57 min and 32.1 GB at its peak, and ended clean::

    [INFO DRT-0199]   Number of violations = 24062.    (iteration 0, 35 min)
    [INFO DRT-0199]   Number of violations = 3416.     (iteration 1, 42 min)
    [INFO DRT-0199]   Number of violations = 2695.
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Most of the first iteration's markers were end-of-line keep-outs and shorts on M2 at the cells'
pins. Wire length is 858,360 um with 836,301 vias. No signal is above M7. The ASAP7 technology LEF
states no antenna rules, so ``repair_antennas`` and ``check_antennas`` find nothing. Fill used the
decap and filler cells of both Vt flavours, and the GDS was streamed by KLayout with the kit's
layer map. The four macro types have no layout in the kit and stay empty cells.

The final stage's own timing, on its own extraction, read +155 ps of setup and -32 ps of hold
at the slow and fast corners. Both were wrong. The flow extracted without via resistance, so its
clock arrivals came out about 100 ps early and unevenly. Sign-off sets the kit's cut resistance
(17.2 ohm on V1 to V3, down to 6.3 ohm on V8 and V9) and finds the registers' clock arrival at
358 ps (SS), as the estimates after global routing had it. The ECO stage below extracts with
the same cut resistance.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/rsch.toml --record`` on 12 jobs in about 40 minutes. The
verdict is SIGNOFF FAIL: 23 checks pass, 5 fail (slack, electrical, ir, routing, rtl), and
frozen, antenna, rebuilt, levels and faults have nothing to judge. The record figures are in
``runs/signoff.csv``.

Setup and hold in ns, from the command's timing check (worst slack over each mode and corner):

=========== ============ ============ ============ ============ ============ ============
mode        setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
=========== ============ ============ ============ ============ ============ ============
func        -0.028       +0.216       +0.281       +0.010       +0.007       +0.004
capture     -0.028       +0.223       +0.333       +0.008       +0.007       +0.004
bist        -0.239       +0.115       +0.314       +0.008       +0.007       +0.004
shift       +2.708       +2.779       +2.805       +0.008       +0.007       +0.004
=========== ============ ============ ============ ============ ============ ============

The misses:

- Functional and capture setup, 42 endpoints, all CQ free counts behind the reservation
  register::

      u_completion.reserve_cq_q[2]_reg/QN    fanout 11, 0.182 ns slew
      u_completion.free_count[40][13]_reg/D  -0.0278 slack (VIOLATED)

- BIST setup, 340 endpoints, -0.239 ns. ``bist_wbit_reg`` drives the write data of every macro
  through the collars. Placement's electrical repair built its net as a chain of 16
  ``BUFx12f`` buffers, one after the other, and no stage repaired setup with ``mbist_mode`` at 1,
  since the flow constraints hold it at 0::

      0.4666 ^ bist_wbit_reg/QN
      0.5354 ^ _54315_/Y (NAND2x2_ASAP7_75t_L)      fanout 8
      0.6099 ^ load_slew24635/Y (BUFx12f_ASAP7_75t_R)
      ...    15 more buffers in series
      1.2619 ^ wire24592/Y (BUFx12f_ASAP7_75t_R)

- Slew: 63 pins over the Liberty limit of 0.32 ns at SS, worst 0.352 ns, in every mode.
- Port buffers: 107 ports are wired straight into logic. The flow never runs ``buffer_ports``.
- Static IR drop, 3.41% on VDD and 3.16% on VSS against 3%, both at the CQ state macro in the
  south-west corner, with 145.2 mW in all (123.9 mW of it in the macros). The map
  ``runs/rsch_ir_vdd.png`` (``scripts/ir_map.py``, red at 3%) shows the drop highest at the
  west macros' supply pins. The rest of the core stays under about 2%.
- Routing: one corner-spacing marker on M3 at (122.7, 132.2) um, which the router's own last
  pass did not report.
- rtl: 619 of 10,493 registers and 21 macro enables did not pair with the RTL. Synthesis names
  many registers after the top-level nets that they drive (``bist_addr``, ``cq_space``,
  ``tlp_data``), and the 277 RTL registers and 175 netlist registers without a partner leave the
  random runs comparing the wrong pairs. ``equiv`` (final netlist against the synthesised one)
  passes, and so does ``gatesim``, all 12 bench runs on both netlists.

What passes, with its figures: DRC (0 markers outside the 17 classes that stock blocks break,
on 118 of 589 windows), LVS, crossings (2,989), clocks (skew 55.7 ps, port skew 30.1 ps, clock
slew 35.3 ps), sdc, constrained, exceptions (28), parasitics, corners, power, grid, macros,
placement (54.9% utilisation with taps and macros), equiv, gatesim, bench, coverage (99.6% of
lines and branches), mutants (96.7%, control 100%) and goals.

Own scripts
-----------

The same ``make signoff`` then ran the project's own scripts on the final database. All pass.

=============================== ==================================================================
script                          result
=============================== ==================================================================
``scan_shift_sim.py``           16 of 16 chains shift 660 or 661 cycles with the expected
                                inversions, 202 cycles checked on each (Verilator, kit cell models)
``x_reset_sim.py``              10 control outputs known in every cycle from 50 to 149 after reset
                                release (Icarus, four-state)
``check_bist_schedule.py``      3 groups, 3,848 cycles, at most 10 macros active, 21 flags
``check_vt_share.py``           SLVT 0% of 71,939 cells (RVT 20,371, LVT 51,568)
``check_hold_buffers.py``       13,292 hold buffers, 969.0 um2, 9.63% of 10,061.7 um2
``check_outline.py``            die 301.86 x 189.00 um, core 295.38 x 182.52 um, 1.618:1, 50.0%
                                at the start
``check_floorplan.py``          16 chains of 660 and 661 flops (0.15%), every flop in a chain
=============================== ==================================================================

``check_outline.py`` prints 96.9% utilisation for the final stage, because the stage's area
figures count filler and decap cells. Sign-off's figure without them is 54.9%.

ECO stage
---------

``make eco`` (``flow/rsch/extract.tcl``, ``flow/rsch/eco.tcl``) works on the filled database
with parasitics extracted as sign-off does. It adds buffers at the ports, repairs slew, repairs
setup with the mode pins as in the functional and the BIST modes, repairs hold in four settings,
and routes the touched nets again. It is not part of ``make signoff`` yet. Its first run, on
run 15's database, found::

    [INFO RSZ-0027] Inserted 111 BUFx2_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 344 BUFx2_ASAP7_75t_R output buffers.
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0094] Found 42 endpoints with setup violations.       (functional)
    [INFO RSZ-0094] Found 298 endpoints with setup violations.      (BIST)
    0* | ... | -239.237 | ... | 298 | u_tlp_builder.g_page\[4\].u_page.u_macro/wd_in[17]
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    Nets routed again: 1123

The functional and BIST repairs both end at +3.5 ps on the session's view, and hold needed 21
buffers. The detailed route that followed did not keep the existing wiring. Its first iteration
took 43 minutes and ended with as many markers as the first full route::

    [INFO DRT-0199]   Number of violations = 24384.
    Total wire length = 861260 um.

We stopped it there. The router took up the whole layout again, not only the 1,123 touched nets,
so an ECO costs as much as the full detailed route (about 2 hours). The cause is not known yet.
The next step is to check whether the incremental global route marks every net, and to try the
ECO without ``remove_fillers`` and with the port buffers moved into placement, where they belong.

Not run or not judged
---------------------

- The rebuild ran in a build folder that held the earlier stages of this pass, each stage
  rerunning from the content of its inputs. No rebuild from an empty folder has reached GDS yet.
- The DRC deck ran on 118 of the die's 589 windows, as the command draws them.
- The four macro types have no layout, so the GDS holds them as empty cells, and DRC and LVS take
  them as their LEF pins.
