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

The 27 touched windows left after these draws were (0,1) (0,3) (0,5) (2,0)
(2,6) (4,0) (5,3) (5,4) (6,0) (6,2) (6,5) (6,7) (7,0) (7,1) (7,2) (7,3)
(7,4) (9,0) (10,3) (10,4) (10,5) (10,7) (13,4) (15,1) (15,2) (16,1) (17,1),
as column and line. The base's own default draw (r13) passed too.

Release 1.3 ran the seven picked seeds that take them, on the same layout
(DEF and GDS of the clean-clone build of 301b347, md5 of the DEF
d30ecd05419cc627ffeb66c235060d92), each as above with ``-j 2``:

.. list-table::
   :header-rows: 1

   * - seed
     - minutes
     - stock markers, not judged
     - result
   * - 8251, 442, 29147, 49
     - 40, 43, 42, 40
     - 60,116, 63,699, 62,170, 61,398
     - PASS, no violation
   * - 888, 14125, 495
     - 38, 38, 39
     - 62,800, 61,097, 61,536
     - PASS, no violation

.. code-block:: text

   scripts/drc_windows.py on the seven draws (--predicted from
   scripts/drc_seeds.py --predict for clips that fit several squares):
   union: 309 of 600 windows (51.5%), placed from clips 297, predicted only 12
   the 27 touched windows left: all 27 judged

The judged squares of these seven draws are in
``runs/r14/drc_squares_1_3.txt`` (written by ``scripts/drc_windows.py
--write``). The earlier nine draws' folders were not kept, so their 345
windows are known from the record above; their seeds' predicted union
(``scripts/drc_seeds.py --predict``) with these seven gives 418 of 600
windows. Every one of the 172 windows that the change's nets cross is now
judged by a draw that passed. About 182 windows, none of them crossed by the
change's nets, have never been drawn on release 1.2.
