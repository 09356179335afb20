Run mend-6: the mend round with the reworked hold merge, on a rebuilt eco database
==================================================================================

The machine's build cache was lost again, so ``make eco`` rebuilt the layout from an empty build folder
at bef5ea3 (whose flow up to the eco stage equals route-14's), on 8 threads and 14 for detailed
routing. Its stages repeated route-14's figures: 18,995 hold buffers in the tree stage, setup repair
over 1,562 endpoints and hold repair over 1,378 (269 buffers) at global routing, and 43,374 router
markers after the first pass of detailed routing, which took 2,421 s.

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

State
-----

When this record was written, detailed routing of the eco database had not finished, and the mend round
had not started.
