Run views-2: supply pins, derates and early arcs in the hand-off views
======================================================================

Run views-2 wrote the hand-off views again from a copy of run route-4's final database, the same older
database as run views-1, after ``flow/scripts/supply_pins.tcl`` had given it supply pins. The scripts
are those of 52523e2. The run tests the fixes for the three faults that the read-back of views-1 found,
and the views are still not the block's hand-off.

Supply pins
-----------

The script makes the block terminals ``VDD`` and ``VSS`` (power and ground, special, inout) with one
pin on each M9 strap of the net, its shape exactly the strap's. No wire or via is added or moved, so
DRC and LVS see the same metal. A terminal that already has exactly these pins is left alone, and a
second run on route-4's database left the written database byte for byte the same. The flow sources the
script once per session from ``grt_pre.tcl``, before global routing, so every database from global
routing on carries the pins. pdngen's own ``define_pdn_grid -pins`` gives the same pins, but only when
the grid is built in the floorplan stage, so every later database would have to be placed again, and
it cannot serve a database that is already routed.

Route-4's database is from an older grid, with 1.6 um straps every 20 um, and has 17 ``VDD`` and 18
``VSS`` pins. On the current grid (run place-12's tree) the script gives 58 of each. The floorplan check
counted these as signal pins on M8 and M9, and now leaves supply pins out of that count, which was
tried on place-12's placement with supply pins (passes as without them) and with one signal pin moved
to M9 (fails).

``make views-gds`` streams the GDS again from the changed database, as the flow does (DEF, then the
KLayout merge). Against route-4's own GDS, per layer and datatype of the top cell, only 35 shapes on
``M9.PIN`` (90/251) and 35 labels on ``M9.LABEL`` (90/2) were new, and the instance count was the same.
The shapes were counted, not compared by XOR. Sign-off asks for block pins (or feed points) on each
supply net, fed on their highest layer, and a label on each port for LVS, which the pins on M9 give.

Models
------

OpenSTA's ``write_timing_model`` cannot do either fix on its own. Its source (``MakeTimingModel.cc``)
moves the SDC's derating factors aside together with the port delays and loads while it builds the model,
and builds each clock-to-output arc from the late arrival alone (``min_max_`` is always max). The
installed OpenSTA 3.1.0 has no option to keep the derates or to write a second table. So the session of
each corner now does three things before it writes the model:

- It writes the block's delays to SDF, scales cell delays by the SDC's derates (0.95 and 1.05, the
  macros 0.90 and 1.10) and wire delays by 0.95 and 1.05, reads them back and removes the derates. The
  factors are taken from the SDC as it sets them, and a derate form that this cannot fold stops the
  session.
- It reads the parasitics again after taking the outputs' 10 fF load off. OpenSTA keeps the load with
  which a net's parasitics were first reduced, so ``write_timing_model`` timed every output with 10 fF
  and the top then added the model's pin capacitance and its own load once more. At SS the arrival at
  ``rsp_data[0]`` is 609.4 ps with the load and 578.5 ps without it after the parasitics are read
  again, and 609.4 ps after only ``set_load 0``. This was the 25 to 28 ps excess that views-1 left
  unexamined.
- It writes each output's earliest and latest arrival from each clock, and ``views_models.py`` writes
  ``kochab_pwc_<corner>_early.lib``, the model with each clock-to-output table moved by the earliest
  less the latest arrival. A top reads it as its min library (``read_liberty -min``) beside the late
  model (``-max``), and ``views_lib.tcl`` now does so. The supply pins, which ``write_timing_model``
  wrote as plain inputs, become ``pg_pin`` groups in both files.

Read-back
---------

``make views-check`` on the views of 52523e2, against the same read-back on views written with the
scripts of 4d27bdc from the same database (model lines shortened to one of each kind)::

  ok   size 351.941 x 177.971 um, as in the GDS
  ok   2413 signal pins and 2 supply pins, all labelled in the GDS
  ok   build/views/kochab_pwc.pg.v: module kochab_pwc, 2413 port bits as in the RTL and VDD, VSS
  model ss
  ok   req_valid max slack with the input at the edge: model 1052.4 ps, block 1052.4 ps
  ok   req_ready min arrival: model 647.6 ps, block 649.4 ps
  views_lib: 18 figures agree
  model ff
  ok   req_valid min slack with the input at the edge: model -192.1 ps, block -192.5 ps
  ok   rsp_data[0] max arrival: model 369.6 ps, block 374.1 ps
  views_lib: 18 figures agree
  views_check: passed

.. list-table:: SS, figures in ps
   :header-rows: 1

   * - Port and check
     - Block
     - Model before
     - Model after
   * - ``req_valid`` setup, slack with the input at the edge
     - 1052.4
     - 1079.9
     - 1052.4
   * - ``req_valid`` hold, slack with the input at the edge
     - -296.7
     - -268.8
     - -296.1
   * - ``rsp_ready`` setup
     - 550.2
     - 586.0
     - 550.2
   * - ``axil_wdata[0]`` hold
     - -321.0
     - -292.0
     - -320.2
   * - ``req_ready`` late arrival
     - 755.0
     - 744.6
     - 749.6
   * - ``req_ready`` early arrival
     - 649.4
     - 731.8
     - 647.6
   * - ``rsp_data[0]`` late arrival
     - 609.4
     - 605.8
     - 604.0
   * - ``axil_rdata[0]`` early arrival
     - 533.2
     - 596.6
     - 532.0

Before, 12 of the 18 figures failed at SS and 13 at FF, and now all agree at both corners. At FF the
input arcs lie within 0.5 ps of the block and the arrivals within 4.5 ps. ``make test-views-check``
still passes, each damaged copy failing on its own line. The views took 30 minutes on 2 threads, with
the machine shared. Each corner's session reads its parasitics twice and passes its delays through SDF,
and the worst slacks that it reports match sign-off's route-4 figures as in views-1.

Since the derates are now in the models, a top must not derate them again. The SS read-back with a
global derate of 0.95 and 1.05 added gave ``req_ready`` a late arrival of 787.1 ps and an early one of
615.2 ps, and with a derate of 1.0 on the block's cell (``kochab_pwc_ss/kochab_pwc``) as well both
went back to 749.6 and 647.6 ps. The input arcs are checks, which such a derate leaves alone.

What is left
------------

- The late arrivals of the model lie 1.2 to 5.4 ps below the block's, within the read-back's limit of
  2 ps or 2% but on the optimistic side. The model's tables follow the driver's delay against a lumped
  load, the block its delay into the routed net.
- OpenSTA did not match at least 1,000 of the cell delays in each scaled SDF (538,779 at SS, 558,693
  at FF), where its message limit stopped the count. They are unconditional delays of cells whose
  conditional ones were matched, such as ``OA211x2_ASAP7_75t_R`` from ``B`` and ``C``, and why only
  some instances miss them was not found. An unmatched delay keeps its value without derate. With the
  scaled delays and no derates the block's worst hold slack is -302.8 ps at SS against -304.2 ps with
  the derates (FF -244.5 against -244.7), setup is unchanged, and the model's input hold figures are
  up to 1.1 ps better than the block's.
- An arc from an input straight to an output would keep its late table only. The models have none, so
  no path of the block runs from an input port to an output port.
- Global and detailed routing with the supply pins in place has not run. The detailed router's
  ``pin_access`` read the pinned database with its 2,415 terminals and worked through the instance
  patterns with no message about them, and was stopped after 25 minutes on one thread, unfinished.
- Sign-off was not run on the pinned layout. The IR check feeds a net over its block pins or at
  ``power.sources``. Which of the two it uses when the database has both was not checked, and pins on
  every M9 strap would feed the grid far more evenly than the planned bumps.
- The views are still of route-4's older database, not of the ECO stage's.
