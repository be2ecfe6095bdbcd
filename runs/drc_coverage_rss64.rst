DRC coverage of the rss64 GDS
=============================

Sign-off's DRC runs the flow's ASAP7 KLayout deck on 135 of the die's 672
windows of ``rss64`` (32 columns by 21 rows of 9.91 x 9.57 um) in each run,
and ``--seed N`` draws another 135. This record counts the windows of the
``rss64`` GDS that complete, passing draws have checked.

Result so far: 566 of the 672 windows were checked by eleven complete
draws, every one passing with 0 judged markers. 106 windows are not yet
checked. 65 of them are drawn by probed seeds that were not run as complete
draws in this session, and 41 were drawn by none of the 75 probed seeds.
``make rss64-drc-rest`` runs the deck on all 106 and was not run. The
open item stood in ``signoff/pending`` as ``rss64:drc:windows`` until run
``r64f`` replaced the layout. This record and the window lists serve the
``r64d`` GDS only, at commit ``48e379d``.

The GDS
-------

Every draw read the GDS of run ``r64d`` built from the frozen RTL, DEF
SHA-256 ``fd209235469f3ac9``, GDS SHA-256 ``cc19250fb9cd88c2`` (from each
run's ``report.json``). Synthesis redone from the committed sources gave
the same netlist, so every layout stage kept its database and the DEF.

Draws
-----

Each draw is ``signoff run signoff/rss64.toml --only drc --seed N --out
build/drc64/sN -j 3``, two at a time and none beside a whole sign-off, in
the order that ``flow/drc_seeds.py`` chose from the probes. Every draw ended
with the three ``drc`` items passed (``gds/wires`` 0 missing, ``gds/cells``
0 differing, ``deck`` 258 rules) and about 80,000 markers in the 16 rules
that sign-off does not judge. Window lists: ``drc_windows_r64d*.txt``.

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Total
     - Wall time
     - Peak memory of one process
   * - default (whole sign-off ``r64d``)
     - 135
     - 135
     - in the whole run
     -
   * - ``--seed 4``
     - 106
     - 241
     - 27:22
     - 6.19 GB
   * - ``--seed 2``
     - 81
     - 322
     - 27:18
     - 6.18 GB
   * - ``--seed 11``
     - 63
     - 385
     - 26:57
     - 6.19 GB
   * - ``--seed 7``
     - 52
     - 437
     - 27:48
     - 6.19 GB
   * - ``--seed 16``
     - 37
     - 474
     - 26:49
     - 6.19 GB
   * - ``--seed 14``
     - 30
     - 504
     - 26:54
     - 6.19 GB
   * - ``--seed 3``
     - 23
     - 527
     - 25:20
     - 6.19 GB
   * - ``--seed 10``
     - 17
     - 544
     - 25:03
     - 6.19 GB
   * - ``--seed 33``
     - 13
     - 557
     - 26:15
     - 6.19 GB
   * - ``--seed 9``
     - 9
     - 566
     - 26:00
     - 6.19 GB

Probes
------

``CONFIG=signoff/rss64.toml WINDOWS=135 flow/drc_probe.sh N RESULT`` probed
seeds 1 to 55 and 100 to 119 (``drc_probes_rss64.txt``), 3.5 to 4.5
minutes and about 6.2 GB each. Every complete draw checked exactly the
windows that its probe had shown. Seeds 43, 39, 112, 28 and 45 would add 10,
7, 6, 5 and 5 of the unchecked windows, and 20 more seeds add 1 to 3 each,
65 in all. The other 41, mostly on the west and east edges of the die where
few signal wires run, were drawn by none of the 75 seeds, as four windows of
``rss`` were by none of 297.

Not run
-------

- Complete draws of the 25 seeds that reach 65 more windows.
- ``make rss64-drc-rest`` on the 106 unchecked windows, which needs the
  passing draw of the whole sign-off for the list of rules that sign-off
  does not judge.
