DRC windows
===========

Release 1.3 (layout ``eco13-1``)
--------------------------------

On the release 1.3 layout (``eco13-1``, the metal-only ECO on ``eco-4``, commit 766405f) every run found no
violation in the windows it judged. The default seed is that of ``signoff-13`` in the working checkout; seeds 2 to
8 ran as ``signoff run signoff/retimer-1.3.toml --only drc --seed N -j J --out build/signoff/drc13_seedN``
(``J`` of 2 or 3), two at a time beside the sign-offs (42 to 67 minutes each). ``make drc-windows LAYOUT_DIR=
build/eco-1.3`` over the eight runs:

.. code-block:: text

   retimer-1.3: drc pass, 107 windows, 107 new, 107 of 532 so far
   drc13_seed2: drc pass, 106 windows, 61 new, 168 of 532 so far, 1 layouts not placed and not counted
   drc13_seed3: drc pass, 107 windows, 37 new, 205 of 532 so far
   drc13_seed4: drc pass, 107 windows, 16 new, 221 of 532 so far
   drc13_seed5: drc pass, 107 windows, 20 new, 241 of 532 so far
   drc13_seed6: drc pass, 104 windows, 11 new, 252 of 532 so far, 3 layouts not placed and not counted
   drc13_seed7: drc pass, 106 windows, 12 new, 264 of 532 so far, 1 layouts not placed and not counted
   drc13_seed8: drc pass, 107 windows, 11 new, 275 of 532 so far
   windows judged: 275 of 532 (51.7%)

275 of the 532 windows are judged, more than the 267 that the release asks for.

A seed draws the same windows on this layout as on ``eco-4``, so the counts repeat those of release 1.2 seed for
seed. The six nets that the change routed again lie near the layer unit and the ring node, and whether their
windows are among the judged ones was not counted. Markers in the rules that the sign-off does not judge, by run:
160,959 (default seed), 169,489, 160,591, 164,380, 156,282, 160,430, 157,301 and 162,677 (seeds 2 to
8); they are not looked at here.


Release 1.2 (layout ``eco-4``)
------------------------------

