Run eco-3: the eco stage's repairs on route-12's routed database (stopped in its routing)
========================================================================================

Run eco-3 ran ``flow/scripts/eco.tcl`` (scripts of e2a2e08) on route-12's routed and filled database
(``5_route.odb``, no router marker), as ``make eco`` runs it, by hand in route-12's work folder so that
the route stage was not rebuilt: ``ECO_SOURCE=5_route.odb``, ``ECO_ROUTE_BUDGET`` = 60,
``ECO_ROUTE_START`` = 3, 6 threads, beside route-12's sign-off run. It was stopped in the router's
restart pass, at 20% after about 45 minutes at 30 GB, to leave the machine to sign-off. Its repaired
database (``6_0_eco_repaired.odb``, written before the router starts) is kept for the next run
(``make eco-repaired``).

Timing of the routed wires
--------------------------

The stage's own timing (extraction written as a SPEF and read back, both corners loaded) read -77.6 ps
of setup, -10.05 ns in total, and -30.8 ps of hold. Route-12's sign-off run read the same setup slack,
-77.6 ps at SS (655 endpoints), and -35.4 ps of hold at FF (374 endpoints), the fast corner timed alone.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock nets over four times their pins' half-perimeter plus 50 um
     - none, so no repeater
   * - design rules (``repair_design``)
     - 17 slew misses, 18 buffers, 1 cell resized
   * - setup, rounds of 300 passes
     - 543 endpoints from -77.6 ps to -48.9 ps, 365 cells resized (327 to a faster threshold), one
       buffer, one clone; the second round gained nothing. 26 endpoints left, -0.5 ns in total, the worst
       at ``lane[3].slice.rsp_part[3]``'s clock-gate enable (``rsp_ready``, the standing miss).
       546 RSZ-0075 warnings (``makeBufferedNet failed``), on the input buffers of ``rst_n`` and a few
       tag-pipe and lane registers
   * - hold, 10 ps margin
     - 1,212 endpoints, 3,914 hold buffers (+0.8% area), met with its margin in the stage's timing
   * - nets that lost their wires
     - 8,587
   * - global routing of those nets
     - 2 s

Eco-2 had needed 15,716 hold buffers on route-10's database, whose clock nets global routing had
detoured, and its routing restart counted 2.6 million violations at 30%. Here the restart had counted
none at 20%.

Open
----

* The router's restart and passes, fill, the stage's final report and GDS, and sign-off on its final
  database have not run. ``make eco-repaired`` goes on from ``6_0_eco_repaired.odb``.
* The setup repair stops at -48.9 ps on ``rsp_ready`` into the response clock gates, a standing miss that
  repair does not remove and that needs a change at its cause (design review, row 10).
