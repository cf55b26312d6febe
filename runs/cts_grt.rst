Clock tree and global routing
=============================

``make cts grt``, run in a build folder of its own, took the placed database of run 4 (``NUM_SQ`` = 16, 67,061 placed cells) through
the clock tree, timing repair at the slow and fast corners, and global routing on M2 to M7. The
scripts are ``flow/rsch/cts.tcl``, ``flow/rsch/route.tcl``, ``flow/rsch/corners.tcl`` and
``flow/rsch/report_corner.tcl``, on 8 threads. Runs 5 to 9 of the run table are these, in the order
below. Timing is functional mode (``constraints/rsch_func.sdc``) with propagated clocks, read one
corner a session after the tree is built, so that the port budgets count from the registers' mean
arrival at that corner. Parasitics are placement estimates after the tree and the global routes'
estimates after routing. Nothing here is extracted, and the macro figures rest on the fakerams'
typical-only views, so every figure is an estimate.

Clock tree
----------

One ``clk`` tree starts at the south-edge pin and serves every register, the 16 clock gates and
the test clock mux. Every level is ``BUFx12_ASAP7_75t_L``. One buffer type keeps the levels alike
and LVT keeps the insertion delay short, and LVT does not count against the SLVT share. Clock wires
are estimated as M5 (19 ohm/um) instead of the platform's 51 ohm/um. The tree builder found::

    [INFO CTS-0011]  Clock net "clk" for macros has 17 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 6531 sinks.
    [INFO CTS-0010]  Clock net "apb_clk" has 90 sinks.
    [INFO CTS-0008] TritonCTS found 19 clock nets.

The 17 "macro" sinks are the clock gates and the test clock mux, not macros. The 21 macros' clock
pins are taken off the clock net before the tree is built and put back on it afterwards. The
builder balanced the gated branches against the register tree within about 40 ps (latency at the
slow corner, placement estimates). The ``apb_clk`` tree behind the test clock mux is the small
``pclk`` tree. ``pclk`` itself drives only the mux.

=================================== ================ ================
clock latency to registers          slow             fast
=================================== ================ ================
``clk``, earliest to latest         318 to 437 ps    187 to 262 ps
``pclk``, earliest to latest        127 to 150 ps    75 to 88 ps
=================================== ================ ================

``report_clock_skew`` gives 267 ps of setup skew at the slow corner, but its pair is a register
against the ``u_ingress.u_head_gate`` clock gate, which the builder clocks early on purpose.
Between registers the spread is the 119 ps above.

Macro clock pins
----------------

The first attempt hung each macro's clock pins straight on the nearest leaf net. The context pair
and the descriptor macro then shared one leaf, 50 to 60 um from its buffer, with six pins of 25 fF::

    636.79 source latency u_tlp_builder.u_context_high.u_macro/rclk ^
    -356.03 target latency cpl_req_dw0[26]_reg/CLK ^

A macro clocked 280 ps after its registers costs that much hold on every macro input. We stopped
that run and gave each macro a ``BUFx12`` of its own. On the M5 estimate, a macro pin of 25 fF at
the end of 50 to 100 um of wire is slow to drive, so where that wire sits matters:

================================================ ==================================
macro buffer                                     latest macro clock pin, slow
================================================ ==================================
none, pins on the nearest leaf net               637 ps (``context_high/rclk``)
beside the pins, fed like a leaf buffer          about 460 to 485 ps
at the leaf's feeder, fed like it                498 ps (``context_low/rclk``)
beside the pins, fed like the leaf's feeder      below the latest register (437 ps)
================================================ ==================================

The last is what ``flow/rsch/cts.tcl`` does. The macro buffer stands one buffer short of the
registers, and the wire out to the macro takes the place of the leaf buffer.

Timing repair
-------------

The flow constraints leave ``test_mode`` and ``scan_en`` free. After the tree, ``scan_en`` reached
the scan flops through a chain of 25 buffers that placement's electrical repair had built, and the
first repair started with::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -788.745 | -16906.2 | -4154503.5 | 13517 | u_ingress.incoming\[222\]_reg/SE

``scan_en`` and ``test_mode`` are static in every mode except shift, whose clock is 5 ns, so setup
is now repaired with both held at 0. A second setup pass in the capture setting (``test_mode`` at 1)
did not converge. It sat at its first row for four minutes, with 1,364 endpoints from -168 ps.
Those paths start at ``rst_n``, which replaces the synchronised reset in test modes and has 444 ps
of budget at 1.111 ns. They reach every reset input and the clock gates' enables, which are clocked
about 200 ps early. We stopped it. The functional pass takes 176 endpoints from -60.0 ps to
+0.3 ps in 13 resizes.

