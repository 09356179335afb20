Run route-12: repaired global routing of route-8's tree, and detailed routing on workers of 14 gcells
====================================================================================================

Run route-12 took route-8's tree (``4_cts.odb`` of place-13's layout, frozen RTL, flow of e199f97)
through global routing with its repair (scripts of f12a715: the tree's non-default rules removed,
``SKIP_INCREMENTAL_REPAIR`` = 0), then through detailed routing with the scripts of e2a2e08, whose route
stage runs the router's schedule pass by pass on workers of 14 gcells. Both steps ran as
``make -C $FLOW_HOME ... do-5_1_grt`` and ``do-5_2_route`` in a work folder of their own, global routing
on 8 threads and detailed routing on 14.

Global routing and its repair
-----------------------------

A first start of this step was cut off when a session ended, in its setup repair; it was run again
from the start.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - pin access
     - 586 s
     -
   * - global routing
     - 488 s
     - no overflow, 1,721,241 um (route-11's result)
   * - design-rule repair
     - 158 s
     - 27 slew and 13 capacitance misses, 118 buffers
   * - setup and hold repair (``repair_timing``, margins 0 and 10 ps, every endpoint)
     - 4,976 s
     - setup: 1,181 endpoints from -112.2 ps to +0.1 ps (205 buffers inserted, 44 removed, 517 cells
       resized, 425 of them to a faster threshold); hold: 1,683 endpoints, ended at -28.9 ps in its own
       timing with 10 ps of margin (RSZ-0064), worst at the data input pins of the macros
   * - incremental global routing after it
     - 76 s
     -
   * - the whole step
     - 6,516 s, 5.1 GB peak
     - 134,708 cells

The same probe as route-11's (the database loaded in a session of its own with the functional
constraints, propagated clocks, ``estimate_parasitics -global_routing``, both corners):

.. list-table::
   :header-rows: 1

   * -
     - Route-11 (no repair)
     - Route-12 (repaired)
   * - worst setup slack
     - -112.2 ps
     - -37.7 ps
   * - setup total
     - -25.9 ns
     - -0.55 ns
   * - setup endpoints missing
     - 1,189
     - 65
   * - worst hold slack
     - -64.5 ps
     - -28.5 ps
   * - hold endpoints missing
     - 977
     - 338
   * - registers within 45.5 ps of the mean (507.7 ps)
     - 94.0%
     - 94.0%

The probe reads 37.8 ps less setup slack than the repair's own last figure; what the repair changed
after that figure is a detailed placement and an incremental global routing of the changed nets, and
which of the two moved the slack was not looked into. Detailed routing started from this database,
although the entry condition aimed at (setup within about 20 ps, hold met) was not reached; the eco
stage repairs the routed database.

Workers of 14 gcells
--------------------

Route-8's probes found that a pass of the router is dominated by setting up its workers, and a worker
of the stock schedule is 7 gcells square, about 4 um on this block. The router's own command has no way
to change that size; its step-by-step calls (``detailed_route -single_step_dr`` and ``drt::step_dr``)
take it with each pass. The probes ran ``flow/scripts/probe_steps.tcl`` on route-11's 40 um slice (x
140 to 180 um, 16,980 instances, ``probe_window.tcl``), 4 threads each, with the stock schedule's first
pass at each size; then the first four passes at sizes 14 and 21, with the offsets of the stock passes
scaled with the size.

