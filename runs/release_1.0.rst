Release 1.0
===========

Release 1.0 of ``rss`` is the tag ``v1.0`` on commit ``6f16699``, the commit
whose clean checkout was signed off in run ``rss8`` (``runs/rss8_signoff.rst``).
The block is not signed off: the release sign-off failed on one check, the
record of figures, and every check of the design passed.

Sign-off of the release commit
------------------------------

``make signoff`` was run in a clean checkout of ``6f16699`` with
``SIGNOFF_FLAGS=--release``, so its sign-off is ``signoff run
signoff/rss.toml --release``, and one whole run gave both records, because a
whole run takes two hours. A plain run without ``--release`` was not made
separately. ``signoff/pending`` is empty at that commit, and the
configuration lists no extra bench and no planted fault, the entries that a
release run treats differently.

::

  SIGNOFF FAIL rss (not signed off): 28 passed; failed: record; not applicable:
        frozen, antenna, rebuilt, levels, faults

  FAIL  record       10 of 11 items passed
        fail listed: 11 figures are not in runs/signoff.csv (--record writes them)

The own checks of ``make signoff`` passed on that build: the routed-design
check, the scan shift through all nine chains and the four-state reset.

The failure is not a fault of the sign-off command. The record at
``6f16699`` had been written by a run with ``--only`` the layout and timing
checks, so the bench, constraint and exception figures were missing. The nine
figures it held lay within 2% of the release run's. The complete record of
the released layout was written afterwards by ``signoff run
signoff/rss.toml --only
size,placement,routing,power,slack,bench,constrained,exceptions --record``
(run ``rss8_record``) and committed on ``main`` after the tag, so a new whole
run of ``main`` has every figure to compare. That run has not been made.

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

- ``record``: the whole run with the complete record is still to be made.
- DRC ran on 114 of the die's 570 windows, as sign-off samples them.
- 87 of the 87,749 compare points of the ``rtl`` check rest on random
  simulation rather than a proof.
- SRAM paths, power and IR drop rest on the SRAM's typical-only views.
