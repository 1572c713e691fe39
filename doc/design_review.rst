Design review
=============

The plan was read against the requirements by reviews that had no part in
writing it, each working concrete cases through it. Every finding below was
accepted and the plan changed. The second table holds the cases of a later
reading of the plan. The state column names the bench run or flow run that
covers the finding and whether it has passed on the current design; the
bench runs are those of ``tb/fcib_tx_tb.sv`` (``+test=NAME``).

.. list-table:: First review
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - DR-1
     - A 2,048-byte frame at 4,096 MTU is a packet of 33 credits; egress
       waited for all 33, the link layer's buffer holds far fewer, so it hung,
       and a credit released no beat for about 64 cycles.
     - high
     - One 64-byte block leaves per credit, one compare stage, and the
       builder runs ahead into a head buffer: 3 cycles from credit to beat.
     - workload (FIGURE credit_to_beat_cycles 3, no block without a
       credit): passes
   * - DR-2
     - FCP_XFER_RDY offset and length went to staging, out of reach of the
       engine; READs were built from offset 0 with no length, and each
       XFER_RDY leaked a page.
     - high
     - u_ing copies payload bytes 0 to 7 into the header record; XFER_RDY
       takes no page; every frame that no packet reads is freed.
     - xfer (two bursts, then 200 XFER_RDY and data at full rate): passes
   * - DR-3
     - The FC MAC and the command processor could not tell which clk_f edge
       starts clk_h or clk_q (941 ps of error against a 750 ps budget), and
       the divider had no reset.
     - high
     - fc_clk and dsc_clk forward the divided clocks; the divider is reset
       synchronously and both clocks rise on one clk_f edge.
     - four-state reset simulation (``make xcheck``, ``make xcheck-final``):
       passes; port timing against the forwarded clocks in the whole
       sign-off (r10): passes
   * - DR-4
     - After four RDMA WRITEs the SRP response must follow as a SEND with the
       next PSN on the same QP; nothing could send it.
     - high
     - SEND descriptor with the IU in a staging page, queued behind the QP's
       WRITEs; status frames copied to dsc_out.
     - send: passes
   * - DR-5
     - At 256 MTU a packet leaves every 8.6 ns and a ring handshake takes 45
       to 65 ns, so most packet-out events were lost.
     - medium
     - Counters count in their event's domain; the ring reads snapshots.
     - ring (counters after a 256 MTU burst): passes
   * - DR-6
     - With one bank per cycle and a 4-beat write buffer, the writer met the
       reader's bank and overflowed within one frame at 256 MTU.
     - high
     - Bank pairs time-slotted: writer and reader own opposite pairs and swap
       every cycle, 512 bits an access.
     - mtu (256, 512 and 1,024 sustained, payload compared): passes
   * - DR-7
     - Context and next PSN survive reset in memories, so an exchange resumed
       after reset with stale VA and R_Key.
     - high
     - Valid bits in flops, cleared by reset; memory fields read only behind
       them; memory models start at X.
     - resets (mid-exchange reset gives UNKNOWN_EXCH and no packet): passes
   * - DR-8
     - With the divider in reset the divided clocks stop, so their flops
       keep stale handshakes that complete on the first edge after release.
     - high
     - Divider released first; domain resets held 16 clk_f cycles more and
       released on one clk_q edge; handshakes fall on the first edge of
       their clock after the synchronised reset.
     - resets (each reset alone and both), reset_timing (at minimum length,
       first-cycle access, each clk_f cycle of a clk_q period): passes
   * - DR-9
     - An MTU change between two queued frames reused a PSN, which the
       responder drops as a duplicate.
     - high
     - PSN range, MTU, DLID, dest QPN and SL fixed in the packet job when the
       message leaves its queue; set-ups take a place in the queue.
     - setup: passes
   * - DR-10
     - RVT clock cells put clk_h insertion near 455 ps against 420 ps and
       clk_f near 360 ps against 350 ps.
     - high
     - SLVT clock cells from the tree builder's buffer list, M5 clock wires,
       LVT flops, 700 ps logic stages.
     - ``make measure`` on the routed layout at SS and FF with extracted
       wires (r10): insertion 335, 335 and 333 ps for clk_f, clk_h and clk_q
       at SS; register skew at most 29 ps and crossing registers within 29
       ps; SLVT 0.72% of 75,167 cells; passes
   * - DR-11
     - Scan, hold buffers and tree growth add 9,000 to 15,000 cells after
       synthesis, so NUM_QP chosen from the synthesized count overshoots.
     - medium
     - NUM_QP set from the growth measured on the trial placement.
     - cell counts of runs r02, r03 and r09, with NUM_QP at its lower
       bound of 32 since r03. r09 holds 60,301 cells after synthesis,
       68,658 placed and 80,868 routed, a growth of 20,567 cells of which
       11,973 are hold buffers. The plan's size, derived by unit and part
       with the growth by cause, is now that of r09; r10 routes 75,167
       cells with 6,305 hold buffers (closed)
   * - DR-12
     - Scan flops and routing growth put the first outline at 57 to 60%.
     - medium
     - Outline of 245 by 240 um, corrected on the first routed trial.
     - utilisation script on the routed design: 57.1% at 245 by 240 um
       (r05), 54.1% at 253 by 248 um (r09), 53.0% (r10); passes
   * - DR-13
     - With scan_en tied to 1 in the shift SDC, no edge passes the clock
       gates, so shift hold behind them is never repaired.
     - medium
     - The flow's SDC leaves scan_en and test_mode free; sign-off's modes set
       them.
     - sign-off shift-mode hold on the routed layout (r10): +20.5, +12.1
       and +8.3 ps at SS, TT and FF, with shift hold now repaired by the
       flow's shift stages; passes. With the gates of release 1.1 (r12):
       +16.0, +13.2 and +7.1 ps, and both sign-off's shift hold report at
       FF and the flow's shift stages show a hold path through an ICG's
       GCLK (``runs/r12/shift_hold_gated.txt``); passes

