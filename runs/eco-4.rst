Run eco-4: the eco stage on route-12's routed database, routed, with port buffers and clock nets back on the clock layers
======================================================================================================================

Run eco-4 ran ``flow/scripts/eco.tcl`` on route-12's routed and filled database (``5_route.odb``, no
router marker), as ``make eco`` runs it, by hand in route-12's work folder so that the route stage was not
rebuilt: ``ECO_SOURCE=5_route.odb``, ``ECO_ROUTE_BUDGET`` = 0, ``ECO_ROUTE_START`` = 3, 14 threads, then
the eco variant's final report and GDS (``do-6_report do-gds``, 8 threads). It repeats eco-3's repairs
and adds two steps that the sign-off run of route-12 called for. Its first start (scripts of 897dfe9)
was stopped in the router's restart pass, which counted 2,023,481 violations at 30% of its workers and
3,432,853 at 70%; the cause is below. The second start (scripts of 16655b7) is the run recorded here.

Probes of route-12's final database
-----------------------------------

Three probes (own scripts, OpenROAD on one thread) timed route-12's final database with sign-off's
extracted parasitics of the same run (``parasitics/TT.spef`` and ``SS.spef``) and the functional
constraints.

* **Clock slew.** At TT, 13 clock leaf nets had register clock pins over 55 ps of slew; sign-off counts
  36 pins over 60 ps. On 12 of those nets the pins lie up to 85 um apart and the router's wire runs 48 to
  76 um on M3 (and up to 50 um on M2), whose resistance is about twice M5's. Global routing keeps clock
  nets to M4 to M7 (``grt_pre.tcl``), but the router's marker passes do not follow the guides. The worst,
  ``clknet_5_12__leaf_clk_regs`` (13 sinks, pins 20.2 x 31.6 um apart, 81.4 um of wire of which 60.5 um
  on M2 and M3), gave lane 0's and lane 1's ``rsp_from_entry[7]`` 89.6 and 89.7 ps. The one net left
  without such wire, lane 1's ``slot[2]`` gated net (3 sinks, 129 um of wire, 101 um of it on M5 and M6),
  gave 70.5 ps.
* **``rsp_ready``.** At SS the path to lane 3's ``rsp_part[3]`` clock gate missed by 61.0 ps. The
  clock gate is clocked at 336.6 ps, the register that its input budget refers to (lane 1's
  ``place[5].check[6]``) at 508.5 ps: the gated branch below the gate has four buffer levels, 170 ps.
  The data path takes 317 ps after the 410 ps budget: 59 ps on the port's own wire into its input buffer
  (29.6 fF), 108 ps in one buffer that drives the enable across the die to lane 3 (14.3 fF), the rest in
  five cells. A repair of cells cannot win 61 ps here; the gate needs to be clocked nearer its
  registers, or the response stage changed (design review, row 10).
* **Byte-enable port registers.** ``u_ingress.a_be`` sit in the south-west corner at 643.0 to 647.4 ps at
  SS, against a mean of 507.6 ps over the registers. Their four leaf buffers (``clkbuf_leaf_291`` to
  ``294_clk_regs``, at y = 4.6 to 5.9 um) take their clock at 599.9 to 603.5 ps from ``wire33795``, a
  repair buffer at (24.4, 92.1) um, 87 um north of them, which takes it at 527.7 ps from the tree's
  ``clkbuf_5_0__f_clk_regs`` at (60.5, 125.0) um. The corner's branch thus comes down from near the
  die's top edge: 72 ps from that repair buffer's input to the leaves, and about 40 ps more than the
  mean at the branch above it. The cause is in the tree, not in the routing, and the eco stage does not
  change it.

Why the eco stage's routing counted millions of violations
---------------------------------------------------------

Eco-2's restart pass had counted 2,619,994 violations at 30%, and eco-4's first start 2,023,481 at the
same point, where route-12's own first pass, routing every net, counted 10,212. The eco stage timed the
routed wires by ``extract_parasitics`` in its own session, and the extraction rewrites the wires it reads.
A probe cut a 30 x 30 um window (x 50 to 80 um, y 70 to 100 um) out of route-12's routed database
(``5_2_route.odb``) and out of eco-4's first repaired database, with ``probe_cut_routed.tcl``, and ran the
restart pass (``probe_steps.tcl``, the pass of ``drt_steps``) on each, 2 and 4 threads:

