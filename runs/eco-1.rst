Run eco-1: the eco stage on route-10's database
================================================

Run eco-1 ran the eco stage (``make eco-resumed``, ``eco.tcl`` of 10c8b8a, flow of e199f97 in its
worktree) on route-10's routed database, which still held 412 router violations, so that one restart of
the router serves both those markers and the nets that the repairs touch. ``ECO_ROUTE_START`` = 5 (the
schedule's pass after route-10's last), 12 threads, setup repair in rounds of 300 passes for at most 25
minutes (``ECO_SETUP_PASSES``, ``ECO_REPAIR_MINUTES``), and a stop file placed to end the routing after
its restart pass, so that the database, its final report and sign-off's checks could fit the session.

Two starts were stopped before this one, each for a cause that the stage now handles.

Extracted wires reach the timer only through a SPEF
----------------------------------------------------

The first start read route-10's database at -12.4 ps of setup slack and -44.9 ps of hold slack, with no
pin over its slew or capacitance limit, where sign-off had read -674.1 ps, -357.2 ps and 1,301 pins
over the slew limit. A probe on the same database (same session set-up, both corners loaded) showed the
cause: after ``extract_parasitics`` alone, ``report_net`` gives every net a wire capacitance of 0, for
example ``_006138_``, the 345 um net that the first flop of sign-off's worst path drives (74 fF in
sign-off's figures). With the extraction written as a SPEF and read back, the same session read
-794.3 ps of setup slack and sign-off's hold slack of -357.2 ps to the tenth. The eco stage now times
the routed wires that way (``eco_parasitics`` in ``eco.tcl``, f3d7dcb). The views already read their
SPEF back; ORFS's final report does the same.

Run route-7 left open which of two estimates at global routing was wrong: the repair's own, -512.8 ps
led by the tag pipe's ``row`` and ``d_tag_way`` registers, or a separate session's -4.3 ps from the
written routes. Route-10's extracted wires read -794.3 ps before repair, with the tag pipe's ``row``
registers worst (sign-off: ``t_entry_raw[0]`` to ``row[0]``, -674.1 ps), and after the eco's setup rounds
the worst endpoint left is ``d_tag_way[2]``. So the routed layout sides with the
repair's own estimate, and the detours that it saw were already in global routing's guides (below). Why
the separate session read -4.3 ps was not found; it may be a fault of the same kind, parasitics that did
not reach the timer, but that was not checked.

One detoured clock net held lanes 0 and 1 400 ps late
-----------------------------------------------------

With the wires timed, the second start's hold repair found 6,790 endpoints, down to -356.0 ps, and it
was stopped, since padding them would have taken thousands of buffers for a fault of the tree. Clock
arrivals on route-10's database (probe with its SPEF, SS, rising edge):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival
   * - 22,624 registers
     - mean 640.8 ps, median 548.0 ps, 476.9 to 1,070.8 ps; 2.0% within 45.5 ps of the mean
   * - of them, 14,894
     - 450 to 700 ps
   * - and 7,730, all but about 100 of them in lanes 0 and 1
     - 800 to 1,070 ps
   * - 148 clock gates
     - 302.3 to 801.3 ps
   * - 12 macros
     - 541.7 to 652.4 ps

The split comes from one net: ``delaynet_41_clk``, from the root's delay buffer ``delaybuf_41_clk``
(x 172.1, y 64.8 um) to ``clkbuf_1_0_0_clk`` (x 114.2, y 64.3 um), which feeds the west half of the
tree. Its pins lie 59.6 um apart, but global routing's guides took it 746.7 um around lane 1's second
data macro and the check macro in small steps on M4 and M5, and the router laid 479.3 um of wire. At SS
that wire costs 291 ps, and the slow edge costs ``clkbuf_1_0_0_clk`` another 116 ps. The survey of all
131,225 routed signal nets (wire against the half-perimeter of its pins) found 401 nets with more than
twice their half-perimeter plus 20 um of wire, 46 of them clock nets, and every one of them already
detoured in its guides: the detours come from global routing. Most of the clock nets among them are
lane 1's gated clocks, whose registers lie on both sides of lane 1's second data macro.

The eco stage now gives a two-pin clock net whose wire exceeds four times its pins' half-perimeter plus
50 um a repeater, a copy of its driver, at the middle of its pins' box, and reads the constraints again
on the mended tree (10c8b8a). On route-10's database that rule finds only ``delaynet_41_clk``, which got
``eco_clock_repeater_0`` at x 143.8, y 64.7 um, in the gap between lane 1's macro and the check macro.

Repairs
-------

