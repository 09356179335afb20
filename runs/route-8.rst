Run route-8: place-13's layout through detailed routing's first pass, and what a pass of the router costs
=========================================================================================================

Run route-8 took the global-routed database of place-13 (the corrected grid of 93e62ef and the supply
pins, flow of e199f97) through the detailed router's first pass alone, on 12 threads, and kept the
database that it wrote. The rest of this record comes from window probes: the same database cut down to a
slice of the core (``flow/scripts/probe_window.tcl``) and routed with ``flow/scripts/probe_route.tcl``,
so that one setting can be judged in 20 minutes rather than two hours.

First pass
----------

.. list-table:: Detailed routing's first pass on the whole block
   :header-rows: 1

   * - Run
     - Markers
     - Time
     - Processor time
     - Router's memory peak
   * - route-4 (stock tree, first grid)
     - 70,170
     - 1 h 27 min
     - not kept
     - 48.8 GB
   * - route-7 (tree of 50eae57)
     - 76,435
     - 1 h 51 min
     - 20 h 46 min
     - 47.4 GB
   * - route-8 (place-13: grid halo 1 um, supply pins)
     - 80,793
     - 2 h 11 min
     - 23 h 26 min
     - 45.4 GB

Route-8 ran with window probes beside it for 80 of its 131 minutes, and the process held up to 15 GB in
swap; the two earlier runs ran alone. The markers by class and layer, from the router's log::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   1399      0   1281      0    129      0     99      0
  EOL                  0   2987      0   1311      0   1012      0    112      0     16      0     11
  Metal Spacing      981   1642      0   5665      0   2427      0   1306      0    120      0     79
  Recheck             42   8004      0   6326      0   3277      0   1416      0    295      0     45
  Short                0   6863    367   3750    108   3013    179   1141     38    313     14     50
  eolKeepOut           0  14770      0   4035      0   5350      0    702      0     78      0     36

.. image:: ../doc/images/route-8-markers.png

The map (markers per square micron, full scale 10, from the router's marker file with
``flow/scripts/route_markers.py``) shows what route-4's showed: markers wherever there are cells, denser
in the band between the south pins and the macros and in the channels between macros, and none over the
macros. The marker file lists at most 10,000 markers of a class (49,067 in all); 8,465 of them (17%)
name ``VDD`` or ``VSS``, the rest lie between two signal nets, most of them end-of-line keep-outs on M2.

Window probes
-------------

A slice 40 um wide (x from 140 to 180 um, the whole height) keeps 16,980 of the block's 138,164
instances and 16,670 nets; the cells outside it, their nets and the pins outside it are removed, and
the macros, rows and grid stay whole.

.. list-table:: Window probes of place-13's database (4 threads unless stated)
   :header-rows: 1

   * - Probe
     - First pass: markers
     - Time
     - Memory peak
   * - slice 140 to 180 um
     - 4,203
     - 19 min 46 s
     - 9.6 GB
   * - the same with the core M5 straps every 5.4 um (from 2.16 um)
     - 4,030
     - 17 min 40 s
     - 8.9 GB
   * - slice 150 to 170 um (6,421 instances), 2 threads, jemalloc
     - 1,339
     - 20 min 4 s
     - 5.5 GB

The grid's via stacks are not what makes the markers. With the M5 straps at the platform's 5.4 um
pitch, which removes 60% of the M2 to M5 stacks (14,241 against 35,054 on each net), the first pass
leaves 4% fewer markers and takes 11% less time. The drop with that grid is twice as high (run
place-13), so the grid stays.

The slice leaves 0.25 markers a cell in its first pass and the whole block 0.58, and the block's pass
costs twice the processor time a cell; what the slice removes is the nets that cross it, so part of the
block's markers comes from the global routes' density, and part from the cells' pins alone.

What a pass costs
-----------------

The router's stock schedule (``FlexDR`` strategy) begins with three passes that reroute every net of
each worker, then passes that reroute only nets at markers, with up to eight maze rounds a worker. In
the slice its second pass, rerouting everything, had cut 4,203 markers to 1,284 at 80% after 18 minutes
(stopped there). On the whole block the second pass of route-7 had reached 10% after 18 min 48 s.

A pass is dominated by setting up its workers. perf on the slice's restarted pass (30 s, 17,763
samples) put 11.3% of the time in ``frLayer::getMinSpacingValue``, 5.8% in ``FlexGridGraph::initEdges``,
2.8% in ``modMinSpacingCostViaHelper``, 2.8% in the checker's pin polygons and 1.5% in
``initGrids``: the cost of the fixed shapes and the grid graph in each worker, paid whether or not the
worker then routes anything.

The router restarts badly. Run on a database with wires, its schedule turns the first three passes into
passes that route only nets without wires and may rip up no routed net, yet set up every worker:

* the slice's first-pass database, restarted with the stock schedule, had done 60% of such a pass after
  14 min 15 s on 3 threads, at the first pass's rate, with no marker removed (stopped);
* on the narrow slice, one such pass found 924 markers in 17 min 24 s (2 threads), against the first
  pass's 1,339 (what followed is under Resumed passes).

