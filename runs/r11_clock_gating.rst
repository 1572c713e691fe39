r11: clock gating, release 1.1 candidate
=========================================

Run r11 is the layout of commit e0c8495: the RTL with the clock gates of
release 1.1 (206 gate groups, 425 slices, 10,289 bits), the flow that
re-cuts each group by location, sizes the gates, gives them an insertion
delay in the tree stage and repairs hold without padding, and the outline of
249.534 by 239.76 um. It was built with 8 threads in a clean clone. Two clean clones of trial
t5 built the same 6_final.def, so the flow repeats at 8 threads. The whole sign-off with
``--record`` ended in SIGNOFF FAIL: 28 checks passed, and clocks failed on
the clock slew of 20 flops (``runs/r11/signoff.txt``). Release 1.1 is
therefore not signed off.

Before and after
----------------

.. list-table:: r10 (release 1.0) and r11, sign-off and make measure figures
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - standard-cell power on the workload, TT (clock + sequential + combinational)
     - 32.5 mW (6.6 + 18.8 + 7.1)
     - 22.4 mW (5.1 + 11.7 + 5.5)
   * - memories, leakage, whole block
     - 116.5, 2.9, 149.0 mW
     - 116.5, 2.9, 138.9 mW
   * - cells after synthesis, placed, routed
     - 60,301, 68,658, 75,167
     - 47,462, 53,870, 57,099
   * - cell area, routed
     - 11,259 um2
     - 9,739 um2
   * - hold buffers, routed
     - 6,305 (8.4%), about 2,600 of them from global routing
     - 2,918 (5.1%), 807 from global routing's setup repair
   * - outline, die area
     - 252.99 by 248.4 um, 62,843 um2
     - 249.534 by 239.76 um, 59,828 um2
   * - notch
     - 113.832 by 99.36 um
     - 113.832 by 99.36 um, ib_ pins in place
   * - utilisation of the L
     - 53.0%
     - 53.0%
   * - setup, func SS / TT / FF
     - +80.4 / +196.6 / +234.8 ps
     - +46.0 / +210.3 / +243.3 ps
   * - hold, func SS / TT / FF
     - +26.8 / +17.1 / +9.2 ps
     - +12.9 / +10.6 / +7.6 ps
   * - hold, shift SS / TT / FF
     - +20.5 / +12.1 / +8.3 ps
     - +20.5 / +11.9 / +6.2 ps
   * - insertion at SS, clk_f / clk_h / clk_q
     - 335 / 335 / 333 ps
     - 335 / 341 / 339 ps
   * - skew at SS, clk_f / clk_h / clk_q, crossing registers
     - 29 / 20 / 15, 29 ps
     - 30 / 11 / 19, 37 ps
   * - memory clock lead at SS
     - 58 to 68 ps
     - 64 to 84 ps
   * - worst clock slew at TT
     - within the limit (clocks passed)
     - 72.8 ps at 20 flops (limit 60): FAIL
   * - static IR drop, VDD / VSS
     - 2.62% / 1.85%
     - 2.27% / 2.15%
   * - SLVT share
     - 0.72%
     - 1.50%

The power goal (at most 24.4 mW) and the die-area goal pass, and so does
every other check of the run but clocks. Placed cells fell by 21.5%,
against a target of 10%.

Trials
------

Each trial ran from a clean build folder at 8 threads. Sign-off figures are
from ``--only slack,electrical,power,clocks`` or ``--only slack,electrical``
except where the whole run is named.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - t1, e55ef54
     - the gates, the re-cut by location, sizes by flop count and the gates'
       insertion delay; outline 247.914 by 241.92 um; hold margin 6 ps
     - cell power 22.2 mW; setup SS +101.6 ps; hold FF func +6.1, shift
       +2.9 ps; 60,554 routed cells, 4,852 hold buffers, 2,574 of them from
       global routing
   * - t2
     - global routing repairs setup only (branch of the hold study on r10)
     - the same 4,852 buffers, now added by the repair on extracted wires
       (2,478); 41 ends were under the margin when it started
   * - t3
     - hold repair keeps nothing in hand at ends that meet the margin
     - 1,994 hold buffers; sign-off hold FF func +4.8, shift +1.4 ps, so
       the flow is up to 6.5 ps optimistic below 20 ps of flow slack; the
       margin became 9 ps (plan, Hold margin)
   * - t4
     - margin 9 ps on the outline of t1
     - the LEF check against release 1.0 moved 205 of 269 ib_ pins by 16
       to 32 nm: the die shrank by no whole period of the pin tracks
   * - t5, b673d99
     - outline 249.534 by 239.76 um
     - whole sign-off: 28 passed, rtl failed (see below); cell power
       22.0 mW; setup SS +51.1 ps; hold +5.7 ps
   * - r11, e0c8495
     - packed arrays for the gated rows
     - whole sign-off: 28 passed, clocks failed

Failures and their causes
-------------------------

t5's rtl check could not read the RTL: the reader took every unpacked array
whose rows have gates of their own (27 of them, such as u_xqe.queue_tail
and the header record rows of u_ing) for a memory with one write port a
clock, and could not map it to registers. The arrays became packed, which
changed no function (the port comparison with release 1.0 passes) and
only the netlist's register names, so r11 had to be laid out again.

r11's clocks check failed on clock slew at TT: 72.8 ps against 60 ps at the
20 flops behind u_stg.u_reader.u_cg_request, an ICGx4. The group is one
slice of 20 flops whose flops lie far apart, and the flow sizes a gate by
its flop count alone (21 flops an ICGx4), assuming 0.75 fF of pin and wire a
flop. t5, with the same flow, passed clocks. The fix is to size each gate
by its estimated load, pins and wire, after the re-cut, or to raise a gate
whose output slew after the tree is over the target. It was not made: the
layout, the whole sign-off and the release run that it needs would not end
within the session.

make views-check failed on r11 and t5. The models of both are pessimistic by
up to 2.4 ps on the outputs' latest clock to output and on the forwarded
clocks, and the shift-mode ``fc_`` inputs' latest arrival allowed is 2.1 ps
optimistic at FF, against a tolerance of 2 ps (r10: within 1.6 ps). The
clk_f pin's capacitance in the model grew from 7.2 to 11.2 fF, since the
pin now drives the delay buffers ahead of the clk_f root and the bypass. The
cause was not found, and the tolerance was left as it is.

Equivalence and simulation on the gated design: the project's equivalence
check passed on the stitched database (EQUIVALENT), once its copies hang
each gated flop on its gate of synthesis again (flow/stitch.tcl moves flops
between the slices of a group), and on t5's routed netlist. Sign-off's
equiv and gatesim passed on r11. The port comparison of the release 1.0 RTL
and the new RTL passes in all 12 bench runs and the 4 runs of the own
benches, and fails on a planted change of one bit or one load condition.
The own bench of DR-15 passes, and fails with the reset in the snapshot's
enable, as the 12 locked runs do not. Mutants: 28 of 30 and 20 of 20, with
the new survivor in the gate enables of u_ing killed by the own bench
fcib_xfer_fields_tb; the two survivors of release 1.0 remain.

Not run on r11: ``make signoff`` as one command from a clean clone (t5's ran
and failed on rtl and views-check), the release run, and the own routed
netlist checks (they passed on t5's layout).