.. list-table:: Second reading
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - R2-1
     - A QP at its READ depth holds frames that take all pages; a SEND then
       finds no page, blocks dsc_in, and the completion that would free the
       QP waits behind it.
     - high
     - Eight pages and eight slots kept for SENDs, eight SEND credits
       returned by SEND_DONE; dsc_in never waits for a page, slot or credit.
     - send (completions and SENDs with ingress full): passes
   * - R2-2
     - After rst_n alone the credit count returns to 0 while the link layer
       still holds all credits out, so egress never sends again.
     - high
     - ib_up output: the link layer drops a partial packet when it falls and
       returns credits for its free space when it rises.
     - resets (ib_up and credit return after rst_n): passes
   * - R2-3
     - Handshakes gated by rst_n at once change asynchronously inside the
       neighbours' setup window.
     - high
     - Reset assertion is synchronised too; handshakes fall in their port
       registers on their own clock edge.
     - resets, reset_timing: passes; sign-off timing of every output from a
       clock (r10)
   * - R2-4
     - Messages after a pending QP set-up were sent to the old destination,
       and under steady traffic the set-up never took effect.
     - high
     - The set-up takes a place in the QP's message order; later messages
       reserve PSNs after it has taken effect.
     - setup: passes; message model (``make model``): passes
   * - R2-5
     - A queued message does not fit its 34-bit slot, and its relative offset
       was stored nowhere.
     - high
     - A stored frame is queued in the slot of its head page, which holds
       kind, exchange, bytes and the next link (31 bits); offsets are
       contiguous per exchange, so the context keeps the next offset, and a
       READ's offset and length stay in the context. A flop table would have
       cost about 17,000 cells.
     - mtu, xfer, errors (remote address and length of every packet
       compared, BAD_OFFSET): passes
   * - R2-6
     - After rst_n alone the core's configuration was cleared while the ring
       still showed it; a ring reset during a copy could change the data
       while the core sampled it.
     - medium
     - Copy again after either reset; hold the source data until the core
       has closed its side; minimum reset lengths stated.
     - resets, ring: passes