.. list-table::
   :header-rows: 1

   * - Window of
     - Wire entries of the nets that keep their wires
     - Markers after the restart pass
     - Nets with pins not reached
   * - route-12, as routed
     - 53,460
     - 93
     - none
   * - route-12, after ``extract_parasitics`` in the same session
     - not counted
     - 14,164
     - 45
   * - eco-4's first repaired database
     - 24,770
     - 13,971 (the router then stopped, DRT-0206)
     - 38 listed before it stopped

The same nets, with the same pins, guides and instances in both databases (``net26871``: 874 wire
entries as routed, 394 after the extraction), lost more than half their wire entries, and the router
read the rest as unconnected pieces. Eco-2's reading, that its hold buffers crowded the south-west corner,
is not the cause of its count. From 16655b7 the stage extracts the routed wires in a session of its own,
which reads the database from its file and returns only the SPEF, and writes its final database before
its final extraction, as the flow's final report does. ``6_0_eco_repaired.odb`` of eco-3 and of eco-4's
first start carry the rewritten wires and are not used.

The eco stage's two new steps
-----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - port buffer (``BUFx2_ASAP7_75t_L``, the flow's port buffer) between each gate that drives an
       output port alone and the port, tie cells excepted
     - the 16 ``scan_out`` gates (FLW-0932)
   * - clock nets with over 20 um of M2 and M3 wire beyond 5 um and 1 um a sink lose their wires, and
       the router's first pass, which follows the guides, routes them again
     - 539 clock nets, 23,657 um of M2 and M3 wire (FLW-0933)

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - timing of the routed wires (extraction as SPEF, read back, both corners)
     - setup -77.6 ps, -10.05 ns in total; as eco-3
   * - design rules
     - 17 slew misses, 18 buffers
   * - setup, rounds of 300 passes
     - -48.9 ps over 26 endpoints, -0.56 ns, worst ``rsp_ready`` into lane 3's ``rsp_part[3]`` clock gate
   * - hold, 10 ps margin
     - 1,212 endpoints, 3,914 hold buffers, met with its margin
   * - nets that lost their wires
     - 8,619 changed nets, 539 clock nets, 252 nets with a wire cut on one of their own pins
   * - global routing of the changed nets
     - 4 s

Routing
-------

The repaired database (``6_0_eco_repaired.odb``) was written 11 minutes after the start. The router then
ran pin access (9 min) and the stage's passes on 14 threads (``drt_steps``, workers of 14 gcells):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers left
     - Time
     - Peak memory
   * - restart (routes the nets without wires)
     - 15,090
     - 956 s
     - 35.7 GB
   * - 3
     - 6,488
     - 2,325 s
     - 37.4 GB
   * - 4
     - 60
     - 632 s
     - 37.4 GB
   * - 5
     - 16
     - 37 s
     - 37.4 GB
   * - 6
     - 16
     - 18 s
     - 37.4 GB
   * - 7
     - 0
     - 398 s
     - 37.8 GB

No marker was left after 4,366 s of passes, and the antenna check found no violation (ANT-0001,
ANT-0002). Fill (178,320 cells), the final database and its extraction followed; the whole stage took
1 h 37 min (20:17 to 21:54), and the final report and GDS of the eco variant 14 min more.

Timing after routing
--------------------

The stage's own timing of its final wires (extraction after the final database is written, both
corners): setup -145.6 ps, -6.17 ns in total; hold -10.3 ps; one pin over the slew limit (``_124090_/B``,
331.6 ps against 320). Before its routing the stage's timing had read -48.9 ps and hold met with 10 ps of
margin, so routing the changed nets cost about 100 ps on the worst path. A probe of the final database
with the stage's final SPEF at SS names the cause: the worst path, from ``_188300_`` to lane 2's
``slot[2]`` clock-gate enable (-145.6 ps), and the next three, into the ``slot[0]`` and ``slot[2]`` gates of
lanes 2 and 3 (-126.2 to -96.2 ps), run through ``wire52282`` and ``wire52281``, two ``BUFx2_ASAP7_75t_L``
that the stage's design-rule repair inserted (they are not in route-12's netlist). Routed, they drive
39.9 and 37.1 fF with 261 and 251 ps of slew, 112 and 152 ps of delay. The repairs had timed the nets they
changed without any wire estimate (EST-0027: wire-load models), so they chose and kept the smallest
buffer. A placement estimate made before the SPEF is read, so that the repairs would estimate their own
nets, is not the cure: a test of it on the same database (2 threads) read the same routed timing
(-77.6 ps, -30.8 ps, -10.05 ns) and then stopped in ``repair_design`` with EST-0104 (inconsistent
parasitics state), so the stage keeps the SPEF alone. A second repair round on eco-4's routed database,
which times those buffers on their routed wires, is the next step; it has not run.

