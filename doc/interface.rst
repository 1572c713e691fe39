fcib_tx interface
=================

fcib_tx takes Fibre Channel frames from the FC MAC cluster, stores their
payload in staging pages and sends InfiniBand RC packets (RDMA WRITE, RDMA
READ request and SEND) to one 4x HDR link layer. The SRP command processor
sets up queue pairs and exchanges through the descriptor port and receives
status frames and events from it. Global settings and counters are reached
over the register ring. This page gives everything that is seen at the ports
and the ring registers. The block-level plan, with its clocks and floorplan,
is in "fcib_tx plan".

Conventions
-----------

A data bus carries bytes in ascending order from bit 0: byte *i* of a beat is
bits ``8i+7:8i``. Fields of Fibre Channel and InfiniBand headers are
transmitted most significant byte first, as the standards define them.
Multi-bit descriptor fields are little-endian bit ranges of the 128-bit word.
Every output is driven by a register, and every input is captured by a
register beside its pin, except dsc_out_ready. That input loads the
dsc_out registers directly, since a sender that sees ready only one cycle
late cannot tell whether the word at its pins was taken, and its path is
timed against the ``dsc_`` budget. A valid/ready port transfers a word on each rising
edge of its clock at which both are 1. Once valid is 1 it stays 1, with its
data unchanged, until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - clock
     - function
   * - clk_f
     - in
     - 
     - main clock, 1,062.5 MHz; 100 MHz scan shift clock in test
   * - clk_ring
     - in
     - 
     - register ring clock, 100 MHz, asynchronous to clk_f
   * - rst_n
     - in
     - async
     - reset of the clk_f, clk_h and clk_q domains, active low
   * - rst_ring_n
     - in
     - async
     - reset of the clk_ring domain, active low
   * - fc_clk
     - out
     - 
     - clk_h (clk_f divided by 2), forwarded to the FC MAC cluster
   * - fc_valid, fc_ready
     - in, out
     - fc_clk
     - FC ingress handshake
   * - fc_data[511:0]
     - in
     - fc_clk
     - frame bytes, 64 a beat
   * - fc_sof, fc_eof
     - in
     - fc_clk
     - first and last beat of a frame
   * - fc_bytes[5:0]
     - in
     - fc_clk
     - valid bytes of the last beat, 0 meaning 64; read only with fc_eof
   * - fc_port[2:0]
     - in
     - fc_clk
     - FC port of the frame; read with fc_sof
   * - fc_err
     - in
     - fc_clk
     - the frame is bad (CRC, code or length error at the MAC); read with fc_eof
   * - ib_valid
     - out
     - clk_f
     - a packet beat is on ib_data
   * - ib_sop, ib_eop
     - out
     - clk_f
     - first and last beat of a packet
   * - ib_bytes[4:0]
     - out
     - clk_f
     - valid bytes of the last beat, 0 meaning 32; 0 on other beats
   * - ib_data[255:0]
     - out
     - clk_f
     - packet bytes, 32 a beat
   * - ib_crd_inc[3:0]
     - in
     - clk_f
     - credits returned this cycle, 0 to 15, each worth 64 bytes
   * - ib_up
     - out
     - clk_f
     - egress is out of reset and counting credits
   * - dsc_clk
     - out
     - 
     - clk_q (clk_f divided by 4), forwarded to the SRP command processor
   * - dsc_in_valid, dsc_in_ready
     - in, out
     - dsc_clk
     - descriptor handshake toward fcib_tx
   * - dsc_in_data[127:0]
     - in
     - dsc_clk
     - descriptor words
   * - dsc_out_valid, dsc_out_ready
     - out, in
     - dsc_clk
     - descriptor handshake toward the command processor
   * - dsc_out_data[127:0]
     - out
     - dsc_clk
     - descriptor words
   * - ring_in_valid, ring_in_data[31:0]
     - in
     - clk_ring
     - register ring words from the previous node
   * - ring_out_valid, ring_out_data[31:0]
     - out
     - clk_ring
     - register ring words to the next node
   * - test_mode
     - in
     - static
     - 1 in scan test: divided clocks and reset synchronisers bypassed
   * - scan_en
     - in
     - clk_f
     - 1 shifts the scan chains
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - clk_f
     - scan chain ends; scan_out is 0 in the RTL, the chains are stitched in layout

