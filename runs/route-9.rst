Run route-9: why a restarted router lost its pins (DRT-1231), and the whole block resumed with the cure
======================================================================================================

Run route-9 found why the router, restarted on a database with wires, stopped on pins without access
point (DRT-1231) in every restart of run route-8, cured it in ``flow/scripts/drt_steps.tcl``, showed the
cure on a cut of route-8's first-pass database, and then resumed the whole block from that database.

The cause
---------

The first restart of route-8 stopped at ``u_tag_pipe.slot_clear$_SDFF_PN0_/D``, among others. Read from
route-8's first-pass database (``SDFHx1_ASAP7_75t_L`` at 127.278, 139.320 um, R0):

* the D pin is an M1 shape at x 127.674 to 127.692 um with a V1 cut and an M2 shape from x 127.562 to
  127.714 um, at y 139.428 to 139.446 um;
* its net's wire reaches it on M2 at y 139.437 um in two pieces, 127.665 to 127.680 um and 127.680 to
  127.701 um (then a via up to M3);
* 127.680 um is gcell line 224 (gcells of 0.57 um) and the edge between two of the first pass's
  workers (7 gcells, offset 0).

The router cuts each wire at the edges of its workers, and the database keeps the cut. A worker's box
includes its edges, so a restarted worker takes the cut point on its edge as one of its own wire ends;
where that point lies on a pin of the same net, the worker counts the pin as its own, finds none of the
pin's access points inside its box (they lie beyond the edge), and stops with DRT-1231. The router's
first pass, on a database without wires, finds pins by their access points instead, and never meets
this.

The cure (``drt_steps.tcl``)
----------------------------

Before its first pass, ``drt_steps`` finds every net with a wire point on a gcell line inside one of its
own pin shapes (``drt_boundary_pin_nets``) and removes those nets' wires; the first pass, which routes
nets without wires, routes them again from their guides. Gcell lines are checked, not only the first
pass's worker edges, since later passes shift their workers by whole gcells. ``route_resume.tcl``,
``drt_post.tcl`` and ``eco.tcl`` all route through ``drt_steps``. ``ROUTE_RESUME_UNROUTE``, which names
pins by hand, stays for pins that this does not catch.

A cut of the database shows it
------------------------------

``flow/scripts/probe_cut_routed.tcl`` cut route-8's first-pass database to the window x 116 to 140 um,
y 128 to 152 um: 2,072 instances (the macros included), 1,602 nets keep their wires and 959 that lost a
pin lose them. ``flow/scripts/probe_steps.tcl`` then ran the restart's first pass (``{7 0 3 8 8 8 0.950
3 1}``) on 2 threads:

.. list-table:: Restart of the cut, first pass
   :header-rows: 1

   * - Probe
     - Nets stripped
     - Result
   * - without the cure (``PROBE_STRIP`` = 0)
     - none
     - stopped after 2 to 6 minutes: DRT-1231 at ``u_tag_pipe.hazard_alloc_line\[22\]$_DFF_P_/D``
   * - with the cure (``PROBE_STRIP`` = 1)
     - 2 (``u_tag_pipe.r_line\[22\]``, ``net33071``)
     - ran through: 607 markers after 727 s

The same cut, with the same cure in a scratch copy of these two scripts (same steps, 6 threads), went on
past the first pass through marker-driven passes with the workers at offsets 0, -1, -2 and 0 gcells:
607, 213, 13, 0 and 0 markers, after 236, 1,237, 50, 12 and 0 s, at a peak of 24.5 GB in the first
marker-driven pass. No pass stopped on DRT-1231, so the cure holds for offsets other than the first
pass's too. Where markers are dense, the first marker-driven pass is again the dear one.

The whole block
---------------

On route-8's first-pass database, ``drt_boundary_pin_nets`` found 603 nets, and the whole block was
resumed with ``make route-resume``'s script (flow of e199f97 with the scripts of 3494d86, 14 threads,
budget 150 minutes, the schedule's second pass next).

* The first pass, which routes the 603 nets again and finds the markers, ran through without a
  DRT-1231, where route-8's first and third restarts had stopped or reported them by 40%: 66,595 markers
  in 88 min 37 s (5,319 s), 17 h 55 min of processor time, at a 47.7 GB peak with up to 22 GB of the
  machine's swap in use.
