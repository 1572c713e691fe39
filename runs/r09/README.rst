Run r09: report excerpts
========================

Generated files of run r09, on commit 9273878. Each is the output of the
command named, copied as it was printed, with the build folder's path made
relative.

.. list-table::
   :header-rows: 1

   * - file
     - written by
   * - ``signoff.txt``
     - ``signoff run signoff/fcib_tx.toml --record``, the console summary
   * - ``measure.txt``
     - ``make measure`` (``scripts/clock_tree_check.py``,
       ``scripts/crossing_table.py``, ``scripts/utilisation.py``,
       ``scripts/vt_share.py``)
   * - ``crossing_table.rst``
     - ``scripts/crossing_table.py`` through ``make measure``, with the
       reasons of ``doc/crossing_paths.csv``
   * - ``own_checks.txt``
     - ``make scancheck-final xcheck-final``, the verdict lines; those of
       ``make equivalence-final`` (equivalent, exit 0 after 20 s) are kept
       with the team tools' log excerpts in ``tools/``
   * - ``unit_size.txt``
     - ``scripts/unit_size.py`` on r09's synthesised netlist and stage
       databases, run later on the same build folder (commands below)

``unit_size.txt`` holds the output of these two commands:

.. code-block:: text

   python3 scripts/unit_size.py build/fcib_tx/1_synth.v build/fcib_tx/3_4_detail.def build/fcib_tx/5_2_route.def
   python3 scripts/unit_size.py --stages build/fcib_tx/1_synth.v build/fcib_tx/3_1_place.def \
     build/fcib_tx/3_2_stitch.def build/fcib_tx/3_3_repair.def build/fcib_tx/3_4_detail.def \
     build/fcib_tx/4_1_cts.def build/fcib_tx/4_2_timing.def build/fcib_tx/5_1_grt.def build/fcib_tx/5_2_route.def

Compare points left to simulation
---------------------------------

Sign-off's rtl check on r09 proved 15,402 of the 15,466 registers' next
states equal to the RTL, and left 64 to its random simulation, which found
no difference in 64 runs of 20,000 cycles. Its list of points
(``build/signoff/fcib_tx/rtl/points.txt``) names 32 bits of
u_pkt.u_icrc.data_part and 32 bits of u_pkt.pb_data, for example:

.. code-block:: text

   undecided registers u_pkt.pb_data[102]
   undecided registers u_pkt.pb_data[104]
   undecided registers u_pkt.u_icrc.data_part[0]
   undecided registers u_pkt.u_icrc.data_part[10]

Both are parity logic of the ICRC. Each data_part bit is the XOR of 116 to
138 of the 256 beat bits, and each pb_data bit can take an ICRC bit, which
is an XOR over the CRC state through one of seven retreat matrices that the
last beat's end word selects. Synthesis shares XOR terms among the 32 rows
and among the matrices ("fcib_tx plan", section Size, counts 25 to 30% fewer
cells than the rows need one by one), so the netlist's XOR trees have few
inner points in common with the RTL's. A proof of equal parity functions of
that width without such points runs past the conflict limit of the check's
SAT calls (3,000, in its command log ``abc.log.cmd``), and the check then
falls back to simulation. The other 224 pb_data bits and the 32 state bits
of the CRC were proved. The project's own equivalence check, which follows
synthesis through its stages, proves the whole routed netlist equal to the
RTL with scan_en at 0, and the bench checks the ICRC of every packet. No
design change was made for the check.