The top has one parameter, ``NUM_QP``, the number of queue pairs (32 to 64,
default 32). QP numbers at or above NUM_QP are refused as invalid.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - group
     - reference
     - external input and output delay
   * - ``fc_``
     - rising edge at the fc_clk pin
     - 0 to 750 ps
   * - ``ib_``
     - mean clock arrival at the port registers
     - 0 to 330 ps
   * - ``dsc_``
     - rising edge at the dsc_clk pin
     - 0 to 2,070 ps
   * - ``ring_``
     - mean clock arrival at the port registers
     - 0 to 5,000 ps
   * - scan (shift mode)
     - clk_f pin at 100 MHz
     - 0 to 5,000 ps

Speed grade
~~~~~~~~~~~

The block comes in two grades with the same function, pins, pin places,
outline and registers. Release 1.2 (level ``fcib_tx``, with its change
``fcib_tx_eco1``) runs clk_f at 1,062.5 MHz, and the speed grade of release
1.3 (level ``fcib_tx_fast``) at 1,168.75 MHz. For the parent only the clock
frequencies change:

.. list-table::
   :header-rows: 1

   * - clock
     - release 1.2
     - speed grade
   * - clk_f
     - 1,062.5 MHz (941.176 ps)
     - 1,168.75 MHz (855.615 ps)
   * - fc_clk (clk_f / 2)
     - 531.25 MHz
     - 584.375 MHz
   * - dsc_clk (clk_f / 4)
     - 265.625 MHz
     - 292.1875 MHz
   * - clk_ring
     - 100 MHz
     - 100 MHz
   * - clk_f in shift mode
     - 100 MHz
     - 100 MHz

The external delays of the table above hold for both grades. Every count
of cycles in this page is in cycles of the grade's own clocks, so a time
set in clk_ring cycles (a ring access) spans about 11.7 clk_f cycles in the
speed grade against 10.6 in release 1.2. QUIET (0x06) exists in both, and a
driver tells release 1.2 or later from release 1.1 by the probe of section
QUIET. The ID register reads the same in both grades.

Derivative with wide payload memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds a derivative, level ``fcib_tx_wide``, which holds each
payload bank in one larger memory. At its ports it is release 1.2: the same
pins and pin places, the same registers with QUIET and the same ID, the
same function, and release 1.2's clocks and port timing as given above. A
driver cannot tell the two apart and has no need to. Only the list of
memories inside the block and their test change (*Integration notes*,
section Derivative with wide payload memories).

Reset
-----

rst_n and rst_ring_n are asynchronous at the pins and are synchronised for
both assertion and release, so every output changes only on an edge of its
own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - rst_n
     - 32 clk_f cycles
     - clears the clk_f, clk_h and clk_q domains: every queue, valid bit,
       credit and count of the engine; memory contents stay but are never
       read again without a new set-up
   * - rst_ring_n
     - 4 clk_ring cycles (40 ns)
     - clears the ring node and its registers to their reset values

A rst_n pulse that is shorter than the minimum may be missed, and at
power-up, when the reset sequencer's own state is unknown, it needs the full
32 cycles to settle. From a known state, any pulse of 4 clk_f cycles or more
runs the whole sequence below:

Counting clk_f edges from the first edge S1 that sees rst_n change:

1. The domain resets assert at the clk_f edge one cycle before a clk_q edge,
   between S5 and S8 depending on the phase of clk_q. On the next edge, a
   clk_q edge (S6 to S9), every port handshake falls: fc_ready, dsc_in_ready,
   dsc_out_valid, ib_valid and ib_up. A packet that was being sent is cut
   without ib_eop, and a descriptor or frame in transfer is lost.
