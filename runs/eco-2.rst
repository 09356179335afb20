Run eco-2: the eco stage on route-10's database, routed
=======================================================

Run eco-2 ran the eco stage again on route-10's routed database (``make eco-resumed``, flow of e199f97
in its worktree, 12 threads, ``ECO_ROUTE_START`` = 5, ``ECO_ROUTE_BUDGET`` = 150, setup rounds of 300
passes for at most 25 minutes), with one change to the stage since run eco-1: global routing of the
changed nets allows congestion and stops after 20 congestion rounds (``ECO_GRT_ITERATIONS``, f81cc44).
In run eco-1 the same call without those bounds had not ended after 185 minutes.

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - Scripts
     - Outcome
   * - first
     - f81cc44
     - Repairs as in eco-1. Global routing of the 30,082 changed nets ended after 3,270 s, with
       congestion left (GRT-0115). The stage then failed on its report of the clock repeater, which it
       looked up by the name that it had asked ``insert_buffer`` for; ``insert_buffer -buffer_name``
       takes the name as a prefix (a probe on route-10's database got ``eco_clock_repeater_047292``).
       The repaired database was written only after that report, so 100 minutes of work were lost.
   * - second
     - ff9fd35
     - The repeater is found by the net that it drives, and the repaired database
       (``6_0_eco_repaired.odb``) is written as soon as global routing ends, before any report.

Repairs (second start)
----------------------

The repairs gave eco-1's figures to the tenth, as the stage's inputs and thread count were the same:
after the clock repeater and design-rule repair, setup rounds to -237.1 ps (-10.4 ns in total), then
-229.1 ps (-9.7 ns and -9.6 ns twice), the rounds ending after 1,049 s; hold repair on 2,410 endpoints
(worst -141.3 ps) with 15,716 hold buffers, -26.7 ps left; 30,082 nets left without wires. The setup
rounds took 1,049 s here against 766 s in eco-1, beside the probes below.

Global routing of the changed nets took 2,908 s with 20 congestion rounds and ended with congestion
left (GRT-0115); the call wrote no congestion report, so the overflow was not counted. The two halves of
the mended root net now have guides close to their pins' half-perimeter:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins apart
     - Guides
   * - ``delaynet_41_clk`` before the repeater (route-10)
     - 59.6 um
     - 746.7 um (479.3 um of wire)
   * - ``delaynet_41_clk``, driver to the repeater
     - 29.5 um
     - 39.3 um
   * - ``eco_clock_repeater_0_net47291``, repeater to ``clkbuf_1_0_0_clk``
     - 31.7 um
     - 43.3 um

The detailed router then stripped the wires of 153 nets with a wire cut on one of their own pins
(``drt_boundary_pin_nets``) and began its restart pass.

Where global routing's clock detours come from
----------------------------------------------

Eco-1 traced route-10's hold misses to clock nets that global routing had taken around the macros. A
probe (``global_route`` on the tree's database ``4_cts.odb`` of route-8, the settings of
``grt_pre.tcl``, 30 congestion rounds) varied one thing at a time and measured each net's guides
against its pins' half-perimeter. The tree gives 478 of its 3,804 clock nets a non-default rule
(``CTS_NDR_*``: default width and twice the default spacing on M4 to M7).

.. list-table::
   :header-rows: 1

   * - Variant
     - Clock nets with guides over 4 x HPWL + 50 um
     - over 2 x HPWL + 20 um
     - Signal nets over 4 x HPWL + 50 um
     - ``delaynet_41_clk`` guides
   * - as the flow (pin access, rules kept, clocks on M4 to M7)
     - 19
     - 492
     - 314
     - 746.7 um
   * - pin access, rules removed
     - 0
     - 379
     - 238
     - 71.8 um
   * - no pin access, rules removed
     - 0
     - 369
     - 59
     - 79.2 um
   * - no pin access, rules kept, clocks on M2 to M7
     - 0
     - 415
     - 60
     - 96.9 um
   * - no pin access, rules kept, clocks on M4 to M7
     - global routing stopped: GRT-0229, vertical edge usage 3,427 over its limit of 3,400 at gcell
       (202, 104), in two runs
     -
     -
     -

The first row matches route-10's own guides net for net in these counts (19, 492 and 314, and the same
746.7 um), so the probe reproduces the flow. Removing the rules alone removes every clock detour over
four times the half-perimeter. The guide measure counts every guide box, one per layer and gcell run, so
it reads longer than the wire (746.7 um of guides against 479.3 um of wire for ``delaynet_41_clk``); it
serves to compare the variants, not as a wire length. Global routing now removes the tree's rules before
it routes (``grt_pre.tcl``, 2b978cf). That reaches a layout only through a new run from global routing;
the eco stage keeps route-10's wires of every net that it does not change.

Routing
-------

The router's restart pass was under way when this part was written. A stop file
(``6_eco_drc.rpt.stop``) ends the routing after that pass, so that the final report, the GDS and
sign-off's timing checks fit the session.