On the release 1.2 layout (``eco-4``, the functional ECO on ``route-16``, commit c34a422) every run found no
violation in the windows it judged. The default seed is that of the full sign-offs (``signoff-11``,
``signoff-12``, ``release-4``; the folder of ``signoff-12`` in its fresh clone is the one counted, since the
release run empties the working checkout's); seeds 2 to 9 ran as ``signoff run signoff/retimer.toml --only drc
--seed N -j 4 --out build/signoff/drc_seedN``, two at a time beside the full sign-offs and the release run (31 to
39 minutes each). ``make drc-windows`` over the nine runs (``build/checks/drc_windows.txt``, the list of
windows not judged left out here):

.. code-block:: text

   retimer: drc pass, 107 windows, 107 new, 107 of 532 so far
   drc_seed2: drc pass, 106 windows, 61 new, 168 of 532 so far, 1 layouts not placed and not counted
   drc_seed3: drc pass, 107 windows, 37 new, 205 of 532 so far
   drc_seed4: drc pass, 107 windows, 16 new, 221 of 532 so far
   drc_seed5: drc pass, 107 windows, 20 new, 241 of 532 so far
   drc_seed6: drc pass, 104 windows, 11 new, 252 of 532 so far, 3 layouts not placed and not counted
   drc_seed7: drc pass, 106 windows, 12 new, 264 of 532 so far, 1 layouts not placed and not counted
   drc_seed8: drc pass, 107 windows, 11 new, 275 of 532 so far
   drc_seed9: drc pass, 106 windows, 9 new, 284 of 532 so far, 1 layouts not placed and not counted
   windows judged: 284 of 532 (53.4%)

284 of the die's 532 windows are judged, more than the 267 that the release asks for. The seeds draw nearly
the same windows as on ``route-16`` (61 new windows for seed 2 there against 60). Markers in the rules that the
sign-off does not judge, by run: 160,958 (default seed), 169,489, 160,586, 164,379, 156,282, 160,430, 157,301,
162,677 and 165,791 (seeds 2 to 9); they are not looked at here. The spare cells and the patch's cells lie in
judged and unjudged windows alike; which of them lie in judged ones was not counted.


Release 1.1 (layout ``route-16``)
---------------------------------

On the release 1.1 layout (``route-16``, commit 9b5baa4) every run found no violation in the windows it judged.
The default seed is that of the full sign-off (``signoff-9``, ``signoff-10``; the folder of ``signoff-10`` is
the one counted, since the release run empties the working checkout's); seeds 2 to 9 ran as
``signoff run signoff/retimer.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN``, two at a time beside
the full sign-offs and the release run (37 to 49 minutes each). ``make drc-windows`` over the nine runs
(``build/checks/drc_windows.txt``, the list of windows not judged left out here):

.. code-block:: text

   retimer: drc pass, 107 windows, 107 new, 107 of 532 so far
   drc_seed2: drc pass, 106 windows, 60 new, 167 of 532 so far, 1 layouts not placed and not counted
   drc_seed3: drc pass, 107 windows, 37 new, 204 of 532 so far
   drc_seed4: drc pass, 107 windows, 16 new, 220 of 532 so far
   drc_seed5: drc pass, 107 windows, 20 new, 240 of 532 so far
   drc_seed6: drc pass, 104 windows, 11 new, 251 of 532 so far, 3 layouts not placed and not counted
   drc_seed7: drc pass, 106 windows, 12 new, 263 of 532 so far, 1 layouts not placed and not counted
   drc_seed8: drc pass, 107 windows, 11 new, 274 of 532 so far
   drc_seed9: drc pass, 106 windows, 10 new, 284 of 532 so far, 1 layouts not placed and not counted
   windows judged: 284 of 532 (53.4%)

284 of the die's 532 windows are judged, more than half; of the 406 windows that touch the L, 284 (70.0%), and
122 are not. Markers in the rules that the sign-off does not judge, by run: 160,632 (default seed), 168,347,
160,317, 163,672, 156,374, 160,116, 156,175, 162,414 and 165,439 (seeds 2 to 9); they are not looked at here.

Release 1.0 (layout ``route-15``)
---------------------------------

The sign-off's DRC runs the deck on a sample of the die's 532 windows (an even grid of 28 x 19 windows of about
10 um), drawn by a seeded hash that favours windows with more signal wires; ``--seed`` draws others.
``make drc-windows DRC_RUNS="..."`` (``checks/drc_windows.py``) places each window layout of the runs named and
counts the windows judged in all of them; it fails on a run without a verdict or window count
(``tests/cases/drc_windows_unread``).

On the final layout (``route-15``, commit 55ce9d8) every run found no violation in the windows it judged. The
full sign-off judges 107 windows with the default seed (``signoff-7``, ``signoff-8``, ``release-1`` and
``release-2``, the same windows each time). After the machine was replaced, ``make gds picture views``
rebuilt the layout from the checkout at e3133ac, and the runs below were made on it: ``release-2`` with the
default seed, and ``signoff run signoff/retimer.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN``
for seeds 2 to 10, two to four side by side (32 to 42 minutes each). ``make drc-windows`` over all ten
(``build/checks/drc_windows.txt``, list of the windows not judged left out here):

.. code-block:: text

   retimer: drc pass, 107 windows, 107 new, 107 of 532 so far
   drc_seed2: drc pass, 106 windows, 61 new, 168 of 532 so far, 1 layouts not placed and not counted
   drc_seed3: drc pass, 107 windows, 39 new, 207 of 532 so far
   drc_seed4: drc pass, 107 windows, 15 new, 222 of 532 so far
   drc_seed5: drc pass, 107 windows, 20 new, 242 of 532 so far
   drc_seed6: drc pass, 104 windows, 10 new, 252 of 532 so far, 3 layouts not placed and not counted
   drc_seed7: drc pass, 106 windows, 11 new, 263 of 532 so far, 1 layouts not placed and not counted
   drc_seed8: drc pass, 107 windows, 9 new, 272 of 532 so far
   drc_seed9: drc pass, 106 windows, 12 new, 284 of 532 so far, 1 layouts not placed and not counted
   drc_seed10: drc pass, 106 windows, 4 new, 288 of 532 so far, 1 layouts not placed and not counted
   windows judged: 288 of 532 (54.1%)

288 of the die's 532 windows are judged, more than half. 126 windows lie wholly in the notch, which holds no
layout of the block, and no seed draws them; of the 406 windows that touch the L, 288 (70.9%) are judged and 118
are not.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows judged (counted)
     - New windows
     - Violations
     - Markers in the rules not judged
   * - ``release-2`` (``build/signoff/retimer``)
     - default
     - 107
     - 107
     - 0
     - 161,755 in 14
   * - ``drc_seed2``
     - 2
     - 106
     - 61
     - 0
     - 168,494 in 15
   * - ``drc_seed3``
     - 3
     - 107
     - 39
     - 0
     - 161,341 in 15
   * - ``drc_seed4``
     - 4
     - 107
     - 15
     - 0
     - 163,451 in 15
   * - ``drc_seed5``
     - 5
     - 107
     - 20
     - 0
     - 156,447 in 14
   * - ``drc_seed6``
     - 6
     - 104
     - 10
     - 0
     - 161,996 in 14
   * - ``drc_seed7``
     - 7
     - 106
     - 11
     - 0
     - 154,565 in 14
   * - ``drc_seed8``
     - 8
     - 107
     - 9
     - 0
     - 164,791 in 14
   * - ``drc_seed9``
     - 9
     - 106
     - 12
     - 0
     - 165,141 in 15
   * - ``drc_seed10``
     - 10
     - 106
     - 4
     - 0
     - 156,906 in 15

Each run's deck judged 107 window layouts. The seeds favour windows with more signal wires, so each new seed
adds fewer windows: from 61 for seed 2 to 4 for seed 10. Where two layouts of a run point at one window (a
nearly empty window over a macro or beside the notch holds little more than its tap, which can lie in a
neighbour), the count keeps the one with more shapes there and leaves the other out (one layout of seeds 2, 7,
9 and 10, three of seed 6), so the count can only be short of the windows judged. The windows never judged lie
in the notch, along the die's south edge, over the bank tier and over the four trajectory-buffer
macros west of the notch. The markers of the 14 or 15 rules that stock blocks break too are not judged by the sign-off and are
not looked at here.

Earlier layouts: on ``route-12`` the full sign-off ``signoff-5`` judged 107 windows without violation, and a run
with seed 2 on the layout of ``route-5`` (commit 898c3b2) judged 107 other windows without violation; neither
layout is the final one.
