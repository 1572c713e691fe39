fcib_tx plan
============

fcib_tx is the transmit data engine of a Fibre Channel to InfiniBand SRP
gateway. The storage-fabric router carries four of them, each mapping eight
32GFC ports onto one 4x HDR InfiniBand port, and a sister block takes the
return path. FC-2 frames arrive on a 512-bit interface at clk_h, their
payload is stored in 32 KB of staging pages, and RDMA WRITE, RDMA READ
request and SEND packets leave on a 256-bit interface at clk_f. The ports and
registers are specified in "fcib_tx interface". This page is the specification
of the implementation: units, clocks, memories, timing budgets, test,
floorplan and size.

The block is built in ASAP7 and laid out flat as one level, ``fcib_tx``, with
about 69,000 placed cells (section Size) and 22 SRAM macros on an L-shaped
outline.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - instance
     - module
     - clock
     - function
   * - u_clkrst
     - fcib_clkrst
     - clk_f
     - divider, test bypass, reset synchronisers and reset sequencer
   * - u_ing
     - fcib_ingress
     - clk_h
     - FC port registers, FC-2 header parse, frame checks, header records
   * - u_stg
     - fcib_staging
     - clk_f
     - rotator 1, four staging banks of 16 macros, free list, page links
   * - u_xqe
     - fcib_xqe
     - clk_q
     - exchange and QP engine, descriptor ports, six macros
   * - u_pkt
     - fcib_pktbld
     - clk_f
     - packet cutting, headers, rotator 2, ICRC
   * - u_egr
     - fcib_egress
     - clk_f
     - head buffer, credit count, IB port registers
   * - u_ring
     - fcib_ring
     - clk_ring
     - ring node, configuration copy, counters and their snapshots

A frame enters u_ing, which parses its header and sends the beats of a frame
to be stored to u_stg. u_stg strips the header through rotator 1 and writes
the payload into pages. At the frame's end u_ing sends a header record and
u_stg a frame record to u_xqe, which checks the exchange, queues a message on
the QP and later dispatches it as a packet job. u_pkt reads the job's pages
back through u_stg, builds the packets and hands their beats to u_egr, which
sends them under the link layer's credits. Status frames go the same way as
COPY jobs, whose words u_pkt returns to u_xqe for dsc_out.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - clk_f
     - port clk_f
     - 941.176 ps
     - 30 / 8 ps
   * - clk_h
     - clk_f divided by 2 in u_clkrst
     - 1,882.353 ps
     - 55 / 8 ps
   * - clk_q
     - clk_f divided by 4 in u_clkrst
     - 3,764.706 ps
     - 110 / 8 ps
   * - clk_ring
     - port clk_ring, asynchronous
     - 10,000 ps
     - 300 / 8 ps

The divider flops are clocked by clk_f: h toggles in every cycle and q
toggles on the edges where h rises, so both rise on the first edge after
release and every clk_q rising edge is also a clk_h rising edge. Each flop
holds the complement, so its output drives the bypass mux with no gate
between.
A bypass mux after each flop selects the clk_f pin when test_mode is 1, and
the generated clocks clk_h and clk_q are defined on the mux outputs. fc_clk
and dsc_clk forward clk_h and clk_q (clocks ``clk_h_fwd`` and ``clk_q_fwd``),
tapped from their trees at the depth of the port registers. The muxes stand
beside their divider flop: the tree stage moves one that placement left more
than ``divided_clock_mux_reach`` (5 um) away back beside it, since the
divider's weak output then drives the long wire and every divided register
comes later (37 um cost clk_q 32 ps, and clk_f, which waits for the latest
tree, 47 ps).

rst_n passes a three-stage synchroniser in clk_f, for assertion and release.
A sequencer in clk_f then drives the domain resets rst_f, rst_h and rst_q
(active high, synchronous) and the divider reset, as the reset table of
"fcib_tx interface" (section Reset) describes: the domain resets assert at once while the
divided clocks run for 16 more clk_f cycles, the divider is released first,
and the domain resets release 16 clk_f cycles later on a clk_q edge. Every
functional flop resets synchronously, since no ASAP7 scan flop has an
asynchronous reset. rst_ring_n passes a two-stage synchroniser in clk_ring
(derived below). test_mode bypasses both synchronisers, and a third bypass
mux at the top feeds clk_ring from the clk_f pin, so that in shift mode every
register is clocked from one pin.

Besides the clocks and resets, u_clkrst gives the phase of the divided
clocks: ``q_phase[1:0]`` in clk_f is 0 in the clk_f cycle that begins at a
clk_q rising edge and counts to 3, ``h_phase`` in clk_f is 0 in the cycle that
begins at a clk_h rising edge, and ``hq_phase`` in clk_h is 1 in the clk_h
cycle that ends at a clk_q rising edge. They come from flops of their own, not
from the divider flops.

Transfers between the synchronous clocks
----------------------------------------

clk_f, clk_h and clk_q form one synchronous family. Every transfer between
them is register to register and is timed single cycle at the faster clock,
with no multicycle path. A valid/ready interface between two of them is run
as an interface of the slower clock:

* a transfer happens at an edge of the slower clock at which valid and ready
  are both 1, and both sides take it there;
* a clk_f register read by clk_h or clk_q logic changes only at a clk_f edge
  that is no edge of the reading clock: at the end of a clk_f cycle with
  q_phase = 0 toward clk_q (one cycle after the clk_q edge) and with
  h_phase = 0 toward clk_h;
* a clk_h register read by clk_q logic changes at clk_h edges as usual, since
  clk_h and clk_q come from the same divider stage in the same way.

The second rule is what keeps simulation true to the cells. clk_h and clk_q
come from flops clocked by clk_f, so in a simulation their edges follow the
clk_f edge by a delta cycle, and a divided-clock register would take the new
value of a clk_f register that changes on that edge, where the cells take
the old one. The slow side's registers hold for a whole slow period, so the
fast side may read them in any of its cycles, and reads them at the slow edge
(the end of a cycle with q_phase = 3 or h_phase = 1) to take a transfer. The
RTL asserts the rule at each such interface. STA then times each crossing from the
launching edge to the nearest capturing edge, one clk_f period (or one clk_h
period between clk_h and clk_q), which is the budget the plan allows.

Internal interfaces
-------------------

.. list-table:: u_ing to u_stg (clk_h, taken by clk_f at clk_h edges)
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ing_valid
     - a beat of a frame to be stored; one a clk_h cycle at most, no ready
   * - ing_data[511:0]
     - the beat as received
   * - ing_sof, ing_eof
     - first and last beat
   * - ing_bytes[6:0]
     - valid bytes of the beat, 1 to 64
   * - ing_strip[7:0]
     - with ing_sof: bytes before the payload (24 plus optional headers, up
       to 136), which may span three beats
   * - ing_abort
     - with ing_eof: drop the frame and free its pages (fc_err or oversize;
       the beat carries no data)
   * - stg_room (back, clk_f)
     - at least 27 ingress pages are free; u_ing starts a frame only when it
       is 1

.. list-table:: u_ing to u_xqe, header record (clk_h to clk_q, valid/ready)
   :header-rows: 1
   :widths: 30 70

   * - field
     - meaning
   * - kind[1:0]
     - 0 FCP_DATA, 1 FCP_XFER_RDY, 2 other frame
   * - err[3:0]
     - 0, or the ERROR code FC_ERR, OVERSIZE or UNSUPPORTED
   * - stored
     - u_stg will give a frame record for this frame (payload stored and not
       aborted)
   * - port[2:0], r_ctl, type, f_ctl, seq_id, seq_cnt, ox_id, rx_id, param
     - FC-2 header fields
   * - xfer_ro[31:0], xfer_len[31:0]
     - payload bytes 0 to 3 and 4 to 7, big-endian
   * - bytes[11:0]
     - payload bytes

u_ing sends the record after the frame's last beat and keeps up to four
records; fc_ready falls at a frame boundary when they are all in use.

.. list-table:: u_stg to u_xqe, frame record (clk_f to clk_q, valid/ready)
   :header-rows: 1
   :widths: 30 70

   * - field
     - meaning
   * - page[6:0]
     - head page of the stored payload
   * - bytes[11:0]
     - payload bytes

.. list-table:: u_xqe to u_stg, SEND payload (clk_q to clk_f, valid/ready)
   :header-rows: 1
   :widths: 30 70

   * - field
     - meaning
   * - page[6:0]
     - a SEND page, 120 to 127 (credit *i* owns page 120 + *i*)
   * - beat[2:0]
     - 32-byte beat of the page
   * - data[255:0]
     - two dsc_in words, the first in bits 127:0

.. list-table:: u_xqe to u_pkt, packet job (clk_q to clk_f, valid/ready)
   :header-rows: 1
   :widths: 30 70

   * - field
     - meaning
   * - kind[2:0]
     - 0 WRITE, 1 READ, 2 SEND, 3 COPY (status frame to dsc_out), 4 DROP
       (free the pages only)
   * - page[6:0], bytes[11:0]
     - head page and payload bytes (not for READ)
   * - psn[23:0], count[11:0]
     - first PSN and packet count
   * - mtu[2:0], dlid[15:0], dqpn[23:0], sl[3:0]
     - fixed when the PSNs were reserved
   * - va[63:0], rkey[31:0], dma_len[31:0]
     - RETH fields of the message
   * - qp[6:0]
     - for SEND_DONE
   * - word[127:0]
     - COPY: the FRAME_OUT first word; SEND: the SEND_DONE word

.. list-table:: u_pkt and u_stg, page read (clk_f)
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - rq_valid, rq_ready, rq_page, rq_bytes, rq_drop
     - a read of a page chain; with rq_drop the pages are freed unread
   * - rd_valid, rd_ready, rd_data[255:0], rd_last
     - payload beats in order, 32 bytes each, the last one partly valid

u_stg frees each ingress page when its last beat has been read. SEND pages
return to no list; their credit comes back by SEND_DONE.

.. list-table:: u_pkt to u_xqe, descriptor words (clk_f to clk_q, valid/ready)
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - data[127:0], last
     - FRAME_OUT and SEND_DONE words, each descriptor ending with last

.. list-table:: events and settings
   :header-rows: 1
   :widths: 30 14 56

   * - signal
     - clock
     - meaning
   * - ev_frame_in
     - clk_h
     - u_ing took a frame's last beat
   * - ev_packet_out
     - clk_f
     - u_egr sent a packet's last beat
   * - ev_drop, ev_error
     - clk_q
     - u_xqe dropped a frame; sent an ERROR descriptor
   * - cfg_enable, cfg_slid, cfg_pkey
     - clk_q
     - configuration, written by u_ring's handshake
   * - core_up
     - clk_q
     - the engine is out of reset

Staging
-------

The payload memory is 128 pages of 256 bytes, 32 KB in four banks. Each bank
is a 256-bit row of four fakeram_256x64, so there are 16 macros. Beats 2k and
2k+1 of page p (k from 0 to 3) form one 512-bit word, held in row 2p + (k >> 1)
of bank pair 0-1 when k is even and of bank pair 2-3 when k is odd, with beat
2k in the lower bank of the pair. The writer owns one pair and the reader the other in each clk_f
cycle, and they swap every cycle, so they never clash, and each side has a
512-bit access per cycle, twice the line rate.

Pages 0 to 119 serve ingress through a free list, and pages 120 to 127 are
kept for SENDs. A page-link table of 128 entries of 7 bits chains a frame's
pages. Up to nine pages hold one frame (2,112 bytes).

Exchange and QP engine
----------------------

.. list-table:: u_xqe state
   :header-rows: 1

   * - state
     - where
     - size
   * - exchange context
     - four fakeram_256x64 (g_ctx), one 256-bit row an exchange
     - 256 x 256
   * - exchange valid bits
     - flops, cleared by reset
     - 256
   * - next PSN, open READs and attributes of each QP
     - fakeregfile_64x64 (u_qps_ram), one word a QP
     - 64 x 64
   * - message slots
     - fakeram7_256x34 (u_ord_ram), linked per QP
     - 256 x 34
   * - QP valid, DLID, head, tail, queue state
     - flops
     - NUM_QP
   * - waiting set-ups (QP and attributes)
     - flops
     - 4
   * - SEND credits
     - flops
     - 8

