RSCH interface
==============

Everything here is seen at the ports of ``rsch``. All functional ports are registered inside
the block: an input is sampled into a port register at the rising edge, and an output comes
straight from a register (three outputs also pass an AND gate with ``test_mode``). Ports on
``pclk`` belong to the APB domain, all others to ``clk``.

Ports
-----

West: buffer manager
~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ===================================================================
port                dir   width  meaning
=================== ===== ====== ===================================================================
``bm_valid``        in    1      a beat is offered
``bm_ready``        out   1      RSCH takes the beat offered in this cycle
``bm_data``         in    256    payload, byte ``i`` in bits ``8i+7:8i``
``bm_tag``          in    7      command tag
``bm_offset``       in    11     beat index within the command, from 0
``bm_last``         in    1      last beat of the command
``bm_status``       in    15     completion status, valid with ``bm_last``
=================== ===== ====== ===================================================================

A beat is transferred in every cycle in which ``bm_valid`` and ``bm_ready`` are both high.
``bm_ready`` may fall without warning and rise again at any time. A command's beats arrive in
order of ``bm_offset`` (0, 1, 2, ...), and beats of different commands may interleave beat by beat.

East: TLP stream
~~~~~~~~~~~~~~~~

=================== ===== ====== ===================================================================
port                dir   width  meaning
=================== ===== ====== ===================================================================
``tlp_valid``       out   1      a beat is presented
``tlp_ready``       in    1      the sink can take a beat two cycles later
``tlp_data``        out   256    dword ``k`` of the beat in bits ``32k+31:32k``
``tlp_sop``         out   1      first beat of a TLP
``tlp_eop``         out   1      last beat of a TLP
``tlp_last_dw``     out   3      index of the last valid dword in the ``tlp_eop`` beat
=================== ===== ====== ===================================================================

``tlp_ready`` has a ready latency of two cycles. RSCH presents a beat in cycle ``c + 2`` only if
``tlp_ready`` was high in cycle ``c``, and the sink takes every beat so presented. There is no
other handshake. ``tlp_sop``, ``tlp_eop`` and ``tlp_last_dw`` are meaningful only with
``tlp_valid``.

East: credits
~~~~~~~~~~~~~

======================= ===== ====== ==============================================================
port                    dir   width  meaning
======================= ===== ====== ==============================================================
``fc_valid``            in    1      the limits and infinite flags are new
``fc_ph_limit``         in    12     posted header credit limit
``fc_pd_limit``         in    16     posted data credit limit
``fc_ph_consumed``      in    12     the link's posted header credits consumed
``fc_pd_consumed``      in    16     the link's posted data credits consumed
``fc_ph_infinite``      in    1      the partner advertised infinite posted header credits
``fc_pd_infinite``      in    1      the partner advertised infinite posted data credits
======================= ===== ====== ==============================================================

The widths are those of scaled flow control (12-bit header and 16-bit data counters). A link
that does not scale extends its 8-bit and 12-bit counters to these widths. All ``fc_`` inputs
are driven continuously with the link's current values, including while RSCH is in reset; the
link's credit state is not reset by ``rst_n``. RSCH takes new limits and flags in the cycle after
``fc_valid`` is sampled, and reads the limit and flag inputs at no other time except the resync
after a core reset. A value that changes without ``fc_valid`` is therefore not used. It reads the consumed counts only to get back in step after a core
reset (see `Resets`_).

North: command front end
~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ====== ==============================================================
port                    dir   width  meaning
======================= ===== ====== ==============================================================
``cmd_valid``           in    1      a message is offered
``cmd_ready``           out   1      RSCH takes the message offered in this cycle
``cmd_type``            in    2      0 context, 1 page pointer, 2 CQ head doorbell, 3 SQ head
``cmd_tag``             in    7      tag (types 0 and 1)
``cmd_index``           in    6      page index (type 1), CQ (type 2), SQ (type 3)
``cmd_data``            in    128    message body
``cmd_done_valid``      out   1      a tag is retired, one cycle wide
``cmd_done_tag``        out   7      the retired tag
======================= ===== ====== ==============================================================

A message is transferred in every cycle in which ``cmd_valid`` and ``cmd_ready`` are high.

