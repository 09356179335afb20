Run route-7: chains restitched along a short path, global and detailed routing
=============================================================================

Run route-7 took the placed database of route-6's probe (no padding, density 0.55, the settings that
4b7cf8a committed) through the tree of 50eae57, global routing and detailed routing. Its RTL is that of
1c9e080.

Cause of route-6's overflow
---------------------------

Route-6 left open which change since place-11 had filled global routing. Each tree database was taken
through global routing's first pass alone (no rounds of overflow repair, overflow allowed, same layer
settings), and the half-perimeter of its nets was summed by kind:

.. list-table:: Global routing's first pass
   :header-rows: 1

   * - Tree database
     - Wire (m)
     - M4 demand
     - M6 demand
     - Overflow
   * - place-11 (chains by place)
     - 1.666
     - 454,778
     - 310,573
     - 2,155
   * - route-6's probe (chains restitched by leaf)
     - 1.909
     - 559,739
     - 499,269
     - 16,311
   * - the same, clock nets without their non-default rule
     - 1.898
     - 550,101
     - 495,527
     - 13,076
   * - the same, chains restitched along a short path
     - 1.710
     - 476,684
     - 329,788
     - 3,149

The extra wire was in the scan nets. Their half-perimeter was 124,375 um on place-11's tree and
373,563 um on the probe's, while clock and functional nets were within 6% of each other. The restitch
of 201078a took each clock leaf whole, but it kept the flops of a leaf in their old stitch order and
ordered the leaves by their mean position on the old chain, so the chain crossed each leaf several
times and jumped between distant leaves. Its links added up to 294,130 um, against 53,700 um for the
chains as stitched by place. The clock nets' non-default rule accounts for a fifth of the overflow.

From 50eae57 each chain visits its leaves in a greedy nearest-centre order from the chain's source,
improved by 2-opt, and the flops of each leaf in nearest-neighbour order from where the chain enters it,
improved by 2-opt towards the next leaf. The links add up to 96,877 um on the probe's tree, with the
same 2,460 links between leaves and the same chain lengths::

  [INFO FLW-0913] scan_restitch: links between clock leaves 2460 before, 2460 after; links' length
      294130 um before, 96877 um after; chain lengths 0:1690 1:1599 2:1672 3:1089 ...

A first pass with the global-route adjustment raised to 0.4 on M2 and 0.35 on M3 (from 0.25) on the
same database gave 4,299 overflowing gcells, and moved 92,600 of M2's demand to M4 and M5. It was not
taken further.

Tree
----

The tree step of 50eae57 on the probe's placement (17 minutes 35 seconds on 8 threads) split 251 leaves
in three rounds, moved 14 port registers, and restitched the chains::

  [INFO FLW-0913] scan_restitch: links between clock leaves 18161 before, 2460 after; links' length
      53820 um before, 96797 um after; chain lengths 0:1690 1:1599 2:1672 3:1089 4:1536 ...

Repair after the tree ended at -40.0 ps of setup (``rsp_ready`` into ``lane[3].slice.rsp_part[3]``'s
clock gate again), and met hold at both corners with its 10 ps margin and 9,143 buffers.
``make scan-shift`` on the tree's database shifted every chain (258 s). The arrivals, with placement
parasitics and clock wires on M5:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean
     - Within 45 ps of it
     - Byte-enable port registers
     - Clock gates
   * - SS
     - 465.6 ps
     - 99.0%
     - 562 to 567 ps
     - 254 to 423 ps, mean 318 ps
   * - FF
     - 257.8 ps
     - 99.4%
     - 330 to 334 ps
     - 146 to 236 ps, mean 182 ps

The 64 byte-enable port registers sit in the south-west corner (x 4 to 39 um, y 3 to 8 um) on four leaves
whose parent net is driven by a repair buffer (``wire33714``) that stands 88 um north of them, so they are
about 100 ps late. Moving every clock buffer that lies over 20 um from the median of its pins to that
median (394 buffers) was tried on this database and made the tree worse (registers' mean 520.1 ps, 80.8%
within 45 ps), since the strong upstream buffers then drove the long wires instead; it was not kept. The
late port registers stay open.

Global routing
--------------