A per-QP word holds the next PSN (24 bits), the open READ count (4), dest QPN
(24), path MTU code (3), READ depth less one (3) and SL (4). The DLID stays in
flops, since the word has no room for it. The context row holds QP (7),
direction (1), R_Key (32), length (32), expected SEQ_CNT (16), base relative
offset (32) and remote VA (64), and 64 bits whose use follows the direction:
the next offset of ingest and the offset of the next message to leave for a
data-from-FC exchange, the latest FCP_XFER_RDY's DATA_RO and BURST_LEN for a
data-to-FC one. A stored frame or SEND is queued in the slot of its head page
(slots 0 to 127), and READ requests take slots 128 to 255 from a free list. A
slot holds the next slot (8), the kind (2), the exchange (8), the payload
bytes (12) and a flag that a set-up waits after this message. Memory fields
are read only behind a set valid bit, so nothing in a memory needs a reset.

Keeping the attributes, the payload byte count and the offsets in memories
rather than in flops holds the engine near 12,000 cells. The first trial
synthesis, with per-QP attributes and a per-frame offset table in flops,
gave 65,000 cells in this unit alone at NUM_QP = 64 (run record "r01:
first synthesis of the whole block").

A sequencer runs one operation at a time, each a fixed sequence of a few
clk_q cycles that reads the tables, decides and writes them back: a frame
(header record with its frame record), a descriptor, or a dispatch of the
next QP in round-robin order whose head message can leave. Since no two
operations overlap, the plan has no bypass. At 16.5 clk_q cycles per 2,048
byte frame, a frame and its dispatch take well under half of that.

Register ring node
------------------

All ring crossings land in clk_q. The configuration copy is a four-phase
request and acknowledge between clk_ring and clk_q: the ring node loads a
holding register only while its request is low and its synchronised
acknowledge is low, so the data is stable from before the request rises until
the engine has dropped its acknowledge, a ring reset included. The counter
snapshot is a second handshake of the same kind in the other direction: the
clk_q side orders the clk_h and clk_f counters to copy themselves by a
synchronous command, and the ring node reads the copies only after the
acknowledge. core_up crosses through its own synchroniser. Each of these is
a single-bit synchroniser; multi-bit values cross only as held data.

Synchroniser depth
------------------

The settling-time analysis of "Synchronization, Metastability and
Arbitration" (section Failure Probabilities vs Delay) gives the failure rate
as exp(-t/tau) of the settling time t, falling tenfold for each 2.2 ns at its
assumed time constant. "Synchronizers and Asynchronous Inputs" (section A
Period to Settle) gives the scale for current flops: one period of settling
is thousands of years at 500 MHz and only seconds at 1 GHz. From these two
figures, 1 ns more settling gains a factor of about 10^11 (3,000 years against
a few seconds, at half the sampling rate), so tau is about 1 ns / ln(10^11),
or 40 ps, and each extra 100 ps of settling gains a factor of about 12.

A two-stage synchroniser gives the first stage one receiving period less the
clock-to-output and setup of the flops (about 105 ps at SS):

.. list-table::
   :header-rows: 1

   * - receiving clock
     - period
     - settling, two stages
     - against the 1 GHz figure
     - stages
   * - clk_f
     - 941 ps
     - 836 ps
     - seconds: too short
     - 3 (a second period adds 941 ps, a factor of 10^10)
   * - clk_q
     - 3,765 ps
     - 3,660 ps
     - 2.8 ns longer: a factor of 10^30
     - 2
   * - clk_ring
     - 10,000 ps
     - 9,895 ps
     - far beyond
     - 2

All ring crossings land in clk_q, so two stages serve in both directions, and
the reset synchroniser of rst_n in clk_f has three.

Timing
------

Flops are LVT (SDFH clock-to-QN about 70 ps and setup about 35 ps at SS), so a
clk_f stage has about 700 ps for logic and wire after uncertainty and the 5%
derate. Rotators, the ICRC tree, the bank read mux and the credit compare are
pipelined to that. Memory outputs go straight to a flop (218 ps clock-to-Q
plus the 10% derate of a typical-only view), and memory inputs come from
flops beside the macro. The clock path uses SLVT cells from the tree
builder's buffer list and M5 wires, which keeps insertion within 300 ps on
clk_f and leaves the divider and mux about 80 ps, within the 350 and 420 ps
targets. Trees are balanced to 80 ps at the crossing registers.

Each clk_ring crossing has set_max_delay -ignore_clock_latency of one
receiving period and set_false_path -hold, and a [[crossing]] entry in the
sign-off configuration. There is no multicycle path and no clock group.

Constraints
-----------

Sign-off times each mode alone: constraints/func.sdc holds test_mode and
scan_en at 0, and constraints/shift.sdc holds both at 1 and runs the clk_f
pin at 100 MHz as the only clock. The flow reads constraints/fcib_tx.sdc
instead, which leaves test_mode and scan_en free, so that setup and hold are
repaired on functional and shift paths in one session. It takes clk_h and
clk_q from the divider flops' clock pins (switch ``divider_as_source``), so
that their latency follows the divider alone and not the bypass mux as well.
Sign-off's timer does not finish with a register's clock pin as the source,
so func.sdc takes the clk_f pin.

Two paths have a shift-mode hold check that the flow's session cannot give.
In shift the ring registers take clk_f through their bypass, so the paths
between clk_ring and the core clocks, false for hold in the functional
constraints, become paths within one clock, and rst_n is timed against the
clk_f pin. A shift stage after the tree stage and another after detailed
routing therefore read constraints/shift.sdc alone and repair hold under it,
with the same margin as every other path. The flow's own constraints keep
rst_n free of a hold check.

Hold margin
~~~~~~~~~~~

The flow repairs hold on both corners at once and sign-off times one corner
at a time, so the margin of the flow's last repair must cover the difference
between the two on the same endpoint. From release 1.1 the repair keeps no
slack in hand at ends that already meet the margin (before, it padded about
2,500 such ends a stage), so many ends sit at the margin and the margin
alone covers the difference. It was measured again on the gated design
(``make hold-correlation`` on the layout of the trial before r11, margin 6
ps, ``runs/r11/hold_correlation_int7.rst``), over every endpoint whose
sign-off hold slack was under 60 ps:

.. list-table:: Flow hold slack less sign-off hold slack below 20 ps of flow slack, at FF
   :header-rows: 1

   * - mode
     - endpoints
     - 99th percentile (ps)
     - most optimistic (ps)
   * - func
     - 12,252
     - 2.1
     - 4.4
   * - shift
     - 12,258
     - 3.4
     - 6.5

SS and TT are pessimistic by 2 ps or more on every class but the shift-mode
ports, where the flow was at most 4.9 ps optimistic at SS with 9.4 ps left
at sign-off. The most optimistic end below 20 ps is a scan_in port in
shift, where sign-off kept 1.4 ps against the flow's 7.9 ps. The margin is
that 6.5 ps with 2 ps for the change between layouts, 9 ps. Three rst_n
paths into the reset sequencer are up to 31 ps optimistic in shift, but the
flow gives them over 25 ps and sign-off over 3.9 ps. The earlier margin of
6 ps came from r07 and r09, whose repair padded most ends near the margin.
A parent's clock moves every register of the block by the same amount,
since the block has one clk_f pin, so it asks for no margin here.

Measured again on run r12, whose gates are sized for their load
(``runs/r12/hold_correlation.rst``), the flow is at most 5.8 ps optimistic
in func mode and 3.9 ps in shift mode at FF, over 11,311 and 11,310 ends below 20
ps of flow slack (the ports of clk_ring left out), so the margin of 9 ps
stands.

The clock tree stage reads run-time copies of the memory views that give
each memory clock pin an insertion of 90 ps. The tree builder balances a sink
with the clock tree path of its view, so every memory is then clocked about
90 ps ahead of its input flops, and their 50 ps of hold is met by skew
rather than by delay cells. Later stages read the kit's views again.
Skew is judged over every clock pin of a domain, memories included, so
this lead counts against the 80 ps of each domain that holds memories
(clk_f and clk_q), on top of the registers' own spread; ``make measure``
prints both, and the README lists the domains where their sum passes
80 ps.

fc_clk and dsc_clk are brought to the mean clock arrival of their port
registers at the slow corner by a chain of SLVT clock buffers after their
bypass mux. fc_clk is set 80 ps later than that mean. Its 530 input
registers against one output then meet hold with their input buffer alone,
where the derates on both clock paths would otherwise ask for delay cells on
every ``fc_`` input. The ``fc_`` budgets count from the fc_clk pin, so the offset
takes 80 ps from the setup margin of ``fc_`` inputs and from the hold margin of
fc_ready, and sign-off's port timing includes both.

Clock gating
------------

The kit has no flop with an enable, so in release 1.0 each of the 13,869
enabled registers recirculated through a hold mux and was clocked on every
edge. From release 1.1 every register group of 8 bits or more that loads
under one condition is clocked through a gate, ``fcib_cg``, and its hold mux
is gone. A gate is the kit's ICG with ENA on the group's load condition and
SE on scan_en. A group of more than 32 bits is cut into slices of 16 to 32
flops, one gate a slice, and the gates of a group are named
``u_cg_<group>.g_slice[n]``.

The enable is the OR of every condition under which the register was
written before, and the register's next value is its old value under those
conditions with the hold path taken out. A group that resets synchronously
has its domain reset in the enable, so the gate is open for the whole reset.
A group with no reset keeps its load condition alone and holds through
reset as before. The ring counters' snapshots are such a group: the ring may
read them while the core is in reset (DR-15).

An enable comes from registers of the gate's own domain. The one exception
is a domain reset of u_clkrst: rst_q is a clk_f register that changes one
clk_f cycle before a clk_q edge, and it reaches the gate of the ring
engine's configuration registers. That path has one clk_f period and has a
row in the crossing table (DR-16). The exchange engine's READ counters take
reset_state, the clk_q copy that they already reset on.

.. list-table:: Clock gates by unit, from the synthesised netlist and the workload run
   :header-rows: 1

   * - unit
     - clock
     - gates
     - slices
     - bits gated
     - hold muxes removed
     - enable duty
   * - u_ing
     - clk_h
     - 13
     - 33
     - 873
     - 856
     - 1.4%
   * - u_stg
     - clk_f
     - 48
     - 110
     - 3,149
     - 3,124
     - 20.5%
   * - u_xqe
     - clk_q
     - 120
     - 142
     - 2,176
     - 2,017
     - 8.3%
   * - u_pkt
     - clk_f
     - 17
     - 92
     - 2,694
     - 2,633
     - 40.2%
   * - u_egr
     - clk_f
     - 5
     - 44
     - 1,300
     - 1,301
     - 42.2%
   * - u_ring
     - clk_q
     - 3
     - 4
     - 97
     - 97
     - 0.1%
   * - all
     -
     - 206
     - 425
     - 10,289
     - 10,028
     - 24.0%

Bits gated count the flops on the gates' outputs in the synthesised
netlist (``scripts/power_estimate.py``). Hold muxes removed is the fall in
registers whose output returns to their own D within three cells, against
release 1.0 (``scripts/recirculating.py``: 14,070 to 4,042). The duty is the
share of the gate's clock edges with the gate open, weighted by bits, on the
workload run (``make gate-duty``). A group that is open every cycle costs
nothing beyond its gate, so the skid register of dsc_out (100%) keeps its
gate.

Not gated:

* the divider, the clock muxes, the reset synchronisers and sequencer, every
  synchroniser stage, and the rest of the clk_ring domain;
* the memories' clocks, because the memory view charges its clock energy on
  every edge whatever the chip enable, so a gated memory clock would lower a
  figure that a real memory does not spend;
* the taps of fc_clk and dsc_clk, which stay ahead of every gate;
* registers loaded on every cycle, and groups under 8 bits;
* groups whose load condition needs a signal of another domain or a pin:
  the header record out of u_ing (214 bits, hdr_ready of clk_q), the SEND
  beat in u_stg (266 bits, swr_valid of clk_q), the job slot in u_pkt (350
  bits, job_valid of clk_q), the frames_in and packets_out snapshots (32
  bits each, the clk_q snapshot command), the dsc_in pin word and the
  dsc_out output word (128 and 129 bits, the dsc_in_valid and dsc_out_ready
  pins), and 38 bits of the engine's frame and order addresses (frame_ready
  from clk_h and clk_f).

Gates in the tree
~~~~~~~~~~~~~~~~~

A gate drives its slice's flops directly and takes the place of a leaf
buffer. After global placement the flow re-cuts each group's flops into
compact clusters by recursive bisection, one a slice, and moves each gate to
the middle of its cluster (flow/stitch.tcl). The slices of a group share
clock, enable and scan enable, so this changes no function. Without it the
flops of a slice lay up to 50 um apart and their clock arrivals spread by
40 ps. With it the spread behind one gate is about 15 ps at SS.