=================== ========================================================================================
type                body
=================== ========================================================================================
0 context           ``cmd_data[63:0]`` PRP1; ``[79:64]`` CID; ``[85:80]`` SQ index, below ``NUM_SQ``; ``[127:96]`` entry DW0
1 page pointer      ``cmd_index[3:0]`` = j, the pointer of page j + 1; ``cmd_index[5:4]`` ignored; ``cmd_data[63:0]`` its host address
2 CQ head doorbell  ``cmd_index`` = CQ; ``cmd_data[15:0]`` the new head
3 SQ head           ``cmd_index`` = SQ, below ``NUM_SQ``; ``cmd_data[15:0]`` the SQ head to report in later entries
=================== ========================================================================================

Unused body bits are ignored. Page pointers are 4 KB aligned; their bits 11:0 are ignored.

``cmd_done_valid`` is high for one cycle, in the cycle after the beat carrying the tag's
completion entry was on ``tlp_data``.

North: APB
~~~~~~~~~~

``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out. APB3, one
slave. A transfer starts on ``apb_psel`` alone (the slave does not need to see the setup phase)
and is answered with exactly one cycle of ``apb_pready``. A transfer takes about 6 ``pclk``
cycles, since it crosses into ``clk`` and back.

South: test, clock and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ===================================================================
port                dir   width  meaning
=================== ===== ====== ===================================================================
``clk``             in    1      main clock, 900 MHz
``rst_n``           in    1      core reset, active low, asynchronous assertion
``test_mode``       in    1      static: any test mode
``scan_en``         in    1      shift enable
``scan_in``         in    16     chain inputs
``scan_out``        out   16     chain outputs
``mbist_mode``      in    1      static: memory BIST mode
``mbist_start``     in    1      start the BIST run (one-cycle pulse)
``mbist_done``      out   1      the run has ended
``mbist_fail``      out   21     sticky fail flag of each macro
=================== ===== ====== ===================================================================

``pclk`` (100 MHz, asynchronous to ``clk``) and ``presetn`` are on the north edge.

Contracts on the command front end and buffer manager
-----------------------------------------------------

1. A command's context message and every page-pointer message it needs are accepted before its
   first beat is offered on the west port.
2. A tag is written again (context or page pointer) only after RSCH has retired it on
   ``cmd_done_valid``.
3. A command's length is a multiple of 512 bytes, at most 64 KB, so its last beat has
   ``bm_offset[2:0] = 7``.
4. At most 32 commands hold a partly filled chunk at once.
5. The front end starts a read's data transfer only when a CQ entry is set aside for it: the
   commands outstanding on a CQ never exceed the entries that the host has left free in it.
   RSCH's own CQ gate already keeps entries from being overwritten. This contract keeps the
   slots moving: without it, last chunks of a CQ that the host does not drain hold slots, and
   when the slots run out ``bm_ready`` falls for every command, including beats that continue
   an open chunk, so the whole block stalls.
6. Each SQ sends its completions to the CQ given in its ``SQ_CFG`` register, set before the SQ
   is used and changed only while the SQ has no command outstanding.

A beat that breaks contracts 1, 3 or 4 as RSCH can see it (no context for the tag, a chunk that
does not start at ``bm_offset[2:0] = 0``, a last beat elsewhere than 7, a 33rd open chunk) sets
``STATUS.CONTRACT``; the outcome of that command is then undefined.

TLP formats
-----------

Data write
~~~~~~~~~~

A chunk of tag ``t`` and chunk index ``k`` has byte position ``P = PRP1[11:0] + 256k`` in its
command's buffer, page ``p = P >> 12``, offset ``o = P[11:0]``. Its address is
``A = base(p) + o``, where ``base(0) = PRP1`` with bits 11:0 cleared and ``base(p)`` for
``p >= 1`` is page pointer ``p - 1``. If ``o + 256 <= 4096`` it is sent as one TLP of 64
dwords. Otherwise it is split into a TLP of ``L1 = (4096 - o) / 4`` dwords at ``A`` and a TLP
of ``64 - L1`` dwords at ``base(p + 1)``, in that order. The function's Max_Payload_Size must be
at least 256 bytes.

Each TLP has a three-dword (3DW) header when its address is below 4 GB (address bits 63:32 all
0) and a four-dword (4DW) header otherwise, as the *PCI Express Base Specification* requires
(section 2.2.4.1). The two TLPs of a split chunk each follow their own address, so they may
differ. Header dwords (dword 0 first):

