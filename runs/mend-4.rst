Runs mend-1 to mend-4: the mend round on route-14's eco database, and sign-off
==============================================================================

Route-14 (``runs/route-14.rst``) left clock slew at 144.9 ps at TT on a leaf spread over 64 by 66 um,
lane 3's ``a_gate`` clock-gate enable at 0.409 ns of slew, setup at -126.8 ps behind two BUFx2 that the
eco stage's design-rule repair sized on wire-load models, and 144,559 cells, 5,901 more than eco-4 and
route-13. Each run took route-14's final database (the eco stage's ``eco/6_final.odb``) through the mend
round (``make mend``, ``flow/scripts/eco_mend.tcl`` run by ``eco.tcl`` with ``ECO_MEND=1``), 8 threads
and 14 for detailed routing, each in a work folder of its own with route-14's ``base`` and ``eco``
results linked in. Run mend-4, at 2901da0, is the layout that the views, ``make check-final`` and
sign-off judge; its work folder became ``build/flow``'s ``mend`` results.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - End
   * - mend-1
     - 7308c7d
     - wide leaves halved, as the tree stage does
     - stopped during the round: the halving sped up the clocks of lane 0's macros, whose inputs have no
       setup slack to give, and setup at their address pins fell to -91.8 ps in the timer
   * - mend-2
     - 0b8f246
     - a BUFx12f repeater for a BUFx24 leaf's slow sinks, stronger cells of any kind for slew from 288 ps
     - routed and signed off; hold missed by 0.1 ps at FF behind a repeater, and 17, 17 and 24 pins
       over the slew limit at SS, TT and FF (worst 0.377 ns at lane 3's ``slot[0]`` clock-gate enable),
       the ones traced on nets whose drivers the slew step had made stronger and that were then rerouted
   * - mend-3
     - bc74b72
     - slew swaps from 315 ps; the repeater's input set in the timer to the slow sinks' old wire delay
     - routed and signed off; setup -104.7 ps, from a hold repair that padded the registers behind
       ``clknet_5_1``'s repeater, whose input wire the timer took as 80.5 ps (18.4 ps once routed)
   * - mend-4
     - 2901da0
     - the repeater's input set to the Elmore delay of its new net, per scene
     - routed and signed off (below)

Causes, from own probes
-----------------------

Each probe read route-14's (or route-13's) databases with the flow's libraries; the routed ones with the
eco stage's own SPEF, which read the worst clock pin at 144.86 ps where sign-off's TT run read 144.85 ps.

- Clock slew. The 27 register clock pins over 60 ps all sit on leaves. The worst five (``a_tag[5]``,
  ``a_tag[4]``, lane 0's ``rsp_from_entry[7]``, lanes 2 and 3's ``rsp_from_slot[0]``) are on three
  nets driven by the tree's BUFx24 (``clknet_5_1``, ``5_12`` and ``5_21__leaf_clk_regs``), which carry
  the split buffers of the macros' clocks too; ``clknet_5_1``'s 13 sinks span 64 by 66 um, and the
  input of ``clkbuf_leaf_303_clk_regs`` on it sees 315 ps. Most others are gated leaves of two or three
  registers whose BUFx24 gets a slow edge from a BUFx8 above it that drives three or four BUFx24 spread
  up to 74 um, and one is a leaf of 26 registers driven by a BUFx12f.
- Slew. Lane 3's ``a_gate`` enable is driven by ``wire58547``, a BUFx2 that design-rule repair put on
  a net whose two sinks lie 103 um apart. Four more pins over the limit are sinks of ``net28053``, 18
  sinks over 72 um behind a BUFx6f (``place28054``); the drivers of the others were not traced.
- Setup. Stronger cells for the two BUFx2 (``wire58543``, ``wire58542``) and seven other cells with an
  output edge over 150 ps on the failing paths took the timer's worst slack from -126.8 to -59.1 ps,
  which is ``rsp_ready`` into the response clock gates.