The third table holds the faults that a reading of the clock gating plan of
release 1.1 found, against the requirements and the figures of r10.

.. list-table:: Release 1.1, clock gating
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - DR-14
     - One ICGx2 a register group cannot drive a wide group (beat_data is
       512 flops) within the clock slew limit, so a buffer level comes back
       under each gate, clk_f insertion rises from 335 ps to about 375 to
       400 ps against 350 ps, and the enable loses that stage too.
     - high
     - A gate drives one cluster of 16 to 32 flops in place of its leaf
       buffer, is sized for its flop count (ICGx1 to ICGx5) and after the
       tree for the slew at its farthest flop (up to ICGx8DC), and takes an
       insertion delay in the tree stage; the flow re-cuts each group's
       flops by location.
     - ``make measure`` on r12: insertion at SS 338, 332 and 327 ps, skew
       48, 18 and 31 ps, worst enable path at SS +157 ps (clk_f); sign-off's
       clock slew on r12: 47.0 ps at TT against 60: passes (r11, sized by
       flop count alone, failed with 72.8 ps)
   * - DR-15
     - With the domain reset in every gate's enable, registers with no
       reset load D through the whole reset; a reset during a ring snapshot
       read reloads the four counter snapshots and the ring returns a torn
       count.
     - high
     - Only a group that resets takes the reset into its enable; the
       snapshots keep their load condition alone, and the RTL asserts that
       a snapshot holds when copy is low (snapshot_held).
     - own bench fcib_snapshot_reset_tb (rst_n inside an open snapshot
       read, 24 rounds a seed; fails with the reset in the enable), and
       sign-off's gatesim of every run on r12's netlists, the four-state
       reset simulation on r12's routed netlist (``make xcheck-final``) and
       the random-start reset runs on the RTL: pass
   * - DR-16
     - A gate's enable from its own domain alone contradicts the reset term,
       because rst_h and rst_q are clk_f registers; a clk_q copy of rst_q
       falls one clk_q edge late and every clk_q gate loads D on the first
       edge after release.
     - medium
     - The domain resets of u_clkrst are the one enable term from another
       domain, timed at one clk_f period and tabled as crossing paths.
     - reset_timing on the RTL and both netlists of r12 (sign-off's bench
       and gatesim); the crossing table of r12 has the rst_q row of the ring
       engine's gate (+493 ps at SS): passes
   * - DR-17
     - Keeping the notch's share while the die shrinks shrinks the notch, so
       the IB link layer no longer fits and the ``ib_`` pins move against a
       330 ps budget.
     - high
     - The notch keeps its r10 size (113.832 by 99.36 um) and its ``ib_`` pin
       positions; the area comes off the west and south edges.
     - the LEF check of ``make views-check`` on r12 compares the notch and
       all 269 ``ib_`` pins with release 1.0's abstract: passes

