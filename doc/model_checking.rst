fcib_tx model checking
======================

The exchange and QP engine (u_xqe) keeps a message queue for every QP. It
reserves each message's PSNs when the message leaves the head of its queue,
applies QP set-ups in queue order, holds READ requests at the QP's READ
depth, and must accept every READ_DONE and SEND on dsc_in without waiting.
These ordering and PSN rules were model-checked before the RTL was written,
with two Murphi models in ``model/murphi``. The message model checks the
rules of "fcib_tx interface" (sections Queue pairs and Exchanges) one
message at a time. The sequencer model runs the same rules clk_q cycle by
clk_q cycle through the slot memory, the per-QP table and the context
memory of "fcib_tx plan" (section Exchange and QP engine).

Both models found faults in the first version of the rules. Each fault led
to a rule change, held in the models as a switch that is now on, and with
all four changes both models pass. The specification and the engine follow
the changed rules: a READ waits while its QP's open READs are at least the
depth, the first set-up clears the open READ count, a set-up waits as a flag
on the tail slot and in a pool of four rather than in a slot of its own, and
the command processor reuses an exchange only when none of its messages is
queued.

Running the models
------------------

The models are checked by rumur (Debian package ``rumur``), whose C output
is compiled with ``gcc -O2 -mcx16``. The verifier runs on 2 threads with
deadlock detection on states that have no successor. Build output goes to
``build/model``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make model``
     - both models with the rules as adopted. It fails if either model
       reports an error or runs past ``TIME_LIMIT`` (300 s)
   * - ``make -C model/murphi model FIXES="..."``
     - turns on switches that are off in a copy of the models; an unknown
       switch name fails. Setting a switch to false in the source shows its
       counterexample again

Each run prints one line a model. A failing run also prints the first line of
the error, and the full trace is in ``build/model/NAME.log``.

Message model
-------------

``xqe_messages.m`` treats each arrival and each dispatch as one atomic step.
Its events are the ones that can meet on a QP's queue: FCP_DATA frames of a
data-from-FC exchange, FCP_XFER_RDY frames that become READ requests, frames
that are dropped (their pages go to the packet builder to be freed),
QP_SETUP (first and changing), EXCH_SETUP, EXCH_CLOSE, SEND, READ_DONE,
dispatch and the packet builder finishing a job (which frees pages and sends
SEND_DONE). A message that the state does not expect is an error, and so is a
descriptor that would have to wait for a slot.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - QPs
     - 2
     - 64 (up to 128)
   * - exchanges
     - 2
     - 256
   * - message slots, of them for SENDs
     - 4, 1
     - 256, 8
   * - ingress pages
     - 3
     - 120
   * - SEND credits
     - 1
     - 8
   * - QP settings
     - 2: MTU of 1 unit with READ depth 1, MTU of 2 units with depth 2
     - MTU codes 1 to 5, depth 1 to 8
   * - message length
     - data frame of one page and two MTU units, READ burst of two units
     - up to 2,112 bytes a frame
   * - packet jobs in flight
     - 1
     - builder queue
   * - PSN
     - modulo 2
     - modulo 2^24

Checked properties:

- per QP, every message starts at the PSN after the last packet of the
  previous one (the responder's expected PSN is kept apart from the engine's)
- messages leave in arrival order, checked against a second record of each
  queue, so a SEND leaves after every WRITE queued before it on its QP
- every message leaves with the attributes of the last set-up that arrived
  before it, and with none that arrived after it
- a READ request leaves only while the QP has fewer open READs than its depth
- every ingress page is free, in a queued message or in a job, exactly once,
  and every taken slot is in exactly one queue, linked in order
- SEND credits are conserved, and the engine's open READ count equals the
  command processor's count of READs without READ_DONE
- from every state the queues and the builder can drain (liveness), and no
  state is without a successor

Sequencer model
---------------

``xqe_sequencer.m`` runs one operation at a time, as the plan states, with no
bypass. Each clk_q cycle of an operation is one step. Read data appears in
the cycle after the read is issued. fakeram7_256x34 (slot memory) and the
context macros take one access a cycle, and the per-QP table
(fakeregfile_64x64) takes one read and one masked write. Arrivals are taken
when an operation starts, so the dsc_in and frame queues are not modelled.
The schedules below are the ones the model checks.

