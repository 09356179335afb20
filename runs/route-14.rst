Run route-14: the scan-enable tree built by location, routed and signed off
============================================================================

Run route-14 took route-13's placed database (the flow of e9e8e93, ``runs/route-13.rst``) through the
flow of 1b0231f, whose clock tree stage first rebuilds ``scan_enable``'s buffers as a tree by location
(``flow/scripts/scan_enable_tree.tcl``), in a work folder of its own (``make eco flow_work=...``, 8
threads and 14 for detailed routing). The tree stage ran at 1b0231f beside route-13's sign-off run;
that session ended during global routing, which started again from the tree's database at d369cbe,
whose flow scripts equal 1b0231f's. From global routing to the GDS the run took 3 h 8 min at a 39.1 GB
peak. Its work folder then became ``build/flow``, the default that sign-off and the make targets read.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tree, its setup and hold repair, restitching
     - 22 min 24 s (niced beside a sign-off run)
     - the chain's 526 buffers replaced by 1,364 in 5 levels below ``scan_enable``'s input buffer
       (FLW-0935) and 3 design-rule buffers on 2 of its nets; 1,213 setup endpoints repaired (164
       buffers, 795 cells resized, 593 of them to a faster threshold); 18,995 hold buffers over 3,904
       endpoints; chains of 1,126 to 1,748 flops, 82 on chain 15 (FLW-0913)
   * - global routing and its repair
     - 1 h 18 min
     - no overflow, 1,733,882 um; 19 slew misses, 89 buffers; setup over 1,562 endpoints (151 buffers
       inserted, 49 removed, 555 cells resized, 439 to a faster threshold), -30.6 ps left on the
       response clock gates; hold over 1,378 endpoints, 269 buffers, left short of its margin on the
       macros' write-data pins (RSZ-0064)
   * - detailed routing, pass by pass on workers of 14 gcells, 14 threads
     - 59 min 54 s
     - 43,374 markers after the first pass, then 10,025, 464, 33, 1, 1 and 0, at a 33.7 GB peak; fill
       after it
   * - eco stage
     - 41 min
     - port buffers on the 16 scan outputs; 15 slew misses, 16 buffers; setup over 420 endpoints to
       -52.9 ps; 2,946 hold buffers over 661 endpoints; 6,408 nets, 534 clock nets (23,767 um of M2
       and M3) and 234 nets cut on their own pins lost their wires; the restart and passes 3 to 7 left
       11,135, 5,258, 58, 4, 4 and 0 markers at a 37.3 GB peak; its own timing after routing read
       -126.8 ps of setup and +0.9 ps of hold
   * - final report and GDS of the eco variant
     - 8 min
     - 144,559 cells besides taps, fill and decaps

The layout picture of the final database is ``doc/images/route-14.png`` (``make route-image``'s
script).

The tree stage's hold buffers
-----------------------------

The tree stage inserted 18,995 hold buffers against route-13's 13,263. Own scripts traced them on both
tree databases: none drives a scan-enable pin or a clock gate's test enable in either. The extra
buffers are chains from flop outputs, mostly into logic: chains that start at a flop hold 10,471
buffers against 5,838, and chains of three to seven buffers number 2,959 against 1,534. Between the
flops that such a chain joins directly, the capture flop's clock arrives on average no later, against the launch flop's, than in
route-13 (placement estimate at SS, M5 clock wires), so the tree's skew does not explain them; the
cause was not found. The new tree leaves the placement slightly changed (its 1,364 buffers are legalised
before the clock tree), and global routing's repair and the eco stage then needed 269 and 2,946 hold
buffers. With the tree's hold buffers ``scan_enable`` itself had ample hold, so no delay at its root
was added. An own probe with the shift mode's SDC on global routing's database (its parasitics) gave:

.. list-table::
   :header-rows: 1

   * - From ``scan_enable``
     - SS
     - FF
   * - setup, worst endpoint
     - 5,283.7 ps (lane 0's slot clock gates' test enables)
     - 5,595.5 ps
   * - hold, worst endpoint
     - 164.4 ps (``u_hazard_table.slot[3][1]``)
     - 72.6 ps (``u_rsp.rsp_tag[6]``)