.. list-table:: Release 1.2, spare cells and a metal-only change
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - DR-18
     - A [frozen] table that lists the layers that may change compares the
       wires of exactly those layers, so a spare input moved from its tie
       onto a logic net fails on M1 and M2, while the supply straps on M8
       and M9 go unchecked; keeping logic or clock_tree cannot hold, since
       the change adds terms and clock sinks.
     - high
     - The table keeps ports, placement, base_layers, pins, pin_order and
       outline, and lists as layers those that must stay: M8, M9, V7 and
       V8.
     - the whole sign-off of fcib_tx_eco1 on r14: frozen passes, with
       cells_added, cells_removed, cells_moved and cells_resized all 0
       (goals): passes (frozen 10 of 10, goals 8 of 8)
   * - DR-19
     - Nothing synthesised the patched RTL, so files.synth could only be
       the base netlist, which differs in the read data of QUIET; equiv
       fails, and the patched bench's FC_ERR case fails the gate-level run
       on the base netlist.
     - high
     - ``make eco-synth`` synthesises the patched copy with the base's
       unchanged script, and the configuration names that netlist and the
       patched copy's design.
     - the whole sign-off of fcib_tx_eco1 on r14: equiv, rtl and gatesim
       on that netlist: pass (equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24)
   * - DR-20
     - The new bit in CONTROL bit 1 would change release 1.1's behaviour
       for a driver that writes all ones to CONTROL (the locked ring case
       writes 0xFFFFFFFE), and the release probe would clear enable under
       traffic.
     - medium
     - The bit lives in a new register QUIET at 0x06, which release 1.1
       reads as 0 and ignores on write.
     - ``make port-compare``: the 12 locked bench runs equal at every
       output cycle on the base RTL and the patched RTL; the patched bench's
       run ring_quiet writes and reads QUIET, and fails on the release 1.1
       RTL: passes (``runs/r14/port_compare.txt``)


.. list-table:: Release 1.3, the 1,168.75 MHz speed grade
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - DR-21
     - Changing only scan_en in the grade's flow leaves r13's worst func
       path, scan_in[15] into u_xqe.pool_dqpn[57]/SI, at its 470 ps
       budget: a scan input's setup check does not depend on scan_en, and
       its 402.6 ps inside read -17.0 ps at 855.6 ps.
     - high
     - In func mode the grade gives the scan ports half its clk_f period,
       428 ps, by the rule that gave 470 ps.
     - the grade's whole sign-off on r19 against its limits, with the
       scan_in paths in the record's ten worst ends
       (``runs/r19_release_1_3.rst``)
   * - DR-22
     - Outside delays scaled with the period (``dsc_`` 1,882 ps) would let the
       block pass while the parent missed by up to 188 ps, since the
       neighbours' clock to output and the wires do not shrink.
     - high
     - The grade's locked limits keep 750, 330 and 2,070 ps, and the block
       takes the whole cut (906, 496 and 1,242 ps inside).
     - the grade's whole sign-off on r19 against those limits, and the port
       paths' slack by interface in its record
   * - DR-23
     - Cycle equality with release 1.2 in every bench run cannot hold,
       because clk_ring stays at 100 MHz and a ring access is 11.7 clk_f
       cycles in the grade against 10.6, so outputs move by whole cycles.
     - high
     - Cycle equality is asked between the grade's RTL and release 1.2's
       patched RTL in the same bench at the grade's periods, and the
       benches and power figures run at the grade's periods.
     - run r16: both benches at the grade's periods, 11 of 12 runs each;
       reset_timing rests on the old ratio and is listed in
       signoff/pending; ``make port-compare`` at 855.615 ps, 56 pairs
       equal with QUIET at 0 and at 1
   * - DR-24
     - Starting the grade's cells at RVT would cost the insertion targets,
       since r13 has no RVT cell after DR-10 found RVT flops about 23 ps
       slower in clock to output and RVT clock cells over the targets.
     - medium
     - The grade starts from release 1.2's rule (LVT logic and flops, SLVT
       clock path) and frees SLVT logic only for a setup pass on failing
       paths, within the 25% share.
     - the grade's Vt mix by kind of path and its insertion at SS in each
       domain, in the record of r19

