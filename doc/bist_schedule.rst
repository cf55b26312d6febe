RSCH memory BIST schedule
=========================

RSCH holds 21 SRAM macros, each behind a collar with its own sticky fail flag. One sequencer,
``rsch_mbist``, runs March C- at speed on ``clk`` over the macros in three groups, one group after
the other. A single ``mbist_start`` from the tester runs all three groups, and ``mbist_done`` and
``mbist_fail[20:0]`` report the result. The algorithm and the collars are described in the
*RSCH specification* (section Memory BIST).

The schedule follows the concurrent-test scheme of *Adapting an SoC to ATE Concurrent Test
Capabilities*. Section II.B of that paper sets the goals of a test schedule: short test length,
as many units under test at once as the resources allow, and test power under a limit. In
section III.D an on-chip test controller decides which units are under test at each moment, and
the schedule is a sequence of stages, each holding one or more units. Here the units are the
macros, the controller is the sequencer, and each group is a stage whose macros run
concurrently. The specification states
the limits as at most 6,000 cycles for the whole run and at most 10 macros active at once, the
latter being how it expresses the tester's supply cap.

Groups
------

A group runs 10 operations for each word of its deepest macro. Shallower macros skip the
addresses they lack but stay enabled, so they count as active for the whole group. Power is at
the specification's figures of 4 mW per active staging macro and 2 mW per other macro.

===== ============================================== ========== ====== ===== ====== ======
group macros                                         fail flags active words cycles power
===== ============================================== ========== ====== ===== ====== ======
1     page pointers 0 to 7, context low and high     8 to 17    10     256   2,560  20 mW
2     staging banks 0 to 7, descriptor, CQ base      0 to 7,    10     64    640    36 mW
                                                     18, 19
3     CQ state                                       20         1      64    640    2 mW
===== ============================================== ========== ====== ===== ====== ======

Every macro is in exactly one group. The run takes 3,840 cycles in the groups and 8 idle cycles
(two before the first group, two between groups, two after the last), 3,848 cycles in all. That is
64% of the 6,000-cycle limit. At most 10 macros are active in any cycle, which is the limit.

This is the shortest run that groups of at most 10 macros on one address counter allow. The eight
256-word page-pointer macros need 2,560 cycles however they are grouped, and the two 128-word
context macros fit in the same group without adding cycles. The remaining 11 macros of 64 words
exceed one group of 10, so they take two groups of 640 cycles. The staging banks go together in
group 2, which makes it the heaviest at 36 mW.

