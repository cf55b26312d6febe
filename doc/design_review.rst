Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it. A second review of the plan followed. Each finding below was checked against the
plan and the fix is part of the specification. The last column names the bench run
(``+test=NAME``), model or flow run that covers it.

First review
------------

===== ======== ====================================================== ========================================================================== =========================
id    severity failing case                                           fix                                                                        covered by
===== ======== ====================================================== ========================================================================== =========================
DR-1  serious  4 KB read at PRP1 offset 4: chunk 15 splits 63 + 1     every TLP checked and debited exactly, in                                  bench ``credits``;
               dwords and needs 17 data credits plus 1 for the        one cycle, at the header into the east port                                grant pipeline model
               entry, while a per-grant debit took 17; a partner      register; the arbiter gates on one full TLP
               advertising 1 header and 16 data credits was never     only
               granted
DR-2  serious  eligibility registered once but used by two            grants at least two cycles apart,                                          bench ``wrr``, ``cq``;
               consecutive grants: a one-chunk queue popped twice,    eligibility from the state after the                                       grant pipeline model
               two grants on one credit balance, two last chunks on   previous grant, CQ entry reserved at the
               one free CQ entry                                      grant
DR-3  serious  a chunk crossing 4 KB needs pages p and p + 1 from one pointers interleaved by page parity over                                   bench ``split``
               single-port macro in one cycle                         macro pairs, both read in one cycle
DR-4  serious  no tag retirement: a reused tag's context is read by   ``cmd_done_valid``/``cmd_done_tag`` after                                  bench ``core_reset``
               the old command's late chunks, or the front end        the entry; contract 2
               deadlocks behind a full CQ
DR-5  serious  a registered ``tlp_ready`` under plain valid/ready     two-cycle ready latency                                                    every bench run drives
               either loses a beat or halves throughput                                                                                          random ready drops
DR-6  serious  a 64 KB command at PRP1 offset 0x200 reaches page 16,  PRP1 in the context plus 16 pointers,                                      bench ``split``
               which a 16-entry table lacks                           17 pages a command
DR-7  serious  after a core reset alone the consumed counters restart credits reloaded from the link after reset                                 bench ``core_reset``
               at 0 while the link's do not                           (see R2-1)
DR-8  serious  IR drop judged at typical passes a grid that reads     IR judged at SS (locked)                                                   ``signoff`` ir
               3.7% at SS
DR-9  minor    asynchronous reset assertion resets some flops one     both reset edges synchronised                                              bench ``core_reset``,
               cycle before others (APB data but not request)                                                                                    ``apb_reset``
DR-10 minor    a core reset shorter than two ``pclk`` periods is      core-in-reset flag held until the request                                  bench ``apb_reset``
               missed by the APB side                                 is seen low
DR-11 minor    an access whose setup phase falls in the first cycle   slave starts on ``apb_psel`` alone                                         bench ``apb_reset``
               after ``presetn`` is never answered
DR-12 minor    two head doorbells to one CQ in consecutive cycles     forwarding in the CQ state pipeline                                        bench ``cq``; grant
               lose one update                                                                                                                   pipeline model
DR-13 minor    a chunk of a tag without context is linked by a stale  contract 1; ``STATUS.CONTRACT`` flags it                                   bench ``contract``
               SQ number
DR-14 minor    three registers on the read path left no spare cycle   realign and header mux share one stage                                     bench ``latency``
DR-15 minor    cycles 6 and 7 chain a macro output into the next      stated exception; page-pointer logic placed                                placed timing report
               macro's address (about 0.77 ns at SS)                  beside the page-pointer rows                                               (runs/)
DR-16 minor    the macro rows fit the outline only above about 8,900  group backs abutted (276.6 um of row)       ``scripts/check_floorplan.py``
               um2 of cells
===== ======== ====================================================== ========================================================================== =========================

Second review
-------------