2. The divided clocks keep running for 16 clk_f cycles (4 clk_q edges) with
   the resets asserted, so every register of the three domains is reset, and
   stop low at a clk_q edge between S25 and S28, where they do not rise.
3. When rst_n rises after the clocks have stopped, fc_clk and dsc_clk rise
   together at S5.
4. The domain resets release at S24, and the three domains leave reset
   together on the clk_q edge S25. ib_up rises at S25, and fc_ready and
   dsc_in_ready may rise on the edges of their clocks from then on.

From rst_n rising to ib_up is 25 clk_f cycles. The domain resets change only
one clk_f cycle before a clk_q edge, never at a clk_h or clk_q edge, so that
a register of a divided clock never samples them as they change. A rst_n
pulse that rises before the clocks have stopped still runs the whole
sequence: the clocks stop at a clk_q edge, restart on the next clk_f edge,
and the domains leave reset on the clk_q edge 20 clk_f cycles after the
restart. Where rst_n rises within 4 clk_f cycles of the stop edge, either
restart may occur.

The FC MAC cluster and
the command processor see only their forwarded clock stop and start, and
their handshakes stay low throughout. The link layer sees ib_up. When ib_up
falls it discards any partial packet, and when ib_up rises it returns
credits for all the free space of its receive buffer, since the credit count
of fcib_tx starts at 0. Credits returned while ib_up is 0 are lost.

A reset of the engine alone leaves the ring node as it is. After the engine
leaves reset the ring node copies its configuration into the engine again
(Register ring), so the engine runs with the settings that the ring shows,
and the counters of the engine restart at 0. rst_ring_n alone resets the
ring registers to their reset values and copies them into the engine, which
keeps running. A copy that a ring reset interrupts is never taken in part:
the engine either takes all the old values or none of them, and then takes
the new ones.

In test mode (test_mode = 1) both synchronisers are bypassed. While scan_en
is 0 the domain resets follow rst_n at the next clk_f edge, and the
handshakes fall on the edge after.

FC ingress
----------

A frame is a sequence of beats from fc_sof to fc_eof. It holds the 24-byte
FC-2 frame header and the data field, with no delimiters and no CRC. A beat
may carry both fc_sof and fc_eof. Beats arrive at up to one per fc_clk
cycle, and a full-rate frame carries 64 bytes in every beat but the last.

.. list-table:: Frame header fields that fcib_tx reads
   :header-rows: 1

   * - bytes
     - field
     - use
   * - 0
     - R_CTL
     - frame kind
   * - 8
     - TYPE
     - 0x08 for FCP
   * - 9 to 11
     - F_CTL
     - copied to descriptors
   * - 12
     - SEQ_ID
     - copied to descriptors
   * - 13
     - DF_CTL
     - optional headers before the payload
   * - 14, 15
     - SEQ_CNT
     - order check of data frames
   * - 16, 17
     - OX_ID
     - exchange number (bits 7:0 index the 256 exchanges)
   * - 18, 19
     - RX_ID
     - copied to descriptors
   * - 20 to 23
     - parameter
     - relative offset of a data frame

DF_CTL bit 5 adds a 16-byte network header, bit 4 a 32-byte association
header, and bits 1:0 a device header of 0, 16, 32 or 64 bytes, in that order
after the frame header. The payload is the rest of the data field. A frame
with DF_CTL bit 6 (ESP header) set is refused as unsupported. Bits 7, 3 and 2
name no header and are not read: a frame is handled alike with them at 0 or
at 1.

