RSCH specification
==================

RSCH is the NVMe read-data return scheduler of a PCIe Gen5 x4 SSD controller. It takes flash
read data from the buffer manager on its west edge, stages it in eight SRAM banks, and returns
it to the host on its east edge as PCIe memory-write TLPs, each command followed by one 16-byte
completion entry. It is one flat ASAP7 block (``rsch``) clocked at 900 MHz, with about 50,000
cells, 21 SRAM macros, scan and memory BIST.

The port and register behaviour that verification needs is in the interface description
(doc/interface.rst). This document covers the internal design, the budgets behind it, the
floorplan and the test scheme.

Sizes
-----

========================  =========== =========== =============================================
item                      value                   note
========================  =========== =========== =============================================
tags                      128                     one per outstanding command
submission queues         ``NUM_SQ``  parameter,  16 to 64, see `Sizing`_
completion queues         64
chunk slots               64                      256 bytes each, 16 KB in eight banks
host pages per command    17                      page 0 from PRP1, pages 1 to 16 from macros
command length            512 B to 64 KB,         in multiples of 512 B
beat                      32 bytes                ``bm_data`` and ``tlp_data`` are 256 bits
maximum payload           256 bytes               one chunk, so one TLP or two when it splits
========================  =========== =========== =============================================

Because every command is a whole number of 512-byte blocks, every chunk holds exactly eight
beats. A chunk is the unit of staging, scheduling and TLP building.

Units
-----

================== ===================== =================================================================
unit               module                function
================== ===================== =================================================================
ingress writer     ``rsch_ingress``      west port registers, per-tag open-chunk table, slot free list,
                                         write buffer, bank writes, descriptor write and link at chunk end
staging            ``rsch_staging``      eight 64x256 banks, read priority, registered 8-way read select
ready-queue        ``rsch_ready_queue``  per-SQ lists of complete chunks, descriptor macro
arbiter            ``rsch_arbiter``      eligibility, weighted round robin, at most one grant every four cycles
credits            ``rsch_credit``       ``fc_`` port registers, limits, consumed counters, the single
                                         check-and-debit point
TLP builder        ``rsch_tlp_builder``  context and page-pointer macros, address, 4 KB split, header,
                                         staging reads, dword realignment, east port registers
completion builder ``rsch_completion``   CQ base and state macros, CQ state pipeline, free counts,
                                         per-SQ head, entry TLP
command port       ``rsch_cmd_port``     ``cmd_`` port registers, message decode, ``cmd_done_`` outputs
APB slave          ``rsch_apb``          APB3 slave in the ``pclk`` domain, four-phase request into ``clk``
registers          ``rsch_regs``         configuration and status registers in the ``clk`` domain
memory BIST        ``rsch_mbist``        group sequencer for March C-, ``mbist_`` port registers
primitives         ``rsch_sync``,        two-flop synchroniser, reset synchroniser, ICG and test clock mux
                   ``rsch_reset_sync``,  wrappers
                   ``rsch_clock_gate``,
                   ``rsch_clock_mux``
memory wrappers    ``rsch_sram_64x256``, one per macro type, each with its BIST collar
                   ``rsch_sram_256x64``,
                   ``rsch_rf_128x64``,
                   ``rsch_rf_64x64``
================== ===================== =================================================================

Memories
--------

========================== ======= ================== ======================================= ==========
memory                     count   macro              contents                                BIST flag
========================== ======= ================== ======================================= ==========
staging bank b             8       fakeram7_64x256    beat b of the chunk in slot a, at a     0 to 7
page pointers m            8       fakeram_256x64     see `Page pointers`_                    8 to 15
context low                1       fakeregfile_128x64 PRP1 of tag t, at t                     16
context high               1       fakeregfile_128x64 CID, SQ index and DW0 of tag t, at t    17
descriptor                 1       fakeregfile_64x64  descriptor of the chunk in slot a, at a 18
CQ base                    1       fakeregfile_64x64  64-bit base address of CQ c, at c       19
CQ state                   1       fakeregfile_64x64  head, tail, phase, size of CQ c, at c   20
========================== ======= ================== ======================================= ==========

