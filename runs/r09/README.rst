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
