Closure of the final layout
===========================

The final layout is signed off by run ``rss10`` (below); ``rss8`` is the
closure run on which the fixes of this record were measured.

Run ``rss8`` is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` in a
clean checkout of commit ``6f16699``, with ``build/`` linked to an empty
folder. It synthesized the RTL, took it through every layout stage to the GDS,
wrote the hand-off views, ran the whole sign-off of ``signoff/rss.toml`` in
both modes at every corner with the release bars, and then the project's own
checks. A first call with ``--release --record`` built the flow and the
views in 12 minutes and then stopped, because sign-off refuses the two flags
together. The second call found every stage built and took 122 minutes.
Its DEF has the same SHA-256 as that of ``rss8a``, the trial layout from the
same sources, on which sign-off's DRC, routing, slack and electrical checks
ran first.

::

  PASS  lock, size, design, structure, placement, grid, crossings, macros,
        equiv, coverage, bench, lvs, electrical, parasitics, corners, slack,
        power, gatesim, rtl, ir, routing, drc, mutants, clocks, sdc,
        constrained, exceptions, goals
  PASS  drc          3 of 3 items passed
        note: the deck ran on 114 of the die's 570 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
        pass mutants:all  100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
        pass mutants:control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
  FAIL  record       10 of 11 items passed, 0 s
        fail listed: 11 figures are not in runs/signoff.csv (--record writes them):
             bench_delivery_per_cycle, bench_dequeue_per_cycle, ... and 6 more
  SIGNOFF FAIL rss (not signed off): 28 passed; failed: record; not applicable:
        frozen, antenna, rebuilt, levels, faults

Every check of the design passed. ``record`` failed because
``runs/signoff.csv`` had been written by a run with ``--only`` the layout and
timing checks (``rss7``), so it held 9 of the 20 main figures. The nine it
held were all within 2% of ``rss8``'s. The complete record was then written
by a whole run, ``rss9`` (below).

The project's own checks then passed on the same build: utilization 56.6%,
SLVT 0.1% of 205,825 instances, no transition over its limit, core clock skew
36.0 ps and fabric clock skew 5.6 ps, SRAM clocks at 350.1 to 374.2 ps inside
the registers' 343.8 to 384.4 ps, all 1,863 clock trunk nets on M6 and M7
beyond pin access, every scan chain shifting with every clock gate's
functional enable held low, and no output unknown after reset.

.. image:: rss_routed.png
   :width: 600

Whole run with the record written (rss9)
----------------------------------------

Run ``rss9`` is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a
clean checkout of commit ``bd49fbf`` (the sources of ``6f16699`` and the
records of ``rss8``), with ``build/`` linked to an empty folder. The flow and
the views took 6 minutes, the sign-off 58 minutes. Its DEF has the same
SHA-256 as ``rss8``'s, and these figures match those recorded
for ``rss8`` (setup +41.1 ps, hold +14.3 ps, power 62.50 mW, IR drop 1.134%,
wire 966,376 um, coverage 98.26% of lines and 96.98% of branches).

::

  PASS  lock, size, design, structure, placement, grid, macros, crossings,
        bench, equiv, coverage, lvs, electrical, parasitics, slack, corners,
        rtl, power, gatesim, ir, routing, drc, mutants, exceptions,
        constrained, clocks, sdc, goals
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rss: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

The own checks of the same ``make signoff`` passed with the figures above:
the routed-design check, the scan shift through all nine chains, and the
four-state reset. The 20 figures are committed in ``runs/signoff.csv``, so
the next whole run compares each of them within 2%.

Whole run with the record compared (rss10)
------------------------------------------

Run ``rss10`` is ``make signoff SIGNOFF_JOBS=6`` in a clean checkout of the
release commit ``cd43365``, with no flags. It built the same DEF again and
gave ``SIGNOFF PASS rss: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with ``record`` comparing all 20 main figures
(``PASS record 22 of 22 items passed``), and every own check passed. Run
``rss10r``, ``signoff run signoff/rss.toml --release`` on the same build,
gave ``SIGNOFF PASS`` with the same 29 checks. ``runs/release_1.0.rst`` gives
their lines.

Not applicable
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Printed reason
     - Why
   * - ``antenna``
     - the kit has no antenna rules
     - The kit's technology LEF holds no antenna values.
   * - ``frozen``
     - the configuration freezes nothing
     - The block is placed and routed from the netlist in every run, and no
       start database is held fixed.
   * - ``rebuilt``
     - no [[rebuilt]] view is listed
     - The hand-off views are built from the final database by ``make
       views`` and are not committed, so no committed view can be compared.
   * - ``levels``
     - no macro is a hardened block with a gds and no netlist
     - The only macros are the SRAMs, which are black boxes.
   * - ``faults``
     - no [[fault]] is listed for this run
     - The own checks are shown failing on their planted faults by the
       ``*-bad`` make targets (``tests/README.rst``), not through sign-off.
   * - ``record`` (``rss9`` only)
     - 20 figures were written to runs/signoff.csv, not compared
     - A run with ``--record`` writes the figures instead of comparing them.

V0 widths at cell pins
----------------------

Each of the five ``V0.M1.AUX.3`` markers of ``rss6`` and ``rss7`` lay on a
standard cell's M1 pin where detailed routing had joined two V1 vias by a
short M1 wire across the pin's V0. At AO21x1 ``_168473_`` pin ``A1``, for
example, net ``net54170`` had V1 vias at y = 29.007 and 29.043 um joined on
M1 over the V0 at 29.016 to 29.034 um, so the merged M1 around the V0 was
wider than the V0 in both directions. The route and ECO stages ran detailed
routing with M1 as the bottom layer, while global routing and the layer plan
use M2 to M7. Both now start at M2. The router reported no violation, and the
route stage took the same minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rss7``
     - ``rss8``
   * - ``V0.M1.AUX.3`` markers in the 114 sampled windows
     - 5
     - 0
   * - M1 wire on signal nets, whole database (sign-off's
       ``wire_length_M1_um``)
     - 1,518 um
     - 0 um
   * - M1 wire segments in the signal nets of the DEF
     - 90,768
     - 0
   * - wire length, vias
     - 964 mm, 1,550,947
     - 966 mm, 1,579,897

With no M1 wire left on any signal net, no shape of that cause remains
outside the sampled windows either.

Mutants of the grant unit
-------------------------

Sign-off's mutated netlist held ``assign { 2'h0, _24656_[3:0] } =
\grant.s8_sum67 [3'h7];``, which its simulator refuses. The five functions of
``rss_grant`` were static, so their arguments were variables of the module,
and ``remaining`` was called from five always blocks: the netlist reader gave
its arguments several drivers and nine latches, and the constant top bits of
one call landed on the left side of another call's read. As automatic
functions each call has its own arguments (commit ``9f0afa7``). Synthesis
writes a byte-identical netlist, and the equivalence tool proves the old unit
equal to a netlist of the new one. The draw then had two survivors, both
answered by checks in the ``reservation`` run (commit ``9bbc9e4``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - Draw building
     - ``rss8``
   * - over all units
     - does not build (stand-in without the grant unit: 28 of 30)
     - 29 of 30
     - 30 of 30
   * - control logic
     - does not build (stand-in: 18 of 20)
     - 19 of 20
     - 20 of 20

Own checks
----------

The scan shift check passed with a clock gate's test enable tied low wherever
the gate's functional enable was high or unknown in shift, and the reset
check passed with the reset of ``hresp`` removed, because the reset pipes were
unknown at their first edges and the RTL took the reset's ``else`` branch.
The scan testbench now forces every clock gate's functional enable low, and
the reset testbench presets the reset pipes to asserted.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Before
     - After
   * - test enable of ``queue[7].bank.gate.gate`` tied low
     - SCAN SHIFT PASS
     - FAIL on chains 6 and 7 alone
   * - reset of ``hresp`` removed
     - RESET X PASS
     - FAIL, ``hresp`` unknown from 30.006 ns
   * - two flops of chain 3 swapped; reset of ``hreadyout`` removed
     - FAIL on chain 3; FAIL
     - the same

Reads taken as don't-cares
--------------------------

Assertions in ``rss_bank`` and ``rss_local``, inside ```ifndef SYNTHESIS``
(commit ``4264dd7``), fail a bench run if a bank's write index reaches 12 or
its neighbor row reaches 6, or if a valid local head names a destination of
48 or more, where those reads reach an SRAM pin. Synthesis writes a
byte-identical netlist. In ``rss8`` every one of the twelve runs printed its
counts and none fired (``workload``: 3,624 writes and 18,040 cycles over the
eight banks, 1,541 local heads). Broken copies of the RTL fail on each
assertion.