.. list-table:: Frame kinds
   :header-rows: 1

   * - R_CTL, TYPE
     - kind
     - handling
   * - 0x01, 0x08
     - FCP_DATA
     - payload staged and sent as an RDMA WRITE message on the exchange's QP
   * - 0x05, 0x08
     - FCP_XFER_RDY
     - payload bytes 0 to 3 are FCP_DATA_RO and 4 to 7 FCP_BURST_LEN; no page
       is taken, and an RDMA READ request is queued on the exchange's QP
   * - any other
     - status or other frame
     - payload staged and copied to dsc_out as a FRAME_OUT descriptor (an
       FCP_RSP, R_CTL 0x07, among them)

A frame is dropped, its pages freed and an ERROR descriptor sent, when
fc_err is 1 on its last beat, when its data field is longer than 2,112 bytes
(OVERSIZE, judged at the beat that passes the limit, after which the rest of
the frame is discarded and its ERROR and drop count follow its last beat),
when DF_CTL bit 6 is set, when the optional headers are longer than the data
field, or when an FCP_DATA frame has no payload. The checks of an exchange
are in Exchanges.

fc_ready is a register, whose next value reads the fc_valid, fc_sof and
fc_eof pins as well as their capture registers, so that it can fall right
after a last beat and never inside a frame. It is 0 during reset, while the
engine's copy of the ring register CONTROL.enable is 0 (Register ring), and
at a frame boundary when fewer than 27 of the 120 ingress pages are free or
the frame queue toward the engine is full. Once the first beat of a frame is
taken, fc_ready stays 1 until its last beat unless reset asserts. The 27
pages are one frame of up to 9 pages for each of the three frames that can be
between the pin and the page count.

Descriptors in (dsc_in)
-----------------------

Bits 127:124 of the first word give the type. A SEND and an EXCH_SETUP have
more words, which follow on the next transfers. Bits that no field names are
ignored. dsc_in_ready falls only in reset and while the engine's descriptor
queue is full. The engine takes one descriptor at a time between its frame
and message operations. While dsc_out_ready is 1, no FRAME_OUT waits or is
being sent, and no dropped frame waits for the packet builder (Descriptors
out), dsc_in_ready stays low at most 20 dsc_clk cycles at a time.
dsc_in_ready also stays low while descriptors wait for room at a held
dsc_out, so the command processor must take dsc_out words without waiting
for dsc_in. No descriptor ever waits for a page, a message slot or a credit.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - type
     - code
     - fields
   * - QP_SETUP
     - 1
     - [122:116] qp, [115:92] dest QPN, [91:76] DLID, [75:72] SL, [71:69]
       path MTU code, [68:65] READ depth (1 to 8; 0 counts as 1 and 9 to
       15 as 8), [23:0] start PSN
   * - EXCH_SETUP
     - 2
     - word 0: [123:116] exchange, [115:109] qp, [108] direction (0: data from
       FC, sent by RDMA WRITE; 1: data to FC, fetched by RDMA READ), [95:64]
       R_Key, [63:32] length in bytes, [31:0] base relative offset. Word 1:
       [63:0] remote virtual address
   * - EXCH_CLOSE
     - 3
     - [123:116] exchange
   * - READ_DONE
     - 4
     - [122:116] qp: one RDMA READ of the QP has completed
   * - SEND
     - 5
     - [122:116] qp, [115:104] IU length in bytes (1 to 256), then one word
       for each 16 bytes of the SRP IU, byte *i* of a word at bits 8i+7:8i

The path MTU code is the InfiniBand one: 1 to 5 for 256, 512, 1,024, 2,048
and 4,096 bytes. Another code, an unknown type, a QP at or above NUM_QP or
a SEND IU length of 0 or over 256 gives an ERROR descriptor (BAD_DESC), and
the descriptor is dropped with the words that its length implies.

