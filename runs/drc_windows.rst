DRC windows
===========

The sign-off's DRC runs the deck on a sample of the die's 532 windows (an even grid of 28 x 19 windows of about
10 um), drawn by a seeded hash that favours windows with more signal wires; ``--seed`` draws others.
``make drc-windows DRC_RUNS="..."`` (``checks/drc_windows.py``) places each window layout of the runs named and
counts the windows judged in all of them; it fails on a run without a verdict or window count
(``tests/cases/drc_windows_unread``).

On the final layout (``route-12``), run ``signoff-5`` judged 107 windows (20.1% of the die) with no
violation; 164,762 markers lie in the 15 rules that stock blocks break too and are not judged::

   retimer: drc pass, 107 windows, 107 new, 107 of 532 so far
   windows judged: 107 of 532 (20.1%)

Runs with the seeds 2, 3 and 4 (``signoff run signoff/retimer.toml --only drc --seed N``, each with its own
``--out``) were started beside ``signoff-5`` on two threads each and stopped unfinished after 55 minutes, when
the working session ran short, so no more of the final layout has been judged. A run with seed 2 on the
layout of ``route-5`` (commit 898c3b2) judged 107 other windows without violation; that layout is not the
final one. More than half of the die stays unjudged: four or five seeds, each about 30 minutes on four
threads, are needed.
