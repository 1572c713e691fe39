DRC draws of r12
================

Sign-off's DRC runs the kit's deck on 120 of the die's 600 windows, drawn by
the seed. The die box of 249.534 by 239.76 um is cut into 25 columns and 24
lines of windows, each 9.981 by 9.990 um, and a clip of every drawn window
with 0.6 um around it is checked. The draw favours windows with more signal
wiring (``runs/r10/drc_draws.rst`` gives the weights and how
``scripts/drc_windows.py`` and ``scripts/drc_seeds.py`` place the clips and
pick the seeds). Every draw below ended in PASS with no violation. The stock
markers are those of rules that stock blocks break too, which sign-off does
not judge.

The draws read the layout of run r12 (commit 988e740) in the main build
folder, the one that the whole run with ``--record`` and the release run
read. The default draw (seed 0) is that of both runs. The other 18 seeds
were picked with ``drc_seeds.py --pick`` from seeds 1 to 100,000, each for
the most windows that the draws before it had not taken. Each ran as
``signoff run signoff/fcib_tx.toml --only drc --seed N -j 3`` in a folder of
its own, three to six at a time, so the minutes include the wait for cores.

Of the 2,280 clips, 2,217 were placed on their squares, and in all 19
draws every one of them on the square and under the window number
that the prediction gives. The other 63 clips, of 57 windows, lie deep in
the notch and took their predicted square, which they fit.

.. list-table::
   :header-rows: 1

   * - draw
     - minutes
     - windows
     - new
     - stock markers, not judged
   * - default (seed 0), whole and release run
     - in the whole run
     - 120
     - 120
     - 63,269 in 13 rules
   * - seed 13209
     - 25.8
     - 120
     - 77
     - 59,007 in 14 rules
   * - seed 1138
     - 25.5
     - 120
     - 49
     - 60,789 in 15 rules
   * - seed 17588
     - 26.1
     - 120
     - 32
     - 60,270 in 15 rules
   * - seed 41625
     - 30.2
     - 120
     - 28
     - 59,256 in 15 rules
   * - seed 72483
     - 31.2
     - 120
     - 22
     - 58,827 in 14 rules
   * - seed 561
     - 31.6
     - 120
     - 20
     - 62,478 in 14 rules
   * - seed 17691
     - 33.9
     - 120
     - 19
     - 60,271 in 14 rules
   * - seed 23476
     - 33.2
     - 120
     - 18
     - 60,143 in 14 rules
   * - seed 12702
     - 34.2
     - 120
     - 16
     - 63,191 in 13 rules
   * - seed 24210
     - 31.1
     - 120
     - 15
     - 61,996 in 15 rules
   * - seed 21151
     - 30.3
     - 120
     - 14
     - 60,058 in 15 rules
   * - seed 18200
     - 30.8
     - 120
     - 13
     - 61,842 in 13 rules
   * - seed 49742
     - 31.8
     - 120
     - 13
     - 62,604 in 15 rules
   * - seed 14381
     - 32.1
     - 120
     - 12
     - 62,054 in 13 rules
   * - seed 32546
     - 32.0
     - 120
     - 11
     - 61,178 in 14 rules
   * - seed 45608
     - 30.0
     - 120
     - 11
     - 61,914 in 14 rules
   * - seed 51281
     - 29.7
     - 120
     - 10
     - 62,568 in 14 rules
   * - seed 70009
     - 28.7
     - 120
     - 9
     - 59,632 in 14 rules

.. code-block:: text

   union: 509 of 600 windows (84.8%), 91 not judged; placed from clips 452,
   predicted only 57

In the map, from ``drc_windows.py --map``, north is at the top and the notch
is the upper right. A ``#`` is a window placed from a clip, ``p`` one taken
by prediction and ``.`` one not judged.

.. code-block:: text

    23 #..###########pppppppp...
    22 #.####.####.##..pp.p.pppp
    21 #####..#.#...#p.pppppp..p
    20 ######..######ppp.ppp..pp
    19 ##.###########..p...pp...
    18 ##############.ppp..ppp.p
    17 ##############ppp.p..pp..
    16 #######.######pp.p.pp...p
    15 ###########.####p.pp....p
    14 ##########.###.####.#####
    13 #########################
    12 #####################.###
    11 ####################.####
    10 #####################.###
     9 #########################
     8 ########################.
     7 #########################
     6 ##########.##############
     5 ######.##############.##.
     4 ##.###..################.
     3 ##.#######.##########.###
     2 ######.##############.#.#
     1 ##.###.###.#####....####.
     0 ######...#.############..
       0123456789012345678901234

What remains
------------

.. list-table::
   :header-rows: 1

   * - windows that no draw took
     - count
   * - wholly inside the notch, more than 0.6 um from the L
     - 40 (of the notch's 99)
   * - outside the notch with no signal shape (over a macro, or rows of
       filler and tap cells only)
     - 22
   * - outside the notch with 3 to 596 signal shapes
     - 29

The 40 windows in the notch hold nothing of the layout, so the deck has
nothing of the block to judge there. The other 51 hold cells, straps or
macro pins and stay unjudged. ``drc_seeds.py --pick`` gave 9 to 13 new
windows a draw at the end, so these would take many more draws at about
30 minutes each, which were not run. The count of the classes comes from
the routed DEF's signal shapes per window, as ``drc_seeds.py`` counts them.
