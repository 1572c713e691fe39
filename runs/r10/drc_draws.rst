DRC draws of r10
================

Sign-off's DRC runs the kit's deck on 130 of the die's 650 windows, drawn by
the seed. Three draws ran on the r10 layout, each in its own folder, and none
found a violation. The release run drew the same windows as the whole run
with ``--record``. ``scripts/drc_windows.py`` finds each window from its GDS
clip and counts the union.

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - windows
     - not taken by an earlier draw
     - stock markers, not judged
   * - default (whole run and release run)
     - PASS, 0 violations
     - 130
     - 130
     - 62,697 in 15 rules
   * - ``--seed 3``
     - PASS, 0 violations
     - 130
     - 68
     - 59,638 in 16 rules
   * - ``--seed 4``
     - PASS, 0 violations
     - 130
     - 37
     - 64,740 in 14 rules

.. code-block:: text

   all draws: 235 of 650 windows (36.2%)

The other 415 windows of the die are unjudged. The draws overlap more than
independent uniform draws would, so further seeds add fewer new windows.
The script was seen to fail on a folder with no clips and on a folder whose
two clips are one window.
