Kochab-PWC integration notes
============================

Kochab-PWC is delivered as a hard block, ``kochab_pwc``, 351.9 x 178.0 um, with its GDS, LEF, Liberty,
netlists, SPEF and SDC built by ``make views``. The controller places eight copies, one for each pair of
DRAM channels. These notes give what the chip around a copy must provide. The ports and registers are
specified in Kochab-PWC interface, the design in Kochab-PWC plan. The block is not signed off (section
Known misses); the views of its latest routed layout, run mend-4's, are written and read back (run
views-6).

Instantiation
-------------

.. code-block:: verilog

   kochab_pwc #(
     .HAZARD_ENTRIES (8)
   ) u_slice (
     // switch, memory, AXI4-Lite, interrupt and scan ports as in Kochab-PWC interface
     .clk     (core_clk),
     .aclk    (core_clk_div2),
     .rst_n   (core_rst_n),
     .aresetn (axil_rst_n)
   );

``HAZARD_ENTRIES`` is the block's only parameter. The views are built with its default of 8, so a copy
must not override it. The block has 2,413 signal port bits and the supply pins ``VDD`` and ``VSS``.

Clocks
------

``clk`` runs at 1.1 GHz (909.09 ps). ``aclk`` must be ``clk`` divided by two outside the block, with its
rising edges aligned with those of ``clk`` at the block's pins. The two clocks are timed as one, a
generated clock of ``clk``, and transfers between them use no synchroniser, so a phase offset between
them at the pins counts fully against every path between the AXI4-Lite slave and the core registers.
The parent must keep ``aclk``'s rising edges at the pins within the limits below of those of ``clk``.
They are the worst register-to-register slack between the two clocks in the functional mode, at each
corner with sign-off's parasitics of run mend-4, the layout of the views (``make clock-offset``). A
register write or read that breaks them can be lost or corrupted while B and R still answer OKAY.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``aclk`` later than ``clk`` by at most
     - ``aclk`` earlier than ``clk`` by at most
   * - SS
     - 6.7 ps (setup, ``u_axil.read_address[4]`` to ``u_csr.read_data[13]``)
     - 94.2 ps (hold, ``u_axil.write_data[7]`` to ``u_csr.way_mask[63]``)
   * - FF
     - 69.5 ps (hold, ``u_csr.err_status[1]`` to ``u_axil.irq``)
     - 7.0 ps (hold, ``u_axil.write_data[7]`` to ``u_csr.way_mask[63]``)

The parent must therefore place ``aclk``'s edges between 7.0 ps before and 6.7 ps after ``clk``'s at the
pins.
The flow delays the root of ``aclk``'s tree until the mean arrival of its registers lies within 10 ps
of that of ``clk``'s registers. Neither clock may stop while either reset is asserted. In scan shift
both clocks run at 10 ns with aligned rising edges.

The insertion delay below is that of mend-4's routed block, the layout of the views (sign-off's clocks
check on its extracted parasitics); the spread over all registers comes from a probe of route-12's, an
earlier layout from the same tree builder, and was not measured again. The parent must balance its clock to the block's pins against the port
registers' mean:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port registers' mean arrival
     - Furthest port register from it
   * - SS
     - 452.2 ps
     - 124.7 ps (``u_ingress.a_be[36]``, 576.9 ps)
   * - TT
     - 345.9 ps
     - 113.5 ps (459.3 ps)
   * - FF
     - 285.7 ps
     - 106.5 ps (392.2 ps)

On route-12's wires the mean over all 22,620 registers at SS is 507.6 ps. The 64 byte-enable port registers arrive 135 to
140 ps after that, at 643.0 to 647.4 ps, and the clock gates of the response stage about 170 ps before
it (section Known misses). ``aclk``'s 81 port registers lie within 4 ps of their mean at every corner.

Resets
------

``rst_n`` and ``aresetn`` are active low. Each asserts asynchronously and must be released in step with
its own clock, and each must be held low for at least 8 cycles of that clock. The logic sees a reset
within three edges of its clock after the pin falls and leaves it five edges after the pin rises. Each
pin is constrained to reach its synchroniser within one period of its clock.

The core reset drops all cached data, modified lines included, so the appliance must reset the switch
port and the memory channel partner of this slice together with ``rst_n``. The AXI4-Lite reset can be
used alone while traffic runs.

Port timing
-----------