===== ======== ====================================================== ============================================ =========================
id    severity failing case                                           fix                                          covered by
===== ======== ====================================================== ============================================ =========================
R2-1  serious  after a core reset the ``fc_`` port registers still    ``fc_`` inputs driven continuously; two      bench ``core_reset``
               hold 0 when the counts are loaded, and the limits      cycles after reset RSCH loads limits,
               return only with ``fc_valid``: RSCH overruns the link  consumed counts and infinite flags, and
               or hangs                                               only then allows eligibility
R2-2  serious  a head doorbell and a tail update of one CQ read the   one read-modify-write pipeline for entry     bench ``cq``; grant
               same word and the second write undoes the first        builds, doorbells and APB setup, with        pipeline model
                                                                      forwarding between consecutive requests
R2-3  serious  the entry reports the SQ head stored at fetch time;    per-SQ head table written by SQ-head         bench ``cq``
               a later-completing older command reports an older      messages (``cmd_type`` 3), read when the
               head and the host overwrites unfetched commands        entry is built
R2-4  serious  8-bit and 12-bit credit ports cannot carry scaled or   ``fc_`` counters widened to 12 and 16 bits,  bench ``credits``
               infinite credits: a host advertising 256 headers       infinite flags added
               reads as 0 and RSCH hangs
R2-5  serious  a full CQ whose host waits on another SQ's read:       contract 5: the front end starts a read's    bench host model obeys
               the blocked SQ's complete chunks take all 64 slots     data only with a CQ entry set aside for it;  and asserts it;
               and the other SQ's data can't enter                    the arbiter's CQ gate stays                  message model
===== ======== ====================================================== ============================================ =========================

Not reached by either review: the BIST collars and clock gates beyond the plan's statements,
write-FIFO depth under an adversarial interleave, capture-mode timing of the APB-domain paths at
1.111 ns, and the SLVT share.

Release 1.1 review
------------------

Release 1.1 (queue attributes, built as a functional ECO on the 1.0 layout) was reviewed before
its RTL. Each finding's fix is part of the specification (Release 1.1 in the plan, Queue
attributes in the interface description).

===== ======== ====================================================== ============================================ =========================
id    severity failing case                                           fix                                          covered by
===== ======== ====================================================== ============================================ =========================
DR-17 serious  the timing repair after the ECO may resize or remove   every 1.0 instance held at its master, place ``frozen`` (placement,
               1.0 cells and legalise the whole block, so a resized   and orientation through the ECO and its      pins, outline) in the
               1.0 cell moves its neighbour and the frozen placement  repair; repair sizes new cells and inserts   1.1 sign-off run; the
               fails, or a 1.0 cell changes unseen                    buffers; only inserted cells are legalised;  ECO stage's own count
                                                                      the stage fails if a 1.0 instance changed    of changed 1.0 cells,
                                                                                                                   seen to fail on
                                                                                                                   tests/cases/eco_frozen
DR-18 serious  appending the attribute field at the low end of the    new registers of their own; the job field    ``make register-names``
               job record, or widening a per-queue vector, shifts     ``ATTR`` above ``COMMAND_LAST``; nothing     (seen to fail on
               every old bit, so the 1.1 synthesis gives 1.0 names    widened or renumbered; a check that the      tests/cases/
               to other bits and ``equiv`` pairs the wrong flops      1.1 synthesis keeps every 1.0 register name  register_names); ``equiv``
                                                                                                                   and ``rtl`` on the ECO'd
                                                                                                                   layout
