RSCH integration notes
======================

RSCH is delivered as a hard block of 301.86 x 189.00 um in ASAP7. The parent gets the GDS, the
abstract (LEF), a Liberty timing view for the slow and the fast corner, the netlist, the SPEF of
both corners and the constraints. These notes say what the parent must provide and respect. The
ports and their behaviour are specified in the *RSCH interface*, the pin positions are in the
*RSCH pin map*, and the memory test is in the *RSCH memory BIST schedule*.

The sign-off command passes every check on the present layout of release 1.2 (run 53), and the
views agree with the block's own port timing within 5 ps at each corner (the view check of the
same run).

Releases
--------

Release 1.1 added Relaxed Ordering and No Snoop to each submission queue. Release 1.2 sends a
3DW header for writes and completion entries below 4 GB, keeps the rate for randomly interleaved
west beats, closes a race in the APB reset crossing, and times ``scan_en`` in shift. The outline,
the pins and their positions, and the port timing budgets are those of release 1.0, so a parent
that integrated the 1.0 abstract keeps its floorplan and routing to the block. Release 1.2 is laid
out again, so the parent takes its new GDS, netlist, SPEF and timing views. Its firmware keeps
``CTRL.RELAXED_ENABLE`` and ``CTRL.NO_SNOOP_ENABLE`` equal to the function's Device Control
enables and follows the sequence in the *RSCH interface* (Queue attributes) when it clears one.
The host's Max_Payload_Size must be at least 256 bytes (*RSCH interface*, Data write).

Figures
-------

Every figure of these notes that comes from a run is in this table, so that the next run changes
it in one place. All are from run 53, and the Liberty figures are from the views written on its
layout. Figures marked as estimates rest on the typical-only macro views (see `Macros`_).

=============================================== ==============================================
figure                                          value
=============================================== ==============================================
sign-off verdict                                SIGNOFF PASS (run 53)
static IR drop at SS, VDD (estimate)            1.90% (12.0 mV), worst at the CQ state macro
                                                (23.8, 17.4 um)
static IR drop at SS, VSS (estimate)            1.88% (11.9 mV), at the same macro
IR drop left for the parent, VDD and VSS        1.10% (6.9 mV) and 1.12% (7.0 mV)
power at SS, functional workload (estimate)     147.1 mW, of which 123.9 mW in the macros
supply current at 0.63 V (estimate)             about 234 mA
worst setup slack (estimate)                    +19.7 ps in ``func`` at SS, +25.0 ps in capture
                                                and BIST
worst hold slack (estimate)                     +3.0 ps at FF, a scan chain hop into
                                                ``stg_rd_data[242]_reg``; +56.5 ps on output
                                                ports (``tlp_data[212]``)
port register clock skew at SS                  50.6 ps (``capture``, ``bist``) and 49.9 ps
                                                (``func``), against the limit of 55.6 ps
``clk`` insertion delay in the views            314 to 497 ps (slow), 192 to 289 ps (fast)
``pclk`` insertion delay in the views           96 to 120 ps (slow), 61 to 76 ps (fast)
input hold requirement in the fast view         up to 155.1 ps after the ``clk`` pin's edge on
                                                functional inputs (``bm_valid``), 164.9 ps on
                                                ``scan_in[3]``; 17.6 ps after ``pclk`` on APB
                                                inputs (``apb_paddr[5]``)
scan chains                                     16, of 665 and 666 flops
constraints in the views                        an SDC for each of the four modes
=============================================== ==============================================

Clocks
------

The parent provides both clocks. No phase relation between them is assumed, so ``pclk`` may be
derived from the same source as ``clk`` or come from elsewhere. Every port is timed on ``clk``,
except the APB ports, which are timed on ``pclk``. None is on a divided clock.

========= ===== ======================== ======================== ===========================
clock     edge  func                     shift                    capture, bist
========= ===== ======================== ======================== ===========================
``clk``   south 900 MHz, the controller  200 MHz test clock       900 MHz test clock
                core clock
``pclk``  north 100 MHz, the APB clock   not used                 not used
========= ===== ======================== ======================== ===========================

``clk`` drives one tree from the south edge to every flop and macro. ``pclk`` drives a small tree
for the APB slave at the north-west. The block's timing allows 35 ps of setup and 8 ps of hold
uncertainty on each clock, and the parent's jitter at the pins must fit within them.

In the test modes ``rsch_clock_mux`` gives the APB domain ``clk`` instead of ``pclk``. The mux is a
plain gate, so ``test_mode`` may change only while both clocks are stopped.

Resets
------

Both resets are active low and may be asserted at any time. Each passes a two-flop synchroniser
on both edges, and each is held low for at least 3 cycles of its own clock. Either can be asserted
alone. The *RSCH interface* (section Resets) gives the cycle counts that verification uses.

