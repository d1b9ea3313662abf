Top power grid
==============

Sign-off's static drop of the routed top-15bn was 7.41% on VDD and 4.36% on
VSS against the top's 1.0% (five taps per rail on the north edge, 263.6 mW).
The node voltages of that grid, from its netlist (``write_pg_spice``) solved
in ngspice, put the cause on the slices' current:

.. list-table:: VDD drop along the old grid's path to a slice (top-15bn)
   :header-rows: 1

   * - Point
     - Drop (mV)
   * - Along the taps' TopMetal2 strap
     - up to 4.7
   * - Channel's 4 um TopMetal1 strap, from the north edge to the strip's south edge
     - 5 to 46
   * - TopMetal2 over the slices to the slice pins
     - 84.4 to 88.7

The slices alone gave 82 mV and the top's own cells 8 mV. With TopMetal1 made
ideal the worst point fell to 9.5 mV, with TopMetal2 ideal only to 70.8 mV.
TopMetal1 straps that continue each slice pin northwards, added to the old
grid, still gave 1.12% on VDD: 132 mA over 900 um of TopMetal1 costs about
10 mV whatever its layout. So the north-south current went to TopMetal2, which
carries power only.

The new grid (``flow/swp_group/pdn.tcl``, the specification's Power section):
two 28 um TopMetal2 buses through the taps, 24 um TopMetal2 fingers north-south
over every slice supply pin and over each channel, VSS fingers under the VDD
bus on TopMetal1, and a 4 um TopMetal1 strap under each finger in the strip.

.. list-table::
   :header-rows: 1

   * - Layout
     - Method
     - VDD
     - VSS
   * - top-15bn routed, old grid
     - sign-off
     - 7.41%
     - 4.36%
   * - top-16 placed, old grid
     - sign-off's power by instance, OpenROAD's solver, five taps
     - 7.39%
     - 4.35%
   * - top-16 placed, new grid
     - as above
     - 0.48%
     - 0.54%
   * - top-15bn routed, grid replaced
     - sign-off (``--only ir``)
     - 0.65%
     - 0.68%

The routed figure ignores that 455 TopMetal1 segments of 235 nets, routed
against the old grid, overlap or crowd the new straps; no top has been routed
with the new grid yet (top-17 is the first). Sign-off's grid check passes
7 of 7 on both databases. The kit's DRC deck (BEOL, extra rules, no density)
on the grid alone finds no TopMetal1, TopVia2 or TopMetal2 marker, and flags
Slt.c.TM2, TM2.b and TM1.a on a planted bad grid. TopMetal2 covers 37.8% of
the die. Supply straps block 227 of 1,585 TopMetal1 tracks in the strip
(old grid: 298); in the north band over bank row N, 29.6%.

The slice fills TopMetal2 itself, so its fill must now keep clear of the
fingers' bands rather than the old east-west straps: slice-12 is slice-11
with that fill.

Top-17, the first top with the new grid, reached global route with 12
overflows (top-16: 133) and 8.13 m of wire (8.42 m), and -0.02 ns setup and
-0.29 ns hold after repair (TNS -0.03 ns).
