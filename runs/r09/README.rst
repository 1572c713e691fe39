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
     - ``make equivalence-final scancheck-final xcheck-final``, the verdict
       lines
