DRC draws of revision B
=======================

Sign-off's deck runs on 120 of the 600 windows of r23's layout a draw
(windows of 9.981 by 9.990 um, column 0 and line 0 at the lower left
corner). 456 windows hold signal wiring; the other 144 lie in the notch or
under the macros with no signal shape.

With the default draw (seed 0, in the whole sign-off) given as judged,
``scripts/drc_seeds.py`` picked the seeds of 0 to 149,999 that take the most
wired windows still left, one after another, with the 456 wired windows as
targets and the platform's ``asap7_tech_1x_201209.lef`` (``runs/r23/drc_seeds.txt``)::

   python3 scripts/drc_seeds.py --def build/fcib_tx_revb/6_final.def \
     --gds build/fcib_tx_revb/6_final.gds --lef $TECH_LEF --judged seed0.txt \
     --targets <the 456 wired windows> --pick 24 --search 0:150000

Twenty seeds judge every wired window: 5724, 133431, 110510, 56054, 88733,
15945, 94980, 78695, 98453, 78117, 19152, 26712, 15628, 12617, 63112, 2490,
21485, 8564, 11508 and 10734 (75, 43, 33, 25, 22, 18, 17, 15, 13, 11, 10,
10, 9, 8, 7, 6, 5, 4, 4 and 3 new windows).

Each ran as ``signoff run signoff/fcib_tx_revb.toml --only drc --seed N -j 2
--out build/signoff/revb-drc-N``, at most three at a time, beside the whole
sign-off and a clean-clone ``make signoff``. Three draws were run to the
end, and every one passed with no violation:

.. list-table::
   :header-rows: 1

   * - draw
     - minutes
     - stock markers, not judged
     - result
   * - default (seed 0), whole sign-off of r23
     - 38.8 (drc check, ``-j 6``)
     - 66,832 in 14 rules
     - PASS, no violation
   * - seed 5724
     - 46.6
     - 68,127 in 14 rules
     - PASS, no violation
   * - seed 133431
     - 43.5
     - 63,927 in 15 rules
     - PASS, no violation

Draws of seeds 110510 and 56054 were started and stopped unfinished, to
give the machine to the clean-clone ``make signoff``, and the other 15
seeds were not run for lack of time. A draw of seed 110510 was started
again at the end of the session; its result is not in this record.

``scripts/drc_windows.py`` placed the three draws' clips on the grid
(``runs/r23/drc_windows.txt``): 241 of 600 windows judged, 239 placed from
their clips and 2 from the prediction, 236 of them with wiring. These 220
wired windows were never drawn on revision B (column,line):

.. code-block:: text

   0,0 0,1 0,3 0,4 0,5 0,7 0,16 0,20 0,21 0,22 1,1 1,2 1,3 1,4 1,6 1,16 
   1,17 1,18 1,19 1,22 2,0 2,1 2,3 2,4 2,5 2,6 2,8 2,15 2,17 2,18 2,19 3,0 
   3,1 3,2 3,3 3,4 3,5 3,6 3,8 3,15 3,19 3,20 3,21 3,22 3,23 4,0 4,1 4,2 
   4,3 4,4 4,5 4,8 4,15 4,17 4,18 4,19 5,0 5,1 5,3 5,4 5,6 5,15 5,16 5,17 
   5,18 5,19 5,21 5,23 6,2 6,4 6,5 6,6 6,7 6,14 6,15 6,16 6,17 6,18 6,19 
   6,21 7,3 7,4 7,5 7,7 7,8 7,13 7,14 7,15 7,16 7,17 7,18 7,19 7,21 7,22 
   7,23 8,0 8,1 8,2 8,4 8,5 8,15 8,16 8,17 8,20 8,21 8,22 8,23 9,1 9,3 9,4 
   9,5 9,6 9,7 9,8 9,14 9,18 9,19 9,20 9,21 9,22 9,23 10,3 10,5 10,6 10,8 
   10,14 10,17 10,19 11,1 11,3 11,5 11,14 11,15 11,18 11,19 11,20 11,21 
   11,22 12,1 12,5 12,19 13,0 13,3 13,17 13,18 13,19 13,21 13,22 13,23 
   14,1 14,3 14,4 14,14 15,0 15,2 15,13 16,0 16,1 16,2 16,3 17,0 17,1 17,2 
   17,3 17,11 17,14 18,0 18,1 18,2 18,3 18,11 18,12 18,14 19,1 19,11 19,14 
   20,0 20,1 20,2 20,3 20,4 20,10 20,11 21,0 21,1 21,2 21,3 21,4 21,5 21,6 
   21,7 21,9 21,10 21,11 21,13 21,14 22,2 22,3 22,4 22,5 22,6 22,7 22,8 
   22,11 22,12 22,13 23,2 23,3 23,5 23,6 23,7 23,8 23,9 23,10 23,11 23,12 
   23,13 23,14 24,13 24,14
