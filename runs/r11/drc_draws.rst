DRC draws of r10 and r11
========================

Sign-off's DRC runs the kit's deck on a fifth of the die's windows, drawn
by the seed: 130 of 650 on r10 and 120 of 600 on r11. Every draw below ended
in PASS with no violation. ``scripts/drc_windows.py`` finds each window from
its GDS clip and counts the union.

.. list-table:: r10 (release 1.0), its own build from commit 5aca744
   :header-rows: 1

   * - draw
     - windows
     - not taken by an earlier draw
   * - default (whole run and release run)
     - 130
     - 130
   * - ``--seed 3``
     - 130
     - 68
   * - ``--seed 4``
     - 130
     - 37
   * - ``--seed 5``
     - 130
     - 20
   * - ``--seed 6``
     - 130
     - 13
   * - ``--seed 7``
     - 130
     - 15

.. code-block:: text

   all draws: 283 of 650 windows (43.5%)

.. list-table:: r11, commit e0c8495
   :header-rows: 1

   * - draw
     - windows
     - not taken by an earlier draw
   * - default (whole run with ``--record``)
     - 120
     - 120
   * - ``--seed 3``
     - 120
     - not counted

On r11's seed 3 the script found two of the 120 clips to be one window (it
takes a window as the box of the layers whose shapes lie close together,
which two clips in the same empty stretch can share), so it stops and the
union of r11 is not counted. The draws overlap more with each seed: on r10
the last three added 20, 13 and 15 windows. At about 50 minutes a draw on
three cores, the 367 windows of r10 and about 360 of r11 that no draw took
would need several tens of draws, so they stay unjudged, and the parent's
DRC of the merged GDS must cover them.
