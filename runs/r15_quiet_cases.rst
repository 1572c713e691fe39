r15: QUIET's cases at a full queue, an engine reset, foreign ring traffic and the copy's boundary
=================================================================================================

Run r15 adds four cases to the patched bench's run ring_quiet
(``eco/quiet_bench.patch``), after the steps that r14 gave it, so the locked
ring stimulus stays its prefix. It then runs the patched bench on the
patched RTL at both speed grades' clk_f period, on release 1.1's RTL, and
draws mutants of the patched RTL. The RTL, ``rtl/``, ``tb/`` and
``tests/`` are unchanged, and the run count stays at 12.

The cases
---------

Each case is a function of ``tests/gen_cases.py`` in the patch, called at
the end of ``case_ring_quiet``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - case
     - stimulus
     - what the bench checks
   * - quiet_full_queue
     - dsc_out held, then two or three BAD_SEQ_CNT ERRORs, a drop (loud
       BAD_SEQ_CNT or quiet FC_ERR at QUIET 1) and a 256-byte data frame,
       with dsc_out released 600 clk_f cycles later
     - The WRITE of the data frame has left after two ERRORs and has not
       left after three, for the loud and the quiet drop alike. The loud
       drops show at the ports where the queue is full, so the quiet drop
       is held to them and not to a depth that the interface does not
       give. The quiet drop sends no ERROR and DROPS counts it.
   * - quiet_engine_reset
     - rst_n held with QUIET at 1 and ten FC_ERR frames offered at ``fc_``,
       then released, STATUS polled until bit 0 reads 0, and two more
       FC_ERR frames
     - fc_ready stays 0 while rst_n is held, QUIET still reads 1, and
       every frame whose last beat is taken after the poll read 0 is
       dropped without ERROR (at least two due).
   * - quiet_foreign
     - at QUIET 1 and again at QUIET 0, six groups of three ring words:
       a QUIET write for a node further on, a served one (hop 0 and 63),
       a read of 0x06 for another node, idle words that hold a QUIET write,
       and a SLID request whose data word reads as a QUIET write, each with
       the value that would flip QUIET
     - Each request leaves with its hop count one lower if done is 0 and
       is otherwise unchanged, idle words stay idle, STATUS bit 0 reads 0
       after each group, QUIET keeps its value, and an FC_ERR frame is
       still judged by it.
   * - quiet_boundary
     - 24 one-beat FC_ERR frames paced slightly slower than the engine
       drops them, a QUIET write 100 clk_f cycles in, STATUS polled until
       bit 0 reads 0 and two more frames, once from 0 to 1 and once back
     - Every frame whose last beat is taken at or after the clk_ring edge
       at which STATUS read 0 takes the new value. Frames taken before
       that may take either, frame by frame (at least two judged).

The bench gains three script steps for them. The FC MAC model stamps the
fc_clk edge that takes each frame's last beat, and the ring master stamps
the clk_ring edge at which the node reads or writes for each request.
OP_RING_INJECT sends three words of other nodes and checks each at
ring_out. OP_COPY_WATCH polls STATUS back to back and keeps the edges of
the last read of bit 0 = 1 and the first of 0. OP_JUDGE walks the optional
ERRORs of a range of frames (the descriptor table now names each one's
frame in bits 63:52) and fails a frame taken at or after the 0-read that
went the wrong way, an ERROR still unresolved, a frame never taken, and a
range with fewer judged frames than the script asks for.

The judgement of quiet_boundary replaces the loose rule of r14's loop,
which let every frame released before the QUIET write take either value
even when its last beat fell after the copy had completed. The frames are
paced so that each meets an empty frame queue and is dropped soon after
its last beat, since a queue full of records hides a late change behind
its own latency.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL, clk_f
     - result
   * - ``signoff run signoff/fcib_tx_eco1.toml --only design,bench
       --out build/signoff/h1-bench -j 3``
     - patched, 0.941176 ns
     - design 14 of 14, bench 16 of 16, the 12 runs in 4.8 s together
       (ring_quiet 1.1 s, 35 us simulated)
   * - same bench, design.json copy with clk_f 0.855615 ns
       (``build/signoff/h1-bench-fast``)
     - patched, 0.855615 ns
     - ring_quiet passes, reset_timing fails (below), 15 of 16
   * - same bench, design.json copy naming ``rtl/``
       (``build/signoff/h1-bench-r11``)
     - release 1.1, 0.941176 ns
     - ring_quiet fails at 8,323.7 ns on the first QUIET read, as in r14,
       and stops at 30 errors before the new cases. The other 11 pass.

Lines of ring_quiet on the patched RTL at 0.941176 ns (at 0.855615 ns the
counts are the same):

