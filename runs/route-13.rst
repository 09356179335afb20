Run route-13: the flow rebuilt from a clean build
=================================================

Run route-13 ran ``make eco`` at e9e8e93 in an empty build folder, on 8 threads and 14 for detailed
routing, after the machine's build cache had been lost with every database of the earlier runs. It
rebuilds the frozen RTL's layout through synthesis, the floorplan, placement, the tree, global routing
with its repair, detailed routing and the eco stage. The scripts that the stages run are those of
route-12 and eco-4, so the run also shows whether the flow repeats them. It does: global routing, its
repair and every detailed routing pass give route-12's figures to the unit, and the eco stage's
restart left eco-4's 15,090 markers. Only the times differ, as this machine ran each stage in
two thirds of the time or less.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min 14 s
     - 31,153.3 um2 of cells, as in run synth-1
   * - floorplan, macros, taps and grid
     - 2 min
     -
   * - global placement
     - 8 min 48 s
     -
   * - resizing and detailed placement
     - 2 min 41 s
     - 111,420 cells besides 8,310 taps, 55.6% of the core, SLVT 5.5% (``make check-floorplan``)
   * - tree, its setup and hold repair, restitching
     - 13 min 10 s
     - 1,310 setup endpoints repaired (137 buffers, 655 cells resized, 465 of them to a faster
       threshold), 13,263 hold buffers; chains of 1,154 to 1,722 flops (FLW-0913)
   * - global routing and its repair
     - 1 h 19 min 53 s
     - no overflow, 1,721,241 um; 27 slew and 13 capacitance misses, 118 buffers; setup over 1,181
       endpoints (205 buffers inserted, 44 removed, 517 cells resized, 425 to a faster threshold);
       hold over 1,683 endpoints, left short of its margin (RSZ-0064)
   * - detailed routing, pass by pass on workers of 14 gcells, 14 threads
     - 56 min 37 s
     - 42,339 markers after the first pass (1,475 s), then 9,778, 466, 23, 5, 5 and 0, at a 32.0 GB
       peak; fill after it

Probes of the shift mode
------------------------

The shift mode now leaves ``scan_enable`` free (e9e8e93), so its tree is timed there for the first
time. Own scripts (OpenROAD with the platform's SS and FF views, the shift mode's SDC read after the
parasitics) timed the tree's database with placement parasitics and the global-routing database with
global-routing parasitics.