Macro area is 19,331 um2: staging 12,449, page pointers 5,618, context 562, the three 64x64
files 702.

The fakeram views ship no usable behavioural model for these four types, so the project has
its own in rtl/models, with exactly the LEF's pins. The single-port SRAMs read and write on
``clk`` with ``ce_in`` and ``we_in``. A read returns the word on ``rd_out`` after the edge and
holds it until the next read; a write leaves ``rd_out`` unchanged. The register files have a
read port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and a write port (``wclk``,
``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``), both on ``clk``. A read and a write of
the same word in one cycle return the old word. Every macro output is used in the cycle after
its read edge, which is why two reads chain in cycles 6 and 7 (see `Pipeline`_).

Descriptor word
~~~~~~~~~~~~~~~

======= ===========================================
bits    field
======= ===========================================
6:0     tag
14:7    chunk index within the command (0 to 255)
15      last chunk of the command
30:16   completion status (valid on the last chunk)
63:31   zero
======= ===========================================

Context words
~~~~~~~~~~~~~

The command port writes both words of a tag in one cycle, from ``cmd_data[63:0]`` (low) and
``cmd_data[127:64]`` (high).

=========== ======= ==========================================================
word        bits    field
=========== ======= ==========================================================
low         63:0    PRP1, the host address of byte 0 (dword aligned)
high        15:0    command identifier (CID)
high        21:16   SQ index of the command
high        31:22   zero
high        63:32   DW0 of the completion entry
=========== ======= ==========================================================

The ingress writer keeps its own copy of each tag's SQ index in flops, written by the same
message, because it links chunks before any macro could be read.

Page pointers
~~~~~~~~~~~~~

The host buffer of a command is a virtual run of bytes starting at PRP1. Byte position
``P = PRP1[11:0] + 256 * chunk`` lies in page ``p = P >> 12`` (0 to 16) at offset
``P[11:0]``. Page 0 is the page of PRP1. Page ``p >= 1`` has the pointer written by the page
message with index ``j = p - 1`` (0 to 15).

Entry ``j`` of tag ``t`` lives in macro ``m = {t[6:5], j[0]}`` at address ``{t[4:0], j[3:1]}``.
Pages ``p`` and ``p + 1`` therefore always lie in different macros (or in the context and a
macro), so a chunk that crosses a 4 KB boundary reads both of its pointers in the same cycle.
The largest position is ``4092 + 255 * 256 + 255 = 69,627``, which is in page 16, so 17 pages
cover a 64 KB command at any dword offset.

Data flow
---------

A beat accepted on the west port is registered, then waits in the write buffer, a head register
and three entries. The head register writes the banks. It is loaded with the oldest waiting beat
whose bank the staging reader cannot read in the next cycle, or with the oldest beat when there
is none, so a beat rarely waits behind a bank conflict of another command's beat. The reader
steps at most one bank a cycle, so the choice avoids the reader's bank of the cycle before and
the next two, from a registered copy. A beat for bank 7 goes only when it is the oldest, so a
chunk is linked after its other beats are written, and chunks are linked in west-port order.
The first beat of a chunk (``bm_offset[2:0] = 0``) takes a slot from the free list and records
it in the tag's entry of the open-chunk table. Beat ``b`` of a chunk is written to bank ``b`` at
the slot's address. When beat 7 is written, the descriptor is written to the descriptor macro
and the slot is linked to the tail of the list of the tag's SQ.

The arbiter picks one SQ every four cycles at most, by weighted round robin over the eligible
queues, and pops the head chunk of its list. The TLP builder then reads the descriptor, the
context and the page pointers, computes the host address, splits the chunk at a 4 KB boundary
when needed, and builds the memory-write header, with three dwords below 4 GB and four above.
It reads the chunk's beats from the banks, realigns them by dwords behind the header, and sends
the TLP on the east port. A chunk
gives one TLP of 64 dwords (9 beats) or, when it crosses a 4 KB boundary, two TLPs of
``L1 = (4096 - offset) / 4`` and ``64 - L1`` dwords. The slot is freed when its last beat has
been read.

