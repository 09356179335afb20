Run route-11: global routing of route-8's tree without the tree's non-default rules
==================================================================================

Run route-11 routed route-8's tree (``4_cts.odb`` of place-13's layout, frozen RTL, flow of e199f97)
globally again with the scripts of 7fe45db, whose ``grt_pre.tcl`` removes the tree's non-default rules
before global routing (2b978cf). Everything else is route-8's global routing: pin access, 30 congestion
rounds, the same layer adjustments, clocks on M4 to M7, no repair (``SKIP_INCREMENTAL_REPAIR`` = 1 at
that commit). ``make -C $FLOW_HOME ... do-5_1_grt`` in a work folder of its own, 8 threads.

Why
---

Runs eco-1 and eco-2 traced route-10's hold misses to clock nets that global routing had taken around
the macros, and eco-2's probe traced those detours to the tree's non-default rules (``CTS_NDR_*``:
twice the default spacing on M4 to M7, on 478 of the tree's 3,804 nets). The eco stage could not mend
them on route-10's wires (run eco-2), so the layout goes back to global routing.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * -
     - Route-8 (rules kept)
     - Route-11 (rules removed)
   * - pin access
     - 1,835 s (3 threads)
     - 728 s (8 threads)
   * - global routing
     - 958 s, 13 extra rounds
     - 491 s, 9 extra rounds
   * - overflow
     - none
     - none
   * - wire
     - 1,847,679 um
     - 1,721,241 um (-6.8%)
   * - demand, all layers
     - 2,697,869 (34.95%)
     - 2,507,673 (32.49%)
   * - clock nets with guides over 4 x HPWL + 50 um
     - 19
     - 0
   * - clock nets with guides over 2 x HPWL + 20 um
     - 492
     - 379
   * - signal nets with guides over 4 x HPWL + 50 um
     - 314
     - 238
   * - ``delaynet_41_clk`` guides (pins 59.6 um apart)
     - 746.7 um
     - 71.8 um

The guide counts are those of eco-2's probe, and route-11 gives the probe's figures for the same
settings exactly. A guide length adds every guide box, one per layer and gcell run, so it reads longer
than the wire; it compares layouts, not lengths.

Timing and clock arrivals at global routing
-------------------------------------------

Both databases timed alike: ORFS's ``load_design`` of ``5_1_grt.odb``, the functional constraints,
propagated clocks, ``estimate_parasitics -global_routing``, both corners loaded (a probe script run in
each work folder). Arrivals are each register clock pin's latest rising arrival over the corners, which
is the slow corner's.

.. list-table::
   :header-rows: 1

   * -
     - Route-8 (rules kept)
     - Route-11 (rules removed)
   * - worst setup slack
     - -981.9 ps
     - -112.2 ps
   * - setup total
     - -870.5 ns
     - -25.9 ns
   * - setup endpoints missing
     - 3,701
     - 1,189
   * - worst hold slack
     - -583.1 ps
     - -64.5 ps
   * - hold endpoints missing
     - 6,141
     - 977
   * - register clock arrival, mean
     - 768.8 ps
     - 507.7 ps
   * - registers within 45.5 ps of the mean
     - 0.3%
     - 94.0% (65.4% within 30 ps)
   * - latest register groups
     - lanes' ``rsp_entry`` data, 549 to 1,315 ps
     - ``t_write_slot``, 537 to 644 ps; ``u_ingress.a_be``, 639 to 643 ps
   * - clock gates
     - 364 to 1,039 ps, mean 683 ps
     - 276 to 443 ps, mean 345 ps

Without the rules the tree's arrivals at global routing come close to what it was built for; route-7's
tree, estimated at placement, had 99.0% of registers within 45 ps of its mean. Two standing misses stay:
the byte-enable port registers ``u_ingress.a_be`` arrive about 130 ps after the mean, and the clock
gates about 160 ps before their registers.

Detailed routing of a slice
---------------------------

The 40 um slice at x 140 to 180 um (16,980 instances, ``probe_window.tcl`` routed globally again,
``probe_route.tcl`` with one pass, 4 threads), cut from route-11's database, left 4,125 markers after the
router's first pass in 18 min 23 s. The same slice of route-8's database had left 4,203 in 19 min 46 s
(run route-9's probes). So removing the rules leaves the first pass's marker count about where it was
(-2%), and the whole block's first pass should again leave some 80,000 markers.

What changed in the flow
------------------------

* ``grt_pre.tcl`` removes the tree's non-default rules before global routing (2b978cf).
* Global routing repairs setup and hold on its own estimate again (``SKIP_INCREMENTAL_REPAIR`` = 0,
  f12a715), since the estimate no longer carries the detours. Route-7 had stopped that repair because it
  read -512.8 ps over 1,670 endpoints and would have taken hours.

Open
----

* Global routing with its repair (f12a715) on the same tree was started after this run. Its design-rule
  repair found 27 slew and 13 capacitance misses (118 buffers), and incremental global routing after it
  took 5 s. Its setup repair over all 1,181 endpoints had reached -41.1 ps after 60 iterations (led by
  lane 0's ``place[5]`` clock gate enable) when this record was written; its end and its hold repair are
  not yet known.
* No detailed routing of this layout yet. The first pass of route-8 took 2 h 11 min on 12 threads.