.. list-table:: Release 1.4, the derivative with wide payload memories
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - DR-25
     - The plan placed each pair as 33.25 + 30 + 33.25 um from 22 um off the
       west edge, flush with the south edge, so bank 3 would cover x 85.25
       to 118.5 um. The south pin row starts with clk_f at x 109.87 um and
       carries rst_n, test_mode, scan_en, scan_in and scan_out to
       118.46 um: 35 pins would fall under the macro and eight more inside
       its halo. No register could stand beside them, u_clkrst would leave
       the clk_f pin, where clk_f had 2.6 ps of insertion in hand (r13),
       and the scan chains could not begin near their pins.
     - high
     - The south band is 19 um, so the pair ends at 107.5 um, 109.5 um
       with its halo, west of clk_f. The floorplan check fails any pin
       inside the footprint or halo of a fakeram7_256x256.
     - the derivative's floorplan check on its first placement: no pin
       inside the footprint or 2 um halo of the four fakeram7_256x256
       (0 pins found), and on a copy with bank 3 moved 3 um east it fails
       on 11 pins. r22: clk_f insertion 332.7 ps at SS, the worst
       func-mode scan_in path +105.2 ps at SS and scan_in hold +16.3 ps at
       FF (``runs/r22_release_1_4.rst``).
   * - DR-26
     - The plan counted 525 pins on the wide macro's edge. It has 523
       signal pins there, and VDD and VSS are M4 stripes across its body
       under its M1 to M4 obstruction, which the core grid's rails and M5
       straps do not reach by themselves.
     - low
     - The count is corrected. The macro grid's M5 straps at 5.4 um pitch
       cross the whole body of each wide macro and join its M4 stripes
       from above, as they do for the narrow memories.
     - the grid stage of the derivative's first floorplan finds every
       shape of VDD and VSS connected, with the macro grid over all ten
       macros. r22: static IR drop 1.41% on VDD, worst at bank 3's supply
       pin, and 1.41% on VSS, worst at the northwest corner
       (``runs/r22_release_1_4.rst``).
   * - DR-27
     - The macro's pin centres lie 0.012 um above a multiple of the
       0.048 um M4 pitch in its own frame. Flipped in y (MX or R180), the
       centres move to 0.036 um, 0.024 um off the M4 tracks at an origin
       on the grid, and none of the 523 pins lies on a track.
     - low
     - Only R0 and MY are used. The west bank of each pair is MY and the
       east bank R0, so both pin edges face the band. The floorplan check
       fails a macro that is not upright (N or FN).
     - the derivative's floorplan check on its first placement: banks 0
       and 2 upright, found FN (MY), banks 1 and 3 upright, found N (R0),
       each with a channel in front of its pins: passes, also on r22; a
       copy with bank 1 flipped in y fails (``runs/r22/floorplan_bad.txt``)
   * - DR-28
     - The plan asked for the wide macro's pins to be joined bit for bit to
       those of the four narrow macros that it replaces. That holds for the
       data, but not for the commands: one ce, we and addr from one command
       register set stand against four copies, 120 flops fewer, so a proof
       that pairs pins and registers by name cannot close.
     - low
     - The staging units of both releases are checked for equivalence
       with each payload memory cut at its pins (wrappers in
       ``wide/proof/``), registers free, so that the checker joins each
       bank's four command copies into one set. Every locked, patched and
       own bench run is compared at the ports on release 1.2's patched
       RTL and the derivative's.
     - ``make wide-staging-proof``: EQUIVALENT, 1,811 compare points, 1,481
       of them outputs, 120 command flops joined into the bank sets, 16 s.
       ``make wide-staging-proof-swap``, with two read columns of bank 1
       swapped: NOT-EQUIVALENT. ``make port-compare``: the 56 derivative
       pairs at 0.941176 ns equal with QUIET at 0 and at 1, 154 s for
       all 140 comparisons, and 48 of 84 comparisons failed on a copy
       with two write columns of bank 0 swapped. ``signoff run
       signoff/fcib_tx_wide.toml --only lock,design,bench`` at release
       1.2's clocks, all 12 bench runs: passes