Descriptors out (dsc_out)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - type
     - code
     - fields
   * - SETUP_DONE
     - 1
     - [122:116] qp: the QP's new attributes are in force
   * - SEND_DONE
     - 2
     - [122:116] qp: a SEND has been built
   * - FRAME_OUT
     - 3
     - word 0: [122:120] FC port, [115:104] payload bytes, [103:96] R_CTL,
       [95:88] TYPE, [87:64] F_CTL, [63:56] SEQ_ID, [55:40] SEQ_CNT, [39:24]
       OX_ID, [15:0] RX_ID. Then one word for each 16 bytes of payload
   * - ERROR
     - 4
     - [123:120] code, [119:112] exchange, [111:105] qp, [103:96] R_CTL,
       [95:80] SEQ_CNT, [79:64] OX_ID

.. list-table:: Error codes
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - UNKNOWN_EXCH
     - a data frame or XFER_RDY for an exchange that is not set up, or set up
       for the other direction
   * - 2
     - BAD_SEQ_CNT
     - a data frame whose SEQ_CNT is not the exchange's expected count
   * - 3
     - LENGTH
     - a data frame with more payload than the exchange has left, or none
   * - 4
     - OVERSIZE
     - a data field over 2,112 bytes, or optional headers longer than it
   * - 5
     - FC_ERR
     - fc_err on the frame's last beat
   * - 6
     - XFER_BUSY
     - an XFER_RDY while the exchange's previous READ request is still queued
   * - 7
     - SETUP_BUSY
     - a QP_SETUP of a valid QP while it already has a set-up waiting in its
       queue, or while four QPs have one waiting. The first QP_SETUP of a QP
       is never refused with SETUP_BUSY.
   * - 8
     - NO_CREDIT
     - a SEND whose first word is taken while the command processor holds no
       SEND credit. A credit returns when its SEND_DONE is taken at dsc_out.
   * - 9
     - BAD_DESC
     - an unknown descriptor type, MTU code, QP number, or SEND IU length of
       0 or over 256
   * - 10
     - UNSUPPORTED
     - DF_CTL bit 6 (ESP header)
   * - 11
     - QP_INVALID
     - an EXCH_SETUP or SEND for a QP that has not been set up
   * - 12
     - BAD_OFFSET
     - a data frame whose relative offset is not the exchange's next offset

Where several codes apply to a frame, its ERROR carries the first of
FC_ERR, UNSUPPORTED, OVERSIZE, UNKNOWN_EXCH, BAD_SEQ_CNT, BAD_OFFSET and
LENGTH, and for an FCP_XFER_RDY UNKNOWN_EXCH comes before XFER_BUSY. The
ERROR fields are those of the frame, with qp 0, for the codes that a frame
raises (1 to 6, 10 and 12). For the others they are the exchange and qp
fields that the descriptor's type has, and 0 for those it lacks (an unknown
type reports 0 and 0). Bits that no field names are 0 in every word, as are
the bytes past the payload in a FRAME_OUT's last word. A dropped frame's
pages are freed.

FRAME_OUT words of one descriptor are sent without another descriptor
between them. Descriptors of one kind leave in the order of their events.
SEND_DONE and FRAME_OUT are sent when the packet builder has read their
pages, so their order against SETUP_DONE and ERROR, and against each other,
is free. The packet builder sends a FRAME_OUT at one word a dsc_clk cycle
and builds no packet meanwhile (133 cycles for 2,112 bytes), and while a
status frame waits for it the engine takes no other frame or descriptor, so
packets, SENDs and dsc_in wait behind FRAME_OUTs. A dropped frame that holds
pages also waits while earlier jobs fill the packet builder's queue, because
the builder releases its pages.

Queue pairs
-----------

The first QP_SETUP of a QP makes it valid at once, with its attributes, its
next PSN equal to the start PSN and no open READ, and gives SETUP_DONE. A
QP_SETUP of a valid QP takes a place at the tail of that QP's message queue,
like a message, but uses no message slot. When it reaches the head its attributes take effect and SETUP_DONE
is sent; the start PSN of such a set-up is ignored. Messages queued before it
use the old attributes and every message after it uses the new ones. A QP
holds at most one set-up in its queue, at most four QPs hold one at a time,
and a further QP_SETUP is refused with SETUP_BUSY. The first QP_SETUP of a
QP is never refused with SETUP_BUSY.