Each gate is first sized for its flop count: up to 5 flops ICGx1, 10 ICGx2,
16 ICGx3, 21 ICGx4 and more ICGx5, all SLVT like the tree's buffers. The
ICG's output slew grows by 9.9 ps a fF for ICGx1 and 2.0 ps a fF for ICGx5
at SS, and a flop brings about 0.75 fF of pin and wire, so these limits keep
the slew near 45 ps. Repair after placement sees the clocks as ideal and
would take every gate to the largest size, so ICG cells stay on the
don't-use list but for the sizing steps.

The flop count is not enough where a slice's flops lie far apart. In r11
the one slice of u_stg.u_reader.u_cg_request, 20 flops over 144 um of
wire on an ICGx4, gave 72.8 ps of clock slew at TT against sign-off's 60 ps.
Once the tree is built and the clocks are propagated, the tree stage
therefore steps each gate through ICGx1, x2, x3, x4, x5, x6p67DC and x8DC
until the slew at its farthest flop, on the placement estimate at SS, is
65 ps or less. On r11 sign-off's TT slew at a gate's flops was 0.58 of that
estimate (72.8 against 125 ps), so 65 ps leaves about 22 ps of margin at
TT. In r12 this took 27 gates up a size or more (23 ICGx5 to ICGx6p67DC,
three to ICGx8DC, one ICGx3 to ICGx4). The request slice stays at 85 ps on
an ICGx8DC, the largest size, and sign-off's worst clock slew at TT is
49.8 ps. A larger gate is faster on the same load, so a resized gate comes
nearer the insertion delay that the tree builder took for its first size.

The tree builder takes a gate's clock pin for a sink. The tree stage reads
run-time copies of the clock cells' views that give each gate size an
insertion delay, the delay from its clock pin to its flops (SS 20 to 44 ps,
FF 12 to 26 ps, measured on the first trees with gates). The builder then
clocks each gate that much ahead of the other leaves, and the gated flops
come out within a few ps of the ungated ones. The trees stay within the
insertion targets with no added stage.

Enables and their budget
~~~~~~~~~~~~~~~~~~~~~~~~

A gate is clocked ahead of its flops by its lead, so an enable has the
period less that lead, the ICG's setup and the setup uncertainty:

.. list-table:: Enable budget at SS
   :header-rows: 1

   * - enable
     - period (ps)
     - lead (ps)
     - ICG setup (ps)
     - uncertainty (ps)
     - budget (ps)
   * - clk_f
     - 941
     - 44
     - 40
     - 30
     - 827
   * - clk_h
     - 1,882
     - 44
     - 40
     - 55
     - 1,743
   * - clk_q
     - 3,765
     - 44
     - 40
     - 110
     - 3,571
   * - rst_q into a clk_q gate
     - 941
     - 44
     - 40
     - 110
     - 747

``make measure`` reports the worst enable path of each clock with its
gate's lead. Clock-gating setup and hold are the ICG's own checks, and both
the flow and sign-off time them in both modes at every corner.

In shift scan_en opens every gate, so every scan flop shifts at each edge.
Chains are stitched in gate order: the flops of one gate follow each other,
and the gate takes its place in the snake of its tree, so that chain
neighbours share a gate. The flow's timer passes the clock through a gate
whose SE is held at 1, but some timers stop it there and would leave the
gated flops untimed in shift (DR-13). Each shift stage therefore reports the
worst hold path into a gated flop and stops when there is none.

Test
----

Every functional flop is a scan flop (SDFH). The reset synchronisers, the
divider, the reset sequencer and the first stages of the ring synchronisers
are not scanned. There are 16 chains balanced within 5%, stitched by
placement within each clock tree and in gate order (Clock gating), with a
lockup latch (DLLx1) where a chain passes from one tree to another.

Reset tests
~~~~~~~~~~~

Each reset is tested alone and in mid-traffic, with an access in the first
cycle after it ends, at its minimum length alone and with the other, from a
random start state, and asserted in each clk_f cycle of a transfer between
clk_f and a divided clock. The table names the bench run of each cell by its
plusargs. Every run named passes on the RTL in Verilator as sign-off runs the
bench (``signoff run --only bench``), and the runs from a random start also
pass in the simulator (``make randomstart``). Sign-off's gate-level
simulation runs every bench run from three random starts and from all ones,
on the synthesized and the routed netlist. On the synthesized netlist all
twelve runs, reset_timing among them, passed from each of these starts
(``signoff run --only gatesim``). The routed netlist was not built for this
table, so its half of that check did not run.

reset_timing holds each reset low for its minimum exactly: rst_n across 4
clk_f edges from a known state and across 32 at power-up, and rst_ring_n for
40 ns, which spans 4 clk_ring edges (4 edges from time 0 at power-up). L
below is the clk_q edge at which the domains leave reset and ib_up rises.
The figures of L are from the run of reset_timing in that sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - case
     - rst_n
     - rst_ring_n
   * - alone
     - ``+test=resets +seed=1``: a pulse of about 5 ns, a new set-up and
       checked traffic after it. ``+test=testmode``: with the
       synchronisers bypassed. Passes.
     - ``+test=resets +seed=1``: a 40 ns pulse during a configuration copy.
       ``+test=ring``: held low while the engine keeps its last copy.
       ``+test=testmode``. Passes.
   * - in mid-traffic
     - ``+test=resets +seed=1``: 16 frames of 2,048 bytes at the full
       ingress rate, a packet cut without ib_eop. ``+test=reset_timing
       +seed=2``: fifteen pulses with frames in, packets out and descriptors
       both ways. Passes.
     - ``+test=resets +seed=1``: frames while the link drains slowly.
       ``+test=reset_timing +seed=2``: SENDs passing. Passes.
   * - access in the first cycle after the reset
     - ``+test=reset_timing +seed=2``: after each of eleven pulses a frame
       and a set-up wait at the closed ports, and the run fails unless the
       frame, and after ten of them the descriptor, is taken at the first
       edge at which fc_ready and dsc_in_ready are 1.
       dsc_in_ready is first 1 at L+4, so the descriptor is taken at L+8;
       fc_ready follows the copy of CONTROL.enable at L+50 to L+54 (L+118 to
       L+150 after both resets). A SLID write reaches the ring 0 to 3
       clk_ring cycles after ib_up rises, and every later header carries it.
       In every run the link returns its whole buffer in the first cycle of
       ib_up and sends credits that must be lost in every cycle before it.
       Passes.
     - ``+test=reset_timing +seed=2``: a SLID write reaches the node at the
       second clk_ring edge after rst_ring_n rises, still in reset, and is
       refused whole, and at the third, the first out of reset, and is
       served. Descriptors and credits pass across the ring reset. Frames
       wait until CONTROL.enable is written again (``+test=resets
       +seed=1``, ``+test=ring``), where the edge of the first frame is not
       checked. Passes.
   * - minimum length, alone
     - ``+test=reset_timing +seed=2``: twelve pulses of 4 clk_f edges.
       Passes.
     - ``+test=resets +seed=1`` (the pulse alone) and ``+test=reset_timing
       +seed=2`` (fourteen pulses alone): 40 ns. Passes.
   * - minimum length, together
     - ``+test=reset_timing +seed=2``: both from time 0 at power-up, then in
       traffic both falling together, rst_ring_n falling as rst_n rises, and
       rst_n falling as rst_ring_n rises. Passes.
     - As for rst_n, in the same run. Passes.
   * - from a random start state
     - ``+test=reset_timing +seed=2 +verilator+rand+reset+2`` starts every
       register and memory from a random value under the 32-cycle power-up
       reset. ``make randomstart`` runs reset_timing and resets from three
       random starts of fcib_tx each. From an unknown start in four states,
       ``make xcheck-rtl XCHECK_RESET_MARGIN=0`` holds both resets for
       exactly their minimum, and no control output is unknown afterwards.
       Passes.
     - As for rst_n, with the 4-cycle power-up rst_ring_n. Passes.
   * - in each clk_f cycle of a transfer between clk_f and clk_h or clk_q
     - ``+test=reset_timing +seed=2``: rst_n falls in each of the four clk_f
       cycles after a dsc_clk edge, once in the first half of the cycle and
       once in the second, so that the handshakes close at S8, S7, S6 and
       S9. Frames cross from clk_h to clk_f, packets leave on clk_f, the
       words of a status frame cross from clk_f to dsc_out and a SEND comes
       in on clk_q. ``+test=resets +seed=1`` covers the four cycles with a
       frame and a SEND in transfer. Passes.
     - rst_ring_n clears only the clk_ring domain, whose crossings to clk_q
       are the copy and snapshot handshakes. ``+test=reset_timing +seed=2``
       starts a copy with a SLID write and lets rst_ring_n fall at twelve
       points 5 clk_f cycles apart, which place the ring reset before the
       request rises, while it is open before and after the engine takes
       it, and while the acknowledge returns. Every packet header of the
       SENDs that pass meanwhile carries the old values, the written SLID
       or the reset values, never a mix. Passes.

No cell is a listed miss.

Floorplan
---------

The die is an L: the IB link layer fills the northeast notch, 113.832 by
99.36 um. The first outline was 245 by 240 um, an L of 47,900 um2 for
14,650 um2 of macros and about 10,700 um2 of routed cells at 53%. The first
routed trial (r05) held 11,649 um2 of cells and taps, 57.1% of the L's
core, so release 1.0 was drawn at 253 by 248 um, which routed at 53.0%
(r10), with the notch at 45% of the width by 40% of the height. Signals use
M1 to M7, and supply straps on M8 and M9 feed from the parent.

Release 1.1 returns the area that clock gating recovers. Its routed trial
held 24,681 um2 of cells, taps and macros, so at 53% the L needs about
46,570 um2 of core against 49,385 in release 1.0. The notch keeps its size,
because the link layer fills it, and its ``ib_`` pins keep their places from
the northeast corner (DR-17), so the area comes off the west and south
edges. A pin lies on a track of its layer, and the tracks start at the die's
southwest corner, so a pin keeps its place from the northeast corner only
when the die shrinks by whole track periods: 0.192 um on M4 to M7 together
(0.048 and 0.064 um), with the 0.054 um site in x and the 2.16 um grid in y,
gives steps of 1.728 um in x and 8.64 um in y. One step in y and two in x
give 249.534 by 239.76 um, a core of 46,423 um2 and about 53.2% on the
trial's cells. The notch is then 45.6% of the width by 41.4% of the height,
still the requirements' "about 45% by 40%". The payload groups, the engine's
macros and every pin edge stay where they were relative to the edges that
carry them.

* Payload banks 0 and 1 (8 macros) stand on the north edge of the west leg and
  banks 2 and 3 on its south edge, each group as two mirrored column pairs,
  two macros high, whose pins face a shared 10 um channel.
* Ingress lies along the west edge. Rotator 1 and the write staging sit in
  the middle of the west leg, about equally far from both payload groups.
* The packet builder sits between the middle of the west leg and the inner
  corner of the L. The egress registers are within 15 um of the ``ib_`` pins on
  both notch edges.
* The engine is in the southeast, with its six macros on the east and south
  edges and the ``dsc_`` pins on the south edge beside it.
* The clk_f pin and u_clkrst are on the south edge below the centre of the L.
  The ring, test and reset pins are on the south edge between the south
  payload group and the engine.
* Macros are flush with the core edge, because short rows beside a macro get
  no tap, and soft blockages cover the mouths of the macro channels.

Spare cells
-----------

Release 1.2 and later carry spare cells, so that a small functional change
can be made in metal alone once the base layers are fixed. The spares stand
in islands on a grid over the standard-cell area of the L, placed and fixed
before global placement (``flow/spares.tcl``, stage 2_6_spares).

The mix of an island is set by two changes. The change of release 1.2
(QUIET, in Register ring of the interface) needs two flops and about 14
gates in the ring node and one flop and about 8 gates in the engine, and a
typical later change needs a few flops and a few dozen gates in one unit.
Each island therefore holds what one small change needs near its logic,
and a change of a few dozen gates draws on three or four neighbouring
islands:

.. list-table:: One island
   :header-rows: 1

   * - cell
     - count
     - use
   * - DFFHQNx1_ASAP7_75t_L
     - 2
     - new state, the design's own flop
   * - ICGx1_ASAP7_75t_SL
     - 1
     - load enable of new state, or a new gated leaf
   * - NAND2x1, NOR2x1
     - 1 each
     - any term, or an inverter with its inputs joined
   * - AO21x1
     - 1
     - an AND (B left tied), an OR (A1 and A2 joined) or a set term
   * - AOI21x1
     - 1
     - an inverted AND-OR, a NAND (B left tied) or a NOR
   * - AND4x1
     - 1
     - address and code decoders
   * - XOR2x1
     - 1
     - compares and count bits
   * - INVx1, BUFx2
     - 1 each
     - polarity, drive, and hold delay for the change's own paths
   * - TIELOx1_ASAP7_75t_L
     - 1
     - ties every input of the island's spares

