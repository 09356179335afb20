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

The router's restart pass (the stage's pass 0, ``{7 0 3 8 8 8 0.950 3 1}``) began 14 minutes after
global routing ended and ran slower than route-10's (30% of its workers after 50 minutes, where
route-10's whole pass took 98), with 46 GB of memory and 22 GB of swap in use. At 30% of its workers
it counted 2,619,994 violations, where route-10's restart pass counted 6,664 at the same point and
19,464 at its end. The run was stopped there, after 50 minutes of the pass; the
repaired database before routing is kept (``6_0_eco_repaired.odb``).

A cut of the repaired database to the core's south-west corner (x and y 0 to 40 um,
``probe_cut_routed.tcl``; nets that lose a pin lose their wires) and the same cut of route-10's database,
each given the stage's restart pass on its own:

.. list-table::
   :header-rows: 1

   * - Cut
     - Cells
     - Hold buffers
     - Markers after the restart pass
   * - route-10
     - 7,089
     - 2,088
     - 2,175
   * - eco-2, repaired
     - 8,776
     - 3,772
     - 140,253, then DRT-0206 (connectivity check) in post-processing

The markers follow the hold buffers. Of the stage's 15,716 hold buffers, 6,052 lie in the 40 um along the
core's west edge and 4,932 in the 30 um south band beside it, on top of the 13,263 that route-10 already
had; in the corner cut hold buffers make 43% of the cells. A sample of 20 of them, traced through their
chains: the west ones delay lane 0's ``place`` and ``slot`` data and check registers into the logic
behind them, the south ones lane 1's ``slot`` and ``place`` registers and a few ``mrd_data`` input pins.
The chains were traced only to the first gate behind them, not to their endpoints, so why those paths
need padding was not measured. A likely cause, reasoned and not checked: with the root net mended, the
plain registers of lanes 0 and 1 are clocked about 400 ps earlier than in route-10, while the gated
clocks of the registers that their data reach are among the clock nets still detoured in route-10's
wires, which the stage keeps.

Later finding (run eco-4): the markers' main cause was not the hold buffers. The stage had extracted the
routed wires in its own session, and the extraction rewrites the wires it reads; on a window of
route-12's database that alone took the restart pass from 93 markers to 14,164, with DRT-0206 as here.
The comparison above is therefore between a database with rewritten wires and one without, and the
share of the hold buffers in its 140,253 markers is not known.

The eco stage keeps route-10's wires of every net that it does not change, so it cannot mend the
detoured gated clocks, and its hold repair then pads their paths more densely than the router can
route, as the corner cut shows. The next layout comes from a new global
routing of route-8's tree with the tree's rules removed (``grt_pre.tcl`` of 2b978cf), judged by its
clock-net detours and the clock arrivals from its guides before detailed routing.

Stages and time (second start)
------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - reading, extraction, repeater, design rules, setup rounds, hold, detailed placement
     - 37 min
   * - global routing of the changed nets (20 rounds, congestion allowed)
     - 48 min (2,908 s)
   * - router set-up and pin access
     - 14 min
   * - restart pass
     - stopped after 50 min at 30%

Open
----

* The repaired database was not routed; sign-off did not run on it, and runs/signoff.csv stays
  route-4's.
* The overflow that the stage's global routing left was not counted (no congestion report was written).
* 147 of the repaired database's nets have neither wires nor guides; which they are was not read.