For a last chunk the builder sends the entry request (``cpl_req_*``) to the completion
builder in cycle 8, once the context is out, so the entry is ready long before the header check
of the chunk's first TLP. After the last chunk of a command the completion builder's entry TLP follows: a 3DW or 4DW
header and one 16-byte entry, exactly one beat. Its tag is retired on ``cmd_done_valid`` in the cycle after
that beat is on the east port.

Pipeline
--------

Cycle 0 is the cycle in which the last beat of a chunk is on the west pins with ``bm_valid`` and
``bm_ready`` high. The header of its first TLP is on ``tlp_data`` in cycle 12 when there is no
contention and credits are available, so the latency is 12 cycles against the limit of 13.

===== ============================================================================================
cycle work
===== ============================================================================================
1     west port register
2     write buffer head (fall-through) writes bank 7; descriptor written; slot linked to the SQ tail
3     eligibility registered: list not empty, CQ space for a last chunk, credits for one full TLP,
      builder has room
4     WRR grant registered; list popped; CQ entry reserved for a last chunk
5     descriptor read, address from the grant register; staging reads of beats 0 and 1 issued
6     descriptor out; context read addressed by its tag
7     context out; byte position, page index and offset; both page-pointer reads issued
8     pointers out and selected; low 32 bits of the address add, carry registered
9     high 32 bits; 4 KB split and lengths
10    header assembled into the job queue; first staging beats selected and registered
11    credit check and debit; realignment and header mux into the east port register
12    header beat on ``tlp_data``
===== ============================================================================================

One cycle is spare. Cycles 6 and 7 are the only places where a macro's output forms the next
macro's address in the same cycle. At the slow corner cycle 7 is about 0.77 ns (0.24 access,
0.15 add, 0.19 wire, with collar, setup, uncertainty and OCV in the rest), so the page-pointer
select and the position adder are placed next to the page-pointer rows.

Grant pipeline and job queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles 5 to 10 never stall. The builder holds at most four grants between the grant register
and the end of their last TLP, and the arbiter only grants when fewer than four are held. A job
that reaches cycle 10 waits in the job queue until the east port takes it. The staging reader
runs ahead of the sender through the job queue and fills a read-ahead buffer of four beats, so
that back-to-back TLPs leave with no bubble and a stall of the east port never loses a bank
read.

Credits
~~~~~~~

Posted credits are one header credit per TLP and one data credit per 16 bytes or part of it: 16
for a whole chunk, ``ceil(L / 4)`` for ``L`` dwords, and 1 for an entry. Every TLP is checked and
debited in one cycle at one point, the cycle its header enters the east port register, so
back-to-back TLPs never spend the same credits and a one-beat TLP right behind another sees its
debit. The check follows the PCIe rule: a TLP needing ``n`` credits may go when
``(limit - (consumed + n)) mod 2^w <= 2^(w-1)``, with ``w`` = 12 for headers and 16 for data.
An infinite flag passes its check and the counter still counts. The arbiter only asks for one
full TLP (1 header, 16 data credits), which any PCIe partner can advertise.

A chunk needs at most 2 header and 17 data credits (a split at a dword offset gives 63 + 1
dwords, 16 + 1 credits), and its command's entry 1 and 1 more. A grant does not debit anything,
so a split chunk that needs 17 data credits, with 16 free, sends its first TLP and waits for
credit for the second.

CQ space
~~~~~~~~

Every CQ has a free count in flops, ``entries - 1`` after setup. The grant of a command's last
chunk decrements its CQ's count in the grant cycle, and a head doorbell adds the entries it
frees. The arbiter only grants a last chunk whose CQ count is not zero. Since eligibility is
registered from the state after the previous grant, and grants are at least four cycles apart,
no queue, CQ entry or credit is used twice. Four cycles give the ready queue two cycles to pop
(it registers the head, then takes the successor) and the builder one cycle to count the grant
before the next eligibility is formed. A 4 KB read needs 17 grants in 146 cycles, and four-cycle
spacing allows 36.

Both flags that gate the next grant, a CQ's ``cq_space`` and the builder's ``builder_room``,
are loaded in the same edge as the count they summarise, from its next value. A flag that
lagged its count by one cycle would let the grant two cycles later take a CQ entry or a job
place that no longer exists, as the grant pipeline model shows. ``credit_ok`` may lag, because
the check at the header is exact.