The logic cells are LVT and the clock gate SLVT, as in the rest of the
design. An island is 12 cells in two rows, 6.2 um wide and 0.54 um high.

The requirements ask for no point of the logic to be farther than about
25 um from an island. The core's bounding box, 245.214 by 235.44 um, is cut
into squares of at most ``spare_pitch`` (34.56 um) a side, which gives 8
columns of 30.65 um and 7 rows of 33.63 um, whose half diagonal is 22.7 um.
Each island goes to the free place nearest the centre of its square, within
the square. Six squares lie wholly in the notch and get no island, so the
base holds 50 islands and 600 spares, 1.0% of the routed cells and 1.1% of
the placed ones (run r13). The floorplan check finds every placed cell
within 22.7 um of an island.

Each island's tie cell drives every input of its spares, clock pins
included, so that a spare joins the logic by a change of wires alone, and
every spare output is left open. Spares carry no scan: the scan stage runs
before they are added. They are placed FIXED, and they and their tie nets
are held against repair (dont_touch). The stitch, gate-sizing and reporting
steps pass over instances named ``spare_*``. The routed report, the
utilisation script and ``scripts/spare_inventory.py`` count the spares apart
as well as in the totals. Their leakage at TT in the tied state, from the
kit's Liberty, is about 2 uW, which sign-off's power figure includes.

What metal alone cannot give a change is listed with it. For release 1.2
this is scan of the new flops (the chains stay as in the base), the clock
gates' sizing by load and their place in the balanced tree.

Size
----

With NUM_QP at its bound of 32, run r09 holds 60,301 standard cells after
synthesis, 68,658 after placement and 80,868 after routing, besides the 22
macros. The requirements' figure of about 48,000 placed cells was an
estimate made before the RTL. The widths and pipeline depths of the RTL give
about 58,500 cells after synthesis, as derived below, and the planned size
is therefore about 60,000 cells after synthesis and 69,000 placed. Run r10,
which repairs hold with the margin derived under Constraints and with the
kit's delay cells, routes 75,167 cells, against 80,868 in r09. Release 1.1
gates the enabled registers' clocks and drops their hold muxes (Clock
gating): run r12, release 1.1, holds 47,462 cells after synthesis, 53,870
after placement and 59,361 after routing, 21.5% fewer placed cells than
r10.

The kit has no flop with an enable, and the flop that synthesis maps to,
DFFHQN, has an inverted output only. A register bit therefore costs the flop
and an inverter, a load enable adds a hold mux (3 cells a bit), and each
further source of the register adds about one AND-OR cell a bit. A 4:1 choice takes about two
cells a bit. An XOR of n inputs takes about n/2 cells, because synthesis
uses the full adder as a three-input XOR. 13,869 of the 15,466 registers
have an enable.

The synthesised netlist is flat, and only the registers, the macros and the
clock muxes keep their RTL names. ``scripts/unit_size.py`` gives every other
cell to the unit and part whose registers it feeds, or, when these lie in
more than one unit, to the unit whose registers feed it. Logic is therefore
counted with the register that it loads, and a read mux with its reader.
Cells that reach several units both ways are counted as shared. They are the
fan-out of scan_en, test_mode and the tie cell. The measured columns below
come from that script on r09's synthesised netlist and detailed-placement
database (``runs/r09/unit_size.txt``).

.. list-table:: Cells by unit and part, derived and measured in r09
   :header-rows: 1
   :widths: 22 42 9 9 9 9

   * - unit or part
     - what holds it
     - registers
     - cells derived
     - after synthesis
     - after placement
   * - u_clkrst
     - divider, phases, reset synchroniser, sequencer lines of 23 and 16
       stages, 4 clock muxes
     - 55
     - 120
     - 146
     - 162
   * - u_ing
     - ingress, clk_h, the parts below
     - 2,157
     - 5,456
     - 5,741
     - 7,161
   * - pin and staging registers
     - the 512-bit beat and its fields twice, at the pins (1 cell a bit, fed
       by the ports) and toward staging (2 cells a bit)
     - 1,054
     - 1,581
     - 1,606
     - 2,416
   * - header records
     - four records of 214 bits written at the tail (3 cells a bit), and the
       215-bit record out through a 4:1 choice (5 cells a bit), with the
       length and error arithmetic
     - 1,078
     - 3,800
     - 3,985
     - 4,472
   * - control
     - frame state, record pointers
     - 25
     - 75
     - 150
     - 273
   * - u_stg
     - staging, clk_f, the parts below and 16 macros
     - 5,345
     - 19,978
     - 22,073
     - 24,214
   * - ingress beat
     - the 512-bit beat and 448 bits of the previous one, with enables
     - 982
     - 2,946
     - 3,456
     - 3,731
   * - rotator 1 and macro input registers
     - 16 x 64 write data registers of three sources (4 cells a bit), and
       rotator 1, a 4:1 choice of 512 bits because the strip is always 8
       modulo 16 (2 cells a bit)
     - 1,024
     - 5,120
     - 5,181
     - 5,542
   * - macro commands
     - enable, write and 8-bit address of each of the 16 macros, kept per
       macro
     - 160
     - 200
     - 200
     - 282
   * - macro output registers
     - 16 x 64 capture registers with an enable
     - 1,024
     - 3,072
     - 3,078
     - 3,265
   * - read beats
     - three 256-bit output slots with 3, 4 and 3 sources, into whose muxes
       the 2:1 bank choice folds
     - 768
     - 3,328
     - 3,347
     - 3,527
   * - page links
     - 128 links of 7 bits with two write ports (3 cells a bit) and their
       two 7-to-128 decoders
     - 896
     - 2,944
     - 3,166
     - 3,527
   * - SEND beat
     - 256 bits with an enable
     - 256
     - 768
     - 768
     - 897
   * - control and link reads
     - frame position, free list, record queue, reader control, and the two
       128-way reads of the link table (about 900)
     - 235
     - 1,600
     - 2,877
     - 3,443
   * - u_xqe
     - engine, clk_q, the parts below and 6 macros
     - 2,958
     - 11,469
     - 12,493
     - 14,882
   * - QP tables
     - 32 QPs of DLID (16), head (8), tail (8) and three flags, written at
       one QP
     - 1,120
     - 3,360
     - 3,274
     - 3,703
   * - exchange valid bits
     - 256 bits with set, clear and an 8-to-256 decoder
     - 256
     - 1,280
     - 1,325
     - 1,447
   * - memory output rows
     - the words read from the context, QP and slot memories (278 bits),
       each also loaded from a descriptor and an update (6 cells a bit)
     - 278
     - 1,668
     - 1,749
     - 2,050
   * - set-up pool
     - four waiting set-ups of 55 bits
     - 224
     - 672
     - 673
     - 734
   * - packet job
     - 229 bits, with the 32-way DLID read and the PSN adder
     - 229
     - 990
     - 1,227
     - 1,420
   * - descriptors in
     - pin and hold words of dsc_in (2 x 128) and the parser
     - 311
     - 933
     - 1,158
     - 1,582
   * - descriptors out
     - skid and output words of dsc_out (2 x 128), own entries and credits
     - 422
     - 1,266
     - 1,511
     - 1,909
   * - sequencer and table reads
     - sequencer, the 256-way valid bit read and the 32-way QP table reads
     - 118
     - 1,300
     - 1,576
     - 2,037
   * - u_pkt
     - packet builder, clk_f, the parts below
     - 3,062
     - 14,723
     - 12,788
     - 13,685
   * - job slot and cutter
     - next and current job, 352 and 347 bits with enables
     - 699
     - 2,097
     - 1,825
     - 1,907
   * - packet record
     - header fields of the next packet
     - 270
     - 810
     - 740
     - 778
   * - payload FIFO
     - two 256-bit entries (4 and 3 cells a bit)
     - 515
     - 1,801
     - 1,761
     - 1,924
   * - aligner, rotator 2
     - 160-bit tail (4 cells a bit) and the aligned 256-bit beat, chosen
       among header and payload bytes and masked (6 cells a bit)
     - 451
     - 2,281
     - 2,202
     - 2,302
   * - ICRC
     - data term, 32 rows that XOR 116 to 138 of the 256 beat bits (3,976
       inputs), and the state update (480 inputs)
     - 64
     - 2,388
     - 1,780
     - 1,938
   * - beat pipeline
     - two stages of 264 and 263 bits with an enable
     - 527
     - 1,581
     - 1,517
     - 1,557
   * - packet beat out
     - the 256-bit beat with the ICRC in place (4 cells a bit), and the
       seven matrices that take back the last beat's zero words (3,513
       inputs)
     - 263
     - 2,818
     - 1,966
     - 2,060
   * - descriptor words
     - FRAME_OUT and SEND_DONE words (2 x 128), copy count
     - 270
     - 938
     - 956
     - 1,002
   * - control
     - job_ready and the SEND flags
     - 3
     - 9
     - 41
     - 217
   * - u_egr
     - egress, clk_f, the parts below
     - 1,334
     - 4,838
     - 5,026
     - 5,692
   * - egress buffer
     - four entries of 261 bits shifting toward the head (4 cells a bit, 3
       in the last)
     - 1,049
     - 3,930
     - 4,041
     - 4,246
   * - port registers
     - ib_data and its flags, with an enable
     - 263
     - 782
     - 839
     - 1,188
   * - credit count
     - 16-bit count and its adder
     - 22
     - 126
     - 146
     - 258
   * - u_ring
     - register ring, clk_ring, the parts below
     - 555
     - 1,950
     - 2,012
     - 2,185
   * - counters
     - four 32-bit counters with their incrementers and 32-bit snapshots
     - 264
     - 920
     - 990
     - 1,017
   * - ring node and engine
     - counter copies, ring output, configuration holds and copies,
       synchronisers
     - 291
     - 1,030
     - 1,022
     - 1,168
   * - shared
     - fan-out of scan_en, test_mode and the tie cell
     - 0
     - 0
     - 22
     - 677
   * - fcib_tx
     - the whole block
     - 15,466
     - 58,534
     - 60,301
     - 68,658

In every part but the control rows, the register count from the RTL's widths
and depths equals the netlist's once the bits that synthesis drops are left
out. These are 151 bits that nothing in the whole design reads: the payload
byte counts of u_stg's frame records and the low strip bits that feed only
them, the last flags of the staging read path, and job_count. Placement adds
no register, only three lockup latches. Synthesis comes 3% above the
derivation in total. The ICRC's XOR trees come out 25 to 30% below it,
because synthesis shares terms among the 32 rows and among the seven
matrices, and the job slot and packet record 9 to 13% below, where cells
take the flop's inverted output directly. The control rows come out above
it, since their logic is only estimated. Staging holds 37% of the cells,
most of them in the 512-bit datapath on both sides of its 16 macros.

Each unit was also synthesised on its own with the same libraries and
register settings, under its own clock (``make unit-synth``, in ``tools/``),
as a check on the trace. The two methods differ by 2% in total and by at most
11% for a unit. A unit on its own keeps the 151 register bits that only
the whole design shows to be unread, and it counts the inverters of its
output registers, which the trace counts with the unit that reads them.

.. list-table:: Units traced in r09 and synthesised alone from the frozen RTL
   :header-rows: 1

   * - unit
     - cells, traced
     - cells, alone
     - registers, traced
     - registers, alone
   * - u_clkrst
     - 146
     - 142
     - 55
     - 55
   * - u_ing
     - 5,741
     - 6,376
     - 2,157
     - 2,161
   * - u_stg
     - 22,073
     - 21,977
     - 5,345
     - 5,480
   * - u_xqe
     - 12,493
     - 12,594
     - 2,958
     - 2,970
   * - u_pkt
     - 12,788
     - 13,644
     - 3,062
     - 3,062
   * - u_egr
     - 5,026
     - 4,847
     - 1,334
     - 1,334
   * - u_ring
     - 2,012
     - 1,946
     - 555
     - 555
   * - all units
     - 60,279
     - 61,526
     - 15,466
     - 15,617

Placement adds 14%, and the clock trees and routing a further 18%, by these
causes, counted from r09's stage databases by the instance names that each
step gives its cells:

