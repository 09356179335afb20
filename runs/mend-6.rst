Run mend-6: the mend round with the reworked hold merge, on a rebuilt eco database
==================================================================================

The machine's build cache was lost again, so ``make eco`` rebuilt the layout from an empty build folder
at bef5ea3 (whose flow up to the eco stage equals route-14's), on 8 threads and 14 for detailed
routing, from 06:25 to about 12:45. Its stages repeated route-14's figures: 18,995 hold buffers in the
tree stage; setup repair over 1,562 endpoints and hold repair over 1,378 (269 buffers) at global
routing; 43,374, 10,025, 464, 33, 1, 1 and 0 router markers after the passes of detailed routing; and
in the eco stage setup to -52.9 ps, 6,408 nets, 534 clock nets and 234 cut nets losing their wires,
and 11,135, 5,258, 58, 4, 4 and 0 markers after its restart and passes 3 to 7. The machine ran
detailed routing about 1.6 times slower than in route-14: the first two passes took 2,421 s and 2,280 s
(route-14's whole detailed routing took 59 min 54 s), and the eco stage's restart and pass 3 took 1,032
s and 2,180 s (route-14's whole eco stage took 41 min).

Run mend-6 takes the eco database through the mend round of c3674a7 (``make mend``). Against mend-5's
round (34531ed, ``runs/mend-5.rst``) the hold merge changed in the ways that mend-5's record asked for:

- the last buffer of a run of two or three hold buffers becomes the HB3xp67 or HB4xp67 delay cell
  where it stands, so that its output net, whose load sets the cell's delay, keeps its routed wire in
  the timer; the earlier buffers go, and the cell's input pin on their input net gets the Elmore delay
  of a wire from the net's driver;
- a run is tried only if its loads have 120 ps of setup slack or more and their hold slack, less the
  delay that the run loses at FF, reaches the 10 ps margin, and its buffers lie within 5 um of the
  last; a merge stands only if the loads keep 80 ps of setup slack, the hold margin and 150 ps of slew
  and the cell's own output edge stays under 100 ps (an HB4's edge at SS reaches 137 ps at half its
  23.04 fF limit);
- the merge runs before the trim, and both once more after it: on route-14's tree-stage database in
  the placement estimate (a probe with the round's procedures) that order took 3,612, 2,738, 56 and 19
  cells out, 6,425 in all, against 5,763 for trim, merge and trim;
- each load that the trim joins to a buffer's input net gets the Elmore delay of a wire from the net's
  driver, where mend-4's and mend-5's trim gave it none.

The split, the wire estimates of new nets and pins, and the rule that clock nets which the round did
not change keep their wires are mend-5's.

The round
---------

The mend stage started at 12:52 on the rebuilt eco database (8 threads, 14 for detailed routing). Its
log (FLW-0936 to FLW-0964), against mend-4's and mend-5's rounds on the same database:

.. list-table::
   :header-rows: 1

   * - Step
     - mend-6 (the round's log)
     - mend-5
     - mend-4
   * - start
     - setup -126.8 ps, hold +0.9 ps
     - the same
     - the same
   * - stronger cells on failing setup paths
     - 9 swaps, setup -59.1 ps
     - the same
     - the same
   * - slew splits
     - 11 nets, ``net28053`` among them; lane 0's ``slot[0]`` clock-gate enable taken back (setup -69.7
       ps against 52.9 ps at its sinks); setup -59.1 ps
     - the same
     - none
   * - stronger drivers for slew over 315 ps
     - 7 swaps
     - 7
     - 10
   * - hold merge, trim, merge, trim
     - 7,756 cells out in delay cells (5,161 runs tried of 15,244 pairs), hold +0.9 ps; 4,001 out, hold
       -30.2 ps; 87 more merged; 31 more out; 11,875 in all, setup -59.1 ps throughout
     - trim 3,586, merge 6,499, trim 1,634: 11,719; hold -34.1 ps
     - trim 3,590; hold -28.6 ps
   * - clock leaves over 52 ps
     - 12 drivers made stronger, 22 repeaters; hold -30.2 ps, setup -59.1 ps
     - the same cells; hold -33.4 ps
     - the same cells; hold -28.6 ps
   * - hold repair (10 ps margin)
     - 555 buffers over 419 endpoints; setup -59.1 ps, 2.14 ns in all
     - 711 over 483
     - 572 over 431
   * - changed nets routed again
     - 10,828 nets and no clock net with M2 and M3 wire
     - 11,570 and none
     - 4,549 and 262 clock nets

The round's own figures are its timer's, on the eco database's extracted wires and the round's
estimates; none of them is a figure of the routed layout.

``make check-final``'s script (``flow/check_floorplan.tcl`` with ``FLOW_CHECK_STAGE=final``), run by
hand on the stage's repaired database (``mend/6_0_eco_repaired.odb``, written after the round, its hold
repair and legalisation, before routing), passed: 133,272 cells besides 8,310 taps and decaps, SLVT
5.7% (7,615 cells), utilisation 60.0%, and the 16 chains over 22,616 scan flops. Routing adds fill and
no other cell, so that is the netlist's count, against mend-4's 141,563 and eco-4's 138,658; it is not
``make check-final`` on the final database, which does not exist yet.

State
-----

When this record was written, the mend stage was routing its changed nets. The routed layout, its own final timing,
``make check-final`` and sign-off of mend-6 do not exist yet, so no bar of the open items is shown met
or missed by it; mend-4 stays the last finished layout. The next step is the mend stage's routing and
final report (``make mend`` from the eco database), then ``make check-final``, the views and sign-off
whole (``signoff run signoff/kochab_pwc.toml --record``).