===== ======= =====================================================================================
dword bits    field
===== ======= =====================================================================================
0     31:29   fmt = 3'b010 (3DW header with data) or 3'b011 (4DW header with data)
0     28:24   type = 5'b00000 (memory write)
0     23:14   zero (TC, Attr[2], TH, TD, EP)
0     13      Attr[1], Relaxed Ordering: ``SQ_CFG[s].RELAXED`` AND ``CTRL.RELAXED_ENABLE``
0     12      Attr[0], No Snoop: ``SQ_CFG[s].NO_SNOOP`` AND ``CTRL.NO_SNOOP_ENABLE``
0     11:10   zero (AT)
0     9:0     length in dwords (64 is 10'd64)
1     31:16   requester ID, from ``REQ_ID``
1     15:8    tag, zero
1     7:4     last byte enable: 4'hF, or 4'h0 for a one-dword TLP
1     3:0     first byte enable: 4'hF
2     31:2    3DW: address bits 31:2, with bits 1:0 zero
2     31:0    4DW: address bits 63:32
3     31:2    4DW: address bits 31:2, with bits 1:0 zero
===== ======= =====================================================================================

Here ``s`` is the SQ the chunk was granted from. Both attribute bits are sampled once per chunk
at its grant, so both TLPs of a split chunk carry the same values (see `Queue attributes`_).

A TLP of ``L`` dwords with an ``H``-dword header (``H`` = 3 or 4) is ``H + L`` dwords long, in
``ceil((H + L) / 8)`` beats. The header is in dwords 0 to ``H - 1`` of the first beat, and payload
dword ``i`` is in dword ``(H + i) mod 8`` of beat ``(H + i) / 8`` (integer division). Payload dword
``i`` is bytes ``4i`` to ``4i + 3`` of the TLP's data, taken from the staged beats with the same
bit order as ``bm_data``. ``tlp_last_dw = (H + L - 1) mod 8``. A whole chunk takes 9 beats,
with ``tlp_last_dw`` = 2 below 4 GB and 3 above.

Completion entry
~~~~~~~~~~~~~~~~

One beat, ``tlp_sop`` and ``tlp_eop`` high: a data-write header of length 4 at
``CQ_BASE[c] + 16 * tail``, a 64-bit sum, then the entry. The header has 3 or 4 dwords by the
rule for data writes, so the entry's dword ``j`` is in beat dword ``H + j`` and ``tlp_last_dw`` is
6 below 4 GB and 7 above. The entry's header always carries 0 in both
attribute bits (DW0 bits 13:12), whatever its SQ's ``SQ_CFG`` and ``CTRL`` hold: the host learns
from the entry that the command's data is in memory, so the entry must not pass the command's
data writes (Relaxed Ordering clear) and must be snooped (No Snoop clear).

===== ======= =====================================================================================
dword bits    field
===== ======= =====================================================================================
0     31:0    DW0 from the context
1     31:0    zero
2     15:0    SQ head, the last value from an SQ-head message for the command's SQ (0 after
              reset); a message accepted after the command's last beat may or may not count
2     31:16   SQ identifier: the SQ index
3     15:0    CID
3     16      phase of the CQ's current pass (1 on the first pass)
3     31:17   status, from ``bm_status`` of the last beat
===== ======= =====================================================================================

The entry follows the command's last data TLP. Data TLPs of other commands may come between a
command's data TLPs and between its last data TLP and its entry.

Order and throughput
--------------------

Chunks of one SQ leave in the order they were completed on the west port. Chunks of one command
leave in order. Among SQs, the arbiter grants by weighted round robin: the queue it last served
keeps the grant for up to ``weight`` consecutive chunks while it stays eligible, then the next
eligible queue in index order (wrapping) takes over. A pause in which no queue is granted does
not restart the count. A queue with weight 0 is never granted.
At most one chunk is granted every four cycles.

An SQ is eligible when its list is not empty, ``CTRL.ENABLE`` is set, the credits allow one full
TLP (1 header, 16 data) by the rule below, and, if its head chunk is the last of its command,
its CQ has a free entry. A CQ's free entries are ``size - 1`` after setup, fall by one when a last
chunk for it is granted, and rise by the entries that a head doorbell frees.
A head doorbell whose new head lies beyond the CQ's tail, or above its size field, is dropped
and sets ``STATUS.BAD_DOORBELL``.

Credits are checked and debited for each TLP in the cycle its first beat is loaded for the east
port: 1 header credit, and ``ceil(L / 4)`` data credits (1 for an entry). With ``w`` = 12 for
headers and 16 for data, a TLP needing ``n`` may go when ``(limit - (consumed + n)) mod 2^w <=
2^(w-1)``, or when the infinite flag is set. Until then it waits, and so do all TLPs behind it.

