Run place-3: clean-clone CI run
===============================

Run place-3 is ``bash .ci/run`` on a fresh clone of commit 7535771, with an empty build folder, followed
by ``make place-timing`` in that clone. It took 72 minutes for the whole CI script, of which about 55
for synthesis through detailed placement on 8 threads, and it exited 0 with every CI step passing
(lock, design, bench, mutants open at the time, four-state reset check, kit and floorplan checks with
their failing inputs, and ``signoff run --early`` on the placed database: lock, placement, exceptions,
constrained and sdc passed).

The RTL carries both fixes made after place-2: the response-data select tests only the denied bit
(e375088), and the return-slot copy is made in stage D (7535771). The worst path fell from -856 ps to
-364 ps, and the fast corner now meets setup. From ``place_timing_func.log``::

  u_data_path.lane[3].slice.rsp_data[119]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  853.94 1218.19 -364.25 (VIOLATED)
  tns max -1108503.4

The response data still leads. Its select now comes from the arbitration between the response
queue, the stage-C bypass and the return slots in ``pwc_rsp``, about 600 ps of logic before a buffer
tree that reaches all 512 output flops. That choice can be made a cycle earlier and held in a
register beside each lane, since every source is known at the end of the previous cycle. Behind it
lie the stage-T paths that run place-2 listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - Cells at synthesis
     - 104,910
     - 110,697
   * - Instances placed
     - 123,079
     - 127,878
   * - SLVT cells placed
     - 5.4%
     - 5.4% (6,950)
   * - Design area, utilisation placed
     - 33,595 um2, 57%
     - 34,098 um2, 57%
   * - Setup WNS, func, slow / fast
     - -856.3 / -145.3 ps
     - -364.3 / +50.6 ps
   * - Setup TNS, func, slow
     - -2,500 ns
     - -1,108 ns
   * - Hold WNS, func, slow / fast (ideal clocks)
     - -7.7 / -8.9 ps
     - -8.8 / -9.3 ps
   * - Shift mode, setup / hold
     - +5,208 / +3.1 ps
     - +5,227 / -7.5 ps

The return-slot copy in stage D added a second place read in each lane, which with the rest of the
changes since place-2 added 5,787 cells at synthesis. Not run: clock tree, routing and every later
step.