Every input goes straight into a flip-flop and every output comes straight from one, except
``rsp_ready``, ``axil_bready`` and ``axil_rready``, which also reach the load enables of their channel's
output registers through one gate. ``rsp_ready`` reaches the clock gates of the response registers in
this way, and it misses setup there (section Known misses). The budgets below are the time left outside
the block, counted from the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_L``
driving every input and 10 fF on every output. Hold is checked with no time outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input and output budget outside the block
   * - ``req_*``, ``rsp_*``
     - ``clk``
     - functional
     - 410 ps
   * - ``mreq_*``, ``mrd_*``
     - ``clk``
     - functional
     - 455 ps
   * - ``axil_*``, ``irq``
     - ``aclk``
     - functional
     - 640 ps
   * - ``rst_n``, ``aresetn``
     - ``clk``, ``aclk`` for ``aresetn``
     - functional
     - 40% of the period
   * - every port
     - ``clk``, ``aclk`` for ``axil_*``, ``irq``, ``aresetn`` and chain 15
     - shift
     - 40% of the 10 ns period

The functional mode holds ``scan_mode`` and ``scan_enable`` at 0, which leaves the scan ports without
a timed path there. The shift mode holds ``scan_mode`` at 1 and times ``scan_enable`` as an input, so the
scan ports' budgets are those of the shift mode, ``scan_enable``'s tree to every scan flip-flop and clock
gate included.

Memory channel partner
----------------------

The memory controller must execute the requests that it receives on ``mreq`` in order for each line, so
that a read sent after a write-back of the same line returns the written data. It gives write credits on
``mreq_credit`` for the requests it can buffer and returns read data only against read-return credits
(``mrd_credit``). Read returns may come back in any order. After a core reset it gives write credits
no earlier than Kochab-PWC interface, section Memory request channel, allows.

Pins and layers
---------------

The pins are spread evenly along two edges, 4 um clear of each corner, each on a track of its layer,
in the order below and each bus in ascending bit order. Run place-7 placed 2,268 pins on the south edge
and 145 on the west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Order
   * - South, west to east
     - M5 and M7, alternating
     - switch request (``req_*``), switch response (``rsp_*``), memory read return (``mrd_*``), memory
       request (``mreq_*``)
   * - West, north to south
     - M4 and M6, alternating
     - AXI4-Lite and ``irq``, ``clk`` and ``aclk``, ``rst_n`` and ``aresetn``, ``scan_enable``,
       ``scan_mode``, ``scan_in``, ``scan_out``

Signals are routed on M2 to M7, the clock tree on M4 to M7. The supply uses M1 and M2 rails, straps on
M5 to M7, and a mesh on M8 and M9 that carries no signal. The abstract blocks M1 to M9 over the whole
block, so the chip routes nothing across it.

Each macro inside the block has a 2 um halo in which no cell is placed. No keep-out outside the die has
been derived for the block, so the chip applies its own spacing rules for a hard block.

Power
-----

The block has one supply, ``VDD`` at 0.70 V, with ``VSS``. The M8 and M9 mesh is made of straps 2 um
wide every 6 um, with 1 um between a ``VDD`` and a ``VSS`` strap. Below it lie M7 straps every 10.8 um,
M6 every 4.32 um and M5 every 2.16 um, and M5 straps cross the macros to reach their M4 supply pins.

The block's static drop is judged with the supply taken from bumps, one set for each rail on a 40 um
pitch, each a pad about 16 um wide. The two rails are staggered by 10 um across the M9 straps and 20 um
along them. Each pad is given to sign-off as source points every 2 um along each M9 strap of its rail
beneath it. On the fixed outline that is 36 pads a rail, 864 points on ``VDD`` and 972 on ``VSS`` (run
place-12). The block's supply pins are the pieces of the M9 straps under these pads (96 on ``VDD`` and
108 on ``VSS``, each 2 x 16 um), so a chip that lands its bumps there connects to the pins, and sign-off,
which feeds a net over its block pins, sees the same feed as the source points. The points are generated from the floorplan database (``make bump-sources``) into sign-off's
power configuration. A chip that feeds the block otherwise must redo the analysis. The macro power
assumed is 3.5 mW for each ``fakeram_256x128`` and 2.0 mW for each other macro.

The specification allows a drop of 2% per rail (14 mV) from the bumps to the cells, and all of it
belongs to the block. The drop above the bumps belongs to the package. A chip that puts a grid of its
own between the bumps and the block must share the 2% with the block, since their drops add.