.. code-block:: text

   frames 232 to 244 against QUIET 1: 10 taken after STATUS read 0 and judged, 2 taken before (0 sent ERROR)
   frames 249 to 275 against QUIET 1: 21 taken after STATUS read 0 and judged, 5 taken before (3 sent ERROR)
   frames 276 to 302 against QUIET 0: 21 taken after STATUS read 0 and judged, 5 taken before (2 sent ERROR)
   BENCH PASS

Because the full run on release 1.1 stops before the new cases, each case
was also run alone after a bring-up with QUIET at 1, from a scratch tree
outside the repository, on the patched RTL, on ``rtl/`` and on scratch
copies of the patched RTL with one change each, at both periods
(``runs/r15/isolated_runs.txt``).

.. list-table::
   :header-rows: 1

   * - case
     - patched RTL
     - release 1.1
     - bad copy of the patched RTL
   * - quiet_full_queue
     - pass
     - fail, the quiet drop sends an ERROR
     - quiet drop that skips the wait for room: fail, "stream 0 has 4
       packets, expected 3"
   * - quiet_engine_reset
     - pass
     - fail, "frame 2 ... sent its ERROR after QUIET 1 was copied"
     - 
   * - quiet_foreign
     - pass
     - fail, only because QUIET reads 0 (release 1.1 never serves these
       words either)
     - hop count ignored by the node, or done ignored: fail (both on the
       STATUS read after a group and on QUIET)
   * - quiet_boundary
     - pass
     - fail, 22 lines such as "frame 4, last beat at 544.005 ns, sent its
       ERROR after QUIET 1 was copied"
     - the engine reading its copy 40 clk_q cycles late: fail, "frame 32,
       last beat at 1491.657 ns, sent no ERROR after QUIET 0 was copied
       (1478.701 ns)"

The same results came at both periods. With the late copy at 20, 30 and
40 clk_q cycles, r14's bench and this one gave the same verdicts (both pass
at 20 and fail at 30 and 40), so no bad copy here shows the tighter rule
catching what r14's missed.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - all (of 30)
     - control (of 20)
     - survivors
   * - r14, default seed
     - 28
     - 20
     - u_stg.queue_count[1], u_xqe.qps_re
   * - r15, default seed (``build/signoff/h1-mutants``)
     - 28
     - 20
     - the same two
   * - r15, seed 2 (``build/signoff/h1-mutants-seed2``)
     - 27
     - 18
     - u_stg ram_we of bank 1 column 0 stuck at 1, u_xqe.u_qps_ram's wclk
       inverted, a constant bit of u_xqe.job_qp_next, bit 11 of
       u_xqe.ctx_expected_new, bit 2 of u_stg.reserve

No draw left a survivor in QUIET's logic. Seed 2 drew two mutants in it
(QUIET's read decode and QUIET stuck at 1), which the runs testmode and
errors caught. The survivors of seed 2 lie outside the change and were not
followed further.

Not checked, and weaknesses
---------------------------

The interface says that frames dropped between the engine leaving reset
and "the end of that copy" send their ERROR. fc_ready opens only when the
same copy brings CONTROL.enable, so a frame can be dropped there only if
"the end" is the completion (STATUS bit 0 at 0) and not the load. The
drop is not seen at the ports, so quiet_engine_reset leaves the frames
taken before the 0-read to either value. A scratch probe into the RTL
(not part of the bench) placed the first drop after the reset about 2 ns
after config_request fell at 0.941176 ns, and about 1.5 ns before it at
0.855615 ns, with no ERROR sent. Read with "the end" as the completion,
that drop breaks the sentence at the faster grade. The sentence should
name the load or the completion, and the case can then be tightened.

Frames whose last beat falls between the last read of STATUS bit 0 = 1
and the first read of 0 (30 ns at clk_ring's 100 MHz) cannot be placed
against the completion at the ports and are accepted either way.

quiet_full_queue rests on the output register and two own entries, which
the interface does not give. The loud drops check that fill at the ports,
and a change of depth fails them too. The spacing of the other
descriptors with QUIET at 0 and at 1 is not compared.

The STATUS read after each foreign group catches a copy that a wrong
write started only while that copy is still open, which depends on the
ratio of clk_ring to clk_f. The outcome that it checks does not, nor do
the ring_out words or QUIET's value. The pacing of quiet_boundary scales
with clk_f on both sides, so it holds at either grade.

At clk_f 0.855615 ns the locked run reset_timing fails with "no descriptor
taken at the first dsc_in_ready after the reset" at 14,921.8 ns. r14's
bench binary fails it the same way at that period and passes it at
0.941176 ns, so it does not come from these cases.

Gate-level runs, coverage and the other sign-off checks were not run.
