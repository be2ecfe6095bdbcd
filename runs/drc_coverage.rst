DRC coverage of the release 1.0 GDS
===================================

Sign-off's DRC runs the kit's KLayout deck on 114 of the die's 570 windows
(30 columns by 19 rows of 9.73 x 9.78 um) in each run, and ``--seed N``
draws another 114. This record counts the windows of the release 1.0 GDS
that complete, passing draws have checked.

The GDS was built on this machine from the release 1.0 sources by ``make
build/rss/final.gds``. Its DEF has the hash of runs ``rss8`` to ``rss10``
(``c373c70146325f40``), and the GDS's own SHA-256 begins ``987c13863d1f2d7c``.

Draws and verdicts
------------------

Each draw is ``signoff run signoff/rss.toml --only drc --seed N --out
build/drc/sN``, with an output folder of its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Draws
     - Verdict
     - Windows, new, total
   * - ``rss10d``
     - the default draw, ``--seed 1`` to ``9``
     - ``PASS drc 3 of 3 items passed`` in each
     - 443 in all
   * - ``rss12d``
     - ``--seed 10``
     - ``PASS drc 3 of 3 items passed, 619 s``
     - 114, 8 new, 451
   * - ``rss12d``
     - ``--seed 62``
     - ``PASS drc 3 of 3 items passed, 1524 s``
     - 114, 14 new, 465
   * - ``rss12d``
     - ``--seed 22``
     - ``PASS drc 3 of 3 items passed, 1517 s``
     - 114, 11 new, 476
   * - ``rss12d``
     - ``--seed 31``
     - ``PASS drc 3 of 3 items passed, 1242 s``
     - 114, 9 new, 485
   * - ``rss12d``
     - ``--seed 11``
     - ``PASS drc 3 of 3 items passed, 1247 s``
     - 114, 6 new, 491
   * - ``rss12d``
     - ``--seed 42``
     - ``PASS drc 3 of 3 items passed, 1238 s``
     - 114, 6 new, 497
   * - ``rss12d``
     - ``--seed 48``
     - ``PASS drc 3 of 3 items passed, 1224 s``
     - 114, 4 new, 501

``flow/drc_windows.py`` places each window by the clipped cell shapes of
its GDS in the draw's ``drc/`` folder. The windows of ``rss10d``, whose
folders are gone, are listed in ``runs/drc_windows_rss10d.txt``: the script
wrote it from reruns of the same ten draws on this GDS, each stopped once its
window files were written, and it holds the 443 windows that ``rss10d``
counted. The count is:

::

  runs/drc_windows_rss10d.txt: 443 listed, 443 windows, 443 new, 443 so far
  build/drc/s10: 114 files, 114 windows, 8 new, 451 so far
  build/drc/s62: 114 files, 114 windows, 14 new, 465 so far
  build/drc/s22: 114 files, 114 windows, 11 new, 476 so far
  build/drc/s31: 114 files, 114 windows, 9 new, 485 so far
  build/drc/s11: 114 files, 114 windows, 6 new, 491 so far
  build/drc/s42: 114 files, 114 windows, 6 new, 497 so far
  build/drc/s48: 114 files, 114 windows, 4 new, 501 so far
  die 292.032 x 185.760 um: 30 x 19 = 570 windows
  checked 501 of 570

No draw found a marker, so release 1.0 stands, and 69 windows are not yet
checked (column,row from the south-west corner):

::

  0,0 8,0 29,0 29,1 28,2 29,2 28,3 29,3 28,4 29,4 28,5 29,5 28,6 29,6 28,7
  29,7 12,8 17,8 27,8 28,8 29,8 14,9 17,9 24,9 27,9 28,9 1,10 2,10 5,10
  12,10 27,10 29,10 0,11 1,11 2,11 4,11 29,11 2,12 3,12 29,12 2,13 28,13
  29,13 0,14 1,14 0,15 1,15 2,15 29,15 0,16 1,16 3,16 29,16 0,17 1,17 2,17
  3,17 28,17 0,18 2,18 3,18 4,18 5,18 6,18 7,18 8,18 27,18 28,18 29,18

Why the draws do not reach every window
---------------------------------------

A draw writes its 114 window files within three minutes of its start, long
before the deck has run on them. Reruns of 78 draws (the default, ``--seed
1`` to ``72`` but 10, and 201 to 206), each stopped once its files were
written, gave the windows that each seed picks. They are not picked
evenly: over the 78 draws a window was picked 15.6 times on average, but 20
windows once, 13 twice, and 37 never. Most of those 37 lie on the die's
outer columns and rows; sign-off's help does not say what sets a window's
chance. Seeds 62, 22, 31, 11, 42 and 48 were chosen from these reruns as the ones that add
the most unchecked windows. Only complete runs
count as checked; the stopped reruns judged nothing.

A complete draw takes 20 to 25 minutes on three jobs, and covering the 69 windows
takes at least the 37 rare windows' draws, which none of 78 seeds picked.
The draws go on, in seed order of the windows they add.