.. list-table:: Growth from synthesis to routing in r09
   :header-rows: 1
   :widths: 40 20 20 20

   * - cause
     - to placement
     - placement to routing
     - total
   * - hold buffers
     - 162
     - 11,811
     - 11,973
   * - timing repair: buffers on fan-outs and long wires, slew buffers and
       rebuilt logic, less the synthesis cells that they replace
     - 7,026
     - -134
     - 6,892
   * - port buffers
     - 1,152
     -
     - 1,152
   * - clock trees: tree buffers and the delay buffers of insertion and the
       forwarded clocks
     -
     - 533
     - 533
   * - copies of the tie cell beside the macros
     - 14
     -
     - 14
   * - scan lockup latches
     - 3
     -
     - 3
   * - total
     - 8,357
     - 12,210
     - 20,567

The hold buffers come in four steps: 162 at the repair with ideal clocks,
7,052 after the clock trees, 2,180 at global routing and 2,561 at detailed
routing, with 18 delay buffers placed by the flow ahead of the ring
synchronisers. The repair logs give the same counts stage by stage (excerpt
in ``tools/``), and every cell that carries a hold, repair or tree name has
the master that its step uses, which the script checks. Counted with the
registers that they feed, 2,613 hold buffers sit at the u_ing pin
registers behind the ``fc_`` inputs, 1,360 at u_stg's ingress beat, which
takes clk_h data into clk_f, and 1,040 at u_pkt's job slot, which takes
clk_q data. In the routed design they are 15% of the cells.
r10 holds 6,305 hold buffers in 75,167 cells (8.4%), by class and stage in
the run record of r10.

Clock gates on the wide enabled registers would save most of their hold
muxes, and they are area recovery for after the release.

Power
-----

Sign-off's power check gives 149.0 mW on the workload at TT for release 1.0
(r10): 116.5 mW in the memories, whose figures are the specification's,
and 32.5 mW in the standard cells, 18.8 sequential, 6.6 clock and 7.1
combinational. Release 1.1 gates the enabled registers' clocks to cut the
standard cells' share by a quarter, to at most 24.4 mW, a goal that every
sign-off run judges.

The saving was estimated before the first layout from the flops' clock
energy and each gate's duty on the workload (``scripts/power_estimate.py``
on the synthesised netlist and ``make gate-duty``). A DFFHQNx1 takes
0.58 fJ inside for a clock cycle at TT, and its clock pin and about 0.3 fF
of leaf wire another 0.39 fJ, so a flop costs 0.96 fJ a cycle. A gated flop
saves that on each edge on which its gate is closed, and each ICGx5 costs
1.69 fJ a cycle:

.. list-table:: Expected saving at TT by unit, from the workload's enable duty
   :header-rows: 1

   * - unit
     - clock
     - bits gated
     - duty
     - flops' clock saved (mW)
     - gates' own clock (mW)
   * - u_stg
     - clk_f
     - 3,149
     - 20.5%
     - 2.56
     - 0.20
   * - u_pkt
     - clk_f
     - 2,694
     - 40.2%
     - 1.65
     - 0.17
   * - u_egr
     - clk_f
     - 1,300
     - 42.2%
     - 0.77
     - 0.08
   * - u_xqe
     - clk_q
     - 2,176
     - 8.3%
     - 0.51
     - 0.06
   * - u_ing
     - clk_h
     - 873
     - 1.4%
     - 0.44
     - 0.03
   * - u_ring
     - clk_q
     - 97
     - 0.1%
     - 0.02
     - 0.00
   * - all
     -
     - 10,289
     - 24.0%
     - 5.96
     - 0.54

The estimate is 5.4 mW of clock energy, or 27 mW left, just short of the
goal on its own. The removed hold muxes and the smaller tree come on top,
but were not estimated: a hold mux toggles with the data, and the tree's
leaf buffers are replaced by gates.

Sign-off measured 22.4 mW on r11 (5.1 clock, 11.7 sequential, 5.5
combinational), 10.1 mW less than r10 and within the goal, and 22.4 mW on
r12, release 1.1 (5.2, 11.7 and 5.5), whose larger gates add 0.1 mW to the
clock share. The flops'
share fell by 7.1 mW, more than the 6.0 mW estimated for their clock pins
and leaf wire, since the estimate counts only the energy that the Liberty
tables give the clock pin. The
combinational share fell by 1.6 mW with the 10,028 hold muxes, and the
clock network's by 1.5 mW, since the gates take the place of leaf buffers
and 10,289 flops hang on nets that rest while their gate is closed. The
memories' 116.5 mW, which no gate touches, are the specification's figures.

Power grid
----------

