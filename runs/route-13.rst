Run route-13: the flow rebuilt from a clean build
=================================================

Run route-13 ran ``make eco`` at e9e8e93 in an empty build folder, on 8 threads and 14 for detailed
routing, after the machine's build cache had been lost with every database of the earlier runs. It
rebuilds the frozen RTL's layout through synthesis, the floorplan, placement, the tree, global routing
with its repair, detailed routing and the eco stage. The scripts that the stages run are those of
route-12 and eco-4, so the run also shows whether the flow repeats them.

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