.. list-table:: Operation schedules (clk_q cycles)
   :header-rows: 1
   :widths: 14 8 26 20 16 16

   * - operation
     - cycle
     - slot memory
     - per-QP table
     - context
     - flops
   * - frame
     - 0
     -
     -
     - read row
     -
   * -
     - 1
     - read free-list head, if no slot is unused since reset
     -
     -
     - slot chosen, or the end of an XFER_BUSY frame
   * -
     - 2
     - read tail, if the queue is not empty
     -
     -
     - free-list head
   * -
     - 3
     - write tail with next = new slot
     -
     - write row (XFER_RDY fields, READ-queued)
     -
   * -
     - 4
     - write new slot
     -
     -
     - head, tail, count, head-is-READ
   * - SEND, set-up marker
     - 0 to 3
     - as frame cycles 1 to 4
     -
     -
     -
   * - dispatch
     - 0
     - read head slot
     - read QP entry
     -
     -
   * -
     - 1
     -
     -
     - read row (WRITE, READ)
     -
   * -
     - 2
     - read next slot, if one is left
     - write PSN + packets, open READs
     - write READ-queued = 0 (READ)
     - head, count, at-depth, and the packet job
   * -
     - 3
     - write freed slot, next = free-list head
     -
     -
     - free-list head, head-is-READ, pending set-up applied
   * - READ_DONE
     - 0, 1
     -
     - read, then write open READs - 1
     -
     - at-depth
   * - first QP_SETUP, EXCH_SETUP, EXCH_CLOSE
     - 0
     -
     - write start PSN (first QP_SETUP)
     - write row (EXCH_SETUP)
     - valid bits, attributes

A frame takes 5 cycles and its dispatch 4, against the 16.5 clk_q cycles of a
2,048-byte frame at 4,096 MTU.

Sizes are those of the message model, except 3 slots (1 for SENDs), READ
bursts of one or two MTU units, and data frames of two units. Pages are not
modelled here.

Checked properties:

- no cycle makes two accesses to a single-port memory
- every read of a slot, a QP entry or a context row returns the value that
  the rules give at the start of the operation, so no operation reads a value
  that another has yet to write
- the head-is-READ and at-depth flops agree with the slot memory and the
  per-QP table whenever the sequencer is idle
- between operations, every queue in the slot memory is the queue the rules
  define, every slot is free, unused since reset or queued, exactly once, and
  every valid context equals the latest one written
- PSN contiguity, READ depth and order as in the message model, and the
  liveness property with the sequencer idle and every queue empty

Decisions in the models
-----------------------

The rules leave these points open. The models take the choices below, and
the RTL is expected to follow them or to be checked again.

- The slot free list is linked through the next field of the slot memory,
  with head and count in flops. Slots not used since reset are handed out
  first from a counter, so reset needs no walk of the memory.
- Appending to a non-empty queue reads the tail slot and writes it back with
  the new next field, because fakeram7_256x34 has no write mask.
- Round robin needs two flops a QP, head-is-READ and at-depth. Dispatch reads
  the new head slot to refresh head-is-READ, and every operation that changes
  the open READ count or the depth recomputes at-depth.
- Writing one QP's half of a per-QP table word uses the write mask, so the
  other QP's half is never read.
- The eight SEND slots are a count, not fixed slots. A frame or set-up marker
  may take a slot while fewer than 248 slots hold other messages, and a SEND
  may take any free slot.
- A set-up marker takes one of the 248 slots that are not kept for SENDs.
- A message reads VA, R_Key and base relative offset from its exchange
  context when it leaves, since the slot holds only the exchange number.
- Dispatch may choose any QP whose head can leave. This includes every
  round-robin order, so safety results hold for round robin, but no fairness
  is checked.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - switch
     - first rule
     - counterexample
     - rule adopted
   * - FIX_READ_DEPTH
     - a READ request cannot leave while the QP has as many open READs as its
       READ depth
     - QP at depth 2 with two open READs. A QP_SETUP to depth 1 takes effect,
       and the next READ request leaves, since 2 is not equal to 1. Three
       READs are then open at depth 1
     - a READ request waits while the open READ count is at least the depth
   * - FIX_FIRST_SETUP
     - the first QP_SETUP makes the QP valid with its attributes and next PSN
     - the open READ count (bits 31:24 of the QP entry) is never written, so
       the first READ request reads an unknown count. After a reset a stale
       count can hold the QP's READs for good
     - the first QP_SETUP also writes an open READ count of 0
   * - FIX_SETUP_SLOT
     - a QP_SETUP of a valid QP takes a place at the tail of its queue, and no
       descriptor ever waits for a slot
     - QP 1 holds a SEND and a set-up marker, two data frames of QP 0 take the
       last two non-SEND slots, and a QP_SETUP for QP 0 finds no slot. In the
       design this needs 248 queued messages, which XFER_RDYs on many
       exchanges behind a READ held at depth can reach
     - the set-up takes no slot. The pending set-up register stores the tail
       slot at arrival and takes effect when that slot leaves, or at once if
       the queue is empty (9 bits a QP). Keeping NUM_QP more slots for
       markers is the other way
   * - FIX_EXCHANGE_REUSE
     - a set-up of a valid exchange replaces it, and a frame of the old
       set-up that is already queued keeps its values
     - FCP_DATA of exchange 0 is queued, then EXCH_SETUP of exchange 0 again.
       The WRITE would leave with the new VA and R_Key, since only the
       context holds them. After EXCH_CLOSE it would find no context
     - the command processor closes or sets up an exchange again only when
       none of its messages is queued, which the SEND_DONE of the response
       queued behind its last frame, or the READ_DONE of its last READ,
       shows. A WRITE or READ whose exchange is not valid at the head is
       dropped with UNKNOWN_EXCH and its pages are freed

