Sizing of NUM_SQ
================

``NUM_SQ`` is set once, to the value whose synthesis comes nearest 50,000 cells. We synthesised
the RTL of commit 52034b1 with ``make synth NUM_SQ=N`` (``flow/synth/synth.tcl``: LVT cells at the
SS corner, flops without scan, ABC mapping for delay) at three values and counted the cells of
``rsch.v``. Logic cells leave out buffers and ties, as the sign-off size check does. The cell
area leaves out the 21 macros.

======== ======== =========== ====== ==================
NUM_SQ   cells    logic cells flops  cell area (um2)
======== ======== =========== ====== ==================
16       56,466   50,625      10,566 7,633
24       59,583   53,295      10,931 7,978
32       62,136   55,709      11,283 8,302
======== ======== =========== ====== ==================

Each submission queue costs about 350 cells (320 logic cells and 45 flops), in the per-queue
list heads, the arbiter's eligibility and weights, the ``SQ_CFG`` registers and the SQ-head
table. A straight line through the three runs puts the part that does not scale at about 50,800
cells, so no legal value reaches 50,000 and the smallest one is nearest.

We chose ``NUM_SQ = 16``: 56,466 cells (13% over the estimate), or 50,625 logic cells.

Timing after synthesis
----------------------

OpenSTA read each netlist with ``constraints/rsch_func.sdc`` at the SS corner, with ideal clocks
and no wire load. The only setup failures are the 64 ``wmask_in`` pins of the CQ base macro,
which one NAND2 drives with 160 fF. That is a fanout to be buffered in placement, not a deep
path. The deepest logic is the completion entry address, the CQ base plus 16 times the tail::

    Startpoint: u_completion.s3_base[4]_reg
    Endpoint: entry_beat[92]_reg (rising edge-triggered flip-flop clocked by clk)
                    906.00   data arrival time
                    153.95   slack (MET)

======== ======================= ===================== ==================
NUM_SQ   worst setup (wmask_in)  worst logic path      worst hold
======== ======================= ===================== ==================
16       -129.6 ps               +100.8 ps             -6.5 ps
32       -128.2 ps               +154.0 ps             -6.5 ps
======== ======================= ===================== ==================

The hold misses are flop-to-flop paths with no logic (``ctx_data``), which the flow repairs.
Wires, the clock tree and the macros' typical-only views were not part of these runs, so the
slack figures are estimates.