Each message of a QP (a WRITE from a data frame, a READ request from an
XFER_RDY, a SEND, or a set-up) is queued in the order in which the engine
takes them, whichever port brought it. A descriptor sent after the command
processor has received a FRAME_OUT or ERROR of a frame is queued after the
messages of every frame taken before that frame. A message leaves its queue
in that order. When it leaves, its packets take the QP's next PSNs, one a
packet, and its MTU, DLID, dest QPN and SL are fixed; a READ request takes
as many PSNs as its response will have packets (burst length divided by the
MTU, rounded up, at least 1). PSNs count modulo 2^24. QPs whose head message
can leave are served round robin.

A READ request cannot leave while the QP has at least as many open READs as
its READ depth (which a set-up may have lowered), and the QP's later messages
wait behind it. READ_DONE closes one open
READ; a READ_DONE for a QP with none open is ignored.

The command processor holds 8 SEND credits after reset. Each SEND takes one,
and SEND_DONE returns it. Eight staging pages and eight message slots are
kept for SENDs alone, so a SEND never waits for a page or a slot.

A stored frame or a SEND is queued in the message slot of its head page, so
it never waits for a slot. READ requests take one of 128 further slots. An
FCP_XFER_RDY that finds them all taken waits in the frame queue, and fc_ready
falls when that queue is full.

Exchanges
---------

EXCH_SETUP makes an exchange valid with its QP, direction, length, base
relative offset, R_Key and remote virtual address, an expected SEQ_CNT of 0
and a next offset equal to the base relative offset. EXCH_CLOSE makes it
invalid. The command processor sets up or closes an exchange only when none
of its messages is queued: the values of the exchange are read when a message
leaves its queue, so a queued message would take the new ones. A SEND_DONE
shows that every message queued on its QP before the SEND has left its
queue.

An FCP_DATA frame of a valid data-from-FC exchange whose SEQ_CNT equals the
expected count, whose relative offset (the parameter field) equals the next
offset, and whose payload is not empty and fits the remaining length (base
relative offset + length - next offset) becomes an RDMA WRITE message of its
payload to remote address VA + parameter - base relative offset (modulo
2^64), with the exchange's R_Key. The expected count then rises by one and
the next offset by the payload. Otherwise the frame is dropped with its
error code (Descriptors out), and the exchange is unchanged. Data frames of an
exchange therefore arrive with continuously increasing relative offset,
which FCP lets an initiator ask of a target.

An FCP_XFER_RDY of a valid data-to-FC exchange becomes an RDMA READ request
of FCP_BURST_LEN bytes at VA + FCP_DATA_RO - base relative offset (modulo
2^64), unless a READ of the exchange is still queued (XFER_BUSY).

InfiniBand packets
------------------

Each message is sent as packets of the QP's path MTU, all full but the last.
A WRITE of up to one MTU is RDMA WRITE Only, a longer one RDMA WRITE First,
Middle and Last. A READ request is one RDMA READ Request packet. A SEND is
SEND Only, since an IU is at most 256 bytes.

