Run place-13: the rail below each macro, and a sparser M5 judged by its drop
============================================================================

Run place-13 took the synthesis of route-7 through the floorplan and placement of 38946fd with one
change to ``flow/scripts/pdn.tcl``: the macro grid's halo, inside which pdngen removes the core grid,
went from 2 um to 1 um. Run place-14 made the same change and also spread the core M5 straps from
2.16 um to 5.4 um, the platform's stock pitch, to halve the M2 to M5 via stacks that take M3 and M4
tracks. Both ran in worktrees on 2 threads beside route-7's detailed routing. Place-14 was stopped
after its placement. The drop was estimated on each placed database, and on route-7's, with ``make
ir-estimate``'s script (vectorless, 10% at the inputs, TT, the sign-off feed points).

The rail below each macro
-------------------------

Route-7's estimate read 450 mV of drop on ``VDD`` at cells on the row just below lane 1's first data
macro (x 85 to 101 um, y 25.11 um). With a 2 um halo, the core M5 straps of ``VDD`` ended at y 24.593
um and those of ``VSS`` at 24.863 um, so the top rail of the last row (y 25.11 um, ``VDD``) had no via
stack under any macro, and reached the grid only at the channels, tens of microns away along a
0.018 um M2 rail. With a 1 um halo the straps reach y 25.792 um, and the same rail gets a stack under
every strap. The rows keep their 2 um halo, so no cell comes closer to a macro. The feed points
generated from place-13's floorplan are identical to ``signoff/kochab_pwc.power.toml``, and the
floorplan check passes on its placement.

.. list-table:: Drop estimate, 0.68 to 0.69 W
   :header-rows: 1

   * - Placement and grid
     - VDD mean
     - VDD 99th percentile
     - VDD worst
     - VDD pins over 14 mV
     - VSS worst
   * - route-7 (halo 2 um, M5 every 2.16 um)
     - 8.7 mV
     - 54.7 mV
     - 450.1 mV at (93.3, 25.1)
     - 17.8%
     - 73.2 mV
   * - place-13 (halo 1 um, M5 every 2.16 um)
     - 8.4 mV
     - 51.8 mV
     - 103.4 mV at (89.1, 2.4)
     - 16.6%
     - 72.0 mV
   * - place-14 (halo 1 um, M5 every 5.4 um)
     - 12.0 mV
     - 81.0 mV
     - 230.3 mV at (87.3, 2.4)
     - 22.4%
     - 159.1 mV

The halo change is kept from 93e62ef. The sparser M5 more than doubles the worst drop and is not taken, so the stacks stay.

.. image:: ../doc/images/drop-route-7-vdd.png

.. image:: ../doc/images/drop-place-13-vdd.png

The maps (full scale 14 mV, 2% of the supply) show route-7's hot row below the first data macro gone in
place-13. What is left over 2% is the whole band between the south pins and the macro row, which
draws over a third of the power in an eighth of the core, in the request buses' input and placement
buffers. Its drop comes from the rails and M5 straps under dense cells, not from the mesh, since the
north band, fed by the same bumps, stays under 2% over most of its area. A denser grid in that band alone,
or fewer buffers there, are the candidates; neither has been tried. Sign-off's IR check, which uses
the workload's power instead of this estimate, has not run on either grid.

Tree and global routing
-----------------------

Place-13 went on through the tree and global routing of e199f97 on 3 threads, so that detailed
routing can start from a database with the corrected grid and the supply pins. The tree's repair ended
at -69.3 ps of setup (``rsp_ready`` into ``lane[3].slice.rsp_part[3]``'s clock gate) and met hold with
13,263 buffers; 104 port registers moved to other leaves. Global routing added the supply pins (96 on
``VDD`` and 108 on ``VSS``) and converged after 13 rounds (308 overflowing gcells after 5, 117 after
10) with 1.85 m of wire. Its database has not been detail-routed.
