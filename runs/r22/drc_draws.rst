DRC draws of the wide derivative
================================

Sign-off's deck runs on 120 of the 600 windows of r22's layout a draw. The
die box of 249.534 by 239.760 um is cut into 25 columns of 9.981 um and 24
lines of 9.990 um, with column 0 and line 0 at the lower left corner. The
four wide payload memories (fakeram7_256x256) turn their pin edges to the
register bands between them, so the draws were picked to judge every window
that covers a pin edge or any part of a band.

Target windows
--------------

.. list-table::
   :header-rows: 1

   * - band
     - box (um)
     - pin edges
     - columns
     - lines
     - windows
   * - north
     - x 55.25 to 81.25, y 153.6 to 237.6
     - bank 0 at x 55.25, bank 1 at x 81.25
     - 5 to 8
     - 15 to 23
     - 36
   * - south
     - x 55.25 to 74.25, y 2.16 to 86.16
     - bank 2 at x 55.25, bank 3 at x 74.25
     - 5 to 7
     - 0 to 8
     - 27

The pin edges lie on the sides of the bands, so the 63 band windows hold
them. No side of a band comes within the clips' 0.6 um margin of a window
line (the nearest, x 81.25, is 1.40 um from the line at x 79.85), so the
margin adds no window.

Picking the seeds
-----------------

The default draw (seed 0) runs in every whole sign-off and takes 19 of the
63 windows. With its predicted windows given as judged, the picker took four
more seeds from 0 to 300,000, with ``$TECH_LEF`` the platform's
``asap7_tech_1x_201209.lef`` and ``seed0.txt`` written by ``--predict 0
--write-union``:

.. code-block:: text

   python3 scripts/drc_seeds.py --def build/fcib_tx_wide/6_final.def \
     --gds build/fcib_tx_wide/6_final.gds --lef $TECH_LEF --judged seed0.txt \
     --targets 55.25,153.6,81.25,237.6 55.25,2.16,74.25,86.16 \
     --pick 6 --search 0:300000

   target windows not yet judged: 44 of 63
   pick seed 220866: 23 new windows, 21 left
   pick seed 130349: 12 new windows, 9 left
   pick seed 25364: 6 new windows, 3 left
   pick seed 4063: 3 new windows, 0 left
   every target window is taken

Four is the fewest in a wider search. The predicted draws of every seed from
0 to 1,999,999 were searched for the 44 windows that seed 0 leaves, with the
picker's own prediction but outside the script. No seed takes more than 23
of them, and no two or three seeds together take all 44. A seed beyond that
range was not searched. The option was seen to fail on a rectangle outside
the die (``--targets 240,230,260,250``: ``the rectangle reaches outside the
die box``, exit 1).

Draws
-----

Each picked seed ran as ``signoff run signoff/fcib_tx_wide.toml --only drc
--seed N -j 2 --out build/signoff/wide-drc-N``, at most three at a time,
beside the whole sign-off of the four levels. The default draw is that whole
run's, in a clean clone of f87b224, whose wide level ended in SIGNOFF PASS.
The release run of r22 drew seed 0 again, and its drc check passed too
(``runs/r22/release.txt``). Every draw ended in PASS with no violation.

.. list-table::
   :header-rows: 1

   * - draw
     - minutes
     - stock markers, not judged
     - result
   * - default (seed 0), whole sign-off of r22
     - 30.9 (drc check, ``-j 6``)
     - 68,927 in 14 rules
     - PASS, no violation
   * - seed 220866
     - 36.2
     - 66,113 in 14 rules
     - PASS, no violation
   * - seed 130349
     - 38.6
     - 67,254 in 14 rules
     - PASS, no violation
   * - seed 25364
     - 35.5
     - 65,381 in 15 rules
     - PASS, no violation
   * - seed 4063
     - 37.5
     - 66,689 in 14 rules
     - PASS, no violation

Windows judged
--------------

The four picked draws were cut from r22's GDS (SHA-256 ``0d32e47bc61e...``)
and DEF (``16d377464921...``). The clean clone streamed its own GDS from the
same DEF, and the two GDS files differ in 564 bytes, all of them dates in
the library and cell headers. The default draw was therefore placed on the
clean clone's GDS and DEF, and its squares were passed to the mapping of the
four as ``--earlier``. Every clip that fits one square lies where
``drc_seeds.py --predict`` puts it.

.. code-block:: text

   scripts/drc_windows.py on the default draw (clean clone's GDS and DEF):
   seed 0, 119 clips where the prediction puts them, 0 elsewhere
   120 windows, 120 new; predicted for 1 clips that fit several squares

   scripts/drc_windows.py on the picked draws (r22's GDS and DEF):
   wide-drc-220866/drc: seed 220866, 120 clips where the prediction puts them, 0 elsewhere
   wide-drc-130349/drc: seed 130349, 120 clips where the prediction puts them, 0 elsewhere
   wide-drc-25364/drc: seed 25364, 117 clips where the prediction puts them, 0 elsewhere
   wide-drc-4063/drc: seed 4063, 115 clips where the prediction puts them, 0 elsewhere
   wide-drc-220866/drc: 120 windows, 74 new; predicted for 0 clips that fit several squares
   wide-drc-130349/drc: 120 windows, 42 new; predicted for 0 clips that fit several squares
   wide-drc-25364/drc: 120 windows, 30 new; predicted for 3 clips that fit several squares
   wide-drc-4063/drc: 120 windows, 21 new; predicted for 5 clips that fit several squares
   union: 287 of 600 windows (47.8%), 313 not judged; placed from clips 253,
   predicted only 7, earlier only 27

Of the 27 windows judged by the default draw alone, 26 were placed from its
clips and (19,15) was predicted. The eight predicted windows lie in the
notch, and none of them is a target window. The judged squares are in
``runs/r22/drc_squares.txt`` (written by ``scripts/drc_windows.py
--write``).

Every one of the 63 target windows was judged, each placed from a clip. The
draws that judged each are given below (0 the default draw, a 220866,
b 130349, c 25364, d 4063).

.. code-block:: text

   north band
   line  column 5       6       7       8
     23       a d       b       d       a
     22         b       c       0       d
     21       0 d       b     a b       c
     20         b       0       0       a
     19     a b c       a   a b d       a
     18         a       b     b c       c
     17         c       b     a d       c
     16       0 c   0 b c     a b       a
     15         a     0 b 0 b c d       d

   south band
   line  column 5       6       7
      8         b       a     a b
      7         0       b   a c d
      6       c d     0 c       0
      5   0 a c d   0 c d     a c
      4     0 b d     0 d       a
      3         a   0 b c     a c
      2       0 c     0 c       a
      1         a       0     b c
      0         b     a c       b

Not judged
----------

313 windows of r22 have not been drawn. 135 of them hold no signal shape,
91 of those wholly in the notch. The other 178 hold wiring, about 5.3% of
the die's 2,667,290 signal shapes by the picker's count, and 31 of them lie
wholly over a payload memory. The memories themselves are black boxes to the
deck, which reads only their LEF pins.