.. list-table:: Release 1.5, revision B
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - DR-29
     - The plan asked for at most 1,759 hold buffers, half of r13's, but
       with the ports class at r22's 1,185, scan SI at 391 and the small
       classes at 212 that leaves no crossing buffer at all, and a lead of
       the clk_f tree that would cut the crossings moves the mean clk_f
       arrival against which shift mode times every input.
     - high
     - At most 2,000 hold buffers, the share of the cell count left to
       hold repair. Each class has a budget in ``revb/hold_budget.csv``,
       set from the classes that the trials measured with an allowance,
       and the plan gives the mechanism behind each. clk_f insertion of at
       most 350 ps is met by the tree's own structure: the root chain is
       cut back to 345 ps on extracted wires, and a buffer goes ahead of
       the dividers while clk_f comes later than both divided trees, with
       no lead of a whole tree.
     - ``make revb-hold-budget`` on r26: PASS, 1,183 hold buffers, every
       class within its budget, with the scan registers of short hold
       paths in RVT (``runs/r26_signoff.rst``). r26 cut one chain buffer
       on extracted wires and added no divider buffer, for clk_f insertion
       of 332.5 ps at SS
   * - DR-30
     - The plan counted the buffers on func-mode scan_en paths and the
       rebuffers after placement as separate causes, though most served
       the same scan_en nets, so 47,462 + 6,009 + 1,759 = 55,230 cells
       missed 55,000 even with the hold target met.
     - high
     - Every added cell of r13 is traced to its stage and step (``make
       added-cells``), and the bound is 47,462 after synthesis, about
       5,500 added besides hold buffers (r19 5,126, r22 6,009) and at
       most 2,000 hold buffers. Each repair rule keeps a bound with its
       reason: Liberty slew and capacitance limits, no fanout or
       wire-length limit, setup margin 0, hold margin 9 ps.
     - ``make revb-added-cells`` on r23, with every added cell by stage and
       cause in ``runs/r23_release_1_5.rst``, against sign-off's
       placed_cells of 54,483: within the goal of at most 55,000
   * - DR-31
     - Sizing cells down to setup of 0 after closure left no room for a
       metal change, which may resize no base cell. r14's spare AND in
       own_push's path added 67.0 ps at SS, and u_pkt's PSN and ICRC paths
       held only +68.7 to +98 ps in r13.
     - high
     - Sizing keeps every func register path at SS at least +50 ps,
       derived in the plan from r14's change, and the record reports the
       slack that sizing left.
     - open: revision B's flow does not size cells down after closure.
       Sizing on routed wires with a margin of 50 ps (t13) added 53 hold
       buffers and saved no power, so it was dropped. The ten worst SS
       ends and the worst func register path at SS of r23 are in
       ``runs/r23_release_1_5.rst``
   * - DR-32
     - The cell power goal of 21.5 mW assumed r13's clock network, while
       the later layouts of this function rebuilt their trees with more
       cells and drew more (r22 22.10 mW at the same clock).
     - high
     - The goal is r13's 21.98 mW less about half the hold buffers' share
       of the combinational power (0.24 mW) and 0.15 mW of sizing above
       the 50 ps floor, with 0.1 mW allowed for a rebuilt tree: at most
       21.7 mW.
     - open: sign-off's cell_power_mw goal on revision B is missed and
       stands in ``signoff/pending`` with three attempts (t13, t11 and
       t12, t18). Power by part and by unit of r23 is in
       ``runs/r23_release_1_5.rst``
   * - DR-33
     - "No buffer on a func-mode scan_en path" left open how hold buffers
       on scan_en count, though the flow's minimum delay of 0 on scan_en
       lets hold repair buffer its SE paths, which neither sign-off mode
       times.
     - low
     - No setup buffer on a func-mode scan_en path, and every buffer left
       on a scan_en net is accounted for by the check that inserted it.
       Sign-off allows no hold buffer on scan_en.
     - the count of buffers on scan_en nets by stage and check of r23 in
       ``runs/r23_release_1_5.rst`` (``make revb-added-cells``), and
       sign-off's ``[[inserted]]`` hold scan_en = 0 on r23
   * - DR-34
     - The plan called the ports class 512 fc_data bits, but of r13's
       1,306 port buffers about 1,000 are on fc_data and 223 on
       dsc_in_data into u_xqe.u_dsc_in.pin_word on the clk_q tree, which
       the ``fc_`` registers' fix does not reach.
     - low
     - The ``dsc_`` input registers are clocked ahead with the ``fc_``
       registers, and the ports class is budgeted by interface.
     - ``make revb-hold-budget`` on r23, with the ports class split by
       interface: ``fc_`` 365, ``dsc_`` 99, ``ib_`` 8, ``ring_`` 44,
       other 2, each within its budget

