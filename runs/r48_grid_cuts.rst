Cut spacing in the power grid under the bank straps
===================================================

Run r48 routed with no signal violations, but the router's last check left
816 markers, all on the supply nets at V8:

::

  violation type: Cut Short
    srcs: net:VSS
    bbox = (22.8010, 80.9800) - (22.8100, 80.9970) on Layer V8
  656 Cut Spacing, 160 Cut Short, 464 on VSS and 352 on VDD

The M8 straps over each SRAM reach to the nearest M9 strap, and where that
M9 strap lies across the macro's edge, the M2 rails of the rows beside the
macro stack up to the same strap. Each such stack put a small V8 cut inside
the bank strap's via array, and its M8 pad stuck out 18 nm past the strap's
end (M8 minimum step). Raising the macro grid's halo was refused, because the
rows lie 0.54 um from the macros.

The grid script now removes the stacks' small V8 cuts and M8 pads where they
land on a bank strap. The stack's V7 then lands on the strap, which the
array joins to M9, and each rail keeps its stacks at the other M9 straps.
``check_power_grid`` still finds both nets in one piece.

.. list-table::
   :header-rows: 1

   * - Grid
     - Markers on the grid alone (drt::check_drc)
   * - as pdngen built it
     - 368 (halo 0.54) and 816 after routing (halo 0.27)
   * - small V8 cuts removed
     - 48 (M8 minimum step)
   * - V8 cuts and M8 pads removed
     - 0