* Its markers by class and layer, from the router's log::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      0      0      1      0      0      0      0
    CutSpcTbl            0      0      0      0   1387      0   1219      0    128      0     98      0
    EOL                  0   2947      0   1235      0    984      0    111      0     15      0     11
    Metal Spacing     1941   2695      0   5063      0   2394      0   1246      0    119      0     80
    Min Area             0      0      0      0      0      3      0      0      0      0      0      0
    Recheck             29   2382      0   2171      0    499      0     65      0     18      0      3
    Short                0   6771    353   3612     74   2969     39   1068      5    283      4     49
    eolKeepOut           0  14575      0   3957      0   5236      0    645      0     75      0     36

  Against route-8's first pass (80,793) the classes agree within a few per cent, except ``Recheck``
  (markers that the router's own passes flag for checking again), which falls from 19,405 to 5,167.
* The schedule's second pass (``{7 -2 3 8 8 8 0.950 1 1}``, which reroutes every net) then left 16,526
  markers in 2 h 40 min (9,608 s), 31 h 41 min of processor time, at the same 47.7 GB peak, again
  without a DRT-1231. The budget of 150 minutes was then spent, so no further pass started and the
  database was written (kept outside the checkout for the next resume, which goes on at the
  schedule's third pass). A CI run of this repository ran beside the last hour of this pass. The
  markers by the four groups of workers that the pass runs one after another: 66,595, 54,275, 41,532,
  28,627, 16,526. Its markers by class and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    460      0    274      0     24      0     34      0
    EOL                  0    716      0    324      0    413      0     25      0      7      0      3
    Metal Spacing      687    282      0   2432      0    666      0    112      0     17      0      4
    Recheck             25    615      0    471      0     64      0      1      0      0      0      0
    Short                0    733     29   1334      8    786      4     32      0      3      0      0
    eolKeepOut           0   2934      0   1000      0   1835      0    132      0     30      0      9

  .. image:: ../doc/images/route-9-markers.png

  The map (``flow/scripts/route_markers.py`` and ``heat_map.py``, full scale 10 markers per square
  micron, worst bin 49) shows what route-8's showed at a quarter of the density: markers wherever there
  are cells, densest in the band between the south pins and the macros and in the channels between
  macros.
* Pass by pass, the router keeps its wires to itself until ``drt_steps`` ends, and its snapshot option
  wrote nothing after this pass (it does after each pass of the route stage's single call): a resumed
  run keeps its database only if it ends by its budget.

Window probes of two leads
--------------------------

``flow/scripts/probe_window.tcl`` (with its options of this run) cut place-13's global-routed database
to route-8's slice (x 140 to 180 um, 16,980 instances), optionally padded the cells that carry M2
shapes (``SDFH*``, ``ICG*``, ``DFF*``, ``DHL*``, ``DLL*``, ``XOR2x1``, ``XNOR2x1``, ``NAND3x2``,
``NOR3x2``, ``FAx1``; 102 masters) and legalised again, or changed global routing's M2 adjustment,
and routed it globally; ``probe_route.tcl`` then ran the router's first pass on 4 threads. The three
probes ran side by side and were stopped in their second pass.

.. list-table:: First pass on the slice
   :header-rows: 1

   * - Probe
     - Markers
     - Time
   * - route-8's slice, as placed (run route-8)
     - 4,203
     - 19 min 46 s
   * - one site of padding each side of the M2 cells (legalising moved cells at most 1.6 um)
     - 4,332 (+3%)
     - 17 min 57 s
   * - two sites of padding each side
     - 4,661 (+11%)
     - 18 min 24 s
   * - M2 adjustment 0.5 in global routing (from 0.25; M3 0.25, M4 to M7 0.15 as before)
     - 3,726 (-11%)
     - 17 min 35 s

Padding the cells with M2 shapes adds markers rather than removing them, so they are not spaced
apart. Reserving half of M2 in global routing removes a tenth of the first pass's markers on the slice;
it is a candidate for the flow's global routing, not yet judged on the whole block's global routing
(overflow) or on later passes.

What a converging run would cost
--------------------------------

The restart itself now works on the whole block, but each costs its first pass (89 minutes here) before
any marker is removed, and nothing is kept until the run ends. The schedule's second pass took 2 h 40
min on 14 threads with part of its memory in swap, against 2 h 11 min for route-8's first pass on 12.
The third pass also reroutes every net; the passes after it reroute only nets at markers, and on the
cut of the database the first of those was the dearest (1,237 s against 236 s for the pass before it).
So detailed routing of this block does not converge inside one session: one session takes a restart
and about two passes. ``make signoff`` from a clean checkout, which routes from scratch, cannot finish
inside a session on this machine.

Gate-level runs on the routed netlist
-------------------------------------

Routing changes no cell, so this run's database carries the netlist that the eco stage starts from, of
the frozen RTL, with the scan outputs gated by ``scan_mode``. Sign-off's gate-level check ran on it and
on the synthesised netlist (commit a481814, 2 jobs, 790 s, beside route-10's router)::

  signoff run signoff/kochab_pwc.toml --only gatesim -j 2 -D final=<this run's database>
  FAIL  gatesim      24 of 25 items passed, 790 s
          fail pending/*: nothing fails under the pending row kochab_pwc:gatesim: remove the row

Every bench run passes on both netlists, from three random starts and from all ones, the reset cases
and the evict run's plru_neighbours included. The routed netlist prints the RTL's figures: hit
throughput 70.4 GB/s, read-hit latency 7 cycles, 0.507 evicting writes per cycle and 54.05 GB/s in the
workload. The only failure is the pending row written for route-4, whose routed netlist failed the
closing ``scan_out`` check, and the row is removed. The eco stage adds repair buffers, so its netlist
must pass again.

Open
----

* The next resume starts from this run's database at the schedule's third pass
  (``ROUTE_RESUME_START`` = 2), with a budget that ends it inside the session.
* What makes the markers dense is still not removed. In this kit the scan flops (``SDFHx1``, 22,620 in
  the design), the clock gates and some XOR/XNOR, NAND3x2 and NOR3x2 cells carry M2 pins and
  obstructions; in the scan flop they lie at five heights inside its row, three of them across most of
  its 1.35 um width (from the kit's LEF). Window probes (below) found that padding those cells does not
  remove markers.
* The marker-driven passes' cost on the whole block is not measured.