The workload draws about 150 mW at TT (sign-off's power check on r09),
about 214 mA from each rail, or 4.3 uA per um2 of core. Each strap carries
the current of the band that it serves over at most half the pitch of the
layer above it, where vias take it up. With a resistance per um of length
R, a band current J and a half pitch L, the drop along the strap is
J R L^2 / 2:

.. list-table::
   :header-rows: 1

   * - layer
     - width, pitch (um)
     - drop at the first pitches
     - drop as built
   * - M1 and M2 rails
     - 0.018, row pitch
     - 0.5 mV
     - 0.5 mV
   * - M5
     - 0.12, 10.8
     - 2.8 mV
     - 2.8 mV
   * - M6
     - 0.288, 10.8
     - 15 mV (M7 at 43.2)
     - 1 mV
   * - M7
     - 0.544, 10.8
     - 34 mV (M8 at 43.2)
     - 2 mV
   * - M8
     - 1.6, 21.6
     - 12 mV (M9 at 43.2)
     - 1.5 mV
   * - M9
     - 1.6, 21.6
     - block pins, fed by the parent
     -

The first grid (M7 to M9 at 43.2 um) summed to about 64 mV, and sign-off
gave 66 mV (9.4%) on r05. With M7 at the pitch of M6 and M8 and M9 at
21.6 um, sign-off gives 2.65% on VDD and 1.85% on VSS (r09) against the
3% limit; the rest of the drop is in the vias and around the memories. M7
straps take about 15% of that layer's tracks. The memories' M4 supply pins
join the core's M6 straps through an M5 mesh of 5.4 um pitch over each
memory.

Speed grade
-----------

Release 1.3 adds a speed grade, level ``fcib_tx_fast``, for routers whose
link clocks run 10% faster. It carries release 1.2's function, release
1.1's RTL with the QUIET patch of eco/, synthesised and laid out as a whole
design in release 1.1's outline. ``make fast-tree`` builds the grade's copy
of the sources in ``build/fcib_tx_fast/tree`` (the eco/ patches, then any
patch of fast/, and the grade's clk_f period in its design.json). The three
QUIET flops are ordinary flops there: they are scanned, their clock gate
is sized by load and they sit in the tree's balance.

clk_f runs at 11 times the 106.25 MHz reference where release 1.2 runs at
10 times, and clk_h and clk_q are still divided from it on the block.
Jitter and margin do not shrink with the period, so the setup and hold
uncertainties keep their values:

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - clock
     - release 1.2 (ps)
     - grade (ps)
     - setup, hold uncertainty (ps)
   * - clk_f
     - 941.176
     - 855.615 (1,168.75 MHz)
     - 30, 8
   * - clk_h
     - 1,882.353
     - 1,711.23
     - 55, 8
   * - clk_q
     - 3,764.706
     - 3,422.46
     - 110, 8
   * - clk_ring
     - 10,000
     - 10,000
     - 300, 8
   * - shift, from the clk_f pin
     - 10,000
     - 10,000
     - 300, 8

Most of each outside delay is the neighbour's clock to output and the wire
between, which a faster clock does not shorten, and the descriptor
neighbour is across the die (DR-22). The outside delays therefore keep
their values and the block takes the whole cut. The inside budget is the
period less the outside delay and the setup uncertainty:

.. list-table:: Port budgets in func mode
   :header-rows: 1

   * - ports
     - clock
     - outside delay (ps)
     - inside, release 1.2 (ps)
     - inside, grade (ps)
   * - ``fc_``
     - clk_h_fwd
     - 750
     - 1,077
     - 906
   * - ``ib_``
     - clk_f
     - 330
     - 581
     - 496
   * - ``dsc_``
     - clk_q_fwd
     - 2,070
     - 1,585
     - 1,242
   * - ``ring_``
     - clk_ring
     - 5,000
     - 4,700
     - 4,700
   * - ``scan_``
     - clk_f
     - 470, grade 428
     - 441
     - 398

Every port register stands beside its pin (Floorplan), so these budgets
hold. Shift mode keeps 5,000 ps on every port. The scan ports have no
function in func mode. They get half the clk_f period there, by the rule
that gave 470 ps at 941 ps, so that no end is unconstrained (DR-21).
r13's worst func path, scan_in[15] into u_xqe.pool_dqpn[57]/SI, takes
402.6 ps inside, which leaves about +25 ps at 428 ps where 470 ps would
give -17 ps.

The grade's SDCs are ``constraints/fast/func.sdc`` for sign-off's func
mode and ``constraints/fast/fcib_tx.sdc`` for the flow. Both set the
periods and the scan ports' budget (``constraints/fast/periods.sdc``) and
source the shared files, whose defaults are release 1.2's values. Shift
mode reads ``constraints/shift.sdc`` as in release 1.2.

The flow's own SDC leaves scan_en free so that hold is repaired on shift
paths, and release 1.2's timed it against clk_f at the scan ports' budget.
r13's trace showed 1,585 buffers serving those paths alone, which sign-off
never times, since it holds scan_en at 0 in func and at 1 in shift. scan_en
changes only between shift and capture, with clk_f at the 100 MHz shift
clock, so the grade's flow gives it the shift budget, 5,000 ps outside of
a 10,000 ps limit (set_max_delay). scan_in to the scan inputs stays timed in
func mode, because a scan input's setup check does not depend on scan_en.

The synchronisers' settling shrinks with clk_q. Two stages into clk_q give
the first stage 3,422 less about 105 ps, 3,317 ps, against 3,660 ps in
release 1.2. That is 2.4 ns beyond the 1 GHz figure of Synchroniser depth,
a factor of about 10^26, so two stages still serve. The crossing reasons of
``signoff/fcib_tx_fast.toml`` give the grade's settling, and
``fast/crossing_paths.csv`` gives the reasons of the synchronous crossing
paths of the grade's layout.

Cells start from release 1.2's rule: LVT logic and flops and SLVT on the
clock path. RVT is never the start, because its flops' clock to output and
its clock cells cost the insertion targets (DR-24). Setup repair runs first
with LVT alone. Where ends still miss, a second pass frees the SLVT logic
cells and changes the cells of failing paths alone (``repair_setup`` in
``flow/common.tcl``, ``setup_lib_groups`` in ``fast/settings.tcl``), so
that SLVT logic stands only on paths that need it at SS, within the
requirements' 25% share.

Dynamic power grows with the clock, so the memories' stated power is
scaled by 1.1, to 3.3 mW for each payload and context macro and 1.1 mW for
the others, and the cell power goal to 24.4 x 1.1 = 26.84 mW at TT on the
workload. Sign-off adds the scaled powers to each memory's power from the
kit's view, which grows with the clock as well, so IR drop in run r19 is
judged with 127.8 mW of memories, 68.2 mW from the limits and 59.6 mW
from the views.

The grade keeps release 1.1's outline, notch, pin places and pin order, so
that it drops into release 1.2's place in the router, and the LEF check
holds its abstract to release 1.1's. Macros and standard cells may be
placed anew inside it. The memory paths and u_pkt's PSN add and ICRC tree
met the grade's period at placement with release 1.2's macro places, so the
floorplan is release 1.2's, and the grade carries the same 50 spare islands.

The clock trees are built as in release 1.2, except that the clk_f tree is
aimed 15 ps ahead of the divided trees' mean arrival (``clock_tree_lead``).
Routing puts the clk_f tree later against the divided trees than the
placement estimate that aims it, and in the grade's first layout (r17) its
last register came 17 ps over the 350 ps insertion target.

.. list-table:: Targets of the grade
   :header-rows: 1

   * - figure
     - target
   * - setup, func and shift, SS, TT and FF
     - at least 0
   * - hold, every corner, both modes
     - at least 0
   * - skew in each domain and at the crossing registers
     - at most 80 ps
   * - insertion at SS
     - at most 350 ps (clk_f), 420 ps (clk_h, clk_q)
   * - clock slew at TT
     - at most 60 ps
   * - SLVT share
     - at most 25% of the cells
   * - IR drop, each rail, with the scaled memory powers added to the
       views' own
     - at most 3%
   * - utilisation of the L, spares in
     - 53%
   * - placed cells
     - at most 61,792
   * - cell power on the workload at TT
     - at most 26.84 mW
   * - clk_f cycles a 2,048-byte frame
     - at most 66
   * - credit return to beat
     - at most 5 cycles
   * - spares
     - about 1% of the cells, no logic more than about 25 um from an island

Derivative with wide payload memories
-------------------------------------

Release 1.4 adds a derivative, level ``fcib_tx_wide``, for parents whose
memory list, memory test and repair want fewer and larger macros. Each
payload bank is one fakeram7_256x256 in place of four fakeram_256x64. The
rest is release 1.2: its function with QUIET, its clocks (clk_f at
941.176 ps, clk_h and clk_q divided by 2 and 4 from it, clk_ring at
100 MHz), its port budgets, and release 1.1's outline, notch, pins and
pin order. The derivative is synthesised and laid out as a whole design.

Memories
~~~~~~~~

A bank is written and read as a whole 256-bit row, so its four columns
share enable, write and address. Release 1.2 keeps a command register set
(ram_ce, ram_we, ram_addr) for each column only as a copy for drive. In
the derivative one fakeram7_256x256, 256 words of 256 bits, holds a bank at
u_stg.g_bank[b].u_ram.u_macro, with column c in bits 64c to 64c+63 of its
word, so the pages of section Staging keep their rows. A bank has one
command register set of 10 flops where release 1.2 has four, so the block
holds 40 command flops in place of 160, 120 fewer. The 256 write-data and
256 capture registers of a bank stay as they are, with their clock gates.

The exchange context keeps its four fakeram_256x64 (u_xqe.g_ctx[c]),
because the engine writes subsets of a context row (ctx_we 1100, 1000 and
0100) and no wide memory of the kit has a write mask. The message slots and
the per-QP words are unchanged.

.. list-table:: Memories of release 1.2 and of the derivative
   :header-rows: 1

   * - instance
     - master
     - size (um)
     - release 1.2
     - derivative
   * - u_stg.g_bank[b].g_col[c].u_ram.u_macro
     - fakeram_256x64
     - 16.72 by 42
     - 16
     - 0
   * - u_stg.g_bank[b].u_ram.u_macro
     - fakeram7_256x256
     - 33.25 by 84
     - 0
     - 4
   * - u_xqe.g_ctx[c].u_ram.u_macro
     - fakeram_256x64
     - 16.72 by 42
     - 4
     - 4
   * - u_xqe.u_ord_ram.u_macro
     - fakeram7_256x34
     - 8.93 by 42
     - 1
     - 1
   * - u_xqe.u_qps_ram.u_macro
     - fakeregfile_64x64
     - 8.36 by 28
     - 1
     - 1
   * - all
     -
     -
     - 22
     - 10

A fakeram7_256x256 covers 2,793 um2, against 4 x 702.24 = 2,808.96 um2 for
the four columns that it replaces. The macros of release 1.2 cover
20 x 702.24 + 375.06 + 234.08 = 14,653.94 um2, and those of the derivative
4 x 2,793 + 4 x 702.24 + 375.06 + 234.08 = 14,590.10 um2, 63.84 um2 less.

The wide memory's views give the narrow one's access time (218 ps clock to
output, 50 ps setup and hold). They are typical only, and the block derates
them by 10% as the others (``constraints/wide/memories.sdc``). Its 523
signal pins stand on one 84 um edge at 0.144 um pitch on M4, twice the pin
density of a fakeram_256x64, which has 139 on 42 um. It obstructs M1 to M4,
and its supply pins are M4 stripes across its body, which the M5 straps of
the macro grid join from above (DR-26).

The requirements give 3.0 mW to a payload macro of 64 bits a row and
1.0 mW to every other macro. A wide macro serves the accesses of four
columns and is counted at 4 x 3.0 = 12.0 mW. Sign-off takes one power for
each master, and the context memories, now the only fakeram_256x64, take
the 1.0 mW of the other memories. The memories come to
4 x 12.0 + 4 x 1.0 + 1.0 + 1.0 = 54 mW, where release 1.2 counts
20 x 3.0 + 1.0 + 1.0 = 62 mW, because its context shares the payload's
master. Sign-off adds these figures to each memory's power from the kit's
view, and IR drop is judged with the sum. The views give every memory
master the same clock energy and leakage, so a wide memory draws about
3.0 mW in its view, as one payload column of release 1.2 does. Run r22
counts 71.9 mW of memories (54 mW from the limits, 17.9 mW from the views)
against 116.5 mW in r13 (62 and 54.5 mW).

Floorplan
~~~~~~~~~

Banks 0 and 1 stand on the north edge of the west leg and banks 2 and 3 on
its south edge, flush with the core edge, where release 1.2's payload
groups stand. In each pair the west bank is mirrored (MY) and the east bank
is R0, so that both pin edges face a register band between them. The band
opens towards the middle of the leg, where rotator 1, the write staging and
the reader stand. MX and R180 would put the pin centres 0.024 um off the M4
tracks at an origin on the grid (DR-27). The engine's six macros keep
release 1.2's places.

A band serves the 1,046 pins of two wide macros over 84 um, where a 10 um
channel of release 1.2 serves 556 pins of four columns over 84.96 um. The
bands are 26 um wide between the pin edges in the north and 19 um in the
south. The south width is bounded by the south pin row, which starts with
clk_f at x = 109.87 um and has rst_n, test_mode, scan_en and the 16 scan_in
pins within the next 5 um. A pin inside a macro's footprint or its 2 um
halo leaves no room for its first cell, so the south pair with its halo
must end west of clk_f. With its west edge at x = 22 um, as in release
1.2, its east edge is at 22 + 2 x 33.25 + 19 = 107.5 um, or 109.5 um with
the halo (DR-25). The north edge of the leg carries no pins, and the north
pair ends at 114.5 um. The floorplan check fails any pin inside a wide
macro's footprint or halo.

The write-data, capture and command registers of a pair, their clock gates
and the inverters that drive the memory inputs are held in the band by a
placement region between the two halos, 22 um wide in the north and 15 um
in the south. Soft blockages 6 um deep on either side cover each band's
mouth, and no spare island stands in the 5 um pin-escape strip in front of
a wide macro's pin edge. Placement keeps release 1.2's density of 0.62. A
density of 0.50 spread the logic that gathers between the two band mouths
and cut the global-route overflow from about 170 to 43, but it also spread
the gated register groups, so that 21 clock gates needed the largest size
and one of them still gave 60.6 ps of clock slew at TT (r20). At 0.62 the
router closes the remaining overflow of about 110 with no marker.

The ``fc_`` input registers stand along the whole west edge, at the far end
of the clk_h tree, while shift mode times their inputs against the mean
clk_f arrival. They take a master of their own (SDFHx1 in SLVT), whose
clock pin the tree stage gives 30 ps of insertion at SS and 20 ps at FF,
so that the tree clocks them ahead of the rest of clk_h. The clk_f tree is
aimed 15 ps ahead of the divided trees, as in the speed grade, because
routing puts it later than the placement estimate.

Targets
~~~~~~~

The derivative keeps the targets of release 1.2's base. Only the limits'
memory powers, which sign-off adds to the views' own for the IR drop, and
the macro count follow the new memories.

.. list-table:: Targets of the derivative
   :header-rows: 1

   * - figure
     - target
     - against release 1.2
   * - setup, func and shift, SS, TT and FF
     - at least 0
     - unchanged
   * - hold, every corner, both modes
     - at least 0
     - unchanged
   * - skew in each domain and at the crossing registers
     - at most 80 ps
     - unchanged
   * - insertion at SS
     - at most 350 ps (clk_f), 420 ps (clk_h, clk_q)
     - unchanged
   * - clock slew at TT
     - at most 60 ps
     - unchanged
   * - SLVT share
     - at most 25% of the cells
     - unchanged
   * - IR drop, each rail
     - at most 3%, with the limits' 54 mW of memory power added to the
       views' (71.9 mW in r22)
     - the limits' 62 mW in release 1.2 (116.5 mW in r13)
   * - utilisation of the L, spares in
     - 53%
     - unchanged
   * - placed cells
     - at most 61,792
     - unchanged
   * - cell power on the workload at TT
     - at most 24.4 mW
     - unchanged, release 1.1's goal
   * - clk_f cycles a 2,048-byte frame
     - at most 66
     - unchanged
   * - credit return to beat
     - at most 5 cycles
     - unchanged
   * - DRC, LVS, routing
     - no violation
     - unchanged
   * - spares
     - about 1% of the cells, no logic more than about 25 um from an island
     - unchanged
   * - macros
     - 10
     - 22 in release 1.2
   * - outline, notch, pins and pin order
     - release 1.2's
     - unchanged
   * - function
     - release 1.2's at every port, QUIET at 0 and at 1
     - new

Build
~~~~~

``make wide-tree`` builds the derivative's copy of the sources in
``build/fcib_tx_wide/tree``: the eco/ patches, then ``wide/memory.patch``,
which adds the bank wrapper fcib_sram_256x256 and one command register set
a bank in fcib_staging. Its design file names ``wide/settings.tcl`` and
``constraints/wide/fcib_tx.sdc``. ``make wide-layout`` synthesises and lays
out the copy in ``build/fcib_tx_wide``, and ``signoff run
signoff/fcib_tx_wide.toml`` signs it off against the locked limits of
``signoff/fcib_tx_wide.limits.toml``. ``make signoff`` runs that level with
the other three. The benches and gate-level runs take the project's model
of the memory, ``models/fakeram7_256x256.sv``.

Sign-off's func and shift modes read ``constraints/wide/func.sdc`` and
``constraints/wide/shift.sdc``, which are release 1.2's with the wide
memory's derate. The scan ports keep 470 ps in func mode, and the flow's
SDC gives scan_en the shift budget, as the grade's flow does (section
Speed grade).

The derivative's staging unit is checked for equivalence with release
1.2's, with the memories cut at their pins, and the derivative's RTL gives
release 1.2's outputs in every locked, patched and own bench run (DR-28).

Revision B
----------

Release 1.5 adds revision B, level ``fcib_tx_revb``, a second revision of
release 1.2 for new parents. It carries release 1.2's function, release
1.1's RTL with the QUIET patch of eco/, and takes back the cells and power
that release 1.2's flow spent, each at its cause. The design itself does not
change: revision B has no logic patch of its own (``revb/`` holds no
``.patch``), so its RTL is release 1.2's patched RTL, and the block is
synthesised and laid out anew. Clocks, modes, uncertainties, port budgets,
outline, notch, pins, pin order and the 22 macros with their places are
release 1.2's, and the 50 spare islands are planned as in release 1.2's
base, so that revision B can take a metal change. Utilisation of the L
falls below 53% by the area taken back, because the outline stays.

Where release 1.2's flow spent cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r13 routes 60,250 cells for 47,462 after synthesis. ``make added-cells``
(``scripts/added_cells.py``) gives every added cell of r13 by the stage and
the step that added it:

.. list-table:: Cells added to r13 after synthesis
   :header-rows: 1

   * - cause
     - cells in r13
     - in revision B
   * - synthesis cells removed
     - -307
     - as before
   * - port buffers (696 in, 445 out)
     - 1,141
     - kept, the parent's drive and load stand at the pin
   * - spares
     - 600
     - kept
   * - lockup latches, tie cells
     - 3, 14
     - more latches where the fanned chains pass between trees
   * - tree buffers, the flow's clock delay chains
     - 286, 39
     - rebuilt with leaf clusters up to 100 um
   * - hold buffers (3_3_repair 8, 4_2_timing 2,319, 4_3_shift 281,
       5_1_grt 759, 5_2_route 73, 5_3_shift 78)
     - 3,518
     - at most 2,000, by class
   * - buffers of the timing-driven global placement's repair, 3_1_place
     - 3,874
     - less the scan_en tree
   * - repair_design buffers (16 for slew or slew and capacitance)
     - 17
     - the same rules
   * - setup repair buffers (3_3_repair 1,877, 4_2_timing 1,578, 5_1_grt 11)
     - 3,466
     - less the scan_en tree, none on global routes
   * - rebuilt logic
     - 137
     - as before
   * - all
     - 12,788
     -

5,020 of these cells form the buffer tree of scan_en (3_1_place 2,051,
3_3_repair 1,421 and 4_2_timing 1,546, all for setup), which the flow's
SDC timed against clk_f at the scan ports' func budget. Sign-off holds
scan_en constant in both modes, so none of them serves a signed-off path
(DR-30).

The 759 hold buffers of 5_1_grt were added by the setup repair on global
routes, which pads hold in that view as well. Its clock estimate puts the
clk_f and clk_h trees 10 to 30 ps late against clk_q, so it padded the
crossings into clk_f that routing did not need.

Changes of the flow
~~~~~~~~~~~~~~~~~~~

Revision B's settings (``revb/settings.tcl``) and its flow SDC
(``constraints/revb/fcib_tx.sdc``) change twelve things against release
1.2. The trials of release 1.5 are named t1 to t19 and r23 is their run;
later trials are named with their run (r25's t4).

* scan_en is timed as the speed grade times it, with the shift budget of
  5,000 ps from the mean clk_f arrival within a 10,000 ps limit, so that no
  setup repair buffers a func-mode scan_en path. Its minimum delay stays
  0, so hold repair can still reach its SE paths, and sign-off's
  ``[[inserted]]`` table fails any hold buffer on a scan_en net (DR-33).
* The input registers of the ``fc_`` and ``dsc_`` ports (808 in t6) take
  SDFHx1 in SLVT, whose clock pin the tree stage gives 45 ps of insertion
  at SS and 30 ps at FF (``early_port_registers``), so that the tree
  clocks them ahead of the rest of clk_h and clk_q. At release 1.4's 30
  and 20 ps the ``fc_`` class kept 753 hold buffers (t3), at 45 and 30 ps
  it kept 429 (t6).
* Leaf clusters of the trees span up to 100 um (``clock_tree_options``).
  With the builder's own bound the trees took 489 buffers against 333
  (t11), where r13 had 286 tree buffers and 39 chain buffers, and the
  latest divided tree came at 346.5 ps on the estimate against 328.8 ps.
* The setup repair on global routes is left out (``grt_setup_repair``).
  It pads hold in that view as well, where the clock estimate puts the
  clk_f and clk_h trees 10 to 30 ps late against clk_q, and it added 759
  hold buffers in r13 and 1,509 in t1. Setup met there with 10 ps in hand
  in t1, and the repair on extracted wires after routing takes setup and
  hold.
* Hold is repaired once, on extracted wires after routing
  (``placement_hold_repair``). The timing and shift stages repair setup
  alone, because the routed balance below moves each tree by up to 22 ps
  against the placement estimate. t10 added 2,491 hold buffers against
  2,792 in t9, which repaired hold on the estimate first.
* After detailed routing the clk_f root chain loses one buffer at a time
  on extracted wires while the latest clk_f register is clocked later than
  345 ps at SS and the clk_f mean comes after both divided trees
  (``routed_insertion_target``, ``flow/tree_balance.tcl``). The tree stage
  aims the chain with the placement estimate, which puts clk_f about 13 ps
  early against routing: t3 came to 356.2 ps, and one buffer less on t3's
  routes gave 334.5 ps (t7). Where the clk_f mean then still comes more
  than 7 ps after both divided trees, a buffer of 14 ps goes ahead of the
  divider flops' clock, up to three (``divider_balance_step``). It delays
  clk_h and clk_q in func mode alone, because shift mode takes the
  bypass. In t12 one such buffer left means of clk_f 299.8, clk_h 307.0
  and clk_q 305.3 ps, and the hold buffers fell from 2,508 (t11) to
  2,242.
* The shift-mode bypass chain is aimed 7 ps, half a BUFx4 step, ahead of
  the dividers at FF (``bypass_lead``). The chain takes the count of
  buffers nearest its target in steps of about 13 ps, so this puts the
  bypass between level with the dividers and one step ahead, never after
  them. At 0 the chain came 10.5 ps after the dividers and the ``fc_``
  class took 833 hold buffers (r25's t2). At 22 ps (r24) it came 16.4 ps
  ahead, and the shift paths from clk_h and clk_q into clk_f and from the
  clk_q snapshots into the ring took 167, 57 and 46.
* dsc_clk is aimed 20 ps after the mean arrival of its registers at SS
  (``forwarded_clock_offset``). Aimed at the mean, it came 14 ps ahead of
  the ``dsc_`` input registers at FF, and the inputs into
  u_xqe.u_dsc_in.pin_word took 200 hold buffers in func mode (r24), 68
  with the offset (r25's t4).
* The setup repairs after placement and in the timing stage also buffer
  hold ends that miss on the estimate: 32 buffers on memory inputs under
  ideal clocks, whose hold the tree's memory lead meets, and 62 ends in
  the timing stage. These buffers come out after the timing stage's setup
  repair (``setup_repair_keeps_hold``), and the repair on extracted wires
  adds what it needs: 1,762 hold buffers in r25's t12 against 1,847 in t4.
* Before the repair on extracted wires, every scan register that launches
  a hold path short of the 9 ps margin takes the RVT twin of its cell,
  where each of its pins keeps at least 60 ps of setup slack at SS
  (``hold_launch_setup_slack``, ``flow/route.tcl``). The twin has the same
  footprint and pins, so the wires stay, and its clock to output is about
  7 ps (from LVT) to 11 ps (from SLVT) later at FF. At SS it costs 20 to
  33 ps of clock to output and about 11 ps of setup time, which the 60 ps
  covers. No register was kept back for setup in r26, where 1,112
  registers took the twin, and the hold buffers fell from 1,762 to 1,183
  on r25's trees. The RVT sequential library is read from the route stage
  on: read in every stage (r26's t16), it changed the timing-driven
  repairs of placement, and the trees built after them put clk_h 16 ps
  earlier.
* Scan chains are fanned out from the scan pins (``scan_chain_plan fan`` in
  ``flow/stitch.tcl``). Each chain starts on one of the 16 places nearest
  the scan pins, then takes its share of one tree at a time, going each
  time to the nearest place left, so that an SI hop stays short and within
  a tree. A lockup latch joins the parts where a chain passes from one tree
  to the next. ``make revb-scan-plan`` fails a chain whose first flop is
  more than 25 um from its scan_in pin.
* Once the tree stands, the flops between the two ends of each run of
  direct SI hops are reordered by clock leaf: those of one leaf together,
  and leaves in the order of their branches (``scan_reorder_after_tree``,
  ``flow/scan_reorder.tcl``). The ends, lockup latches and scan pins stay.
  Stitched before the tree, neighbours on a chain hang on leaves of
  distant branches, and t12 needed 394 scan SI hold buffers, t13 with the
  reorder 170.

The other trials were dropped:

.. list-table:: Trials dropped
   :header-rows: 1
   :widths: 8 40 52

   * - trial
     - change against the flow of its time
     - result
   * - t2
     - clk_f capture registers that only clk_h and clk_q registers feed
       are clocked ahead
     - 2,860 hold buffers, with 384 moved into the class within clk_f
       because u_stg.beat_data feeds the pipeline into
       u_stg.previous_data, and clk_f insertion of 373.9 ps at SS
   * - t4
     - divider flops and bypass muxes beside the clk_f pin, so that every
       tree starts there
     - divided trees 49 ps later (clk_q 389 ps on the estimate)
   * - t5
     - distance between tree buffers 50 um, cluster diameter 25 um or skew
       bound 45 ps, one in each of three runs
     - latest divided tree at 392, 341 and 340 ps on the estimate, none
       lower
   * - t8
     - placement without timing
     - trees much later (clk_h mean 383 to 390 ps), 6 chain buffers cut,
       58,093 cells
   * - t13
     - with the reorder, sizing down on routed wires with a margin of 50 ps
     - 22.08 mW against 22.09 mW without it (t15), and the repair after
       it added 53 hold buffers (Sizing floor), so the reorder was kept
       and the sizing dropped
   * - t14
     - shift bypass aimed 16 ps ahead of the divider
     - 2,020 hold buffers, with 156 more on crossings into clk_f in shift
       mode
   * - t16
     - leaf clusters up to 200 um
     - 22.10 mW, no change
   * - t17
     - early port registers in RVT instead of SLVT
     - 22.47 mW (clock 5.49 mW)
   * - t18
     - placement's own repair buffers (3,419 named rebuffer) taken out
       before repair
     - 2,507 hold buffers, 22.22 mW
   * - t19
     - nearest-neighbour order within a leaf in the reorder
     - 2,018 hold buffers, over the total of 2,000, and 22.01 mW

Repair rules
~~~~~~~~~~~~

Each repair rule of the flow keeps a bound with a reason (DR-30):

.. list-table::
   :header-rows: 1

   * - rule
     - bound in revision B
     - reason
   * - repair_design, slew and capacitance
     - the kit's Liberty limits
     - the cells' delays are characterised only within them, and 16 of the
       17 repair_design buffers of r13 were for slew or slew and
       capacitance
   * - repair_design, fanout
     - none
     - the slew and capacitance limits already bound a wide net, and a
       fanout limit would buffer nets that need it for neither
   * - repair_design, wire length
     - none
     - a long wire is bounded by its slew limit, which buffered r13's
       long wires with no length limit given
   * - setup repair
     - margin 0
     - sign-off's limit is 0, and the constraints already carry the setup
       uncertainty and the 5% derate
   * - hold repair
     - margin 9 ps
     - the difference between the flow's two-corner repair and sign-off's
       one corner at a time, derived in Hold margin

Hold buffers
~~~~~~~~~~~~

Revision B holds at most 2,000 hold buffers. ``make revb-hold-budget``
runs ``make hold-report`` against ``revb/hold_budget.csv`` and fails on any
class over its budget or on a total over 2,000. It passes on r26, where
every class is within its budget:

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class
     - r13
     - t3
     - t6
     - r23
     - r25
     - r26
     - budget
   * - ports ``fc_``
     - 1,015
     - 753
     - 429
     - 365
     - 311
     - 286
     - 380
   * - ports ``dsc_``
     - 225
     - 178
     - 148
     - 99
     - 65
     - 65
     - 110
   * - ports ``ring_``, ``ib_``, other
     - 46, 11, 9
     - 45, 4, 3
     - 73, 4, 2
     - 44, 8, 2
     - 37, 4, 2
     - 37, 4, 2
     - 50, 10, 10
   * - crossing clk_h to clk_f
     - 872
     - 826
     - 799
     - 426
     - 456
     - 283
     - 450
   * - crossing clk_q to clk_f
     - 737
     - 441
     - 430
     - 182
     - 161
     - 79
     - 200
   * - crossing clk_f to clk_q
     - 89
     - 186
     - 194
     - 217
     - 214
     - 180
     - 240
   * - crossing clk_f to clk_h
     - 1
     - 4
     - 4
     - 5
     - 5
     - 4
     - 10
   * - scan SI
     - 391
     - 466
     - 469
     - 170
     - 146
     - 61
     - 200
   * - within clk_f
     - 105
     - 109
     - 109
     - 119
     - 17
     - 4
     - 150
   * - within clk_h
     - 0
     - 98
     - 298
     - 309
     - 332
     - 174
     - 330
   * - within clk_q
     - 0
     - 1
     - 4
     - 1
     - 7
     - 0
     - 10
   * - within clk_ring, crossing clk_h to clk_q, crossing clk_q to clk_h
     - 5 in all
     - 0, 0, 2
     - 0, 0, 2
     - 0, 0, 1
     - 0, 1, 1
     - 0, 0, 1
     - 10, 10, 10
   * - memory inputs
     - 8
     - 4
     - 26
     - 28
     - 0
     - 0
     - 30
   * - ring
     - 4
     - 2
     - 1
     - 0
     - 3
     - 3
     - 10
   * - scan_en
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 3,518
     - 3,122
     - 2,992
     - 1,976
     - 1,762
     - 1,183
     - 2,000

t3 and t6 repair hold on the placement estimate and again on extracted
wires, with neither the routed balance nor the reorder, and t3 clocks the
port registers 30 ps ahead, t6 45 ps. r23 added its hold buffers at
3_3_repair (28, on memory inputs), 4_2_timing (43, the setup repair's own
hold fixes), 5_2_route (1,708) and 5_3_shift (197). r25 takes the setup
repairs' buffers out before routing and adds 1,613 at 5_2_route and 149 at
5_3_shift. r26 adds 997 at 5_2_route, after the RVT twins, and 186 at
5_3_shift.

Only the total of 2,000 comes from the architecture: it is what the goal
of 55,000 placed cells leaves after synthesis and the other added cells
(Cell count). The class budgets were set from
the classes that the trials measured, with an allowance: each lies a few
to about 30 buffers above r23's count, which t13 and t15 gave as well. They
add up to 2,220, so the total binds. The mechanism behind each class tells
which change moves it.

Ports. In shift mode the scan flop's hold arc on D stays active, and every
input is timed from the mean clk_f arrival at 0 ps. The ``fc_`` input
registers stand at the far end of the clk_h tree and the ``dsc_`` input
registers on the clk_q tree, so their clock comes after that reference,
and an input needs delay for the difference with the hold time,
uncertainty and margin. About 1,000 of r13's 1,015 ``fc_`` buffers are on
fc_data, and 223 of the 225 ``dsc_`` buffers on dsc_in_data into
u_xqe.u_dsc_in.pin_word (DR-34). Clocking these registers ahead takes the
difference back at its cause: 30 ps left 753 and 178 (t3), 45 ps 429 and
148 (t6). Repaired on extracted wires alone, 45 ps left 353 and 98 in t12
and 365 and 99 in r23, against budgets of 380 and 110. The routed balance
works against these classes, because it moves the mean clk_f arrival, and
with it the reference of every input. The other ports keep about r13's
counts.

Crossings into clk_f. The clk_h and clk_q trees part from the clk_f tree
at the divider flop, so the timer credits the common path only above it.
The 5% derate of each branch below it, about 300 ps at SS, stays as
pessimism on every crossing, and a register pair with little logic between
needs delay for it. In r13, 648 of the 1,609 crossing buffers were added
at 5_1_grt by the setup repair on global routes, and routing put clk_f
later than the tree stage aimed it. t6 still came to 799 and 430 with
clk_f at 353.9 ps. Revision B drops the repair on global routes, repairs
hold on extracted wires alone and balances the trees there, so that the
capture clock comes no later than the divided trees. The buffer ahead of
the dividers took the two classes from 555 and 342 (t11) to 450 and 187
(t12). r23 has 426 and 182, against budgets of 450 and 200. r25 has 456
and 161, with clk_f 6.5 ps ahead of clk_h and 0.9 ps ahead of clk_q at SS
after the routed balance: nearly every bit of u_stg.beat_data still needs
delay for the derate on both branches. In r26, on r25's trees, 445 of the
512 u_ing.ing_data registers launch in RVT, whose later clock to output
covers most of that derate, and the two classes take 283 and 79. The reverse
crossing, from clk_f into clk_q, gains what the crossings into clk_f lose
when the divided trees come later: 156 in t11, 217 in t12 and r23, with a
budget of 240.

Scan SI. A hop from one flop's Q to the next flop's SI has no logic, so
its hold rests on clock to output and wire against the skew between the
two flops. Hops between distant branches of a tree see the largest skew.
The fanned chains keep each hop within one tree, and the reorder by leaf
keeps most hops within one leaf: 394 buffers in t12, 170 in t13 and r23,
against a budget of 200.

Within clk_h. The registers clocked ahead launch earlier into the rest of
clk_h. u_ing.pin_data feeds u_ing.ing_data, so every bit of that pipeline
loses the lead: 98 buffers at 30 ps (t3), 298 at 45 ps (t6), 309 in
r23 and 332 in r25, against a budget of 330. In r26, 333 of the 512
u_ing.pin_data registers launch in RVT (192 of them were SLVT), 7 to 11 ps
later at FF, and the class takes 174.

Within clk_f. u_stg.beat_data feeds the pipeline into u_stg.previous_data,
which is why clocking capture registers ahead (t2) moved buffers here.
r23 has 119 and t12 had 142, against a budget of 150.

The memory inputs took 26 buffers in t6 and 28 in r23, all at 3_3_repair,
against a budget of 30. In r25 these come out before routing, and the
memory lead of the trees leaves the memory inputs none. The small classes have 10 each, and scan_en none,
which sign-off checks as well (DR-33).

clk_f insertion at SS stays at most 350 ps and is met by the tree's own
structure, with no lead of a whole tree that moves buffers from one class
to another (DR-29). On r23's extracted wires, before the routed balance,
the latest clk_f register was clocked at 338.4 ps at SS, within the 345 ps
target, so no chain buffer was cut. One buffer went ahead of the dividers,
which left means of clk_f 300.7, clk_h 307.6 and clk_q 305.9 ps at SS.
The signed-off insertion of each clock is in the record.

Cell count
~~~~~~~~~~

Revision B's count is bounded from three parts:

* 47,462 cells after synthesis, r13's. Release 1.2's patched RTL gives
  47,326 with the same script (r14's synthesis for equivalence).
* About 5,500 cells added besides hold buffers. With scan_en timed as shift
  mode does, the flow added 5,126 in r19 and 6,009 in r22, each confirmed
  against sign-off's placed_cells.
* At most 2,000 hold buffers.

That gives 47,462 + 5,500 + 2,000 = 54,962, so sign-off's placed_cells
goal, spares included, is at most 55,000. The trials kept came down to it
as follows:

.. list-table:: Hold buffers and placed cells of the trials kept
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - placed cells
   * - t3
     - no setup repair on global routes, port registers 30 ps ahead
     - 3,122
     - 55,487
   * - t6
     - port registers 45 ps ahead
     - 2,992
     - 55,445
   * - t9
     - clk_f root chain cut back to 345 ps on extracted wires
     - 2,792
     - 55,444
   * - t10
     - hold repaired on extracted wires alone
     - 2,491
     - 55,143
   * - t11
     - leaf clusters up to 100 um
     - 2,508
     - 55,001
   * - t12
     - a buffer ahead of the dividers
     - 2,242
     - 54,736
   * - t15
     - scan chains reordered by leaf
     - 1,976
     - 54,483
   * - r23
     - the settings of release 1.5, on 8 threads
     - 1,976
     - 54,483
   * - r25
     - bypass half a step ahead, dsc_clk 20 ps later, the setup repairs'
       hold buffers out before routing
     - 1,762
     - 54,474
   * - r26
     - scan registers of short hold paths in RVT before the routed repair
     - 1,183
     - 53,895

r23 gives the same result as t15. Its 54,483 placed cells leave 52,507
besides the hold buffers, within the bound's 52,962. r26's 53,895 leave
52,712. ``make
revb-added-cells`` gives every added cell of r23 by stage and cause against
sign-off's placed_cells (DR-30).

Sizing floor
~~~~~~~~~~~~

Every func register path keeps at least +50 ps of setup at SS after any
sizing for power, so that a metal change can put a spare gate into it
(DR-31). The figure comes from r14's change, timed again at SS on r14's
routed netlist and SPEF against r13's. The change put a spare AO21x1, used
as an AND, into own_push's path, 14.7 um from the cells that it joins. On
the path from u_xqe.sel_qp[3] to u_xqe.u_dsc_out.own_count[1] the arrival
grew from 1,530.0 ps in r13 to 1,597.0 ps in r14:

.. list-table:: Delay that r14's spare put into own_push's path, SS
   :header-rows: 1

   * - part
     - ps
   * - the spare (48.2) and the wires into and out of it (1.9, 2.1)
     - 52.2
   * - the base AO331x1 that drives the detour, 2.9 fF before, 4.8 fF after
     - 10.4
   * - the cells after the spare, whose input slew changed
     - 3.4
   * - the cells before the base driver
     - 1.1
   * - all
     - 67.0

The floor of 50 ps is about the spare and its wires at r14's distance
(52.2 ps). It does not cover a weak base driver or an island farther off,
up to 22.7 um (Spare cells), and own_push took 67.0 ps in all. The three
spare buffers that r14 added for hold (32.6, 34.0 and 38.8 ps at SS) stand
on the change's new paths, which kept +493.0 ps of setup at SS in r14's
sign-off, so a change's hold buffers cost the changed register paths
nothing.

Revision B's flow does not size cells down after closure. t13 sized down
on routed wires with a margin of 50 ps: it resized 2,725 cells, 2,076 of
them down, took the flow's worst setup from +103.6 to +57.1 ps, and its
repair added 53 hold buffers, while the cell power came to 22.08 mW against
22.09 mW without it (t15). The sizing was dropped, so the sizing part of
DR-31 stays open, and the floor holds for any later sizing. The record
gives the ten worst SS ends and the worst func register path at SS of r23.

Cell power
~~~~~~~~~~

The cell power on the workload at TT is held to at most 21.7 mW:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - r13, clock 4.81, sequential 11.67, combinational 5.49
     - 21.98
   * - about half of the hold buffers' share of the combinational power
     - -0.24
   * - sizing above the 50 ps floor
     - -0.15
   * - allowed for a rebuilt tree (r22's clock network drew 0.07 mW more
       than r13's)
     - +0.10
   * - goal
     - 21.7

The kit's cells leak little at TT (BUFx2 1.34 nW in LVT, 0.14 nW in RVT,
13.6 nW in SLVT), about 0.1 mW for the whole block, so the power taken back
is dynamic. The buffers on scan_en draw none, because scan_en is constant
in func mode, so the 5,020 cells of r13's scan_en tree return area and no
power. The hold buffers toggle with the data they delay. The memories'
power is release 1.2's, and sign-off adds it to each memory's power from
the kit's view for the IR drop.

Revision B misses the goal. t6 drew 22.25 mW (clock 5.24), t12 21.99 mW
(clock 5.07, sequential 11.68, combinational 5.24) and t15 22.09 mW, and
r23's figure, by part and by unit, is in the record. r23's tree still
draws about 0.23 mW more than r13's and its sequential part slightly more,
and the 0.15 mW of sizing that the goal counts is not reached. The goal
stands in ``signoff/pending`` with three attempts: sizing on routed wires
(t13), a smaller tree (t11 and t12, 333 tree buffers against 489) and
placement's repair buffers taken out before repair (t18). Leaf clusters up
to 200 um (t16) and RVT port registers (t17) drew no less (DR-32). r26,
with 579 hold buffers fewer than r25 and 1,112 scan registers in RVT, draws
21.926 mW (clock 5.100, sequential 11.657, combinational 5.169).

Targets
~~~~~~~

Revision B keeps the targets of release 1.2's base, tightens the cell
count and the cell power, and adds three of its own.

.. list-table:: Targets of revision B
   :header-rows: 1

   * - figure
     - target
     - against release 1.2
   * - setup, func and shift, SS, TT and FF
     - at least 0
     - unchanged
   * - hold, every corner, both modes
     - at least 0
     - unchanged
   * - skew in each domain and at the crossing registers
     - at most 80 ps
     - unchanged
   * - insertion at SS
     - at most 350 ps (clk_f), 420 ps (clk_h, clk_q)
     - unchanged
   * - clock slew at TT
     - at most 60 ps
     - unchanged
   * - SLVT share
     - at most 25% of the cells
     - unchanged
   * - IR drop, each rail, with the limits' 62 mW of memory power added to
       the views'
     - at most 3%
     - unchanged
   * - placed cells, spares in
     - at most 55,000
     - 61,792
   * - hold buffers
     - at most 2,000, each class within ``revb/hold_budget.csv``
     - new
   * - setup buffers on func-mode scan_en paths
     - none, and no hold buffer on scan_en
     - new
   * - func register paths at SS after sizing
     - at least +50 ps
     - new
   * - cell power on the workload at TT
     - at most 21.7 mW
     - 24.4 mW
   * - clk_f cycles a 2,048-byte frame
     - at most 66
     - unchanged
   * - credit return to beat
     - at most 5 cycles
     - unchanged
   * - DRC, LVS, routing
     - no violation
     - unchanged
   * - spares
     - about 1% of the cells, no logic more than about 25 um from an island
     - unchanged
   * - macros, outline, notch, pins and pin order
     - release 1.2's
     - unchanged
   * - function
     - release 1.2's patched RTL, QUIET at 0 and at 1
     - unchanged

The figures of revision B are in the README's table, under Status, which
names the run record of the committed layout.

Build
~~~~~

``make revb-tree`` builds revision B's copy of the sources in
``build/fcib_tx_revb/tree``: the eco/ patches and any patch of ``revb/``,
with ``revb/settings.tcl`` and ``constraints/revb/fcib_tx.sdc`` in its
design file. ``make revb-layout`` synthesises and lays it out in
``build/fcib_tx_revb``, and ``signoff run signoff/fcib_tx_revb.toml`` signs
it off against the locked ``signoff/fcib_tx_revb.limits.toml``. Sign-off's
func and shift modes read release 1.2's ``constraints/func.sdc`` and
``constraints/shift.sdc``, and its equivalence check covers the netlist
against the patched RTL. ``make signoff`` runs revision B with the other
four levels. Each change of a shared script is a setting whose default
keeps the flow of ``fcib_tx``, ``fcib_tx_eco1``, ``fcib_tx_fast`` and
``fcib_tx_wide``.