.. list-table:: Packet layout
   :header-rows: 1

   * - bytes
     - field
     - value
   * - LRH 0
     - VL, LVer
     - 0, 0
   * - LRH 1
     - SL, reserved, LNH
     - SL of the message, 0, 2 (BTH follows)
   * - LRH 2, 3
     - DLID
     - from the message
   * - LRH 4, 5
     - reserved (5 bits), PktLen (11 bits)
     - packet length in 4-byte words from LRH to ICRC inclusive
   * - LRH 6, 7
     - SLID
     - ring register SLID
   * - BTH 0
     - OpCode
     - 0x04 SEND Only, 0x06 WRITE First, 0x07 Middle, 0x08 Last, 0x0A Only,
       0x0C READ Request
   * - BTH 1
     - SE, M, PadCnt, TVer
     - 0, 0, pad bytes, 0
   * - BTH 2, 3
     - P_Key
     - ring register PKEY
   * - BTH 4
     - reserved
     - 0
   * - BTH 5 to 7
     - DestQP
     - dest QPN of the message
   * - BTH 8
     - AckReq, reserved
     - 0x80 on a WRITE Last, WRITE Only, READ Request and SEND Only, else 0
   * - BTH 9 to 11
     - PSN
     - as reserved
   * - RETH 0 to 7
     - VA
     - remote address of the packet's first byte; on WRITE First, WRITE Only
       and READ Request only
   * - RETH 8 to 11
     - R_Key
     - of the exchange
   * - RETH 12 to 15
     - DMA Length
     - bytes of the whole message (WRITE) or burst (READ)
   * - then
     - payload, pad
     - payload bytes, then 0 to 3 zero bytes up to a multiple of 4
   * - last 4
     - ICRC
     - see below

The ICRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final inversion) over every byte from LRH byte 0 up
to the pad, with LRH byte 0 replaced by 0xF0 (VL set to ones) and BTH byte 4
replaced by 0xFF. Its least significant byte is sent first. This equals
``zlib.crc32`` of the masked bytes, written little-endian.

Egress and credits
------------------

A packet is sent from its first byte in beat byte 0, 32 bytes a beat, with
ib_sop on the first beat, ib_eop on the last and ib_bytes giving the last
beat's length. ib_valid is 1 only on packet beats. The beats of a packet form
blocks of two (beats 0 and 1, 2 and 3, and so on), and the last block may
have one beat. Each block costs one credit. fcib_tx sends a block only while
its credit count is at least one, so a packet may pause at a block boundary,
and the beats of a block always leave on consecutive cycles. The credit
count starts at 0 when ib_up rises and grows by ib_crd_inc in every cycle.
The link layer may hold at most 65,535 credits granted and not yet spent.

A credit returned at the pin in cycle *n* can release a waiting block whose
first beat is at the pin in cycle *n* + 3: one cycle in the pin register, one
in the credit compare and one in the output register. With credits to spare
and packets ready, the egress sends a beat in every cycle, with no idle cycle
between packets. A 2,048-byte FCP_DATA payload at 4,096 MTU is a 2,088-byte
RDMA WRITE Only packet of 66 beats, and fcib_tx sends one such frame every 66
clk_f cycles while frames arrive at the full FC ingress rate. The engine
takes at most one frame every 56 clk_f cycles whatever its size, so eight
ports at line rate need payloads of about 1,300 bytes or more (about 1,200
in the speed grade).

Register ring
-------------

Ring words move from ring_in to ring_out with one clk_ring cycle of delay,
through one register that serves as the port register of both pin groups.
A request is two words on consecutive cycles: a command word, then a data
word.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - write (1) or read (0)
   * - 30
     - done: set by the node that served the request
   * - 29:24
     - hop count: the node that sees 0 serves the request
   * - 7:0
     - register address

