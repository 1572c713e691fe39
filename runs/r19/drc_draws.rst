DRC draws of the speed grade
============================

Sign-off's deck runs on 120 of the 600 windows of r19's layout a draw. The
default draw ran in the whole sign-off of r19, and three more seeds, picked
with ``scripts/drc_seeds.py --pick 3`` for the most windows that the
default draw left, each ran as ``signoff run signoff/fcib_tx_fast.toml
--only drc --seed N -j 2`` in a folder of its own. Every draw ended in PASS
with no violation.

.. list-table::
   :header-rows: 1

   * - draw
     - minutes
     - stock markers, not judged
   * - default (seed 0), whole sign-off of r19
     - in the whole run
     - 65,182
   * - seeds 10958, 203, 4640
     - 47, 47, 47
     - 63,891, 61,899, 61,444

.. code-block:: text

   scripts/drc_windows.py on the four draws:
   union: 277 of 600 windows (46.2%), 323 not judged; placed from clips 267,
   predicted only 10

The judged squares are in ``runs/r19/drc_squares.txt`` (written by
``scripts/drc_windows.py --write``). Of the 323 windows not judged, the
seed search found 129 with no signal shape at all, most of them in the
notch and along the north edge, so about 194 windows with wiring have not
been drawn on the grade.
