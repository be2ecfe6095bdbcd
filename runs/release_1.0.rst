Release 1.0
===========

Release 1.0 of ``rss`` is the tag ``v1.0``. The layout that it releases is
the final layout of the closure work (``runs/rss8_signoff.rst``): the same
DEF was built by runs ``rss8`` and ``rss9`` from clean checkouts.

First candidate: ``6f16699`` (run ``rss8``)
-------------------------------------------

``make signoff`` was run in a clean checkout of ``6f16699`` with
``SIGNOFF_FLAGS=--release``, so its sign-off is ``signoff run
signoff/rss.toml --release``, and one whole run gave both verdicts.
``signoff/pending`` is empty at that commit, and the configuration lists no
extra bench and no planted fault, the entries that a release run treats
differently.

::

  SIGNOFF FAIL rss (not signed off): 28 passed; failed: record; not applicable:
        frozen, antenna, rebuilt, levels, faults

  FAIL  record       10 of 11 items passed
        fail listed: 11 figures are not in runs/signoff.csv (--record writes them)

The own checks of ``make signoff`` passed on that build: the routed-design
check, the scan shift through all nine chains and the four-state reset.
The failure is not a fault of the sign-off command: the record at
``6f16699`` had been written by a run with ``--only`` the layout and timing
checks, so the bench, constraint and exception figures were missing. The
nine figures it held lay within 2% of the release run's. That commit is not
the release.

Record written: ``bd49fbf`` (run ``rss9``)
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``bd49fbf``
gave ``SIGNOFF PASS rss: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and its own checks passed. It wrote the
20 main figures, committed in ``runs/signoff.csv``; the release commit holds
them.

What the release holds
----------------------

The views that ``make views`` builds from the final database of that
checkout, in ``build/rss/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rss.gds``, ``rss.v``
     - the final layout and its netlist
   * - ``rss.lef``
     - abstract that blocks M1 to M9, with the VDD and VSS pins on M9
   * - ``rss_slow.lib``, ``rss_fast.lib``, ``rss_typical.lib``
     - timing models at SS 0.63 V 100 C aged, FF fresh and TT, each from a
       session of its own
   * - ``rss.spef``
     - parasitics of the final layout
   * - ``rss_func.sdc``, ``rss_shift.sdc``
     - constraints of both modes that name no file outside the folder
   * - ``grade.tcl``
     - the grade set-up script

``doc/integration.rst`` tells how the chip team applies them, and
``runs/views_check.rst`` compares the slow model with the routed block.

Open items
----------

- DRC ran on 114 of the die's 570 windows, as sign-off samples them.
- 87 of the 87,749 compare points of the ``rtl`` check rest on random
  simulation rather than a proof.
- SRAM paths, power and IR drop rest on the SRAM's typical-only views.
