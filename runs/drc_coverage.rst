DRC coverage of the release 1.0 GDS
===================================

Sign-off's DRC runs the flow's ASAP7 KLayout deck on 114 of the die's 570 windows
(30 columns by 19 rows of 9.73 x 9.78 um) in each run, and ``--seed N``
draws another 114. This record counts the windows of the release 1.0 GDS
that complete, passing draws have checked, and gives the own check that
stands in for the four windows that no draw picks.

Result: 566 of the 570 windows were checked by 56 complete sign-off draws
(runs ``rss10d``, ``rss12d``, ``rss13d`` and ``rss17d``), every one
``PASS``. The other four windows were drawn by none of the seeds 0 to 296;
``make drc-rest`` ran the flow's ASAP7 deck on them (runs ``rss13d`` and
``rss17d``) and found no marker that sign-off judges. No window of the
release GDS holds a judged marker, so release 1.0 stands and there is no
release 1.0.1. The four windows stayed an open item of sign-off, in
``signoff/pending`` as ``rss:drc:windows``, until release 1.2 replaced the
layout of ``rss``.

The GDS
-------

Each run built the GDS from the release 1.0 sources with ``make
build/rss/final.gds``, on the machine that ran its draws. The DEF has the
hash of runs ``rss8`` to ``rss10`` in each (SHA-256 ``c373c70146325f40``).
The GDS writer stamps the time into the file, so the file's own hash
differs from build to build: ``987c13863d1f2d7c`` for ``rss10d`` and
``rss12d``, ``d3d8ef2ddf7f0cd8`` for ``rss13d``. Two writes of the GDS from
the ``rss13d`` DEF, read and written again without time stamps, gave the
same bytes (SHA-256 ``8aa392b64a8abd4e``), and ``flow/gds_merge.py`` has not
changed since release 1.0.

Draws and verdicts
------------------

Each draw is ``signoff run signoff/rss.toml --only drc --seed N --out
build/drc/sN -j 3``, with an output folder of its own. "New" counts the
windows that no earlier row had checked.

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

Run ``rss13d``: 38 draws, three to five at a time, with the seeds chosen as below.
Each ended ``SIGNOFF PARTIAL rss (not signed off): 1 passed``, with 0
``drc_violations``; the 15 to 17 rules that sign-off does not judge held 61,635 to
66,490 markers a draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Windows new, total
   * - ``--seed 147``
     - ``PASS drc 3 of 3 items passed``, 1225 s
     - 6, 507
   * - ``--seed 84``
     - ``PASS drc 3 of 3 items passed``, 1246 s
     - 4, 511
   * - ``--seed 102``
     - ``PASS drc 3 of 3 items passed``, 1248 s
     - 3, 514
   * - ``--seed 118``
     - ``PASS drc 3 of 3 items passed``, 1243 s
     - 3, 517
   * - ``--seed 77``
     - ``PASS drc 3 of 3 items passed``, 1261 s
     - 2, 519
   * - ``--seed 81``
     - ``PASS drc 3 of 3 items passed``, 1272 s
     - 2, 521
   * - ``--seed 156``
     - ``PASS drc 3 of 3 items passed``, 1337 s
     - 4, 525
   * - ``--seed 99``
     - ``PASS drc 3 of 3 items passed``, 1336 s
     - 2, 527
   * - ``--seed 104``
     - ``PASS drc 3 of 3 items passed``, 1341 s
     - 2, 529
   * - ``--seed 132``
     - ``PASS drc 3 of 3 items passed``, 1291 s
     - 2, 531
   * - ``--seed 152``
     - ``PASS drc 3 of 3 items passed``, 1269 s
     - 2, 533
   * - ``--seed 153``
     - ``PASS drc 3 of 3 items passed``, 1263 s
     - 2, 535
   * - ``--seed 158``
     - ``PASS drc 3 of 3 items passed``, 1323 s
     - 2, 537
   * - ``--seed 181``
     - ``PASS drc 3 of 3 items passed``, 1335 s
     - 2, 539
   * - ``--seed 252``
     - ``PASS drc 3 of 3 items passed``, 1355 s
     - 2, 541
   * - ``--seed 259``
     - ``PASS drc 3 of 3 items passed``, 1356 s
     - 2, 543
   * - ``--seed 76``
     - ``PASS drc 3 of 3 items passed``, 1326 s
     - 1, 544
   * - ``--seed 82``
     - ``PASS drc 3 of 3 items passed``, 1398 s
     - 1, 545
   * - ``--seed 83``
     - ``PASS drc 3 of 3 items passed``, 1360 s
     - 1, 546
   * - ``--seed 95``
     - ``PASS drc 3 of 3 items passed``, 1427 s
     - 1, 547
   * - ``--seed 101``
     - ``PASS drc 3 of 3 items passed``, 1432 s
     - 1, 548
   * - ``--seed 106``
     - ``PASS drc 3 of 3 items passed``, 1387 s
     - 1, 549
   * - ``--seed 113``
     - ``PASS drc 3 of 3 items passed``, 1372 s
     - 1, 550
   * - ``--seed 166``
     - ``PASS drc 3 of 3 items passed``, 1373 s
     - 1, 551
   * - ``--seed 173``
     - ``PASS drc 3 of 3 items passed``, 1370 s
     - 1, 552
   * - ``--seed 188``
     - ``PASS drc 3 of 3 items passed``, 1404 s
     - 1, 553
   * - ``--seed 189``
     - ``PASS drc 3 of 3 items passed``, 1399 s
     - 1, 554
   * - ``--seed 216``
     - ``PASS drc 3 of 3 items passed``, 1373 s
     - 1, 555
   * - ``--seed 217``
     - ``PASS drc 3 of 3 items passed``, 1366 s
     - 1, 556
   * - ``--seed 21``
     - ``PASS drc 3 of 3 items passed``, 1388 s
     - 1, 557
   * - ``--seed 220``
     - ``PASS drc 3 of 3 items passed``, 1384 s
     - 1, 558
   * - ``--seed 224``
     - ``PASS drc 3 of 3 items passed``, 1380 s
     - 1, 559
   * - ``--seed 247``
     - ``PASS drc 3 of 3 items passed``, 1336 s
     - 1, 560
   * - ``--seed 249``
     - ``PASS drc 3 of 3 items passed``, 1376 s
     - 1, 561
   * - ``--seed 54``
     - ``PASS drc 3 of 3 items passed``, 1341 s
     - 1, 562
   * - ``--seed 263``
     - ``PASS drc 3 of 3 items passed``, 1326 s
     - 1, 563
   * - ``--seed 264``
     - ``PASS drc 3 of 3 items passed``, 1354 s
     - 1, 564
   * - ``--seed 269``
     - ``PASS drc 3 of 3 items passed``, 1223 s
     - 1, 565