Global routing of 50eae57's flow converged with the other changes of place-12 in place: 224
overflowing gcells after 5 rounds and 69 after 10 (place-11: 158 and 64), and none after 11, with
1.83 m of wire (place-11: 1.77 m). The step took 25 minutes on 12 threads, 9 of them in pin access.

.. list-table:: Usage after global routing
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - route-7
     - 48.1%
     - 52.6%
     - 36.2%
     - 30.9%
     - 26.4%
     - 9.1%
   * - place-11
     - 47.2%
     - 52.1%
     - 34.0%
     - 29.4%
     - 25.0%
     - 7.1%

The first attempt ran the repair at global route, which read -512.8 ps over 1,670 endpoints at its start,
led by the tag pipe's ``row`` and ``d_tag_way`` registers, and had brought it to -348.4 ps after 130
iterations in 15 minutes. It was stopped, and the step was run again without the repair. A separate
session that read the written routes (``read_guides``) and estimated from them read -4.3 ps. Which of
the two estimates is wrong is not known; the repair is left to the eco stage, on extracted wires, and
``SKIP_INCREMENTAL_REPAIR`` is 1 again from 38946fd.

Detailed routing
----------------

Detailed routing started at 01:41 on 12 threads, alone on the machine apart from short runs on 2 to 4
threads, with the 40 GB swap file. Pin access took 7 minutes 38 seconds. The first pass took 1 hour 50
minutes 51 seconds (20 hours 46 minutes of CPU) and peaked at 47.4 GB, with up to 17 GB in swap, and
left 76,435 violations, more than route-4's 70,170 in 87 minutes::

  [INFO DRT-0199]   Number of violations = 76435.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   1364      0   1268      0    134      0     79      0
  EOL                  0   2784      0   1217      0    955      0    120      0     22      0      6
  Metal Spacing     1154   1525      0   5299      0   2269      0   1222      0    104      0     50
  Recheck             47   7845      0   5852      0   2767      0   1308      0    391      0    100
  Short                0   6587    329   3534     94   2829    177   1136     33    329     16     59
  eolKeepOut           0  14091      0   3709      0   4886      0    624      0     93      0     21

The markers are spread over M2 to M5, led by end-of-line keep-outs and shorts on M2, and the cut
spacing at the grid's via stacks (V3 and V4, 2,632 in all) is a small share. The wire after the first
pass is 1.55 m, 49% of it on M3 and M4. The router keeps no marker file before its fifth pass, so where
these markers lie was not drawn.

The second pass ran slower than the first: 10% of it in 18 minutes 48 seconds, with the count not yet
updated. It was stopped there, at 04:03, since it could not end in this session, and the machine went
to the probe below.

Probe: more of M2 and M3 left to the detailed router
----------------------------------------------------

Route-7's tree database was routed again (variant ``adj``) with the global-route adjustment raised from
0.25 to 0.4 on M2 and 0.35 on M3, the rest of the flow unchanged. Global routing converged after 12
rounds (422 overflowing gcells after 5, 167 after 10) with 1.87 m of wire, and moved demand off the two
lowest layers:

.. list-table:: Global routing's demand
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - route-7 (0.25 on M2 and M3)
     - 565,013
     - 794,018
     - 486,384
     - 429,913
     - 296,855
     - 106,880
   * - probe (0.4 on M2, 0.35 on M3)
     - 462,889
     - 712,778
     - 547,015
     - 514,574
     - 342,740
     - 157,065

The router counts its markers only after whole batches of its first pass, so the two runs were compared
at the same point of that pass:

.. list-table:: First detailed routing pass, 12 threads
   :header-rows: 1

   * - Point of the pass
     - route-7
     - probe
   * - 30%
     - 19,732 violations, 17 min 14 s
     - 16,901 violations, 12 min 47 s
   * - 60%
     - 35,660 violations, 50 min 25 s
     - 29,328 violations, 42 min 23 s

The probe leaves 14% fewer markers at 30% and 18% fewer at 60%, which does not change the picture:
the first pass would still end with tens of thousands. The machine was less loaded during the probe, so the times are
not a fair comparison. The probe was stopped at 60% of its first pass, at 05:28; its setting is not
committed.
