Run mend-5: the mend round with slew splits and hold merges, on a rebuilt eco database
======================================================================================

The machine's build cache was lost, so ``make eco`` rebuilt the layout from an empty build folder, on 8
threads and 14 for detailed routing, in 3 h 50 min. Every stage repeated route-14's figures to the unit:
18,995 hold buffers over 3,904 endpoints in the tree stage, setup repair over 1,562 endpoints and hold
over 1,378 at global routing, 43,374 router markers after the first pass and none after the seventh,
and the eco stage's 2,946 hold buffers over 661 endpoints and 11,135 markers after its restart. The
eco database is therefore route-14's.

Run mend-5 took it through the mend round of 34531ed (``make mend``), which differed from mend-4's
round of 2901da0 in five ways, one for each cause that mend-4's record gives:

- signal nets whose worst sink sees over 280 ps and over twice the driver's own edge are split, the
  slow sinks behind a copy of the driver (or a BUFx4f after a register), and a split that makes setup
  fail or fail worse at the sinks is taken back;
- runs of three hold buffers become an HB4xp67 delay cell and pairs an HB3xp67 or HB4xp67, where the
  loads keep the 10 ps hold margin, 150 ps of slew and their setup slack up to 50 ps, behind a light last
  buffer; the trim runs again after it;
- the trim and the merge also time the other sinks of the buffer's input net;
- each net and pin that the round makes gets a wire estimate in the timer (a Prim-Dijkstra Steiner
  tree's Elmore delays and capacitance), repeater outputs among them;
- clock nets that the round did not change keep their wires.

The round
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Result (the round's log)
   * - start
     - setup -126.8 ps, hold +0.9 ps, as route-14
   * - stronger cells on failing setup paths
     - 9 swaps, setup -59.1 ps
   * - slew splits
     - 11 nets, ``net28053`` among them (11 sinks behind ``mend_split_1``); lane 0's ``slot[0]`` clock-gate
       enable taken back (setup -69.7 ps against 52.9 ps at its sinks); setup -59.1 ps
   * - stronger drivers for slew over 315 ps
     - 7 swaps
   * - hold trim, merge, trim again
     - 3,586 out; 6,499 out in delay cells (13,116 chains tried); 1,634 out; hold -34.1 ps, setup -59.1 ps
   * - clock leaves over 52 ps
     - 12 drivers made stronger, 22 repeaters; hold -33.4 ps
   * - hold repair (10 ps margin)
     - 711 buffers over 483 endpoints
   * - routing of changed nets
     - 11,570 nets and no clock net with M2 and M3 wire; 13,743, 6,553, 76, 22, 22 and 0 markers after the
       restart and passes 3 to 7, at a 39.6 GB peak
   * - the whole round
     - 55 min (05:31 to 06:26); two earlier starts stopped in the round (a split that cost 10.6 ps of
       setup, then a domain error on a pin without a timing figure), each fixed before the next

The round's own final timing (its extraction, slow and fast corners)::

    worst slack max -103.3
    worst slack min 2.3
    tns max -5107.8
    place30285/A                          320.00  621.24 -301.24 (VIOLATED)
    hold55310/Y                            23.04   26.73   -3.69 (VIOLATED)

against -59.4 ps of setup and no capacitance miss for mend-4's round. The worst path, from
``u_axil.read_address[6]`` to ``u_csr.read_data[13]`` (a probe on the final database with its SPEF),
passes two delay cells of the merge: ``hold54891`` (HB4xp67) takes 157.7 ps at SS and ``hold55663``
(HB3xp67) 139.1 ps, each behind a slow input edge and with 4 to 7 fF of routed load. The round's timer
read them with the joined loads' wires missing and the input net's old wire, and an HB cell's delay at
SS grows with load and input slew far faster than a BUFx2's, so the merge's setup floor did not hold
once routed. HB4xp67's capacitance limit (23.04 fF) is also exceeded at ``hold55310``.

The layout is worse than mend-4 on setup and adds slew and capacitance misses, so it is not the layout
that the flow builds: 3c5d804 returns the round and its checks to 2901da0's, and mend-4 stays the
layout that ``make`` builds, the views and ``make check-final`` judge, and the sign-off figures
describe. Mend-5's round runs at 34531ed (``make mend``, with its checks in ``make test-eco-mend``).

What would have to change for the merge to serve: time each delay cell with its loads' wire (as the
split and repeater already are) and at the slow corner's input slew, and keep HB cells off nets near
their capacitance limit. Whether the split alone mends ``net28053`` was not measured apart from the
merge.

Mend-5 was not signed off. A sign-off run on it was started and stopped after a few minutes, so that
the machine could rebuild mend-4 from the same eco database with the round of 2901da0 (``make mend`` at
3c5d804) before the session's end; no sign-off figure of mend-5 exists, and its views, ``make
check-final`` and scan-shift were not run.