CQ state pipeline
~~~~~~~~~~~~~~~~~

Head, tail, phase and size of a CQ share one word, so every update is a read, then a write. All
of them go through one two-stage pipeline: entry builds (tail advance) first, then head
doorbells, then APB accesses, one request a cycle. Stage 1 reads the word; stage 2 computes and
writes it. A request in stage 1 for the CQ that stage 2 is writing takes stage 2's new word
instead of the macro's output, so every pair of updates to one CQ in consecutive cycles, in
either order, sees the other. A doorbell that moves the head past the tail, or whose head is
above the size field, is dropped and sets ``STATUS.BAD_DOORBELL``.

Completion entry
~~~~~~~~~~~~~~~~

The entry is written to ``CQ base + 16 * tail`` with the phase of the CQ's current pass, and the
tail then advances (wrapping at the size, which flips the phase). Its SQ head comes from the
per-SQ head table, which the command front end keeps current with SQ-head messages, so the entry
carries the head as it stands when the entry is built, not as it stood when the command was
fetched.

Flow control on the west port
-----------------------------

``bm_ready`` is registered, so two beats can still arrive after it falls. It is high only when
the write buffer and the slot pool can take two more beats. A head that is not for the bank
being read is written in this cycle, so its place counts as free. A chunk slot stays taken from the
chunk's first beat until its last beat has been read for the east port, so at most 64 chunks
are in flight. At most 32 commands may hold a partly filled chunk at once (a contract), so at
least 32 slots are always free for complete chunks to move through.

Reset
-----

Both resets are asserted asynchronously at the pins and synchronised by two plain flops on
both edges. Every flop uses a synchronous reset.

A core reset (``rst_n``) alone empties every queue, frees all slots, drops any TLP in progress
and returns every ``clk`` register to its reset value. ``fc_`` inputs are driven continuously by
the link, whose credit state is not reset. Two cycles after the synchronised reset ends, once
the ``fc_`` port registers hold the link's values, the credit unit loads both limits, both
consumed counts and both infinite flags, and only then allows eligibility. While the core is in
reset, and until that load, ``bm_ready`` and ``cmd_ready`` are low and ``tlp_valid`` is low.

An APB reset (``presetn``) alone returns the APB slave and its side of the handshake to idle.
The ``clk`` side finishes or drops a request whose partner went away, as the four-phase protocol
allows. An APB access that starts during a core reset, or within 4 ``pclk`` cycles after its
release, is either refused, ending with ``apb_pslverr`` high and no effect, or carried out after
the release, ending normally. A core-in-reset flag, set by the core reset, crosses into
``pclk``, so even a one-cycle core reset is seen. The APB side echoes it back from a register
of its own, and the ``clk`` side clears the flag only when it sees the echo with the request
low. Request and echo pass separate synchronisers, so the echo register puts a ``pclk`` cycle
between a request raised on the flag's old value and the echo. The ``clk`` side then always
sees such a request first and refuses it, and an access never ends with ``apb_pslverr`` after
it took effect.

Modes and the core wrapper
--------------------------

======== ============ ========= ============ ===================== ===========================
mode     test_mode    scan_en   mbist_mode   ``clk``               ``pclk`` domain clock
======== ============ ========= ============ ===================== ===========================
func     0            0         0            1.111 ns              ``pclk``, 10 ns
shift    1            1         0            5.0 ns                ``clk``
capture  1            0         0            1.111 ns              ``clk``
bist     1            0         1            1.111 ns              ``clk``
======== ============ ========= ============ ===================== ===========================

The port registers are the core wrapper's boundary cells. With ``test_mode`` high the input
registers hold (they never capture the pins), ``bm_ready``, ``tlp_valid`` and ``cmd_ready`` are
forced low after their registers, and all port registers sit in the scan chains, so the block
is tested alone as the core-wrapper scheme of *Adapting an SoC to ATE Concurrent Test
Capabilities* (section III.C, Test Wrappers) describes. ``rsch_clock_mux`` gives the ``pclk`` domain ``clk`` when
``test_mode`` is high, so every flop shifts and captures on one clock. In test modes each reset pin
skips the first stage of its synchroniser, so that scan controls the reset through the pin while
the reset still starts from a register.

