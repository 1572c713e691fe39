r10: the three surviving mutants
================================

The mutant check of the r09 sign-off caught 28 of 30 mutants over all
modules and 19 of 20 in control logic. Three survived. This record follows
each of them to its effect at the ports. No bench run was added and the RTL,
the draw and ``design.json`` are unchanged, because none of the three
changes an output of fcib_tx in functional simulation. One of them is a real
fault that only the cells would show.

.. list-table::
   :header-rows: 1

   * - sign-off number (r09, r10)
     - place
     - change
     - result
   * - 5, 5
     - rtl/fcib_staging.sv:251
     - u_stg.queue_count[1] inverted at the register output
     - survives; equal at the ports in every run; proof undecided
   * - 20, 20
     - rtl/fcib_rf_64x64.sv:13
     - u_xqe.qps_re stuck at 1 at the ren_in pin of the register file
     - survives; equal at the ports in every run; proof undecided
   * - 93, 94
     - rtl/fcib_pktbld.sv:669
     - u_pkt.pdsc_last inverted at the register output
     - survives; caught by the RTL's own assertion descriptor_held, which
       sign-off's mutant check drops

Method
------

Each mutation was applied at the source to a copy of ``rtl/`` outside the
repository. The patches are kept in ``tests/cases/mutants/``. An inverted
register output is written as the register plus an inverter that every
reader sees, its own next-state logic included, as in sign-off's mutated
netlist. The bench was built in Verilator with sign-off's options and run
12 times on each copy (about 20 s to build with 4 jobs, 0.1 to 0.5 s a
run). A copy of the bench in the same scratch folder also wrote every output
of fcib_tx at each falling clk_f edge, and the ring outputs at each clk_ring
edge, to a file, so that the outputs of a mutant could be compared with
those of the unchanged RTL over each run.

.. list-table::
   :header-rows: 1

   * - copy
     - runs passed
     - port trace against the unchanged RTL
   * - unchanged RTL
     - 12 of 12
     - 
   * - mutant 5
     - 12 of 12
     - equal in all 12 runs (812 to 54,440 lines a run)
   * - mutant 20
     - 12 of 12
     - equal in all 12 runs
   * - mutant 93, assertions kept
     - 0 of 12
     - every run stops at 81 ns on descriptor_held
   * - mutant 93, assertions removed
     - 12 of 12
     - equal in all 12 runs

The equivalence checker was then run on each mutant against the unchanged
RTL (``make mutant-proof-NAME``, see ``tools/mutants.mk``), with registers
free and both designs compared from their reset on. Its output is in
``tools/mutant_proofs.txt``.

Mutant 5: queue_count[1] inverted
---------------------------------

The record count is written from its own inverted value, so in a cycle with
no push or pop bit 1 of the stored count flips, and the count that the
readers see is right only in every other clk_f cycle. Those are the cycles
with h_phase 0 (q_phase 0 or 2). Every change and every read of the count
falls in them: a record is pushed two cycles after a clk_h beat is taken,
a record is popped at q_change, frec_valid loads at q_change and stg_room at
h_change. The clk_f domain reset ends at q_phase 2, so the count reads 2 in
the first cycle after reset and 0 from the next on. The alignment holds
because the divider runs without a break from 16 cycles before the reset
ends.

One difference is left. While the reset is on and the divider still runs,
the count reads 2, queue_pop rises at each q_phase 0, and frec_page and
frec_bytes load the record in slot 0. frec_valid stays 0. The engine never
reads frec_bytes. It takes frec_page for a stored frame, whose record is
valid by then, and, for a failed frame, into op_slot, from where it reaches
only the address of the message-order RAM in a cycle in which that RAM is
not enabled. Sign-off sets aside a mutant whose only change is a RAM's pins
while idle, but its analysis did not finish on this design.

The equivalence checker confirmed the difference on staging with its reset
sequencer (``tests/cases/mutants/fcib_stg_proof.sv``): it found frec_bytes
apart 228 clk_f cycles after the start. With frec_page and frec_bytes
compared only while frec_valid is 1, it found no run in which the two
designs part, but it found no proof either within 600 s, also when
registers that no reset sets were left to be chosen after the reset. The
whole design was also undecided after 600 s. An undecided proof is no
proof, so mutant 5 stays weak.

Mutant 20: qps_re stuck at 1
----------------------------