Counting
--------

``flow/drc_windows.py`` places each window by the clipped cell shapes of
its GDS in the draw's ``drc/`` folder. The lists ``runs/drc_windows_rss10d.txt``,
``runs/drc_windows_rss12d.txt`` and ``runs/drc_windows_rss13d.txt`` hold the
windows of each run, written by the script with ``--write``. Those of
``rss13d`` come from its draws' own folders. The folders of ``rss10d`` and
``rss12d`` are gone, so their lists come from reruns of the same draws on
the same GDS, each stopped once its window files were written
(``flow/drc_probe.sh``); the 38 draws of ``rss13d`` show that such a rerun
picks the same windows as the complete draw, in all 38. The count of the
three lists:

::

  runs/drc_windows_rss10d.txt: 443 listed, 443 windows, 443 new, 443 so far
  runs/drc_windows_rss12d.txt: 411 listed, 411 windows, 58 new, 501 so far
  runs/drc_windows_rss13d.txt: 553 listed, 553 windows, 64 new, 565 so far
  die 292.032 x 185.760 um: 30 x 19 = 570 windows
  checked 565 of 570
  not checked: 28,3 29,5 2,10 29,11 2,15

Run ``rss17d`` (below) added 2,15. ``runs/drc_windows_unreached.txt``
(written with ``--left``) lists the four windows left (column,row from the
south-west corner).

Choosing the seeds
------------------

A draw writes its 114 window files within four minutes of its start, long
before the deck has run on them. ``flow/drc_probe.sh`` starts a draw, waits
for those files, stops the run and records the windows; a stopped run judges
nothing. Every seed from 10 to 292 was probed so on the ``rss13d`` GDS
(``runs/drc_probes.txt``, 283 seeds); seeds 0 to 9 are ``rss10d``'s complete
draws. ``flow/drc_seeds.py`` then chose, greedily, the probed seeds whose
draws add the most unchecked windows, and those were run to the end. Most
add one window each.

Sign-off's draw favours windows that hold more signal wires (its help says
only that ``--seed`` draws others). Over the 283 probed seeds a window came
up 56.6 times on average, but 16 windows once, 15 twice, 19 three times, and
five never:

- 28,3, 29,5 and 29,11 on the east edge of the die, and 2,15 on its west
  edge;
- 2,10, near the west edge, 7.5 of its 9.7 um width over the SRAM of queue 0
  (placed at x 21.654 to 30.584 um, y 75.6 to 117.6 um).

The windows left: the own check
-------------------------------

The draws do not reach these windows at a cost that a seed search can plan:
none of the 293 seeds 0 to 292 picked any of them. This is recorded in
``signoff/pending`` as a ``tool:`` row (``rss:drc:windows``; sign-off prints
it as a note whenever it runs ``drc`` of ``signoff/rss.toml``, as in the
last 16 draws of ``rss13d``), and
``flow/drc_window_deck.py`` (``make drc-rest``, part of ``make signoff``)
stands in for those windows alone:

- It writes each window, grown by 1 um, with every shape that touches it
  whole, and the tap cells within 31 um (the latch-up rule's 30 um), into a
  GDS of its own, draws the SRAM's LEF pins as metal since the SRAM has no
  layout, and runs the flow's ASAP7 deck (``asap7.lydrc``) on it unchanged.
- A marker counts if it touches the window. Rules that sign-off's passing
  draw on the same GDS lists in its ``violations.txt`` are the ones it does
  not judge, and are listed apart; markers on the SRAM's pin layer inside the
  box of one SRAM's pins are its abstract's own. Any other marker fails, and
  so does a deck run without a report or with fewer than 100 rules.

Run ``rss13d``, ``make drc-rest DRC_JUDGED=build/drc/s147/drc/violations.txt``
(in ``make signoff`` the sign-off run's own list is read):

::

  window 2,10: zone 18.47 96.77 30.20 108.55 um, 258 rules run, 228 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 36, V2.M3.AUX.2 36, V4.M5.AUX.2 16, V5.M6.AUX.2 27, V6.M7.AUX.2 16, V7.M8.AUX.2 68
  window 2,15: zone 18.47 145.65 30.20 157.43 um, 258 rules run, 616 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 108, V2.M3.AUX.2 108, V5.M6.AUX.2 54, V7.M8.AUX.2 108
  window 28,3: zone 271.56 28.33 283.30 40.11 um, 258 rules run, 618 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 108, V2.M3.AUX.2 108, V5.M6.AUX.2 54, V7.M8.AUX.2 108
  window 29,5: zone 281.30 47.88 293.03 59.66 um, 258 rules run, 619 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 109, V2.M3.AUX.2 108, V5.M6.AUX.2 55, V7.M8.AUX.2 110
  window 29,11: zone 281.30 106.55 293.03 118.32 um, 258 rules run, 462 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 108, V2.M3.AUX.2 108, V5.M6.AUX.2 54, V7.M8.AUX.2 108
  5 windows: 0 judged markers

How far it can be trusted:

- ``make drc-rest-bad`` plants a 10 nm wide M2 bar in the first window; the
  check then fails with ``judged: M2.W.1 1``, as it must.
- On five windows that sign-off's draw ``--seed 147`` checked (0,4, 15,18
  and 29,13 on the die's edges, 4,10 over an SRAM, 14,9 in the middle), it
  found no judged marker, and the same markers by rule and count as the
  lines of that draw's ``violations.txt`` whose boxes touch each window
  (counted in run ``rss13d``), except 15
  ``M4.S.3`` markers in 4,10 inside the SRAM's pin box, which sign-off leaves
  out as the abstract's own and this check lists among the rules that are
  not judged.
- It is not sign-off: only ``SIGNOFF PASS`` signs the block off, and these
  windows stay open under the ``tool:`` row. The deck runs in its own
  hierarchical mode with its own thread count here, not flat as in sign-off.

Run rss17d
----------

The ``tool:`` row was tried again on a new machine with the same sign-off
(1.6d, unchanged). The GDS was built again with ``make
build/rss/final.gds`` from the same DEF (``c373c70146325f40``). Seeds 293 to
296 were probed (``runs/drc_probes.txt``), and seed 293 drew 2,15, one of
the five windows that no earlier seed had drawn. Its complete draw, ``signoff
run signoff/rss.toml --only drc --seed 293 --out build/drc/s293 -j 3``,
gave ``PASS drc 3 of 3 items passed`` in 1,509 s with no violation:

::

  runs/drc_windows_rss17d.txt: 114 listed, 114 windows, 1 new, 566 so far
  checked 566 of 570
  not checked: 28,3 29,5 2,10 29,11

``make drc-rest DRC_JUDGED=build/drc/s293/drc/violations.txt`` then ran the
deck on the four windows left, with the same result as in ``rss13d`` for
each, and ``make drc-rest-bad`` failed on the planted bar as before:

::

  window 2,10: zone 18.47 96.77 30.20 108.55 um, 258 rules run, 228 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 36, V2.M3.AUX.2 36, V4.M5.AUX.2 16, V5.M6.AUX.2 27, V6.M7.AUX.2 16, V7.M8.AUX.2 68
  window 28,3: zone 271.56 28.33 283.30 40.11 um, 258 rules run, 618 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 108, V2.M3.AUX.2 108, V5.M6.AUX.2 54, V7.M8.AUX.2 108
  window 29,5: zone 281.30 47.88 293.03 59.66 um, 258 rules run, 619 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 109, V2.M3.AUX.2 108, V5.M6.AUX.2 55, V7.M8.AUX.2 110
  window 29,11: zone 281.30 106.55 293.03 118.32 um, 258 rules run, 462 markers in the zone, 0 judged in the windows
    not judged by sign-off: M8.W.2 108, V2.M3.AUX.2 108, V5.M6.AUX.2 54, V7.M8.AUX.2 108
  4 windows: 0 judged markers
  
  real	4m37.625s
  user	4m34.357s

The four windows stay under the ``tool:`` row.