.. list-table::
   :header-rows: 1

   * - From ``scan_enable``
     - Tree's database, placement estimate
     - Global routing's database, its estimate
   * - setup at SS (worst endpoint)
     - 262.5 ps (lane 3's ``wb_entry[0].data[125]`` scan enable)
     - 1,204.0 ps (lane 3's ``wb_entry[0].data[115]``)
   * - setup at FF
     - 2,902.5 ps
     - 3,460.2 ps
   * - hold at SS
     - 8.9 ps (lane 0's ``slot[2].data[39]``)
     - 45.6 ps (lane 0's ``place[3].data[36]``)
   * - hold at FF
     - -22.1 ps (lane 0's ``slot[2].data[39]``)
     - 12.5 ps

Design-rule repair at placement buffered the 22,764 scan-enable pins as a chain: each buffer drives
about 50 pins and the next buffer, so the last pins in lane 3 sit 46 buffers and about 5.5 ns behind
the port's input buffer at SS in the placement estimate (4.4 ns in global routing's)::

     43   54.6   87.6   54.9 4699.4 ^ input1342/Y (BUFx12_ASAP7_75t_R)
     49   59.6  154.3  132.7 4832.0 ^ place33276/Y (BUFx5_ASAP7_75t_L)
     63   79.5  174.0  108.0 4940.0 ^ place33275/Y (BUFx6f_ASAP7_75t_L)
    ...
     37   43.4  181.4  123.4 10148.1 ^ place33201/Y (BUFx3_ASAP7_75t_L)

It meets the budget in global routing's estimate, after that stage's hold repair in the functional mode, which times ``scan_enable``'s hold as the flow leaves it free. A tree built by bisection of the pins' places (groups of 24
pins, then 8 buffers a level, with design-rule repair for the long upper nets) was tried on the tree's
database beside the run: 5.29 ns of arrival in place of 10.15 ns, and 165 ps of hold at SS, with 1,170
buffers and 61 repair buffers in place of 527. It is not part of the flow, since the chain meets.

The same probe, with all ports counted from ``clk``'s mean arrival as the shift mode then did, found the
worst shift-mode hold at -82.3 ps at SS, from ``axil_wdata[3]`` into ``u_axil.write_data[3]``, whose
registers take ``aclk``. Once the AXI4-Lite ports, ``irq``, ``aresetn`` and chain 15 count from
``aclk``'s mean as in the functional mode (1aa81c2), the worst was -26.8 ps at SS on a ``clk`` to
``aclk`` register path (``u_csr.read_data[25]`` to ``u_axil.axil_rdata[25]``), which the functional mode
times alike and the eco stage's hold repair serves.

Eco stage, views and the project's checks
-----------------------------------------

The eco stage (``make eco``, 14 threads) took 62 minutes and the eco variant's final report and GDS
12 more. Its own timing after the repairs read -48.9 ps of setup and met hold with its 10 ps margin;
8,619 nets, 539 clock nets and 252 nets with a cut on one of their own pins lost their wires, and the
restart and passes 3 to 7 left 15,090, 6,488, 60, 16, 16 and 0 markers at a 38.4 GB peak, as in eco-4.
After routing its own timing read -145.6 ps of setup and -10.3 ps of hold, and the final database has
138,658 cells. The layout picture drawn from it (``make route-image``'s script) equals eco-4's
(``doc/images/eco-4.png``) byte for byte, so it is not committed again.

On the final database:

- ``make check-final test-check-final``: passed; 138,658 cells besides 186,630 taps, fill and decaps,
  SLVT 5.5% (7,577 cells), utilisation 60.4%, 16 chains over 22,616 flops; the SLVT copy fails at
  37.0%. On the route stage's database the chain trace had first stopped on links with more than eight
  hold buffers (chains 0 and 4 to 8 among others), and follows up to 100 since 75e54f4.
- ``make scan-shift test-scan-shift`` with the final database: all 16 chains shift (1,154 to 1,722
  flops, 82 on chain 15 at ``aclk``), and the broken copy fails on chain 7 alone.
- ``make views views-check test-views-check`` (run views-4): the LEF against the GDS (351.9 x 178.0 um,
  2,413 signal pins and 2 supply pins, all labelled), both netlists against the RTL top (2,413 port
  bits), and 18 figures of the models at SS and at FF against the block's own timing, passed; the
  late output arrivals lie up to 6.0 ps below the block's, as in views-3.
- ``make clock-offset`` with the sign-off run's SPEF: the worst register-to-register slacks between the
  clocks in the functional mode give ``aclk``'s allowed offset from ``clk`` at the pins::

    clock_offset: ss aclk may lag clk by 22.3 ps and lead it by 90.5 ps
    clock_offset: ff aclk may lag clk by 79.2 ps and lead it by -0.9 ps

  The FF lead is negative because the hold path from ``u_axil.write_strobe[0]`` to
  ``u_csr.flush_host[1]`` misses by 0.9 ps in this script's timing with the edges aligned.

Sign-off
--------

``signoff run signoff/kochab_pwc.toml --out build/signoff/route13 -j 9 --record`` on the final database
took 1 h 20 min (15.9 GB peak)::

  SIGNOFF FAIL kochab_pwc (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The functional mode's items give eco-4's figures to the digit: setup -145.6 ps at SS over 280
endpoints, hold -10.3, -1.5 and -2.3 ps at SS, TT and FF, port registers up to 134.8, 121.4 and 113.6 ps
from their mean, clock slew 98.8 ps at TT on 45 pins, and 23, 5 and 13 slew pins, each already an open
item. Power (126.2 mW), IR, DRC, LVS, routing, the gate-level runs, equivalence and the RTL check pass.
The run fails, not stays open, because the shift mode, which now leaves ``scan_enable`` free, misses
items that no open item listed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup/shift/SS
     - -58.5 ps over 72 endpoints, 2.80 ns in all, from ``scan_enable`` to lane 3's scan enables
       (``wb_entry[0].data[103]`` worst), at the end of the 46-buffer chain
   * - hold/shift/SS, TT, FF
     - the functional mode's endpoints and figures (lane 2's ``a_data[59]`` scan input)
   * - slew/shift/SS, TT, FF (electrical) and slew/shift/TT (clocks)
     - the functional mode's pins and figures

The routed chain lost 1.26 ns against global routing's estimate of the same database, which had left
1,204 ps. Sign-off's crossings check passes with the shift mode's reset crossing of scheme other, taken
on its reason. ``timed_endpoints`` rose from 96,420 to 119,184 with capture timed in the shift mode;
``runs/signoff.csv`` otherwise repeats eco-4's figures. Each miss is now an open item keyed to its item.
The scan-enable tree is built by location before the clock tree from 1b0231f; run route-14, started
from route-13's placed database with it, had reached global routing's repair when this record was
written, and nothing of it is judged here.

Run route-14 (started)
----------------------

Run route-14 took route-13's placed database through the flow of 1b0231f in a work folder of its own
(``make eco flow_work=...``, niced beside the sign-off run). The clock tree stage's hook replaced the
chain's 526 buffers by 1,364 in 5 levels (FLW-0935), and the tree's hold repair then inserted 18,995
hold buffers against route-13's 13,263. The tree brings ``scan_enable`` to its pins several hundred ps
earlier than the chain did, and the flow's functional mode, which leaves ``scan_enable`` free, times its
hold against the clock's mean arrival, so the extra 5,732 are probably on the scan-enable pins; that
was not traced. A delay at the tree's root, one chain in place of thousands of buffers, is the next
change to judge. Global routing's repair was running when this record was written. Traced afterwards
(``runs/route-14.rst``), none of them is on a scan-enable pin.