.. list-table:: First pass of the slice (the router's DRT-0267 line after the pass)
   :header-rows: 1

   * - Worker size
     - Markers
     - Elapsed
     - Processor time
     - Peak memory
   * - 7 (the router's own command, route-11's probe)
     - 4,125
     - 924 s
     - 60.0 min
     - 9.8 GB
   * - 7 (step by step, as a check)
     - 4,125
     - 1,021 s
     - 66.0 min
     - 9.8 GB
   * - 14
     - 3,071
     - 717 s
     - 46.8 min
     - 6.4 GB
   * - 21
     - 2,264
     - 956 s
     - 59.4 min
     - 6.6 GB
   * - 28
     - 2,474
     - 1,409 s
     - 71.0 min
     - 7.6 GB

The probes at 7 (step by step), 21 and 28 ran beside other runs, so their elapsed times read long;
processor time compares them better.

.. list-table:: First passes of the slice at sizes 14 and 21 (markers left, and each pass's time by the probe's clock)
   :header-rows: 1

   * - Pass (stock schedule's)
     - Size 14
     - Size 21
   * - 0: every net
     - 3,071 (819 s)
     - 2,264 (977 s)
   * - 1: every net, offset -2 (scaled)
     - 628 (716 s)
     - 567 (882 s)
   * - 2: every net, offset -5 (scaled)
     - 607 (568 s)
     - stopped
   * - 3: nets at markers
     - 7 (266 s)
     -

The step-by-step call at size 7 gives the router's own count exactly, so the sizes compare alike. At
14 the first pass leaves 26% fewer markers for 22% less processor time and a third less memory; at 21 it
leaves fewer again but takes longer, and after two passes 21 is 10% ahead in markers and 21% behind in
time. The schedule's third pass, which reroutes every net once more, removed 21 of 628 markers in 568 s,
where the next, which reroutes only the nets at markers, removed 600 in 266 s.

What changed in the flow (e2a2e08)
----------------------------------

* ``drt_pre.tcl`` routes the block in the route stage's hook with ``drt_route`` (``drt_steps.tcl``): the
  stock schedule pass by pass from its first pass, on workers of ``DRT_WORKER_SIZE`` = 14 gcells, with
  the third pass left out, until no marker is left, the schedule ends, ``ROUTE_BUDGET`` minutes are spent
  or a stop file is found; then the antenna rounds (``drt_post.tcl``), the antenna report and the check
  that every net is routed. It then sets ``SKIP_DETAILED_ROUTE`` in its own process, so that the flow's
  ``detail_route.tcl`` only writes ``5_2_route.odb``.
* The restart of a routed database (``drt_steps``: route resume, antenna rounds, the eco stage) uses the
  same worker size.
* The router's snapshot option writes nothing when it runs pass by pass, so the route stage keeps no
  database after each pass any more; ``make route-resume`` goes on from ``5_2_route.odb`` when a budget or
  the stop file ended the stage.
* Detailed routing runs on 14 threads (``ROUTE_CORES``).
* The whole path was run once on a 24 x 24 um window (x 140 to 164, y 40 to 64 um) of route-11's
  database through ``do-5_2_route``: 312, 35, 1, 1 and 0 markers after passes 0, 1, 3, 4 and 5, 7 min 48 s
  on 4 threads, and ``5_2_route.odb`` written.

Detailed routing
----------------

``do-5_2_route`` on route-12's global routing, 14 threads, ``ROUTE_BUDGET`` = 190 (not reached). The
router converged: no marker left after eight passes, and no antenna violation.

.. list-table:: FLW-0920 lines of the route stage's log
   :header-rows: 1

   * - Pass of the schedule
     - What it reroutes
     - Markers left
     - Time
     - Peak memory
   * - 0
     - every net
     - 42,339
     - 2,439 s
     - 29.7 GB
   * - 1 (offset -4)
     - every net
     - 9,778
     - 2,287 s
     - 32.0 GB
   * - 3
     - nets at markers
     - 466
     - 795 s
     - 32.0 GB
   * - 4
     - nets at markers
     - 23
     - 240 s
     - 32.0 GB
   * - 5
     - nets at markers
     - 5
     - 14 s
     - 32.0 GB
   * - 6
     - nets at markers
     - 5
     - 1 s
     - 32.0 GB
   * - 7
     - nets at markers
     - 0
     - 73 s
     - 32.0 GB

The whole stage, pin access and the antenna check included, took 1 h 47 min 48 s at a peak of 33.6 GB
(``/usr/bin/time``), with 22.1 processor hours. Route-8's first pass alone, on workers of 7 gcells, had
taken 2 h 11 min on 12 threads for 80,793 markers at a 45.4 GB peak, and route-8 to route-10 needed three
sessions and two restarts to reach 412 markers. The first pass's 42,339 markers against 80,793 follow
the slice. That a larger worker does better because it holds more of each net and has fewer worker
edges to stitch across is reasoned, not measured.

Fill, final report and GDS
--------------------------

``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` in the same folder, 8 threads: 178,408
filler and decap cells, and the GDS after 16 minutes. The flow's own final report read a worst drop of
1.92%.

Sign-off
--------

``signoff run signoff/kochab_pwc.toml -D final=<route-12's 6_final> -j 9 --out build/signoff/route12
--record``, at 3d585e8's configuration less the pending rows that this run showed to be stale (it ran
with the rows of 77740dd), beside eco-3 for its first 35 minutes: 101 min 44 s. The figures it wrote
are ``runs/signoff.csv``. Its verdict and the lines that fail, shortened::

  SIGNOFF FAIL kochab_pwc (not signed off): 20 passed; failed: routing, power, ir, drc, lvs;
    open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  power    fail pending/*: nothing fails under the pending row kochab_pwc:power: remove the row
  FAIL  lvs      fail pending/*: nothing fails under the pending row kochab_pwc:lvs: remove the row
  FAIL  ir       fail pending/*: nothing fails under the pending row kochab_pwc:ir: remove the row
  FAIL  drc      fail pending/*: nothing fails under the pending row kochab_pwc:drc: remove the row
  FAIL  routing  fail pending/*: nothing fails under the pending row kochab_pwc:routing: remove the row
  OPEN  slack    fail setup/func/SS: -0.077607 ns, u_data_path.d_copy_slot[0]$_DFF_P_/QN to
                   u_data_path.lane[2].slice.slot[3].data[43]$_DFF_P_/D; 655 of 47056 endpoints miss,
                   by 10.84 ns in all
                 fail hold/func/FF: -0.035409 ns, u_data_path.lane[1].slice.slot[3].check[14]$_DFF_P_/QN
                   to u_data_path.check_0.macro/wd_in[30]; 374 of 47054 endpoints miss (shift/FF alike)
  OPEN  clocks   fail port_skew/func/SS/clk: 0.133 ns (at most 0.045455), u_ingress.a_be[36]$_DFFE_PP_/CLK
                   at 0.6074, mean 0.4744; 87 of 2415 port registers over (TT 0.120 ns, FF 0.112 ns)
                 fail slew/func/TT: 89.66 ps (at most 60), u_data_path.lane[1].slice.rsp_from_entry[7]$_DFF_P_/CLK;
                   36 of 22624 pins over
  OPEN  electrical fail slew/func/SS: 130 pins over; worst _149169_/B 0.3669 ns (at most 0.32)
                 fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...

.. list-table:: Figures of the run (report.json)
   :header-rows: 1

   * - Figure
     - Route-12
     - Route-4
   * - setup slack
     - -77.6 ps
     - -531.6 ps
   * - hold slack
     - -35.4 ps
     - -304.3 ps
   * - power, workload at TT
     - 125.9 mW (macros 73.4 mW, clock 13.8 mW)
     - not computed
   * - drop, VDD and VSS
     - 0.49% (3.46 mV) and 0.43% (2.98 mV)
     - not computed
   * - wire
     - 1.467 m
     - 1.486 m
   * - cell area
     - 20,446 um2 (134,708 cells placed)
     - 20,149 um2
   * - gate-level runs
     - 24 of 24 pass; 7 cycles read-hit latency and 70.4 GB/s from each start
     - failed: the scan outputs showed the chains' last flops

The five checks that failed on their pending rows passed every item of their own, so those rows are
removed (3d585e8). The DRC deck ran on 130 of the die's 648 windows, as sign-off draws them, and
177,137 markers in 17 rules that stock blocks break too are not judged.

Open
----

* The eco stage on this database (run eco-3, stopped in its routing), then sign-off on its final
  database.
* The 16 scan outputs need a port buffer after their scan-mode gate (``scan_out_gate.tcl`` drives the
  port from the gate); 130 pins over the slew limit; hold into the macros' data inputs at FF; the
  byte-enable port registers late; clock slew on lane 1's response registers; ``rsp_ready`` into the
  response clock gates.