With ``tlp_ready`` held high, enough credits, CQ space and page-aligned buffers, a sustained
stream of 4 KB reads (128 west beats each) leaves at one read per 146 cycles or better: 16 data
TLPs of 9 beats and one entry beat, 145 east beats. The header beat of a chunk's first TLP is on
``tlp_data`` at most 13 cycles after the chunk's last beat was accepted on the west port, when
nothing else is waiting.

Registers
---------

APB byte addresses, 32-bit registers. Unlisted addresses, including those with bits 1:0 not 0,
read 0 and ignore writes, without error.

=============== ========== ====== ================================================================
address         name       access fields
=============== ========== ====== ================================================================
0x000           CTRL       RW     [0] ENABLE, [1] RELAXED_ENABLE, [2] NO_SNOOP_ENABLE (reset 0)
0x004           REQ_ID     RW     [15:0] requester ID (reset 0)
0x008           STATUS     RW1C   [0] CONTRACT, [1] BAD_DOORBELL; [8] CREDITS_SYNCED (read only)
0x00C           SLOTS      RO     [6:0] free chunk slots
0x010           CREDIT_PH  RO     [11:0] limit, [27:16] consumed
0x014           CREDIT_PD  RO     [15:0] limit, [31:16] consumed
0x018           CONFIG     RO     [7:0] ``NUM_SQ``
0x100 + 4s      SQ_CFG[s]  RW     [3:0] weight, [13:8] CQ, [16] RELAXED, [17] NO_SNOOP (reset 0);
                                  s < ``NUM_SQ``
0x200 + 8c      CQ_BASE_LO RW     base address bits 31:0 of CQ c; bits 1:0 are not used
0x204 + 8c      CQ_BASE_HI RW     base address bits 63:32 of CQ c
0x400 + 4c      CQ_SIZE[c] RW     [15:0] entries minus 1; a write also sets head and tail to 0,
                                  phase to 1 and the free count to the size field
0x500 + 4c      CQ_PTR[c]  RO     [15:0] head, [31:16] tail
0x600 + 4c      CQ_FREE[c] RO     [15:0] free count, [16] phase
=============== ========== ====== ================================================================

A CQ is set up (``CQ_BASE``, ``CQ_SIZE``) while no command for it is outstanding. ``CQ_BASE``
reads back what was written, and ``CQ_SIZE`` its bits 15:0 (bits 31:16 read 0). Both are
undefined after reset until written.

Queue attributes
----------------

Release 1.1 adds two PCIe attributes per SQ. ``SQ_CFG[s].RELAXED`` asks for Relaxed Ordering and
``SQ_CFG[s].NO_SNOOP`` for No Snoop on the data writes of queue ``s``. ``CTRL.RELAXED_ENABLE``
and ``CTRL.NO_SNOOP_ENABLE`` gate them for every queue. RSCH cannot see the function's Device
Control register, so firmware keeps these two bits equal to its Enable Relaxed Ordering and
Enable No Snoop bits, and one ``CTRL`` write turns either attribute off for every queue. A
host that writes none of these four bits sees exactly the behaviour of release 1.0.

Every data write of a chunk granted from queue ``s`` carries ``RELAXED AND RELAXED_ENABLE`` in
Attr[1] (DW0 bit 13) and ``NO_SNOOP AND NO_SNOOP_ENABLE`` in Attr[0] (DW0 bit 12). The four bits
are sampled once per chunk, in the cycle after its grant is registered (cycle 5 of the
pipeline), and travel with the chunk, so the one or two writes of a chunk always agree. The
completion entry carries 0 in both.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``CTRL`` or ``SQ_CFG`` takes effect in the ``clk`` domain before ``apb_pready`` of
that write. Every chunk granted after ``apb_pready`` carries the new value. A chunk granted
while the write is in progress may carry either value. The builder holds at most four granted
chunks between the grant and the end of their last TLP, so at most four chunks granted before
the write can leave after ``apb_pready`` with the old value. Chunks leave the east port in grant
order, so those chunks leave ahead of every chunk granted after the write; which chunk is the
first with the new value is otherwise free.

``REQ_ID`` is taken as each header beat is formed, for data writes and entries alike. Every TLP
whose header is on ``tlp_data`` after the ``apb_pready`` of a ``REQ_ID`` write carries the new
value. One sent while the write is in progress may carry either.

Sequence after an enable is cleared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the host clears Enable Relaxed Ordering or Enable No Snoop, firmware that must know when
RSCH has stopped sending the attribute does this:

1. Write ``CTRL`` with the matching enable at 0 and ``ENABLE`` unchanged, and wait for
   ``apb_pready``.