DR-19 serious  DW0 bits 13:12 of the east port register and the       hand patches on 1.0 nets for cones that end  ``equiv`` on the ECO'd
               read-back bits were constant 0 in 1.0 and folded into  on 1.0 registers (new D = old D OR (select   layout; bench ``split``:
               other logic, so no subset of the 1.1 netlist's cells   AND attribute)), with the completion-entry   the entry carries zero
               fits the 1.0 cone                                      header excluded; cells from the 1.1 netlist  attributes behind writes
                                                                      only for cones that end on new registers     that carry both
DR-20 serious  the host clears Enable Relaxed Ordering, which RSCH    ``CTRL.RELAXED_ENABLE`` and                  bench ``random``: enables
               cannot see, and queues keep sending Attr[1] until      ``CTRL.NO_SNOOP_ENABLE`` gate every queue,   and queue bits changed in
               firmware rewrites every ``SQ_CFG``                     mirrored by firmware; the drain sequence of  mid-traffic, no chunk
                                                                      the interface description; no port change    granted after the write
                                                                                                                   carries the old value
DR-21 minor    stitching the 32 ``rsch_regs`` flops into the nearest  about four new flops per chain, each at the  scan check and shift
               chain adds 16 to 32 flops to one or two chains,        nearest point of its own chain, shortest     simulation on the final
               beyond 2% of 660                                       chains first                                 netlist
===== ======== ====================================================== ============================================ =========================

Run 38, the first build of 1.1 from a clean checkout (347dd1a), gave these checks their first
results on an ECO'd layout. ``frozen`` passed (701 cells added, none moved, removed or resized),
the ECO stages' own count found 0 of 74,205 1.0 instances changed after each stage, ``make
register-names`` kept every 1.0 register name, ``equiv`` and ``rtl`` passed, and the 16 chains
hold 663 and 664 flops, with the shift simulation passing on the final netlist. The release
build, runs 40 and 41 from a clean checkout of 2b1fbb3, repeated run 38's layout byte for byte
and passed both sign-off runs, ``frozen`` included.

Held on review: Attr[1] is DW0 bit 13 and Attr[0] bit 12; an entry with Relaxed Ordering clear
cannot pass earlier posted writes; sampling at the grant gives both writes of a split chunk one
value; the bits are 0 after a core reset (bench ``core_reset``: the first grant after a reset
carries none); latency, grant spacing and throughput are unaffected (bench ``latency`` and
``workload``); free sites exist before fill.

Release 1.2 review
------------------

Release 1.2 mends four faults found in release 1.1 against the requirements and the PCIe rules,
and is laid out again from its own synthesis. Each fault is a failing case worked through the
1.1 design, and each fix was reviewed against the plan before the layout.

===== ======== ====================================================== ============================================ =========================
id    severity failing case                                           fix                                          covered by
===== ======== ====================================================== ============================================ =========================
DR-22 serious  512 bytes at PRP1 0x3B6BE000: every data write leaves  each TLP takes fmt 3'b010 and a 3DW header   bench ``split``: directed
               with fmt 3'b011, DW2 = 0 and DW3 = 0x3B6BE000, and     when its address bits 63:32 are 0, decided   case first, then the east
               entries to a CQ below 4 GB alike, against the 32-bit   per TLP in cycle 9 and for the entry from    checker of every run; model
               format that a requester must use below 4 GB            the 64-bit sum; payload from dword 3         tests
DR-23 serious  six 4 KB reads with their west beats interleaved at    the write buffer's head takes the oldest     bench ``workload``, which
               random: a bank write waits whenever the reader reads   beat for a bank the reader cannot read       measures the rate with
               its bank, the four-place write FIFO fills,             next, and a bank-7 beat only when it is the  random interleave
               ``bm_ready`` falls and the rate is 148 to 149 cycles   oldest; ``bm_ready`` counts a head that
               per read                                               leaves
DR-24 serious  a 3-cycle core reset and a ``REQ_ID`` write whose      the echo is registered once more in          ``tests/test_apb_reset_sim.py``
               request is raised on the pclk edge that raises the     ``pclk``, so such a request reaches the      (request path delayed by
               echo: when the clk side takes the echo a cycle before  ``clk`` side a ``pclk`` cycle before the     0.1, 0.3 and 0.9 ns)
               the request, it clears its flag and serves a write     echo
               that ends with ``apb_pslverr``
DR-25 minor    every mode held ``scan_en`` constant, so its path      the shift constraints time ``scan_en`` from  sign-off ``shift``; ``make
               from the port to 10,618 SE pins and 16 clock gates     its port with the 2 ns budget, and the       scan-enable-timing``
               was never timed                                        flow's shift hold repair leaves it free
===== ======== ====================================================== ============================================ =========================