Clock gates are ICGs (``ICGx1_ASAP7_75t_R``) behind ``rsch_clock_gate``, with ``scan_en`` on
their test enable.

Memory BIST
-----------

With ``mbist_mode`` high and ``mbist_start`` pulsed, ``rsch_mbist`` runs March C- (w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; r0), 10N operations for N words, in three groups. Every
macro's collar muxes the sequencer's address, data and enables onto the macro pins, compares
the read data with the expected background in the next cycle, and keeps a sticky fail flag that
``mbist_start`` clears. A group runs its macros together; those shallower than the group's
depth skip the addresses they lack.

======== ===================================== ======= ========= ===========
group    macros                                active  cycles    power
======== ===================================== ======= ========= ===========
1        8 page-pointer, 2 context             10      2,560     20 mW
2        8 staging, descriptor, CQ base        10      640       36 mW
3        CQ state                              1       640       2 mW
======== ===================================== ======= ========= ===========

Power is at 4 mW per active staging macro and 2 mW per other macro. With two idle cycles
between groups and two at each end the run takes 3,848 cycles, under the 6,000-cycle limit.
``mbist_done`` rises when the last group ends and stays high until the next start.

Scan
----

Sixteen chains, lengths within 2% of each other, port registers included, stitched by
placement from ``scan_in[15:0]`` to ``scan_out[15:0]``. ASAP7's ``SDFHx1`` has only QN, so the
chains invert at every stage. No chain ends on a synchroniser's first stage. Shift runs at
200 MHz with 2 ns budgets on the scan ports.

Sizing
------

``NUM_SQ`` is set once after the first synthesis to come nearest 50,000 cells. The figures are
in runs/README.rst.

RTL freeze
----------

The RTL is frozen at commit 8ab895e, whose last change made each reset in the test modes start
from a register (capture and BIST setup of the reset tree in the clock-tree trial). From there on
an RTL change needs a reason from a report, a review or a failing test. The outline at freeze:

======================= ==========================================================
die                     301.86 x 189.00 um
core                    295.38 x 182.52 um, 53,912.8 um2, 1.618:1
starting utilisation    50.0% (7,624 um2 of synthesised cells and 19,331 um2 of macros)
after placement         52.45% with taps and macros (8,754.6 um2 of cells)
======================= ==========================================================

Floorplan
---------

The core is a rectangle of about 1.6:1, long side east-west, at 50% starting utilisation
counting the macros: ``core area = 2 * (cell area + 19,331 um2)``. Macros sit in two rows flush
with the north and south core edges, in R0, MY, MX or R180 only, with their pins (all on the
left edge, on M4) facing vertical channels.

======= ========================================================================================
row     west to east
======= ========================================================================================
north   context pair (facing, 8 um channel), page pointers 0 to 3 (two facing pairs, 8 um
        channels), staging 0 to 3 (two facing pairs, 18 um channels)
south   CQ base and CQ state, page pointers 4 to 7, staging 4 to 7, mirrored so that the read-data
        pins lie nearest the centre band
centre  descriptor macro and ingress at the west end, ready queue and arbiter in the middle, TLP
        builder datapath and the east port registers at the east end
======= ========================================================================================

Pins: ``bm_`` centred on the west edge, ``tlp_`` and ``fc_`` centred on the east edge; ``cmd_``,
``apb_``, ``pclk`` and ``presetn`` on the north edge above the context and page-pointer macros;
``clk``, ``rst_n`` and the test ports on the south edge. Macros block M1 to M4 only, so signals
may cross them on M5 to M7.

Power: M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, macro grids of M5 straps at
2.16 um crossing the macros' M4 pins, M7 and M8 straps at 10.8 um, and M9 straps at 21.6 um,
which are the block's supply pins. M6 and M8 both run east-west, and the M7 straps join them.
M7 and M8 run at half the M9 pitch because the macros' current reaches M7 along the narrow M6
straps, which the first full pass showed to be most of the drop at the west macros. Signals
route on M2 to M7. Static IR drop must be
at most 3% of 0.63 V (18.9 mV) per rail at the slow corner, where the macros alone draw 92 mA.

