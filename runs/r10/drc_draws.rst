DRC draws of r10
================

Sign-off's DRC runs the kit's deck on 130 of the die's 650 windows, drawn by
the seed. The die box of 252.99 by 248.4 um is cut into 26 columns and 25
lines of windows, each 9.730 by 9.936 um, and a clip of every drawn window
with 0.6 um around it is checked. The draw favours windows with more signal
wiring. A window's weight is its count of signal shapes plus 1% of the
busiest window's count (24,844), so a window with no signal shape weighs 249
and one of the busiest about a hundred times more.

Every draw below ended in PASS with no violation. The stock markers are
those of rules that stock blocks break too, which sign-off does not judge.

Layout
------

The draws ran on release 1.0 rebuilt in a clone of commit a7a2601 with
``make layout FLOW_THREADS=4`` (375 s). The GDS and DEF are not held in
``views/``, so the abstract and the SS model were written from the rebuilt
layout with ``make build/fcib_tx/views/fcib_tx.lef`` and compared instead.
Both are byte for byte the committed files:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, committed and rebuilt
   * - ``fcib_tx.lef``
     - ``b10d94dd365b8d76...``
   * - ``fcib_tx_SS.lib``
     - ``90f84075f4da7dc2...``

Each draw's ``report.json`` names the GDS it read (SHA-256
``858447a10d96a166...``) and the DEF (``60d230f761cd5ef4...``). The default
draw found the same 62,697 stock markers in 15 rules as on the earlier build
of commit 5aca744.

Finding the windows
-------------------

``scripts/drc_windows.py`` places each clip on its square of the grid. The
square's window grown by 0.6 um must touch all of the clip's small shapes but
the nearest tap cell, and no layer of the layout may hold more shapes there
than the clip. It stops on a clip that fits no square or several, and on two
clips of one draw on one square. ``scripts/drc_seeds.py`` predicts the
squares of any seed from the routed DEF, by the rule read in sign-off's
source.

Of the 780 clips of the six draws run here, 769 were placed, and each is on
the square and under the window number that the prediction gives. The other
11 lie deep in the notch, where a clip holds the die boundary and a tap cell
only and is the same for every window that shares the tap. For example,
``window126.gds`` of seed 11443 fits 24 squares. With ``--predicted`` such a
clip takes the predicted square if it fits that square and every placed
clip of its draw agrees with the prediction. These 11 windows are counted
apart.

The script was seen to fail on a draw folder holding two copies of one clip
(``window0.gds and window1.gds both fit square (18, 12)``), and on seed
11443 without ``--predicted``, on the notch clip above.

The commands, run in the clone, with ``$TECH_LEF`` the platform's
``asap7_tech_1x_201209.lef``:

.. code-block:: text

   python3 scripts/drc_seeds.py --def build/fcib_tx/6_final.def \
     --gds build/fcib_tx/6_final.gds --lef $TECH_LEF \
     --predict 0,3:7,11443,49929,148697,162381,184884 --write predicted.txt
   python3 scripts/drc_seeds.py --def build/fcib_tx/6_final.def \
     --gds build/fcib_tx/6_final.gds --lef $TECH_LEF \
     --predict 0,3:7 --write-union earlier.txt
   python3 scripts/drc_windows.py --gds build/fcib_tx/6_final.gds \
     --def build/fcib_tx/6_final.def --earlier earlier.txt \
     --predicted predicted.txt --seeds 0,11443,49929,148697,162381,184884 \
     --map --write union.txt so_drc_0/drc so_drc_11443/drc ...

Draws
-----

Each draw was ``signoff run signoff/fcib_tx.toml --only drc --seed N -j 3``
in a folder of its own, one at a time. The default draw is the one that the
whole run with ``--record`` and the release run made. Seeds 11443 onwards were picked with
``drc_seeds.py --pick`` from seeds 8 to 200,000, for the most windows that
the earlier draws had not taken.