The models hold the proposed READ depth, first set-up and set-up slot rules
as engine behaviour, and the exchange rule as a limit on the command
processor. The drop of a message whose exchange is closed is not modelled.

.. list-table:: Runs (2 threads)
   :header-rows: 1

   * - model
     - switches
     - states
     - result
   * - xqe_messages
     - all four
     - 888,242
     - no error, 147 to 171 s
   * - xqe_sequencer
     - all four
     - 3,948,197
     - no error, 94 to 108 s
   * - xqe_messages
     - all but FIX_READ_DEPTH
     - 94,312
     - READ request beyond the READ depth
   * - xqe_messages
     - all but FIX_FIRST_SETUP
     - 69
     - read of an undefined open READ count
   * - xqe_messages
     - all but FIX_SETUP_SLOT
     - 2,722
     - QP_SETUP finds no message slot
   * - xqe_messages
     - all but FIX_EXCHANGE_REUSE
     - 69
     - EXCH_SETUP replaces a context that a queued message needs
   * - xqe_sequencer
     - all but one, each in turn
     - 31 to 515,828
     - the same four errors

With the rules as written, ``make model`` stops each model at its first
error (EXCH_SETUP for the message model, the undefined open READ count for
the sequencer model).

The checks were also seen to fail on seeded faults in copies of the
sequencer model: a head-is-READ flop left stale, the tail link written into
the new slot, a PSN that does not advance and a dropped XFER_RDY that
overwrites the burst length each break an idle-state invariant, moving the
tail write or the tail read into a cycle that already uses the slot memory
breaks the port check, and an at-depth flop that never clears is reported as
a deadlock. In the message model, run with one exchange, removing READ_DONE
breaks the liveness property.

Test cases
----------

Each counterexample is a testbench case. The expected outcome is the one
under the proposed rule.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - stimulus
     - expected
   * - READ depth lowered
     - QP at READ depth 2, two XFER_RDYs on one exchange each give a READ
       request with no READ_DONE, a QP_SETUP to depth 1, then a third
       XFER_RDY
     - the third READ request leaves only after two READ_DONEs, and PSNs
       stay contiguous
   * - first set-up after reset
     - two READs open at depth 2, rst_n, QP_SETUP of the same QP, XFER_RDY
     - the READ request leaves without any READ_DONE
   * - set-up with full slots
     - one READ open at depth 1 on QP 0, then 248 XFER_RDYs on 248 exchanges
       of QP 0, then QP_SETUP of QP 1, a SEND and a READ_DONE on dsc_in
     - dsc_in_ready stays 1, SETUP_DONE for QP 1 comes in queue order, and
       all 248 READ requests leave in order as READ_DONEs arrive
   * - set-up between messages
     - QP at 4,096 MTU, two data frames queued behind a READ held at depth, a
       QP_SETUP to 256 MTU, one more data frame, then READ_DONE
     - the first two frames use 4,096 MTU and the third 256 MTU, with
       contiguous PSNs
   * - exchange closed while queued
     - a data frame of exchange 5 queued behind a READ held at depth,
       EXCH_CLOSE of exchange 5, READ_DONE
     - ERROR UNKNOWN_EXCH for the frame, no packet, and its pages free again

What the models leave out
-------------------------

- Reset in mid-traffic. Reset returns the engine to the start state, in
  which every memory field is undefined, so a read behind a clear valid bit
  is already an error. A READ_DONE that the command processor sends after a
  reset for a READ sent before it is not modelled. It must not be sent, or
  it lowers the count of a QP that was set up again.
- SEQ_CNT and length checks, FC errors other than as a dropped frame,
  FRAME_OUT copies, dsc_out backpressure, egress credits and the builder's
  own timing.
- SETUP_BUSY, XFER_BUSY (in the message model), NO_CREDIT and BAD_DESC, which
  change no state. The sequencer model does run XFER_BUSY.
- SEND pages, which belong to their credit, and the frame table, which the
  models hold in the slot entry.
- Fairness of the round robin, and sizes beyond those above.