=========== ===== ====== =====================================================================
reset       edge  domain what it does alone
=========== ===== ====== =====================================================================
``rst_n``   south clk    Drops every queue, tag and slot, cuts a TLP in progress without
                         ``tlp_eop`` and returns the ``clk`` registers to their reset values.
                         ``bm_ready``, ``cmd_ready`` and ``tlp_valid`` stay low until the
                         credits have been reloaded from the ``fc_`` inputs after the
                         release, and ``cmd_done_valid`` stays low during the reset. An APB
                         access that starts during the reset, or within 4 ``pclk`` cycles
                         after its release, is either refused, ending with ``apb_pslverr``
                         high and no effect, or carried out after the release, ending
                         normally. A later access completes normally.
``presetn`` north pclk   Returns the APB slave to idle and drops an access in progress. The
                         ``clk`` side finishes or drops the request, and traffic goes on.
=========== ===== ====== =====================================================================

After a core reset the parent's software must set the block up again. ``CTRL``, ``REQ_ID`` and
every ``SQ_CFG`` read 0, and no CQ takes entries until its ``CQ_SIZE`` is written. The reset
drops the outstanding commands without retiring them on ``cmd_done_valid``, so the command front
end and the buffer manager must drop them too. Their tags are then free.

In the test modes each reset pin skips the synchroniser's first stage and is driven by the
tester on ``clk``, with 40% of the period outside the block.

Modes
-----

The mode pins are static within a mode. The parent or the tester sets them while the clocks are
stopped, as described under `Clocks`_. The table follows the *RSCH specification* (section Modes
and the core wrapper), with what the parent sees at the functional ports added.

======== ============= =========== ============== ======== ========================================
mode     ``test_mode`` ``scan_en`` ``mbist_mode`` ``clk``  functional ports
======== ============= =========== ============== ======== ========================================
func     0             0           0              1.111 ns normal operation
shift    1             1           0              5.0 ns   Inputs are not captured. ``bm_ready``,
                                                           ``cmd_ready`` and ``tlp_valid`` are low,
                                                           and the other outputs shift with the
                                                           chains.
capture  1             0           0              1.111 ns Inputs are not captured. The three
                                                           handshake outputs are low, and the
                                                           others follow their registers.
bist     1             0           1              1.111 ns As in capture. The collars drive the
                                                           macros.
======== ============= =========== ============== ======== ========================================

The shift constraints time ``scan_en`` from its port, with the scan budget, to the clock-gate
test enables and to the SE pins of every flop except the 433 behind the two port clock gates,
which the timers take as stopped in shift. The other modes hold it constant. The tester changes it while ``clk`` is
stopped or running at the shift rate.

After a test mode, ``rst_n`` and ``presetn`` are asserted before functional use. Shift, capture
and BIST change the flops and the macros, and a transfer held in the APB port register when the
clocks stop would otherwise start in the test mode and end with a stray ``apb_pready``.

Core wrapper and test
---------------------

The port registers are the block's core wrapper, in the sense of *Adapting an SoC to ATE
Concurrent Test Capabilities* (section III.C, Test Wrappers). With ``test_mode`` high the input
registers never capture the pins, the three handshake outputs above are held low, and every port
register is a scan flop in one of the 16 chains. The block is therefore tested alone, behind its
registered ports, from its scan and BIST pins, whatever its neighbours do.

Of the paper's wrapper modes, it has normal operation and internal test, but no external
test. The wires between RSCH and its neighbours are not covered by RSCH's patterns, and the
parent must test them with its own.

While ``test_mode`` is high, the outputs other than the three handshakes come straight from scan
flops and toggle with the test data. These include ``cmd_done_valid``, ``cmd_done_tag``,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata``. The parent must hold the command front end and
the APB master in reset or in their own test mode while RSCH is in a test mode, or gate these
signals, so that no tag is retired and no APB transfer ends by accident.

The parent connects ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``, ``clk`` and
``rst_n`` to its test access. Shift runs at 200 MHz with 2 ns outside the block on the scan ports.
The chains invert at every stage, because the kit's scan flop has only an inverted output, and
the pattern generator reads this from the netlist. No test patterns are part of the hand-off.
The BIST needs only its own pins besides ``clk``, ``rst_n`` and the mode pins, and its schedule,
power and fail flags are in the *RSCH memory BIST schedule*.

Port budgets and the views
--------------------------

A budget is the time outside the block. For an input it runs from the clock edge to the arrival
at the pin, and for an output from the pin to the capturing register, its setup included. The
block's constraints count both from the clock arrival at the port register nearest the mean of
all port registers. They drive every input from a ``BUFx4`` and load every output with 5 fF. The
minimum is 0, so an input may change at that clock edge and no earlier. The budgets hold in every
mode.

=================== ============================== ==================================================
interface           ports                          budget
=================== ============================== ==================================================
buffer manager      ``bm_``                        450 ps
TLP stream          ``tlp_``                       400 ps
credits             ``fc_``                        550 ps
command front end   ``cmd_``                       600 ps
APB                 ``apb_``                       4 ns of ``pclk`` in func, 40% of the ``clk``
                                                   period in the test modes
scan                ``scan_in``, ``scan_out``,     40% of the ``clk`` period (2 ns in shift)
                    ``scan_en``