Own checks on the final database
--------------------------------

- ``make check-final test-check-final``: passed; 144,559 cells besides 184,248 taps, fill and decaps,
  SLVT 5.3% (7,616 cells), utilisation 61.2%, 16 chains over 22,616 flops; the SLVT copy fails.
- ``make scan-shift test-scan-shift`` with the final database: all 16 chains shift (1,126 to 1,748
  flops, 82 on chain 15 at ``aclk``), and the broken copy fails on chain 7 alone.
- ``make views views-check test-views-check`` (run views-5): the LEF against the GDS (351.9 x 178.0 um,
  2,413 signal pins and 2 supply pins, all labelled), both netlists against the RTL top, and 18
  figures of the models at SS and at FF against the block's own timing, passed; the late output
  arrivals lie 1.1 to 5.6 ps below the block's.

Sign-off
--------

``signoff run signoff/kochab_pwc.toml --out build/signoff/route14 -j 9 --record`` on the final database
took 58 min (15.1 GB peak)::

  SIGNOFF FAIL kochab_pwc (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run failed only on open items that no longer miss: the shift mode's setup at SS and every hold
item of both modes, whose rows sign-off asks to remove. The items that miss, each an open item:

.. list-table::
   :header-rows: 1

   * - Item
     - route-14
     - route-13
   * - setup/func/SS
     - -126.8 ps over 215 endpoints, 4.39 ns in all; ``rsp_ready`` -58.3 ps
     - -145.6 ps over 280 endpoints, 6.57 ns; -58.2 ps
   * - setup/shift/SS
     - met
     - -58.5 ps over 72 endpoints
   * - hold, both modes, SS, TT and FF
     - met (worst +2.6 ps)
     - -10.3, -1.5 and -2.3 ps
   * - port_skew/func/SS, TT, FF (clk)
     - 124.1, 113.0 and 106.0 ps (168, 102 and 83 of 2,417 over 45.5 ps), worst ``u_ingress.a_be[36]``
     - 134.8, 121.4 and 113.6 ps
   * - clock slew/func and shift/TT
     - 144.9 ps on 27 of 22,624 pins, worst ``u_ingress.a_tag[5]``
     - 98.8 ps on 45 pins
   * - slew/func and shift/SS, TT, FF (electrical)
     - 11, 7 and 10 pins, worst 0.409 ns at lane 3's ``a_gate`` clock-gate enable
     - 23, 5 and 13 pins, worst 0.332 ns

The worst setup path is route-13's: from ``_188300_`` through two BUFx2 (``wire58543``,
``wire58542``) that drive 45 and 33 fF with slews of 297 and 222 ps, into lane 2's ``slot[2]`` clock
gate. The worst clock slew pin sits on ``clknet_5_1__leaf_clk_regs``, whose BUFx24 at (60.5, 162.8) um
drives 13 registers spread over 64 by 66 um (own probe of the final database); whether the tree's
port-register step moved ``a_tag[5]`` onto that net was not traced. Power (126.2 mW at TT), IR (VDD
0.50%, 3.47 mV; VSS 0.39%, 2.76 mV), DRC, LVS, routing, the gate-level runs (7 cycles of read-hit
latency and 70.4 GB/s from each of the four starts), equivalence, crossings and the RTL check pass.
``runs/signoff.csv`` holds the run's figures: setup -126.8 ps, hold +2.6 ps, 21,213.1 um2 of cells,
1.485 m of wire.

With the seven rows removed, ``signoff run signoff/kochab_pwc.toml --out build/signoff/route14b -j 9``
(without ``--record``, 53 min, 15.4 GB peak) gave the same figures and::

  SIGNOFF OPEN kochab_pwc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``make clock-offset CLOCK_OFFSET_SIGNOFF=build/signoff/route14`` gives ``aclk``'s allowed offset from
``clk`` at the pins::

  clock_offset: ss aclk may lag clk by 25.1 ps and lead it by 95.2 ps
  clock_offset: ff aclk may lag clk by 70.5 ps and lead it by 4.5 ps

so the parent must place ``aclk``'s edges between 4.5 ps before and 25.1 ps after ``clk``'s, where
route-13 allowed 0 to 22.3 ps after.