Sign-off
--------

A first whole sign-off run on the final database stopped 14 min 48 s in when the disk filled (errno 28
in the DRC check's windows and the mutants check), after lock, size, design, structure, bench,
placement, coverage, grid, crossings, equiv and gatesim had passed; old work folders were removed and
the run was started again. The second run (``signoff run signoff/kochab_pwc.toml -D final=`` the eco
variant's ``6_final``, 9 jobs, ``--record``, build/signoff/eco4) took 2 h 0 min and gave its verdict, not signed off, with slack, clocks and electrical open (SIGNOFF OPEN):

.. list-table::
   :header-rows: 1

   * - Check
     - Eco-4
     - Route-12 (before the stage)
   * - routing, DRC, LVS
     - pass (no open, short or rule violation over 140,188 nets); DRC and LVS pass
     - pass
   * - power, IR
     - pass: 126.2 mW at TT on the workload; VDD 0.50% (3.5 mV), VSS 0.42% (2.97 mV)
     - pass: 125.9 mW; VDD 0.49%, VSS 0.43%
   * - gate-level runs, RTL check, equivalence, mutants
     - pass; 7 cycles and 70.4 GB/s on the final netlist from each of the four starts
     - pass
   * - setup at SS
     - -145.6 ps over 280 endpoints, 6.57 ns in all (``_188300_`` to lane 2's ``slot[2]`` clock-gate
       enable)
     - -77.6 ps over 655 endpoints, 10.84 ns
   * - hold
     - -10.3 ps at SS (one scan input, lane 1's ``mrd_q[85]`` to lane 2's ``a_data[59]``), -1.5 ps at TT
       (one), -2.3 ps at FF (four)
     - met at SS; -35.4 ps at FF over 374
   * - slew limit (0.32 ns)
     - 23 pins over at SS (worst 0.332 ns at ``_124090_/B``), 5 at TT, 13 at FF
     - 130, 102, 113 (worst 0.367 ns)
   * - port buffers
     - pass
     - 16 scan outputs without one
   * - clocks
     - port registers up to 134.8 ps from the mean at SS (104 of 2,415 over 45.5 ps), 121.4 ps at TT,
       113.6 ps at FF, worst ``u_ingress.a_be[36]``; clock slew up to 98.8 ps at TT on 45 register clock
       pins, worst lane 1's ``place[6].be[9]``
     - port registers up to 133 ps from the mean at SS; clock slew up to 89.7 ps at TT on 36 pins

Eco-5, a second repair round on eco-4's routed database (the same stage, ``ECO_SOURCE`` eco-4's
``6_1_fill.odb``, results in a folder of its own, 2 threads), was stopped once it had written its
repaired database: its own timing read eco-4's figures (-145.6 ps, -10.3 ps, -6.17 ns), found 3 slew
misses (one buffer) and 248 setup endpoints, and left -47.8 ps over 25 endpoints, with hold met with its
10 ps margin after 293 hold buffers. 721 changed nets, 282 clock nets with M2 and M3 wire over the
allowance and 185 nets with a wire cut on one of their pins lose their wires. Its repaired database has
not been routed.

Open
----

* Setup: -145.6 ps at SS, from the two weak design-rule buffers that the repairs sized on wire-load
  models; the second round (eco-5) is repaired but not routed.
* Clock slew: the step that routes clock nets again off M2 and M3 did not cure it (98.8 ps at TT on 45
  pins, against 89.7 ps on 36 before the stage). The restart pass follows the guides, but the marker
  passes after it do not, and eco-5 still found 282 clock nets over the allowance on eco-4's wires. The
  clock nets need their layers held in every pass, or wider wires, which the stage does not yet give.
* ``rsp_ready`` into the response clock gates (-58.2 ps after routing here) and the byte-enable port
  registers' clock, both caused in the tree, which the eco stage does not rebuild.