Clock tree
----------

The routed-design check extracted the wires but never handed them to the
timer, so the 117 ps of skew it reported for ``rss6`` and ``rss7`` had no wire
delay and held the early and late derates. With the wires the core registers
of ``rss7`` lay 35.3 ps apart. The spread is not geographic beyond about
8 ps (north registers near the port earlier), and its ends are one leaf
cluster of counters and slot registers (307.6 ps) and the slot table behind
its clock gate (342.9 ps). The SRAMs lie inside the registers' span. The tree
is within its 60 ps target, so it was not changed. A tree build with a 40 ps
limit gave the same tree, because the builder's own skew was 22.3 ps. The
check now times with the extracted wires and judges each tree's skew without
derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rss7``, check as it was
     - ``rss7``, with wires
     - ``rss8``
   * - ``clk`` skew between registers
     - 117.0 ps (derates included)
     - 35.3 ps
     - 36.0 ps (sign-off: 39.2 ps)
   * - ``clk`` insertion delay
     - 179.2 to 296.2 ps
     - 307.6 to 342.9 ps
     - 308.6 to 344.6 ps (sign-off mean 335.0 ps at SS)
   * - ``hclk`` skew, insertion
     - 30.6 ps, 85.0 to 115.6 ps
     - 5.5 ps, 108.8 to 114.3 ps
     - 5.6 ps, 109.1 to 114.7 ps
   * - worst setup slack, SS aged
     - +38.7 ps
     - +38.7 ps
     - +41.1 ps
   * - worst hold slack (FF)
     - +14.7 ps
     - +14.7 ps
     - +14.3 ps

Not checked
-----------

DRC ran on the 114 windows that sign-off samples, of 570. Run ``rss10d``
drew other windows of the release GDS of ``rss10`` with ``signoff run
signoff/rss.toml --only drc --seed N`` for N from 1 to 9, 114 windows each;
every draw passed (``PASS drc 3 of 3 items passed``). Counted by the position
of each window's cut-out GDS, the default draw and these cover 443 distinct
windows of the 570, so 127 windows have never been checked. The ``rtl`` check
notes that 87 of its 87,749 compare points rest on 20,000 random cycles
(``grant.pend_dec`` registers) rather than a proof. The SRAM paths, power and
IR drop rest on the SRAM's typical-only views and are estimates.