2. Note the tags that are outstanding at that moment: context accepted on the command port and
   not yet retired on ``cmd_done_valid``.
3. Wait until each of those tags has been retired on ``cmd_done_valid``.

A chunk that still carries the attribute was granted before step 1 ended, so its command was
outstanding then. Its command's completion entry leaves behind the command's last data write,
and its tag is retired one cycle after the entry, so after step 3 no write from RSCH carries the
cleared attribute. Commands that start after step 1 need not be waited for. The same sequence
serves after ``RELAXED`` or ``NO_SNOOP`` of one queue is cleared.

Where requests meet
-------------------

=============================================== ===================================================
case                                            outcome
=============================================== ===================================================
bank write and bank read, same bank, same cycle the read goes; the write waits in the write
                                                buffer
CQ state: entry tail update and head doorbell,  both take effect, in either order and in
same CQ, in consecutive cycles or the same one  consecutive cycles; in one cycle the tail update
                                                goes first and the doorbell a cycle later
two head doorbells to one CQ, consecutive       the second sees the first's head; the free count
                                                rises by the sum
APB ``CQ_SIZE`` write and a doorbell or entry   order free; the contract keeps CQ setup away from
on the same CQ                                  traffic
context write and context read of one tag       excluded by contract 2; a write and a read of
                                                different tags in one cycle both happen
page-pointer write and a page-pointer read of   the read goes; the message waits (``cmd_ready``
the same macro                                  may fall)
credit-limit update and debit in one cycle      the check uses the limit held before the update;
                                                the debit counts, and the new limit applies from
                                                the next cycle
CQ reservation (grant) and head doorbell on the both apply in the same cycle
same CQ in one cycle
slot freed and slot taken in one cycle          both; a freed slot can be taken again from the
                                                next cycle
chunk linked to an SQ and the same SQ popped    both; when the popped chunk was the only one, the
in one cycle                                    linked chunk becomes head and tail
=============================================== ===================================================

Resets
------

========================= ====================================================================
event                     what is seen
========================= ====================================================================
``rst_n`` low             within 3 ``clk`` cycles ``bm_ready``, ``cmd_ready``, ``tlp_valid`` and
                          ``cmd_done_valid`` are low, and stay low during the reset; a TLP in
                          progress is cut without ``tlp_eop``; all queues, tags and slots are
                          dropped; registers return to reset values
``rst_n`` high            after the synchroniser (2 cycles), and 2 more cycles for the ``fc_``
                          registers, credits are loaded from the ``fc_`` inputs; ``bm_ready``
                          and ``cmd_ready`` rise within 6 cycles of the release
APB during a core reset   an access that starts during a core reset, or within 4 ``pclk``
                          cycles after its release, is either refused, ending with
                          ``apb_pslverr`` high and no effect, or carried out after the release,
                          ending normally; a later access completes normally
``presetn`` low           the APB slave is idle; an access in progress is dropped
``presetn`` high          an access starting in the first cycle after release is answered
========================= ====================================================================

``rst_n`` is held low for at least 3 ``clk`` cycles and ``presetn`` for at least 3 ``pclk``
cycles. After a core reset ``CTRL``, ``REQ_ID``, ``STATUS`` and every ``SQ_CFG`` read 0 (the attribute
bits and their enables included, so the first chunk granted after a reset carries no attribute), and
the free count of every ``CQ_FREE`` reads 0 until its ``CQ_SIZE`` is written, so no CQ takes
entries before it is set up again. ``CQ_PTR`` and the phase bit of ``CQ_FREE`` are undefined
until then. In test modes each reset pin skips the first synchroniser stage:
``rst_n`` low returns ``mbist_done`` and ``mbist_fail`` to 0, and ``presetn`` low returns
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` to 0, at the second rising edge of ``clk``.

The link sees no credit overrun across a core reset: RSCH's consumed counts restart from the
link's.

Test modes
----------

With ``test_mode`` high, ``bm_ready``, ``cmd_ready`` and ``tlp_valid`` are low and no input pin
is captured. In ``bist`` mode (``mbist_mode`` high too), a one-cycle ``mbist_start`` clears the
fail flags and ``mbist_done``, runs the three groups, and raises ``mbist_done`` after 3,848
cycles. ``mbist_fail[i]`` is set if macro ``i`` (numbered as in the specification's memory table)
returned a wrong word. At most 10 macros are enabled in any cycle.

After a test mode, ``rst_n`` and ``presetn`` are asserted before functional use.
