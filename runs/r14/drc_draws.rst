DRC draws of release 1.2
========================

The draws read the changed layout of run r14. The nets that the change
touched cross 172 of the 600 windows (``scripts/eco_windows.py``, clips
with their 0.6 um margin); a window that no such net crosses holds the same
shapes in the base (r13). Seeds were picked with ``scripts/drc_seeds.py
--pick`` for the most touched windows not yet taken, and each ran as
``signoff run signoff/fcib_tx_eco1.toml --only drc --seed N -j 2`` in a
folder of its own. Every draw ended in PASS with no violation.

.. list-table::
   :header-rows: 1

   * - draw
     - minutes
     - stock markers, not judged
   * - default (seed 0), whole and release run of fcib_tx_eco1
     - in the whole run
     - 63,268
   * - seeds 954, 10281, 2635, 28707, 1465, 7556, 239, 3944
     - 33 to 38 each
     - 59,114 to 63,317

.. code-block:: text

   union: 345 of 600 windows (57.5%), 255 not judged; placed from clips 334,
   predicted only 11
   windows that the change's nets cross: 172, judged 145, left 27

The 27 touched windows left are (0,1) (0,3) (0,5) (2,0) (2,6) (4,0) (5,3)
(5,4) (6,0) (6,2) (6,5) (6,7) (7,0) (7,1) (7,2) (7,3) (7,4) (9,0) (10,3)
(10,4) (10,5) (10,7) (13,4) (15,1) (15,2) (16,1) (17,1), as column and line.
The picked seeds 8251, 442, 29147, 49, 888, 14125 and 495 would take them
and were not run to the end. The base's own default draw (r13) passed too.