.. list-table:: Ring node, SEND credit, test mode and clock-tree checks (run r24)
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - DR-35
     - The ring node restarted its word pairing at both edges of its own
       reset: a request whose command met the last reset edge had its data
       word served as a command (a write of SLID from a data word, and the
       words after it mis-paired until an idle word), and a command passed
       on the last edge before the reset lost its data word.
     - high
     - The pairing follows ring_in_valid in reset too, and a data word
       leaves with its command's valid, so a request passes or is dropped
       whole (``rtl/fcib_ring_node.sv``).
     - ``tests/bench/fcib_ring_reset_tb.sv`` (``make ring-reset``, an
       extra bench of every level): 18 and 16 of 24 ring resets split a
       request before the repair, none after. The locked reset_timing
       seed-2 case drops the request at the second clk_ring edge after the
       release and passes it whole from the third, and passes on the
       repaired RTL of every level at release 1.2's clocks (run r25)
   * - DR-36
     - A SEND credit came back when its SEND_DONE entered the dsc_out
       registers, so two SEND_DONEs held by a low dsc_out_ready counted as
       returned and a ninth SEND was accepted without NO_CREDIT.
     - medium
     - The credit returns when the SEND_DONE word transfers at dsc_out
       (``rtl/fcib_xqe_dsc_out.sv``).
     - ``tests/bench/fcib_send_credit_tb.sv`` (``make send-credit``): two
       SENDs accepted without a credit before the repair, two NO_CREDITs
       and none after
   * - DR-37
     - The handshake-hold assertions, the snapshot's hold and the two
       queue invariants fired in legal scan test, where shift loads every
       register and the rules they guard do not apply.
     - low
     - They are off while test_mode or scan_en is 1; no cell changes.
     - ``tests/bench/fcib_testmode_assert_tb.sv`` (``make
       testmode-assert``): descriptor_held and frame_record_held fired
       before the repair, none after
   * - DR-38
     - The clock-tree check judged skew over the registers alone, while
       the memories are clocked 34 to 78 ps ahead of their domain's
       earliest register for their hold, so the 80 ps target was shown as
       met where the spread over every clock pin is over it.
     - medium
     - Skew is judged over every clock pin of a domain. The memories'
       lead stays, as the architecture keeps it and the macros' hold rests
       on it (DR-11), so clk_f and clk_q miss 80 ps at SS on every level.
     - ``make measure`` of each level in r24; the misses stand under
       ``clock_tree`` rows of ``signoff/pending``, with the figures in the
       README: open
   * - DR-39
     - The four-state reset run held both resets four cycles longer than
       their minimum, so a netlist left unknown by a reset of exactly the
       minimum would pass.
     - low
     - Both resets are held for exactly 32 clk_f and 4 clk_ring cycles in
       every run of the check.
     - ``make xcheck`` in CI and ``xcheck-final`` on every level's routed
       netlist in r24
   * - DR-40
     - Placement drew the clk_q muxes up to 38 um from their divider flop,
       whose weak output then drove the wire: clk_q came 32 ps later and
       clk_f, which waits for the latest tree, 47 ps later, over its 350 ps
       insertion on the base.
     - high
     - The tree stage moves a divided clock's mux beside its divider when
       it stands more than 5 um away.
     - ``make measure`` on the base, the change and the derivative in r24