- Cells. Route-14 has 5,139 more hold buffers than route-13 and the 1,364 buffers of ``scan_enable``'s
  tree; design-rule buffers are 524 fewer. With the hold buffers of the tree stage taken out of its
  database again, the stage's own estimate (placement wires, clock wires on M5) gives the hold that
  they mended, counted against the 10 ps margin: -124.7 ns over 2,515 endpoints in route-14 against
  -108.8 ns over 2,431 in route-13, and on the write-data pins of the eight 256x128 macros alone -74.1 ns
  against -58.2 ns, the whole difference. The macros hang on the leaf of their nearest register
  (``cts_post.tcl``), and in that estimate the clocks of lane 0's macros, lane 3's and lane 2's
  ``data_1`` arrive 14 to 21 ps later than in route-13 (lane 0's at 371 ps at FF against 351 ps), about
  12 ns over their write-data pins if each pin's shortfall moves with its macro's clock. The late macro
  clocks are what the setup at the macros' other inputs lives on: moving each macro's clock one level up the tree would leave -31.7 to -166.1 ps of
  setup at its inputs (the timer on route-14's routed database), so the write-data hold buffers are
  needed, and the round does not move them.
- On route-14's routed database 21,309 of its 26,877 hold buffers see 15 ps of hold slack or more at
  their output, but buffers in one chain share their path's slack; the trim takes out 3,590 of them.
  The cell count of eco-4 (138,658) is therefore out of reach of the round: it would need the tree
  stage's write-data hold buffers, which the macros' late clocks make necessary.

The round
---------

Each step runs on the routed wires' SPEF; a net that a step joins or splits has no wire in the timer
until the final extraction. The figures are the round's log (FLW-0936 to FLW-0954) and the timer's.

.. list-table::
   :header-rows: 1

   * - Step
     - mend-2
     - mend-3
     - mend-4
   * - stronger cells on failing setup paths whose output edge is over 150 ps
     - 9 swaps; setup from -126.8 to -59.1 ps
     - the same
     - the same
   * - stronger cells on nets whose sinks see over the slew threshold, five rounds
     - from 288 ps: 46 swaps
     - from 315 ps: 10 swaps (``net28053``'s BUFx6f to a BUFx16f, ``a_gate``'s BUFx2 to a BUFx8, and 4
       more)
     - the same as mend-3
   * - hold trim: each hold buffer with 15 ps or more at its output, most slack first, taken out and put
       back if its loads then fall below the 10 ps margin
     - 3,590 taken out, 17,719 kept; the timer's worst hold then read -28.6 ps (from an input port into
       lane 2's ``a_data[49]``), though each removal's check had held its own loads at 10 ps; the cause
       was not traced
     - the same
     - the same
   * - clock leaves over 52 ps at a register: the buffer above when the leaf's own buffer sees a slow
       edge, a stronger driver below the root cell, a BUFx12f repeater for the slow sinks of a BUFx24 leaf
     - 12 drivers made stronger, 22 repeaters (``mend_clkbuf_0`` to ``21``), no macro's leaf buffer
       moved; repeater inputs without wire: hold -40.7 ps
     - the same cells; repeater inputs at the old wire delay (up to 80.5 ps): hold -55.0 ps
     - the same cells; repeater inputs at the Elmore delay: hold -28.6 ps
   * - hold repair (10 ps margin)
     - 585 buffers over 451 endpoints
     - 617 buffers over 444 endpoints
     - 572 buffers over 431 endpoints
   * - changed nets routed again
     - 4,635 nets and 261 clock nets with M2 and M3 wire; 11,346, 5,387, 64, 9, 9 and 0 markers after
       the restart and passes 3 to 7
     - 4,633 nets and 262 clock nets; 11,032, 5,098, 57, 7, 7 and 0 markers
     - 4,549 nets and 262 clock nets; 10,859, 5,118, 22, 11, 11 and 0 markers
   * - the whole run
     - 53 min 53 s, 39.2 GB peak
     - 55 min 41 s, 36.6 GB peak
     - 58 min 22 s, 39.6 GB peak

Own checks on mend-4's final database
-------------------------------------

- ``make check-final test-check-final``: passed; 141,563 cells besides 185,924 taps, fill and decaps,
  SLVT 5.4% (7,615 cells), utilisation 60.9%; the SLVT copy fails. Mend-2 left 141,576 and mend-3
  141,608 cells.
- ``make scan-shift test-scan-shift`` with the final database: all 16 chains shift, and the broken copy
  fails on chain 7 alone.
- ``make views views-check test-views-check`` (run views-6): the LEF against the GDS (351.9 x 178.0 um,
  2,413 signal pins and 2 supply pins, all labelled), both netlists against the RTL top, and 18
  figures of the models at SS and at FF against the block's own timing, passed; the late output
  arrivals lie 1.2 to 5.7 ps below the block's.
- ``make clock-offset CLOCK_OFFSET_SIGNOFF=build/signoff/mend4``: ``aclk`` may lag ``clk`` by 6.7 ps at
  SS (setup, ``u_axil.read_address[4]`` to ``u_csr.read_data[13]``; 25.1 ps in route-14) and lead it by
  7.0 ps at FF (hold, ``u_axil.write_data[7]`` to ``u_csr.way_mask[63]``; 4.5 ps in route-14). Why
  the setup side narrowed from 25.1 to 6.7 ps was not traced.
- The flow's own final timing (the round's extraction, slow and fast corners): setup -59.4 ps, hold
  -0.5 ps at lane 1's ``rsp_entry[7].data[113]`` scan input, whose clock comes from ``mend_clkbuf_7``
  over 14.9 ps of wire; the round's timer gives a repeater's output net no wire before the final
  extraction, so the hold repair read that register's clock early. The same register missed hold by
  0.1 ps at FF in mend-2's sign-off.
- The layout picture is ``doc/images/mend-4.png``.

Sign-off
--------

Each run below is ``signoff run signoff/kochab_pwc.toml -j 9 --record`` on the run's final database,
beside its views, check-final and scan-shift; mend-2's and mend-3's judged their layouts against
route-14's open-item rows. Eco-4's figures are from its record (``runs/eco-4.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - eco-4
     - route-14
     - mend-2
     - mend-3
     - mend-4
   * - setup/func/SS
     - -145.6 ps, 280 endpoints, 6.57 ns
     - -126.8 ps, 215 endpoints, 4.39 ns
     - -57.9 ps, 251, 3.40 ns
     - -104.7 ps, 273, 4.35 ns
     - -58.5 ps, 260, 4.27 ns
   * - hold, worst over both modes and corners
     - -10.3 ps
     - +2.6 ps
     - -0.1 ps at FF (fail)
     - +2.8 ps
     - +1.3 ps at FF, at the register behind a clock repeater (route-14: +2.6 ps)
   * - clock slew at TT (limit 60 ps)
     - 98.8 ps, 45 pins
     - 144.9 ps, 27 pins
     - 83.7 ps, 13 pins
     - 83.6 ps, 11 pins
     - 83.6 ps, 12 pins
   * - port skew at SS, TT, FF (limit 45.5 ps)
     - 134.8, 121.4, 113.6 ps
     - 124.1, 113.0, 106.0 ps
     - 124.9, 113.7, 106.7 ps
     - 125.7, 114.5, 107.5 ps
     - 124.7, 113.5, 106.5 ps
   * - pins over the slew limit at SS, TT, FF (limit 0.32 ns)
     - 23, 5, 13; worst 0.332 ns
     - 11, 7, 10; worst 0.409 ns
     - 17, 17, 24; worst 0.377 ns
     - 1, 0, 4; worst 0.327 ns
     - 1, 1, 5; worst 0.334 ns at FF
   * - cells besides taps, fill and decaps (``make check-final``)
     - 138,658
     - 144,559
     - 141,576
     - 141,608
     - 141,563
   * - verdict
     - OPEN
     - FAIL, then OPEN
     - FAIL (hold)
     - FAIL (the TT slew rows no longer missed)
     - OPEN

Mend-4 (build/signoff/mend4, 1 h 9 min): SIGNOFF OPEN; 25 checks passed, among them routing, DRC, LVS,
power (126.1 mW at TT), IR (VDD 0.49%, VSS 0.39%), gatesim (every run from each of the four starts;
7 cycles of read-hit latency, 70.4 GB/s), equivalence, crossings, mutants and the RTL check.

- Setup: ``rsp_ready`` into lane 3's ``rsp_part[3]`` clock gate (design review, row 10) and lane 0's
  two data macros' address inputs at -53.8 ps; the two BUFx2 of route-14's worst path are gone.
- Electrical: the five pins over the limit are all sinks of ``net28053``, 18 sinks over 72 um behind
  ``place28054``, which the round made a BUFx16f; the net's wire sets the slew, and the round only makes
  drivers stronger. Its worst pin reads 0.334 ns at FF, 1.9 ps over eco-4's worst (0.332 ns at SS):
  mend-3 read 0.327 ns there with the same cells, so the rerouting of the changed nets moves it by that
  much.
- Clocks: the wide leaves of route-14 (144.9 ps) are under 60 ps; 12 pins of gated leaves remain,
  worst lane 1's ``slot[3].data[89]``, whose leaf's parent the round made a BUFx12f. Port skew is 0.6
  ps over route-14's at SS: ``u_ingress.a_be[36]``'s clock arrives later, and a probe of mend-3 against
  route-14 (the flow's slow corner) found the extra delay at the top of the tree, 0.5 ps on the clock
  input's net and 1.2 ps into ``clkbuf_regs_0``, whose cells the round did not touch. In mend-4 two nets
  on that path, ``delaynet_44_clk`` (into ``clkbuf_regs_0``) and ``clknet_0_clk_regs``, carry other wires
  than in route-14 (a read of both databases): the round reroutes every clock net that runs on M2 and
  M3 (262 in mend-4), these among them.
- Hold: met, worst +1.3 ps at FF at lane 1's ``rsp_entry[7].data[113]`` scan input, behind
  ``mend_clkbuf_7`` (route-14: +2.6 ps), the register that missed by 0.1 ps in mend-2.

Against what route-14 left open, mend-4 is better on setup (worst slack and its sum), clock slew and
the count of slew pins at each corner, and worse by 0.6 ps on port skew at SS (0.5 ps at TT and FF), by
45 endpoints in the count of setup misses, by 1.3 ps on the worst hold slack (both met), and by 1.9
ps on the worst slew pin at FF against eco-4's figure; its cells are 2,996 fewer than route-14's and 2,905 more than eco-4's.