Clocking: one ``clk`` tree from the south edge serves flops and macro clock pins together; a
small ``pclk`` tree serves the APB slave at the north-west.

Timing budgets
--------------

Period 1.111 ns, setup uncertainty 35 ps, hold 8 ps, 5% OCV on cells and nets, 10% on the
macros, whose views are typical only. Fakeram read access is 0.218 ns (0.240 ns derated) with
0.050 ns setup. The write bus has a register at the west port and one at the write buffer head
before the banks. The read path is a registered bank select, then realignment and header mux
into the east port register (about 0.37 ns at the slow corner). The BIST collar mux sits on every
macro input and is timed in ``func`` like any other path. No functional memory path takes a
timing exception.

Unit boundaries
---------------

Inside the block every register uses a synchronous, active-high reset: ``rst`` in the ``clk``
domain and ``prst`` in the ``pclk`` domain, each from its ``rsch_reset_sync``. Signals between
units, by producer:

==================== =================================================================== =========================
from to              signals                                                             timing
==================== =================================================================== =========================
cmd_port, ingress    ``ctx_sq_we``, ``ctx_sq_tag[6:0]``, ``ctx_sq_index[5:0]``           one-cycle write
cmd_port, builder    ``ctx_we``, ``ctx_tag[6:0]``, ``ctx_data[127:0]``                   write, always taken
cmd_port, builder    ``pp_we``, ``pp_tag[6:0]``, ``pp_index[3:0]``, ``pp_data[63:0]``;   taken when ``pp_ready``
                     back ``pp_ready``                                                   (same cycle)
cmd_port, completion ``dbl_valid``, ``dbl_cq[5:0]``, ``dbl_head[15:0]``; back            taken when ``dbl_ready``
                     ``dbl_ready``
cmd_port, completion ``sqh_we``, ``sqh_sq[5:0]``, ``sqh_head[15:0]``                     write, always taken
builder, cmd_port    ``retire_valid``, ``retire_tag[6:0]``                               one-cycle pulse, in the
                                                                                         cycle the entry beat is
                                                                                         on ``tlp_data``
ingress, staging     ``stg_wr_valid``, ``stg_wr_bank[2:0]``, ``stg_wr_slot[5:0]``,       taken when
                     ``stg_wr_data[255:0]``; back ``stg_wr_ready``                       ``stg_wr_ready``
builder, staging     ``stg_rd_valid``, ``stg_rd_bank[2:0]``, ``stg_rd_slot[5:0]``;       always taken; data two
                     back ``stg_rd_data[255:0]``, ``stg_rd_data_valid``                  cycles later, registered
ingress, ready_queue ``link_valid``, ``link_slot[5:0]``, ``link_sq[5:0]``,               one-cycle write
                     ``link_desc[30:0]`` (descriptor word bits 30:0)
builder, ingress     ``slot_free_valid``, ``slot_free[5:0]``                             one-cycle pulse
ready_queue, arbiter ``q_nonempty[NUM_SQ-1:0]``, ``q_head_last[NUM_SQ-1:0]``,            state, from flops
                     ``q_head_slot[6*NUM_SQ-1:0]``
arbiter, ready_queue ``pop_valid``, ``pop_sq[5:0]``                                      in the grant cycle
builder, ready_queue ``desc_ren``, ``desc_raddr[5:0]``; back ``desc_rdata[63:0]``        macro read, data next
                                                                                         cycle
arbiter, builder     ``grant_valid``, ``grant_sq[5:0]``, ``grant_slot[5:0]``,            grant register (cycle 4),
                     ``grant_cq[5:0]``, ``grant_last``                                   read in cycle 5
builder, arbiter     ``builder_room``                                                    registered from the next
                                                                                         count: fewer than four
                                                                                         grants held
arbiter, completion  ``rsv_valid``, ``rsv_cq[5:0]``                                      in the grant cycle
completion, arbiter  ``cq_space[63:0]``                                                  registered from the next
                                                                                         free count, same edge