So restarting the stock schedule costs three whole passes, about six hours on this block at two hours
a pass, and ORFS's own
antenna loop after detailed routing, and the eco stage's routing, pay the same each time they call the
router.

Memory
------

The router's memory is that of the workers of one batch: with jemalloc, which returns freed memory, the
narrow slice's process went from 3.5 GB to 0.9 GB and back to 4.9 GB between batches at 2 threads. The
number of threads does not set it (route-4 had the same peak with 8 threads as with 12). On the whole
block it is 45 GB against the machine's 48 GB, so the pass runs with some of its memory in swap.

What changed in the flow
------------------------

* ``drt_pre.tcl`` keeps a database after each pass of the router (the router's snapshot option), in the
  results' ``drt_passes`` folder, so that a run cut short goes on from its last pass.
* ``drt_steps.tcl`` runs the router pass by pass on a database with wires, going on with the stock
  schedule from a given pass, to zero markers, the schedule's end or a time budget, after one pass
  that routes the nets without wires and finds the markers. ``route_resume.tcl`` and
  ``make route-resume`` use it to go on from a kept pass (from ``drt_iterN.odb`` at pass N + 1);
  ``drt_post.tcl`` uses it for each antenna round, in place of the flow's loop
  (``SKIP_ANTENNA_REPAIR_POST_DRT`` = 1, ``ROUTE_ANTENNA_ROUNDS`` = 3); ``eco.tcl`` uses it after its
  repairs. Each pass prints its markers, time and peak memory (``FLW-0920``).
* Detailed routing runs on 12 threads (``ROUTE_CORES``), the other stages on 8.

Resumed passes
--------------

A 6 by 30 um window of the south band (568 instances) was routed by the router's first pass and
resumed from the database of that pass with ``make route-resume``'s script on 2 threads. The marker pass
found 98 markers in 571 s, most of it spent setting up the die's empty workers; the marker-driven passes
then left 15, 13 and 0 markers after 63 s, 9 s and 291 s, and ``check_antennas`` found no violation.
Once markers are sparse, a pass is cheap. The antenna round itself (repair, then routing) did not run,
since there was nothing to repair.

On the 20 um slice (924 markers after the marker pass), the first marker-driven pass, with up to eight
maze rounds a worker against the first passes' three, had reached 60% after 45 minutes on 2 threads,
more than twice the first pass's time: where markers are dense, a marker-driven pass costs more than a
pass that reroutes everything.

Route-8's first-pass database was resumed on the whole block on 12 threads, first with the marker pass
and the marker-driven schedule. It stopped 44 minutes in, during the marker pass, on DRT-1231 for seven
pins with no access point, all of them flops' scan or data inputs, for example::

  [ERROR DRT-1231] Pin u_data_path.lane\[0\].slice.place\[5\].data\[117\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_tag_pipe.slot_clear$_SDFF_PN0_/D does not have access point

Within 0.4 um of the second of them, the first pass's marker file lists an M2 short between the clock
leaf net ``clknet_leaf_100_clk_regs`` and a signal, and an end-of-line marker against the pin's own
net; why the restarted router found no access point there was not traced.

The same restart was then run from the schedule's second pass, which reroutes every net, without the
marker pass (``ROUTE_RESUME_START`` = 1). The router stopped at once, on an assertion in its table of
boundary pins (``gcell2BoundaryPin_``), which its first pass builds only on a database without wires; so
from 7458777 the marker pass always comes first. The third restart takes that pass with the nets of
the seven pins above stripped of their wires (``ROUTE_RESUME_UNROUTE``), then the schedule's second
pass, with a budget of 60 minutes after which no further pass starts, so that it stops after its
marker pass. The seven pins passed, but by 40% of the marker pass (43 minutes, 46.6 GB) the router had
reported four others, again flops' scan and data inputs, for example::

  [ERROR DRT-1231] Pin u_data_path.lane\[0\].slice.slot\[3\].data\[107\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_tag_pipe.line_state\[3\]\[12\]$_SDFFCE_PN0P_/D does not have access point

In the first restart such errors stopped the run; the third was stopped by hand past 40% of its marker
pass, since such errors had ended the first restart and the machine was needed for the repository's
own checks. Stripping the nets of the pins that one restart names does not make the next one pass: the
restart finds such pins as it goes, and each attempt costs most of a pass. Why a restarted router finds
no access point at pins that its first pass had routed is not known, and no restart of the whole block
has got past its marker pass.

Open
----

* Detailed routing does not converge inside a session. A pass costs about two hours on this block, a
  restart at a marker-driven pass costs one more, and the first pass leaves 80,793 markers. The cause of the markers' density
  beyond the global routes is not found: they lie between signal nets on M2 to M4, most of them
  end-of-line keep-outs at cell pins.
* No marker file of a later pass of the whole block has been read.
* A restart of the whole block reports DRT-1231 at flops' scan and data inputs (route-8's first and
  third restarts; the first stopped on it), so ``make route-resume``, the antenna rounds and the eco stage's routing cannot yet
  be relied on at this size; on the windows they ran clean.