Sign-off's IR check on route-12's routed block, with the workload's power (125.9 mW at TT, the bench's
traffic) and the bumps above as sources, read a worst static drop of 3.46 mV (0.49%) on ``VDD`` and
2.98 mV (0.43%) on ``VSS`` (``runs/signoff.csv``). Of the 2% (14 mV) the block thus uses about a quarter,
and about 10.5 mV a rail is left to a grid between the bumps and the block, at this workload. An earlier
estimate on the placed database with vectorless activity (0.69 W, five times the workload's power) read
up to 103 mV in the band between the south pins and the macro row (run place-13); with a workload
heavier than the bench's the drop there is the first to grow.

Test
----

Scan has 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds the ``aclk`` domain (82 flops).
The other chains are restitched after the clock tree so that each clock leaf lies whole on one chain,
which gave 1,253 to 1,721 flops a chain, so shifting takes 1,721 cycles (run route-6). ``scan_mode``
bypasses the reset synchronisers and ``scan_enable`` selects shift and enables every clock gate. Both
are held at 0 in functional operation, where each ``scan_out`` reads 0 through an AND with
``scan_mode``.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final database, which is the
ECO stage's (``VIEWS_ODB``), and stops if that database is missing. ``make views-check`` reads them
back, and ``make signoff`` builds the flow to GDS with the ECO stage and then runs both. None of the
views is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kochab_pwc.gds``
     - the flow's final GDS, with fill cells
   * - ``kochab_pwc.lef``
     - abstract with the signal pins on their layers at the edges, ``VDD`` and ``VSS``, and every used
       layer blocked over the block
   * - ``kochab_pwc_ss.lib``, ``kochab_pwc_ff.lib``
     - timing models in functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 25 C), with the late
       clock-to-output arrival
   * - ``kochab_pwc_ss_early.lib``, ``kochab_pwc_ff_early.lib``
     - the same models with the early clock-to-output arrival, to be read as the min library
   * - ``kochab_pwc.v``
     - netlist without fill, decap and tap cells, for simulation and timing
   * - ``kochab_pwc.pg.v``
     - netlist with every cell, its supply connections and the ports ``VDD`` and ``VSS``, for LVS
   * - ``kochab_pwc_ss.spef``, ``kochab_pwc_ff.spef``
     - parasitics extracted from the final layout
   * - ``kochab_pwc_func.sdc``, ``kochab_pwc_shift.sdc``
     - constraints by mode, with propagated clocks and each port budget referred to the register of the
       routed tree that lies nearest the mean arrival at both corners

Each model is written in an OpenROAD session that has only its own corner loaded, since with both
loaded the fast model takes the slow clock-to-output. The models come from the functional constraints
without ``set_driving_cell``, so an input arc starts at the pin and the chip times its own driver.
The models' delays carry the SDC's derates (0.95 and 1.05, the macros 0.90 and 1.10), so a chip that
derates its cells sets a derate of 1.0 on the block's cell. A chip that times hold at the block's
outputs reads each early model with ``read_liberty -min`` and the late one with ``-max``, since the
late model alone gives the late arrival for hold too. ``VDD`` and ``VSS`` are ``pg_pin`` groups in
every model. Each model lists its clock tree's delay on the clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), and its arcs already contain it. The chip must time it with propagated
clocks, since with ideal clocks OpenSTA takes that delay off every arc once more. ASAP7's extraction
rules hold one RC model, so both SPEF files carry the same extraction and the corners differ in their
cells only.

The read-back requires the LEF to match the GDS's extent and pin labels, the netlists to have the RTL
top's ports, and each model's arcs at some ports of every interface to lie within 2 ps or 2% of the
block's own timing with the same constraints.

The views of run views-6 come from mend-4's final database, and their read-back passed at both corners.
Their late clock-to-output arrivals lie 1.2 to 5.7 ps below the block's, within the read-back's limit,
so the chip should allow that much on the block's outputs.

Known misses
------------

The block is not signed off. The latest routed layout is run mend-4's, and its sign-off run misses the
items below (``signoff/pending`` has the figures).

.. list-table::
   :header-rows: 1
   :widths: 55 20

   * - Miss
     - Run
   * - ``rsp_ready`` into the response clock gates, -58.5 ps at SS: the tree clocks the gates about 170 ps
       before their registers. Setup misses over 260 endpoints, 4.27 ns in all, lane 0's data macros'
       address inputs among them (-53.8 ps).
     - mend-4
   * - Port registers up to 124.7 ps from the mean at SS, worst the 64 byte-enable registers; a parent that
       balances to the mean sees them that much late.
     - mend-4
   * - Clock slew up to 83.6 ps at TT on 12 register clock pins of gated leaves.
     - mend-4
   * - One net over the slew limit, its sinks at up to 0.324 ns at SS and 0.334 ns at FF against 0.32 ns.
     - mend-4
   * - The models' late output arrivals lie up to 5.7 ps below the block's own.
     - views-6