Timing here is the stage's own, from its SPEF of route-10's wires; nets that the repairs create or
change have no wires until the router lays them, so they are timed without wire load.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup
     - Setup total
     - Endpoints
     - Changes
   * - route-10's database, as read
     - -794.3 ps
     - -537.7 ns
     - not counted
     -
   * - design rules (``repair_design``)
     - -524.2 ps (after the clock repeater as well)
     - -196.1 ns
     - 3,050
     - 452 slew and 21 capacitance misses: 330 buffers in 450 nets, 22 cells resized
   * - setup round 1 (467 s)
     - -237.1 ps
     - -10.4 ns
     - 205
     - 1,959 cells resized (534 up, 1,425 to a faster Vt), pins swapped on 330, 44 cells cloned, 10 buffers
   * - setup round 2 (587 s)
     - -229.1 ps
     - -9.7 ns
     - 103
     - 153 resized (140 Vt), 56 pin swaps
   * - setup round 3 (683 s)
     - -229.1 ps
     - -9.6 ns
     - 103
     - 35 Vt swaps, 9 pin swaps
   * - setup round 4 (766 s)
     - -229.1 ps
     - -9.6 ns
     - 103
     - none; the rounds end
   * - hold
     - -229.1 ps
     - -10.8 ns
     -
     - 2,410 endpoints, worst -141.3 ps and -45.2 ns in total before; 15,716 hold buffers (+3.2% of cell
       area); -26.7 ps left (RSZ-0064)

Detailed placement then placed the 17,636 new and resized cells with every other cell held (largest move
23.9 um, half-perimeter wire +1%), and 30,082 nets whose pins changed lost their wires. The worst hold
endpoints that the repair reported were lane 1's ``rsp_entry[2]`` registers, whose gated clock nets are
among the 46 clock nets detoured in global routing (lane 1's ``rsp_entry`` gated clocks ran 2.3 to 4.8
times their pins' half-perimeter). Where the other hold buffers went was not counted.

Global routing of the changed nets
----------------------------------

``global_route -end_incremental`` then routed the 30,082 nets that had lost their wires. It ran on one
thread in FastRoute's maze stage and switched off the non-default rule (double spacing; CTS_NDR rules on M4 to M7, read in run eco-2) of
four of lane 1's gated clock nets, one by one, to relieve congestion (GRT-0273). It had not ended after
185 minutes, when the session stopped; the repaired database is written only once it ends, and the
router's restart (about 100 minutes on this block) comes after it. The base flow's whole global routing
of this layout took 16 minutes (``global_route`` of route-8's flow, 30 congestion rounds). The eco's call
names no congestion rounds and does not allow congestion, and whether its slowness comes from the
15,716 new cells, from those settings or from the incremental mode itself was not found.

Stages and time
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - reading, extraction and SPEF
     - 4 min
   * - clock repeater and design rules
     - 12 min
   * - setup rounds
     - 13 min (766 s)
   * - hold
     - 8 min
   * - detailed placement
     - 3 min
   * - global routing of the changed nets
     - more than 185 min, not ended
   * - router restart
     - not reached

What changed in the flow
------------------------

* ``eco.tcl`` times the routed wires through a SPEF read back (f3d7dcb).
* Setup is repaired before hold, in rounds of ``ECO_SETUP_PASSES`` passes that end when a round gains
  nothing or after ``ECO_REPAIR_MINUTES`` (f3d7dcb).
* A two-pin clock net detoured more than four times its pins' half-perimeter plus 50 um gets a repeater
  at the middle of its pins' box, and the constraints are read again on the mended tree (10c8b8a).
* The repaired database is written before routing (``6_0_eco_repaired.odb``, ef504cc), and
  ``make eco-repaired`` starts the stage's routing again from it (1307abe).
* A file beside the router's marker report (``6_eco_drc.rpt.stop``) ends pass-by-pass routing after
  the pass under way, with the database written as at the end of a budget (ef504cc).

Open
----

* The repair leans on 15,716 hold buffers. The worst hold endpoints sit behind clock nets that global
  routing detoured around the macros; whether most of the buffers answer such skew was not counted. The 46 detoured clock nets come from the tree and the floorplan:
  lane 1's gated clock trees have registers on both sides of lane 1's second data macro, and the root's
  west branch crosses two macros, while clock nets are kept to M4 to M7, M4 is blocked over the macros,
  and the macros' own grid takes most of M5. The next tree should keep each gated tree's leaves on one
  side of a macro, and the next global routing should be judged by the number of clock nets that it
  detours, before detailed routing.
* The setup misses left (-229.1 ps at ``u_tag_pipe.d_tag_way[2]``, 103 endpoints) and the hold misses
  left (-26.7 ps) were not read path by path.
* Sign-off has not run on the repaired database.