Seeds 3 to 7 ran on the earlier build and their clips are gone, so the script
could not place them. Their rows give the prediction on the rebuilt layout.
It matches the earlier record except on seed 6, which the record gives 13
new windows. The earlier script placed a clip by the box of its compact
layers, which can read two clips as one window.

.. list-table::
   :header-rows: 1

   * - draw
     - minutes
     - windows
     - new
     - stock markers, not judged
   * - default (seed 0)
     - 28.2
     - 130
     - 130
     - 62,697 in 15 rules
   * - seed 3, earlier build
     - not re-run
     - 130
     - 68 (predicted)
     - 59,638 in 16 rules
   * - seed 4, earlier build
     - not re-run
     - 130
     - 37 (predicted)
     - 64,740 in 14 rules
   * - seed 5, earlier build
     - not re-run
     - 130
     - 20 (predicted)
     - not recorded
   * - seed 6, earlier build
     - not re-run
     - 130
     - 14 (predicted, 13 in the record)
     - not recorded
   * - seed 7, earlier build
     - not re-run
     - 130
     - 15 (predicted)
     - not recorded
   * - seed 11443
     - 24.1
     - 130
     - 26
     - 62,831 in 14 rules
   * - seed 49929
     - 24.1
     - 130
     - 25
     - 61,671 in 16 rules
   * - seed 148697
     - 24.2
     - 130
     - 21
     - 62,456 in 15 rules
   * - seed 162381
     - 25.6
     - 130
     - 20
     - 60,595 in 14 rules
   * - seed 184884
     - 27.9
     - 130
     - 19
     - 60,254 in 15 rules

.. code-block:: text

   union: 395 of 650 windows (60.8%), 255 not judged; placed from clips 329,
   predicted only 11, earlier only 55

The six draws run here took 340 windows by themselves. In the map below,
from the same command, north is at the top and the notch is the upper right.
A ``#`` is a window placed from a clip of these draws, ``p`` one taken by
prediction, ``+`` one taken only by seeds 3 to 7 and ``.`` one not judged.

.. code-block:: text

    24 #..##.##+##...#..+..p.....
    23 #...#+#.##....+.p++.....+.
    22 ##.#..##.#.+....p......p..
    21 +.#+.#...#....#+..........
    20 ....#...###.+#+p..........
    19 ##.+#...+..+.##...........
    18 #..##..##.#####.p..+..p..p
    17 ...##...+#...#+...pp......
    16 ...#+...+##..###.........p
    15 #+#########+.##..+.#....#.
    14 ############+##+#######.+#
    13 ###########+##########...+
    12 #####################.###.
    11 ####################....##
    10 #####################+.#..
     9 ######################+###
     8 ###++#+#+#############+#..
     7 ######..###+#############.
     6 ##.###.###..+.####++##.+..
     5 #####+..##....########.#..
     4 ##..+...+#.#+.#######..##.
     3 #...#...+#.+###+##...#..+.
     2 ..#.##..##..####...#.#..+.
     1 #..#.+..#.#..##..##.##.#..
     0 .#..+.#.##.++##+#..###.#..
       01234567890123456789012345

What remains
------------

The 255 windows that no draw took are those that the draw weighs least:

.. list-table::
   :header-rows: 1

   * - windows
     - count
   * - wholly inside the notch, more than 0.6 um from the L
     - 81
   * - in the notch's lowest line, whose grown window reaches into the L
     - 8
   * - outside the notch with no signal shape (over a macro, or rows of
       filler and tap cells only)
     - 42
   * - with 3 to 1,903 signal shapes
     - 124

The windows deep in the notch hold nothing of the layout, so the deck has
nothing of the block to judge there, and no clip of them can be placed. The
other 174 hold cells or macro pins and stay unjudged. After the eleven
draws, ``drc_seeds.py --pick`` over seeds 0 to 200,000 needs 30 more draws
to take all 255, about 13 hours at 25 minutes a draw on three cores. These
draws were not run.