Hold repair with the mode pins free (run 5) stopped early::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The port registers share their D pins with the test hold muxes, whose select paths from
``test_mode`` miss setup at 1.111 ns, so the repair would not add delay there. 18 port paths were
left at -7.8 ps at the fast corner. Run 7 repairs hold with the mode pins held as in the functional,
capture and shift modes in turn, with a margin of 20 ps::

    [INFO RSZ-0046] Found 2147 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3942 hold buffers.
    [INFO RSZ-0046] Found 57 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 117 hold buffers.
    [INFO RSZ-0033] No hold violations found.

Most of them are on the west and north port registers. Their inputs arrive at the mean clock
arrival and the registers are clocked about 40 ps after it at the fast corner.

Global routing
--------------

Signals route on M2 to M7 and the clock on M4 to M7. Layer adjustments are 0.5 on M2, 0.35 on M3
and 0.15 above. They are set only in this stage. Run 6 routed run 5 without any repair, and setup
fell to -32.1 ps at the slow corner. The launching register's clock arrived 74 ps after the
capturing one's. Run 8 adds a setup repair on the routes'
parasitics and an incremental route::

    0*    | 0 | 0  | 0  | 0 | 0 | +0.0% | -39.326 | ... | 500 | u_ingress.fifo_entry\[0\].u_gate.u_cell/ENA
    final | 2 | 15 | 11 | 0 | 0 | +0.0% |   1.992 | ... |   0 | u_completion.free_count\[27\]\[12\]_reg/D

That left 18 hold misses at the fast corner, down to -9.0 ps, all into the context macros' data
pins, whose clock moved 38 ps later on the routes. Run 9 also repairs hold there, in the same three
mode settings, and redoes the mirroring that legalisation had undone, which had sent 20,060 nets
back to the router in run 8 against 304 now::

    [INFO RSZ-0032] Inserted 230 hold buffers.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0033] No hold violations found.

Run 9 meets setup and hold at both corners on the routes' estimates, with no overflow on any layer
and 970,342 um of wire. Its registers' clock latency is 337 to 460 ps at the slow corner and 197 to
277 ps at the fast one.

=================================== ========== ========== ========== ========== ==========
figure                              run 5      run 6      run 7      run 8      run 9
=================================== ========== ========== ========== ========== ==========
stage                               tree       route      tree       route      route
setup WNS, slow (ps)                +6.3       -32.1      +6.3       +12.3      +16.6
setup TNS, slow (ns)                0          -3.329     0          0          0
setup WNS, fast (ps)                +279.7     +275.0     +279.9     +273.9     +275.5
hold WNS, slow (ps)                 +21.1      +20.8      +27.2      +20.3      +34.1
hold WNS, fast (ps)                 -7.8       -13.7      +17.0      -9.0       +13.9
cycle 7 chain, slow (ps)            +31.7      +20.3      +31.2      +24.8      +25.9
global-route overflow               n/a        0          n/a        0          0
hold buffers                        3,230      3,230      4,059      4,059      4,291
hold buffer area share              2.41%      2.41%      3.01%      3.01%      3.18%
cell area (um2)                     9,771      9,771      9,832      9,833      9,850
=================================== ========== ========== ========== ========== ==========

The hold buffer figures are from ``scripts/check_hold_buffers.py`` on each stage's DEF, against
the specification's limit of 10% of cell area. No cell is SLVT (``scripts/check_vt_share.py``).
Cycle 6, from the descriptor to the context macros, keeps about 640 ps throughout. The layout
with run 9's global routes is ``runs/rsch_grt.png``.

Open
----

- Capture and BIST modes: ``rst_n`` paths to the reset inputs and the clock gates' enables miss
  setup by up to about 150 ps at 1.111 ns (seen on the tree before repair, and not repaired). The port budget of
  ``rst_n`` in test modes, or the reset's fanout, needs a decision. Shift was not timed either.
- Port-register skew: the west and north port registers sit about 40 ps after the mean clock
  arrival at the fast corner. The specification's port-skew limit was not measured here.
- A few ``clk`` registers are clocked early, ``stg_wr_data[12]_reg`` at 318 ps against a mean of
  about 400 ps at the slow corner.
- The scan chains were not stitched in this placement, so scan-shift hold paths are not yet in the
  repair.
- Not run: detailed routing, extraction, DRC, sign-off timing, clock-pin slew at the typical corner
  and IR drop.
