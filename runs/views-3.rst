Run views-3: the hand-off views of eco-4's final database
=========================================================

Run views-3 ran ``make views views-check test-views-check`` (scripts of 9e7943a) on eco-4's final
database, the eco variant's ``6_final.odb`` in route-12's work folder (``flow_work`` given on make's
command line), beside eco-4's sign-off run. It is the first set of views written from a database that
passed the eco stage; views-1 and views-2 used route-4's older database.

The views took 31 minutes on 2 threads (22:29 to 23:00). An earlier start stopped when the disk filled,
and was run again from the start.

Read-back
---------

``make views-check`` passed:

* LEF against GDS: 351.900 x 178.000 um as in the GDS; 2,413 signal pins and 2 supply pins, all labelled
  in the GDS; obstructions on every used layer (M1 to M9 and the threshold layers).
* Netlists against the RTL top: ``kochab_pwc.v`` with 2,413 port bits as in the RTL, ``kochab_pwc.pg.v``
  with the same and ``VDD`` and ``VSS``.
* Models against the block's own timing, at SS and FF: 18 figures agree at each corner. The input arcs lie
  within 1.5 ps of the block's (the widest, ``rsp_ready`` early at FF: -258.2 against -259.7 ps). The late output
  arrivals of the model lie 1.2 to 6.0 ps below the block's (``rsp_data[0]`` at SS: 663.3 against 669.3 ps,
  0.9%), within the read-back's limit of 2 ps or 2%, as in views-2 on the optimistic side.

``make test-views-check`` passed: each of the three damaged copies (a LEF pin renamed, a netlist port
lost, 50 ps added to an output's figure) failed on its own line. The kit check over the views
(``flow/check_kit.sh`` on the LEF, both netlists and the four models) found no ``fakeram7_256x256``.

The netlist view was not itself simulated. Sign-off's gate-level check of eco-4's run simulated the
netlist that it writes from the same final database (24 of 24 items passed), which is not the view file.

What is left
------------

* The views carry eco-4's misses (``runs/eco-4.rst``): a chip that reads them times the block's setup
  miss and hold figures as sign-off found them.
* The late output arrivals of the models are up to 6.0 ps optimistic, as in views-2; a chip should leave
  that much on the block's outputs.