The power figures are the specification's per-macro assumptions, not measurements, so they are
estimates, as is every macro figure that rests on the typical-only macro views. They cover the
macros alone. The sequencer, the collars and the clock tree run beside them, and no power run of
the BIST mode has been made (the block's power figure comes from the functional workload). The
specification gives the supply cap as a macro count, not in milliwatts, so the chip's test
schedule must add RSCH's group power to whatever runs beside it.

Timing of a run
---------------

Cycles are counted from the cycle in which ``mbist_start`` is high at the pin, which is cycle 1.
The positions follow from the sequencer's RTL.

============== =================================================================
cycles         state
============== =================================================================
1              ``mbist_start`` high at the pin, sampled by its port register
2              start registered, enables of group 1 loaded
3 to 2,562     group 1
2,563, 2,564   idle
2,565 to 3,204 group 2
3,205, 3,206   idle
3,207 to 3,846 group 3
3,847, 3,848   idle, the last compare reaches the flags
3,849 onward   ``mbist_done`` high, ``mbist_fail`` final
============== =================================================================

``mbist_done`` rises at the clock edge that ends cycle 3,848. The flag of a fault found by the
last read of the run is set at the same edge, so the flags are complete whenever ``mbist_done``
is seen high. In run 30, ``scripts/check_bist_schedule.py`` held the RTL and the specification
to the limits (3,848 cycles, at most 10 macros active, 21 flags), and ``make bist-netlist-sim``
ran every group on the final netlist 22 times: all 21 flags clear on good macros, and each flag
set alone when its macro had a stuck read bit, each run ending after 3,848 cycles with
``mbist_done`` high. The testbench's BIST run sees the same on the RTL. It applies the limit of 10
active macros from the third rising edge of ``clk`` in the simulation, the first at which the
enables come from the sequencer's reset state and not from its power-up state.

Running it from the tester
--------------------------

In the paper's terms (section II.A) the BIST is one test on its own tester port, with its own
clock. The port needs ``clk``, ``rst_n``, the three mode pins, ``mbist_start``, ``mbist_done``
and ``mbist_fail[20:0]``. It shares ``clk``, ``rst_n`` and the mode pins with the block's scan
test, so the two run one after the other. Beside tests of other units of the chip it can run
concurrently, within the chip's power budget.

1. Hold ``test_mode`` and ``mbist_mode`` high and ``scan_en`` low for the whole mode. Set them
   while ``clk`` and ``pclk`` are stopped, because ``test_mode`` switches the APB domain's clock.
2. Run ``clk`` at 1.111 ns. ``pclk`` is not used, since the APB domain runs on ``clk``.
3. Hold ``rst_n`` low for at least 3 cycles, then high. In the test modes the pin skips the
   first synchroniser stage, so the reset takes effect at the second rising edge. It stops the
   sequencer and clears ``mbist_done`` and every flag.
4. Drive ``mbist_start`` high for exactly one cycle. The tester cannot start a single group, since
   one start runs all three in order. A longer pulse restarts the run in every cycle that it is
   high, so the count then runs from its last cycle.
5. Wait until ``mbist_done`` is high, either by polling it or by waiting 3,848 cycles.
6. Read ``mbist_fail[20:0]``. Flag ``i`` high means that macro ``i`` returned a wrong word at
   least once. The flags and ``mbist_done`` hold until the next start or reset.

``mbist_start``, ``mbist_done`` and ``mbist_fail`` have 40% of the clock period (444 ps at
1.111 ns) outside the block, and ``mbist_done`` and ``mbist_fail`` come straight from port
registers. A parent that has fewer tester pins for this port can reduce the 21 flags to one
pass/fail signal, but it then loses the failing macro's identity.

Fail flags
----------

Flag ``i`` of ``mbist_fail`` belongs to the macro in row ``i`` below. The numbering is that of
the specification's memory table (*RSCH specification*, section Memories). The origin is the
lower-left corner of the placed macro, from the die's lower-left corner, and the orientation is
given as the floorplan names it.

.. macro table generated by scripts/pin_map.py, begin

Generated by ``scripts/pin_map.py`` from ``6_final.def`` of run 53 (design ``rsch``, SHA-256
6fc238dfcc3d1622).

==== =============== ========================================== ================== ================ ===========
flag memory          instance                                   master             origin x, y (um) orientation
==== =============== ========================================== ================== ================ ===========
0    staging bank 0  ``u_staging.bank[0].u_sram.u_macro``       fakeram7_64x256    110.916, 138.960 MY
1    staging bank 1  ``u_staging.bank[1].u_sram.u_macro``       fakeram7_64x256    162.216, 138.960 R0
2    staging bank 2  ``u_staging.bank[2].u_sram.u_macro``       fakeram7_64x256    195.480, 138.960 MY
3    staging bank 3  ``u_staging.bank[3].u_sram.u_macro``       fakeram7_64x256    246.780, 138.960 R0
4    staging bank 4  ``u_staging.bank[4].u_sram.u_macro``       fakeram7_64x256    110.916, 3.240   R180
5    staging bank 5  ``u_staging.bank[5].u_sram.u_macro``       fakeram7_64x256    162.216, 3.240   MX
6    staging bank 6  ``u_staging.bank[6].u_sram.u_macro``       fakeram7_64x256    195.480, 3.240   R180
7    staging bank 7  ``u_staging.bank[7].u_sram.u_macro``       fakeram7_64x256    246.780, 3.240   MX
8    page pointers 0 ``u_tlp_builder.g_page[0].u_page.u_macro`` fakeram_256x64     27.972, 143.760  MY
9    page pointers 1 ``u_tlp_builder.g_page[1].u_page.u_macro`` fakeram_256x64     52.704, 143.760  R0
10   page pointers 2 ``u_tlp_builder.g_page[2].u_page.u_macro`` fakeram_256x64     69.444, 143.760  MY
11   page pointers 3 ``u_tlp_builder.g_page[3].u_page.u_macro`` fakeram_256x64     94.176, 143.760  R0
12   page pointers 4 ``u_tlp_builder.g_page[4].u_page.u_macro`` fakeram_256x64     27.972, 3.240    R180
13   page pointers 5 ``u_tlp_builder.g_page[5].u_page.u_macro`` fakeram_256x64     52.704, 3.240    MX
14   page pointers 6 ``u_tlp_builder.g_page[6].u_page.u_macro`` fakeram_256x64     69.444, 3.240    R180
15   page pointers 7 ``u_tlp_builder.g_page[7].u_page.u_macro`` fakeram_256x64     94.176, 3.240    MX
16   context low     ``u_tlp_builder.u_context_low.u_macro``    fakeregfile_128x64 3.240, 152.160   MY
17   context high    ``u_tlp_builder.u_context_high.u_macro``   fakeregfile_128x64 19.602, 152.160  R0
18   descriptor      ``u_ready_queue.u_descriptors.u_macro``    fakeregfile_64x64  3.240, 115.248   MY
19   CQ base         ``u_completion.u_cq_base.u_macro``         fakeregfile_64x64  3.240, 3.272     R180
20   CQ state        ``u_completion.u_cq_state.u_macro``        fakeregfile_64x64  19.602, 3.272    MX
==== =============== ========================================== ================== ================ ===========

.. macro table generated by scripts/pin_map.py, end
