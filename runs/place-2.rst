Run place-2: write source from registers
========================================

Run place-2 took the RTL at commit 396d1fb, in which the stage-T write source and the error-injection
flips of the data and check macros come from registers, through ``make place place-timing``
(variant ``r2``, 8 threads, about 55 minutes). ``HAZARD_ENTRIES`` is 8.

The macros' write data left the top of the list, and the response data took its place. From
``place_timing_func.log``::

  u_data_path.lane[2].slice.rsp_data[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  853.30 1709.57 -856.27 (VIOLATED)
  mode func corner slow setup | clk  -856.27
  mode func corner fast setup | clk  -145.29

The path starts at a C-stage syndrome register of lane 3, classifies the word as poisoned or
uncorrectable, forms the response status, and reaches the response-data select through the check
for completions and denied reads that commit 206de6c had added. Only the denied bit of the status
matters there, and it does not depend on the syndromes. Commit e375088 tests that bit alone.

A report of the worst 20,000 endpoints, grouped by register, showed where the rest of the misses lie:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ps)
   * - ``rsp_data`` output registers
     - 512
     - -856
   * - return-slot data, check bits, masks and clock-gate enables
     - 2,576
     - -551
   * - line state flip-flops (``u_tag_pipe.line_state``)
     - 1,024
     - -397
   * - walker, ingress wait and place state
     - about 60
     - -393
   * - PLRU flip-flops
     - 448
     - -378
   * - data macro ``addr_in``, ``ce_in``, ``we_in``
     - 32
     - -367
   * - hazard table entries
     - about 400
     - -357

The return slots took a partial miss's bytes under the stage-T miss decision. Commit 7535771 makes
that copy in stage D from registered controls. The remaining paths all run from the tag macro
outputs through the 8-way compare, the state, resource and ordering decisions of stage T into the
state, PLRU, hazard and place registers and into the data macros' address. They are the risk that
the statement of work names, and they need stage T's decisions split so that only the hit way and
its enables reach the macros in that cycle. That is the next work.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Cells at synthesis
     - 102,007
     - 104,910
   * - Instances placed
     - 118,802
     - 123,079
   * - SLVT cells placed
     - 9.3%
     - 5.4% (6,640)
   * - Design area, utilisation placed
     - 57.0%
     - 33,595 um2, 57%
   * - Setup WNS, func, slow / fast
     - -566.3 / -127.5 ps
     - -856.3 / -145.3 ps
   * - Setup TNS, func, slow
     - -2,639 ns
     - -2,500 ns
   * - Hold WNS, func, slow / fast (ideal clocks)
     - -9.8 / -9.7 ps
     - -7.7 / -8.9 ps
   * - Shift mode, setup / hold
     - +5,229 / +6.7 ps
     - +5,208 / +3.1 ps

Not run: clock tree, routing, extraction and every later step. The hold misses are before the clock
tree, with ideal clocks, and are left to the tree's hold repair.