A node that sees a request with done = 0 and hop count 0 serves it: a write
updates the register, a read puts the register's value in the data word, and
the node sets done. Any other request leaves with its hop count one lower, if
done is 0, and is otherwise unchanged. A word with ring_in_valid = 0 passes
as an idle word. A write to a read-only or unknown address, and a read of an
unknown address (which returns 0), still set done. The node is in reset
from the third clk_ring edge after rst_ring_n falls until the third edge
after it rises. Meanwhile it serves no request and drops passing requests
whole (a request whose command word passed before the reset passes whole).

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - read
     - 0xFC1B0001
     - block identifier
   * - 0x01
     - CONTROL
     - read, write
     - 0
     - bit 0 enable
   * - 0x02
     - SLID
     - read, write
     - 0
     - 15:0 source LID
   * - 0x03
     - PKEY
     - read, write
     - 0xFFFF
     - 15:0 partition key
   * - 0x04
     - STATUS
     - read
     - 
     - bit 0 a configuration copy is open or owed, bit 1 a counter snapshot
       is open, bit 2 the engine is out of reset
   * - 0x05
     - SNAPSHOT
     - write
     - 
     - any write starts a snapshot of all counters, and a read
       returns 0
   * - 0x06
     - QUIET
     - read, write
     - 0
     - bit 0 FC_ERR: frames dropped for FC_ERR send no ERROR descriptor
       (release 1.2 and later)
   * - 0x08
     - FRAMES_IN
     - read
     - 0
     - frames taken at ``fc_`` (clk_h), at the last snapshot
   * - 0x09
     - PACKETS_OUT
     - read
     - 0
     - packets sent at ``ib_`` (clk_f), at the last snapshot
   * - 0x0A
     - DROPS
     - read
     - 0
     - frames dropped (clk_q), at the last snapshot
   * - 0x0B
     - ERRORS
     - read
     - 0
     - ERROR descriptors sent (clk_q), at the last snapshot

Bits that the table does not name read 0 and ignore writes. Counters are 32
bits and wrap. Each counts in the domain of its event and loses none. A
snapshot copies all four into the ring node under a handshake; STATUS bit 1
is 1 until the copy is complete, and reads in that time return the previous
snapshot. A snapshot request while the engine is in reset completes once the
engine leaves reset. A ring reset cancels an open snapshot and clears the
snapshot values to 0.

A write to CONTROL, SLID, PKEY or QUIET starts a copy of all four into the
engine under a request and acknowledge handshake. The values are held stable
until the engine has acknowledged and the request has closed, and a write
during an open copy starts another copy after it. A copy also starts after
each reset of either side. Until its first copy after a reset of the
engine (rst_n) the engine holds enable 0, SLID 0, PKEY 0xFFFF and QUIET 0.
After rst_ring_n alone it keeps the values of its last copy until the new
copy lands, and packets built meanwhile carry them. STATUS bit 0 shows an open
or waiting copy. The engine uses SLID and PKEY in every packet header that
it builds after the copy, and CONTROL.enable gates fc_ready.

QUIET
~~~~~

QUIET exists from release 1.2 on. While the engine's copy of QUIET.FC_ERR is
1, a frame dropped for FC_ERR (code 5) is still dropped, its pages are freed
and DROPS counts it, but no ERROR descriptor is sent for it, so ERRORS does
not count it either. A frame dropped for any other code sends its ERROR
descriptor as before. With FC_ERR at 0 the block behaves exactly as release
1.1. The quiet drop takes the same clk_q cycles as a drop that sends an
ERROR: the frame still waits, as in release 1.1, until the engine's queue of
own descriptors has room, so, while dsc_out_ready is 1, the order and spacing
of the other descriptors do not depend on the setting.

The engine reads its copy of FC_ERR when it drops the frame, after the
frame's last beat. Every frame whose last beat is taken at ``fc_`` after the
copy that a write to QUIET started has completed (STATUS bit 0 reads 0 again)
is judged by the new value. A frame whose last beat was taken before that
may be judged by either value, frame by frame. An engine reset clears the
engine's copy to 0, and the copy that follows the reset sets it again, so
frames dropped between the engine leaving reset and the engine's load of
that copy send their ERROR. The engine loads a copy before STATUS bit 0
reads 0 again, so a frame whose last beat is taken before then may be
judged by either value here too. A ring reset clears QUIET to 0 and copies it into the
engine.

Release 1.1 reads address 0x06 as 0 and ignores writes to it, as it does
for every unknown address, and the ID register reads 0xFC1B0001 in both
releases. A parent's driver tells the releases apart by writing QUIET = 1
and reading it back: release 1.2 returns 1, release 1.1 returns 0. The probe
is harmless on both. On release 1.2 the write starts a copy of the unchanged
CONTROL, SLID and PKEY, and release 1.1 ignores it. The driver then writes
the value that it wants.

