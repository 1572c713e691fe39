Run r10: report excerpts
========================

Generated files of run r10: ``make layout`` with 8 threads on commit 5aca744
in a clean clone, the whole sign-off on commit 180a172 of the same clone
(the flow unchanged), and the own checks after it. Each file is the output
of the command named, copied as it was printed, with the build folder's path
made relative.

.. list-table::
   :header-rows: 1

   * - file
     - written by
   * - ``signoff.txt``
     - ``signoff run signoff/fcib_tx.toml --record``, the console summary
   * - ``release.txt``
     - ``signoff run signoff/fcib_tx.toml --release`` on commit 13a55dd,
       the console summary
   * - ``measure.txt``
     - ``make measure`` (``scripts/clock_tree_check.py``,
       ``scripts/crossing_table.py``, ``scripts/utilisation.py``,
       ``scripts/vt_share.py``)
   * - ``crossing_table.rst``
     - ``scripts/crossing_table.py`` through ``make measure
       MEASURE_RUN=r10``, with the reasons of ``doc/crossing_paths.csv``
   * - ``hold_buffers.rst``
     - ``make hold-report`` on the routed stage ``5_3_shift``
   * - ``own_checks.txt``
     - ``make views-check scancheck-final xcheck-final``, the verdict
       lines; those of ``make equivalence-final`` are kept with the team
       tools' log excerpts in ``tools/``
   * - ``drc_draws.rst``
     - ``signoff run signoff/fcib_tx.toml --only drc --seed N``, one folder
       each, and the windows that each draw took