With the enable stuck, the per-QP register file reads its word at qps_addr
in every clk_q cycle. The engine captures the read data at STEP_LINK of a
descriptor and at STEP_CAPTURE of a dispatch. qps_re is set at STEP_PICK for
a READ_DONE descriptor and for every dispatch, and both paths take exactly
one cycle from there to the read (a descriptor goes from STEP_PICK to
STEP_ACT and STEP_LINK, since act_stall applies to frames alone, and a
dispatch to STEP_READ and STEP_CAPTURE). qps_addr loads only at STEP_PICK, so
both designs capture the same word there. For other descriptors the RTL
captures the unknown output of a read that was not enabled, and the mutant
a stored word. That qps_word is never read: a QP_SETUP overwrites it at
STEP_APPLY, and every other reader follows a later capture. The change is
therefore an extra read whose data no output uses.

The proof on the engine alone, with the model of the register file as
logic, because the mutation sits on a macro pin, found no difference but
ended undecided, after 600 s with the default start state and after 587 s
with registers that no reset sets left to be chosen after the reset, so
mutant 20 stays weak as well.

Mutant 93: pdsc_last inverted
-----------------------------

As with mutant 5, the hold path reads the inverted value, so the stored bit
flips in every clk_f cycle in which it does not load. It loads only at the
end of a q_phase 0 cycle. Its readers (packet_first, skid_last and
in_descriptor in u_xqe.u_dsc_out) are clk_q registers. In simulation clk_q
follows clk_f by a delta cycle, so those registers take the values of the
q_phase 0 cycle, three flips after the load, where the bit reads right. In
the cells a clk_q register takes the value from before the clk_f edge, the
one of q_phase 3, which is inverted. On silicon the descriptor output would
then take each word's last flag inverted, so that its own descriptors could
be put between the words of a FRAME_OUT sequence and SEND_DONE would be
looked for in the wrong word. The equivalence flow's
reference writer warns of this race for every register on clk_h and clk_q.

The RTL's assertion descriptor_held states that pdsc_valid, pdsc_data and
pdsc_last hold over each clk_q edge, and it fails on the mutant in every run:

.. code-block:: text

   [81000] %Error: fcib_pktbld.sv:683: Assertion failed in fcib_tx_tb.dut.u_pkt.descriptor_held: 'assert' failed.

Sign-off reads the RTL without assertions and the bench sees only the ports,
where zero-delay simulation shows no difference, so no bench run can catch
this mutant. It is listed as a survivor with this cause. A simulation of
the routed netlist with delays would show it, which sign-off does not run.

A monitor of the transfer rule
------------------------------

A bench-side monitor was written to check the transfer rule on the clk_f
registers that the RTL's assertions name (u_pkt's pdsc_valid, pdsc_data,
pdsc_last and job_ready, u_stg's frame record, swr_ready and stg_room) and
to check queue_count against the record pushes and pops. Its inputs were
connected to the design's internal signals from the bench. Sign-off's design
check refuses a bench that reaches inside the design, and it failed on
exactly those connections:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 12 s
           fail bench/inside: 15 places where the bench reaches inside the design: tb/fcib_tx_tb.sv:344 dut.rst_f, ...

The same check passes 14 of 14 without the monitor. The monitor was
therefore not kept, and it was not run on the real RTL or on a mutant. The
phases and the registers it needs are not seen at the ports, so a bench
that keeps to sign-off's rules cannot check the transfer rule directly, and
mutants 5 and 93 stay survivors.

Sign-off on this branch
-----------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 244 s
         note: survivor 5 (all): rtl/fcib_staging.sv:251: u_stg.queue_count[1] inverted (Yosys's $dff, pin Q, bit 1 of 4)
         note: survivor 20 (all): rtl/fcib_rf_64x64.sv:13: u_xqe.qps_re stuck at 1 at pin ren_in of u_xqe.u_qps_ram.u_macro
         note: survivor 94 (control): rtl/fcib_pktbld.sv:669: u_pkt.pdsc_last inverted

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - bench
     - 12 runs pass
     - 12 runs pass, unchanged

Open
----

* All three stay weak: 5 and 20 rest on the port traces and the reasoning
  above, since neither proof was decided, and 93 is a fault that zero-delay
  simulation cannot show.
* Functional traffic in test mode was not tried. There every domain runs on
  clk_f and mutants 5 and 93 would change the outputs, but the interface
  specification defines no transfer in test mode.
* A proof of mutant 5 on staging and the engine together, with the
  message-order RAM as logic, was not run.
* A check of the transfer rule from the bench is refused by sign-off's
  design check, as described above.