credit, arbiter      ``credit_ok``                                                       registered
builder, credit      ``debit_valid``, ``debit_pd[4:0]``; back ``debit_ok``               same cycle
builder, completion  ``cpl_req_valid``, ``cpl_req_cq[5:0]``, ``cpl_req_sq[5:0]``,        one per last chunk, in
                     ``cpl_req_tag[6:0]``, ``cpl_req_cid[15:0]``, ``cpl_req_dw0[31:0]``, grant order, never
                     ``cpl_req_status[14:0]``                                            refused
completion, builder  ``entry_valid``, ``entry_beat[255:0]``, ``entry_tag[6:0]``; back    FIFO of at least four,
                     ``entry_pop``                                                       in request order
regs, arbiter        ``ctrl_enable``, ``sq_weight[4*NUM_SQ-1:0]``,                       configuration
                     ``sq_cq[6*NUM_SQ-1:0]``
regs, builder        ``req_id[15:0]``                                                    configuration
regs, builder        ``grant_attr[1:0]``, the queue bits of the granted SQ AND their     configuration, sampled
                     enables, selected in ``rsch`` by ``grant_sq``                       with the grant (1.1)
regs, completion     ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``,                   ``CQ_BASE``, ``CQ_SIZE``,
                     ``cfg_wdata[31:0]``; back ``cfg_ready``, ``cfg_rdata_valid``,       ``CQ_PTR`` and ``CQ_FREE``
                     ``cfg_rdata[31:0]``                                                 accesses
ingress, regs        ``contract_error`` (pulse), ``free_slots[6:0]``                     status
completion, regs     ``bad_doorbell`` (pulse)                                            status
credit, regs         ``ph_limit``, ``ph_consumed``, ``pd_limit``, ``pd_consumed``,       status
                     ``credits_synced``
credit, all          ``credits_synced``: eligibility and port readiness wait for it      level
mbist, wrappers      ``bist_mode``, ``bist_en[20:0]``, ``bist_addr[7:0]``, ``bist_we``,  broadcast; a wrapper
                     ``bist_re``, ``bist_wbit``, ``bist_rbit``, ``bist_clear``           gets its own
                                                                                         ``bist_en`` bit
wrappers, mbist      ``bist_fail`` of each wrapper, gathered as ``bist_fail[20:0]``      sticky
==================== =================================================================== =========================

Memory wrappers have the functional ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata``,
``rdata`` (single port) or ``clk``, ``ren``, ``raddr``, ``rdata``, ``wen``, ``waddr``,
``wdata``, ``wmask`` (register files), and the BIST ports ``bist_mode``, ``bist_en``,
``bist_addr[7:0]``, ``bist_we``, ``bist_re``, ``bist_wbit``, ``bist_rbit``, ``bist_clear``,
``bist_fail``. With ``bist_mode`` high the collar drives the macro: an operation happens only
when ``bist_en`` is high and ``bist_addr`` is below the macro's depth; the write data is
``bist_wbit`` in every bit; a read's data is compared with ``bist_rbit`` in every bit in the next
cycle, and a mismatch sets ``bist_fail`` until ``bist_clear``.

Release 1.1: queue attributes
-----------------------------

Release 1.1 adds per-SQ PCIe Relaxed Ordering and No Snoop to release 1.0 (the interface
description, Queue attributes). This function is the reason for the RTL change after the freeze.

Function
~~~~~~~~

``SQ_CFG[s]`` bit 16 ``RELAXED`` and bit 17 ``NO_SNOOP``, and ``CTRL`` bit 1 ``RELAXED_ENABLE``
and bit 2 ``NO_SNOOP_ENABLE``, all RW with reset 0. Every data write of a chunk granted from
queue ``s`` carries ``RELAXED AND RELAXED_ENABLE`` in Attr[1] (DW0 bit 13) and ``NO_SNOOP AND
NO_SNOOP_ENABLE`` in Attr[0] (DW0 bit 12), sampled once at the chunk's grant. The completion
entry carries 0 in both. No port, latency (12 cycles against 13), grant spacing (four cycles) or
throughput (146 cycles per 4 KB read) changes.

RTL
~~~

The bits are new registers of their own, and no 1.0 vector is widened or renumbered, so a fresh
synthesis of 1.1 keeps every register name of 1.0 and only adds new ones:

================================ ===== ===============================================================
register                         flops function
================================ ===== ===============================================================
``rsch_regs.sq_relaxed``         16    ``SQ_CFG[s].RELAXED`` (``NUM_SQ`` = 16)
``rsch_regs.sq_no_snoop``        16    ``SQ_CFG[s].NO_SNOOP``
``rsch_regs.relaxed_enable``     1     ``CTRL.RELAXED_ENABLE``
``rsch_regs.no_snoop_enable``    1     ``CTRL.NO_SNOOP_ENABLE``
``rsch_tlp_builder.s6_attr``     2     sampled in cycle 5 from ``grant_attr``, with ``s6_cq``
``s7_attr``, ``s8_attr``,        6     follow the chunk through cycles 7 to 9
``s9_attr``
``s10_job[ATTR +: 2]``           2     job field ``ATTR``, above ``COMMAND_LAST`` (bits 153:152)
job queue ``data[i][153:152]``   8     the field in each of the four job-queue entries
================================ ===== ===============================================================

``grant_attr`` is a 16-to-1 selection by the grant register's ``grant_sq``, gated by the two
enables. The sender puts the job's ``ATTR`` into DW0 bits 13:12 of ``head1`` and ``head2``; the
completion entry's header comes from the completion builder and is unchanged. ``CTRL`` and
``SQ_CFG`` read back the new bits at 2:1 and 17:16 of the APB read data.

ECO on the 1.0 layout
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built as an all-layer functional ECO on the routed 1.0 layout, by the flow of
commit 721d1e3. The 1.0 layout has no spare cells, so the change cannot be metal-only.

1. The 1.0 base is rebuilt by make from the committed files of the 1.0 release commit, to its
   routed database before fill, at a pinned thread count.
2. The 1.1 RTL is synthesised by the unchanged synthesis script. A check confirms that its
   registers are those of 1.0 plus the new ones. Cones that end on new registers are copied from
   that netlist. Cones that end on 1.0 registers (the east port-register bits of DW0 bits 13 and
   12, and the APB read-data bits 17:16 and 2:1) are hand patches on 1.0 nets, new D = old D OR
   (select AND attribute), with the completion-entry header excluded.
3. New flops are scan flops, about four per chain, each inserted at the nearest point of its own
   chain, shortest chains first, so the 16 chains stay within 2%. New cells go into free sites
   next to their loads.
4. Every 1.0 instance keeps its master, place and orientation through the ECO and its timing
   repair. Setup and hold are repaired by sizing new cells and inserting buffers, and only
   inserted cells are legalised. The step fails if any 1.0 instance changed. The changed nets
   are routed globally and then in detail.
5. Extraction, fill, final, GDS and views then run as in 1.0. Sign-off adds the frozen check
   against the 1.0 base database (placement, pins and outline kept), and proves the final
   netlist against the 1.1 synthesis and the 1.1 RTL.

Release 1.2: four repairs
-------------------------

Release 1.2 mends four faults of release 1.1 and adds no function. The first three are RTL
changes after the freeze, each with its failing test, and the fourth is a constraint.

1. Data writes and completion entries below 4 GB carry a 3DW header (fmt 3'b010), as the *PCI
   Express Base Specification* requires of a requester (section 2.2.4.1). The builder decides
   each TLP's format in cycle 9 from its address bits 63:32 and carries it in the job with header
   dwords 2 and 3, and the completion builder decides the entry's from the 64-bit sum. The
   sender's selects stay registered ahead, so the mux into the east port register is still one
   AND-OR level.
2. The write buffer's head takes the oldest beat for a bank that the reader cannot read next
   (Data flow), so randomly interleaved west beats keep the rate.
3. The APB side registers its echo of the core-in-reset flag (Reset), so an access never ends
   with ``apb_pslverr`` after it took effect.
4. The shift constraints time ``scan_en`` from its port with the 2 ns scan budget, and the flow's
   shift hold repair leaves it free.

Release 1.2 is laid out again from its own synthesis by the full flow: placement, clock tree,
global and detailed route, and a timing ECO on the routed database's own extraction. The 1.1
ECO scripts stay in the tree but are not part of this build.
