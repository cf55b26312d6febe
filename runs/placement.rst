First placement
===============

``make place`` took the netlist of commit 5a5d850 (``NUM_SQ`` = 16, 55,897 cells, 7,609 um2 of
cells) through floorplan, power grid and placement in 9 minutes on 8 threads, after 2 minutes of
synthesis. The outline follows the specification's Floorplan section, and the macros sit as its
rows give them (picture in ``runs/rsch_place.png``).

==================================== ==========================================
figure                               value
==================================== ==========================================
die                                  301.698 x 189.000 um
core                                 295.218 x 182.520 um, 53,883 um2, 1.617:1
starting utilisation                 (7,609 + 19,331) / 53,883 = 50.0%
placed cells (taps left out)         67,061, 9,193 um2
utilisation with taps and macros     53.3%
scan flops                           10,566 of 10,566 flops
setup WNS / TNS, func, SS            0 / 0 (worst path +22.8 ps)
cycle 6, descriptor to context       +645.8 ps
cycle 7, context to page pointer     +80.0 ps (to page-pointer macro 5)
slew, capacitance, fanout violators  0
==================================== ==========================================

Timing is at the slow corner with ideal clocks, placement parasitics, 5% OCV, 10% on the macros
and 35 ps of uncertainty, read from ``constraints/rsch_func.sdc``. The worst path runs from the CQ
state macro into the completion builder's forwarding register. The two macro chains meet their
budgets, with cycle 7 closest: the context read data crosses the centre band from the north-west
context pair to the page pointers of the south row. ``signoff run --early`` on this database
gave SIGNOFF PARTIAL, with taps, constraints, exceptions and the locked limits passing.

Mode pins in repair
-------------------

The first run placed and repaired with the functional constraints, which hold ``scan_en``,
``test_mode`` and ``mbist_mode`` at 0. Repair then left those nets unbuffered, since they are
constant there::

    tlp_data[62]_reg/SE                   320.0 115914.9 -115594.9 (VIOLATED)
    _055301_/B                            320.0 13297.4 -12977.4 (VIOLATED)

A 13 ns slew on the collar select reached the data paths through the collar muxes, and gave the
worst functional paths. We now place and repair with ``constraints/rsch_flow.sdc``, which leaves
``scan_en`` and ``test_mode`` free, and lift the case analysis on all three mode pins for
``repair_design``. The functional report runs in a session of its own.

====== ===================================== ========== ========== ==========
run    netlist, change                       WNS (ps)   TNS (ns)   violators
====== ===================================== ========== ========== ==========
1      ac5ef26, func SDC throughout          -119.5     -13.7      13,416
2      ac5ef26, flow SDC for placement       -81.9      -11.0      2,745
3      5a5d850, mode pins free in repair     0          0          0
====== ===================================== ========== ========== ==========

Run 3 also has the RTL's new head registers for the write FIFO, which removed run 2's worst path
(the write FIFO read pointer into the staging write data, through a collar mux with the slow
select), so its figures are not the repair change alone.

Timing-driven placement
-----------------------

On two earlier syntheses (``NUM_SQ`` = 32, numbered below) we compared the placer's
timing-driven settings. Each round of net reweighting runs the resizer over the whole design and
costs about ten minutes.

=================================================== ============ ========== ========== =========
setting                                             synthesis    WNS (ps)   TNS (ns)   minutes
=================================================== ============ ========== ========== =========
two rounds, repairs kept                            1            -243.0     -84.5      28.7
two rounds, repairs discarded                       2            -975.3     -455.6     45.1
buffers removed first, one round at 30%, kept       2            -186.6     -15.0      13.2
=================================================== ============ ========== ========== =========

The worst paths of all three came from the BIST collar select, then driven by a register, which
the RTL has since changed. We kept the last setting for its run time.

Not checked here
----------------

Hold, the fast corner and the clock tree come with the next stage. Each scan flop's scan input is
tied low by its own tie cell (10,582 of them) until the chains are stitched, so the cell count
above includes them. The placer packs the logic towards the west and the middle of the centre
band and leaves the east end beside the staging rows sparse. No region holds the TLP builder
there. Global routing and its overflow were not run.