memory BIST         ``mbist_start``,               40% of the ``clk`` period
                    ``mbist_done``, ``mbist_fail``
resets              ``rst_n``, ``presetn``         asynchronous in func, with at most 1.111 ns from
                                                   the pin to the synchroniser, and 40% of the
                                                   ``clk`` period in the test modes
mode pins           ``test_mode``, ``mbist_mode``  constant in every mode, so not timed
=================== ============================== ==================================================

The Liberty views are written without the driving cell on the inputs. Had it stayed, every input
arc would include a buffer that the parent does not have, and the block would look slower at
setup and safer at hold than it is. In the parent's timing its own driver and wire therefore count
once. The arcs are relative to the ``clk`` and ``pclk`` pins and include the block's clock
insertion delay, so most input setup constraints are negative and the hold constraints of the
``clk`` inputs are positive. Output arcs are tables over the load, from 1.44 to 92.16 fF, where the
block's own sign-off assumed 5 fF.

Hold at the parent
------------------

The parent's clock tree must treat the ``clk`` pin as a sink with the block's insertion delay,
which the views carry as their minimum and maximum clock-tree paths. The parent's registers at the
boundary then see the block's port registers at about the same time. Balanced to the pin instead,
every ``clk`` input needs delay of up to its hold constraint in the fast view (see `Figures`_).

The block's own hold margin is small: 7.2 ps from a scan input port, and 15.0 ps on functional
pins, where the worst path ends on a macro whose view is typical only. Timed flat in a parent, with the parent's clock at the pin and its own extraction at the
boundary, the block's hold can read a few picoseconds worse than in its own sign-off. The parent
must therefore time hold flat in every mode at the fast corner, and repair any miss on its own
side of the pins. A miss inside the block goes back to the block's owner. No flat timing of RSCH
inside a parent has been run in this repository.

Supply and layers
-----------------

``VDD`` and ``VSS`` are each 14 straps on M9, 1.6 um wide at a 21.6 um pitch, running north-south
over the core. The *RSCH pin map* gives their positions. The parent must connect every strap,
since the block's IR figure holds each of them at the supply. Inside the block the signals use M2
to M7, and M8 carries only the supply mesh, east-west at a 10.8 um pitch. The signal pins are on
M4 on the west and east edges and on M5 on the north and south edges.

The specification allows 3% of 0.63 V (18.9 mV) of static IR drop per rail at the slow corner,
counted from the supply to the cells. The drops of the two levels add, so the block's share and
the parent's share together must stay within it. The block takes the share given under
`Figures`_, measured with each M9 strap held at the supply. What is left is the most that the
parent's grid may drop from its supply to the block's straps, at the block's current. The
block's worst point is the CQ state macro at the south-west, so the parent's drop at the
westmost straps counts most.

Macros
------

The 21 macros are four types of the kit's SRAM and register-file models. Their Liberty views are
typical only, so the block's timing takes a 10% derate on them, twice that of the cells. Their
power is the specification's assumption of 4 mW per active staging macro and 2 mW per other
macro, which the sign-off command adds to each macro's Liberty power. Every figure that depends on
them is an estimate: timing through a macro, which includes the worst setup and hold paths, the
macro and total power, the IR drop, and the BIST group power.

The kit has no layout for these macros. The GDS holds them as empty cells, and DRC and LVS took
them as their LEF pins. The parent must merge the macros' layouts before tape-out.

Abstract
--------

The abstract obstructs M1 to M9 and the threshold-voltage layers over the whole outline. The
parent places nothing inside the block and routes nothing across it on any layer. It reaches the
supply only on the M9 pin shapes and the signals only at the edge pins.

Contracts on the neighbours
---------------------------

The *RSCH interface* puts these duties on the units around the block. Where a contract is broken
as the block can see it, ``STATUS.CONTRACT`` is set and the outcome of that command is undefined.

=================== ==========================================================================
neighbour           duties
=================== ==========================================================================
command front end   It sends a command's context and page pointers before the command's first
                    beat, and writes a tag again only after ``cmd_done_valid`` has retired
                    it. It starts a read's data only when a CQ entry is set aside for it.
                    These are contracts 1, 2 and 5 (section Contracts on the command front
                    end and buffer manager).
buffer manager      It sends each command's beats in ``bm_offset`` order, in whole 512-byte
                    blocks up to 64 KB, and keeps at most 32 commands with a partly filled
                    chunk (contracts 3 and 4).
link                It takes every beat presented two cycles after ``tlp_ready`` was high. It
                    drives the ``fc_`` inputs with its current values at all times, also
                    during a core reset, keeps its credit state through RSCH's reset, and
                    marks new limits with ``fc_valid`` (sections East: TLP stream and East:
                    credits).
APB master          It sets each SQ's ``SQ_CFG`` before the SQ is used (contract 6), and a
                    CQ's ``CQ_BASE`` and ``CQ_SIZE`` while no command for that CQ is
                    outstanding (section Registers).
=================== ==========================================================================
