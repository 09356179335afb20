# Kochab-PWC

Kochab-PWC is one write-cache slice of a CXL memory appliance controller. It holds 32 KB of host writes
as 64 sets of 8 ways of 64-byte lines, partitions the ways between up to eight hosts, and sits between
the CXL switch and a pair of DRAM channels. Tags and data are protected by SEC-DED, uncorrectable data
is carried as poison, and a flush walker writes back a departing host's lines while the other hosts
run on. The block is implemented flat on ASAP7 as `kochab_pwc`, with twelve SRAM macros, for 1.1 GHz.

![Routed layout, run eco-4](doc/images/eco-4.png)

The design is not signed off. The latest routed layout is run eco-4 (`runs/eco-4.rst`): route-12's
routed block (route-8's tree of place-13's layout of the frozen RTL, routed in detail to no router marker
in 1 h 48 min on workers of 14 gcells, `runs/route-12.rst`) taken through the eco stage, whose repairs,
port buffers on the 16 scan outputs and the clock nets that the router had moved onto M2 and M3 were
routed again to no router marker in 73 minutes of router passes. Eco-4 found why the stage's routing had
counted millions of violations before (eco-2): its own extraction rewrote the wires it read, and it now
extracts in a session of its own. A whole sign-off run on eco-4's final database (2 h 0 min on 9 jobs,
`runs/signoff.csv`) is not signed off (SIGNOFF OPEN: 25 checks pass, slack, clocks and electrical open). It passes
routing, DRC, LVS, power (126.2 mW), IR (0.50% on VDD, 0.42% on VSS),
the gate-level runs (7 cycles, 70.4 GB/s) and the RTL check, and the scan outputs now meet their ports
through buffers; the hand-off views written from it read back clean (run views-3). What it misses: setup, -145.6 ps at SS
over 280 endpoints, caused by two small buffers that the stage's design-rule repair sized without a wire
estimate and that routing loaded with 40 fF (a second repair round on the routed database, run eco-5,
reaches -47.8 ps in its own timing and is not yet routed); `rsp_ready` into the response clock gates
(-58 ps), because the tree clocks those gates about 170 ps before their registers; hold by 10.3 ps on one
scan input (SS) and 2.3 ps on four endpoints (FF), where route-12 had missed by 35.4 ps on 374; 23 pins
over the slew limit at SS (route-12: 130); the port registers' skew, 134.8 ps at the byte-enable
registers, whose branch of the tree comes down from near the die's top edge; and clock slew, 98.8 ps at TT
on 45 register pins (route-12: 89.7 ps on 36), which the stage's rerouting of clock nets off M2 and M3
did not cure (`signoff/pending`).

Runs route-4 to route-11 and eco-1 and eco-2 found what route-12 removed: the tree's non-default rules,
with which global routing detoured clock nets and skewed lanes 0 and 1 by about 400 ps (eco-2, route-11),
and workers of 7 gcells, with which a first pass took two hours and left twice the markers (route-8,
route-12). CI runs the flow to detailed placement.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909.09 ps | routed through the eco stage (eco-4, sign-off): -145.6 ps at SS over 280 endpoints, 6.57 ns in all, on the enables of lanes 2 and 3's slot clock gates behind two BUFx2 that the stage's design-rule repair sized on wire-load models, and -58.2 ps on `rsp_ready`; a second round on those wires, before its changed nets are routed: -47.8 ps over 25 endpoints (eco-5); routed (route-12, before the eco stage's repairs, sign-off): -77.6 ps at SS over 655 endpoints, 10.84 ns in all; the eco stage's own timing after its repairs: -48.9 ps over 26 endpoints, on `rsp_ready` into the response clock gates, before its changed nets are routed (eco-3); global routing's estimate after its repair: -37.7 ps over 65 endpoints (route-12); route-10: -674.1 ps; route-4: -531.6 ps | eco-4, eco-5, route-12, eco-3, route-10, route-4 |
| Hold at SS and FF | 8 ps uncertainty | routed through the eco stage (eco-4, sign-off): -10.3 ps at SS on one scan input, -1.5 ps at TT on one endpoint, -2.3 ps at FF on four; eco-5's repair meets it with its 10 ps margin after 293 more hold buffers, before routing; routed (route-12, sign-off): -35.4 ps at FF over 374 endpoints, into the macros' data inputs, met at SS; the eco stage's own timing: met with its 10 ps margin after 3,914 hold buffers, before its changed nets are routed (eco-3; eco-1 on route-10's detoured clocks had needed 15,716); route-10: -357.2 ps; route-4: -304 ps | eco-4, eco-5, route-12, eco-3, eco-1, route-10, route-4 |
| Clock tree | port registers within 5% of the period (45.5 ps) of the mean, clock slew 60 ps at TT | routed through the eco stage (eco-4, sign-off): port registers up to 134.8 ps from the mean at SS, 104 of 2,415 over, worst at the byte-enable registers; clock slew up to 98.8 ps at TT on 45 register clock pins, after the stage rerouted 539 clock nets off M2 and M3; routed (route-12, sign-off): port registers up to 133 ps from the mean at SS, 87 of 2,415 over 45.5 ps, worst at the byte-enable registers; clock slew up to 89.7 ps at TT on 36 of 22,624 register clock pins. route-8's tree at global routing without its non-default rules: registers mean 507.7 ps, 94.0% within 45.5 ps of it, byte-enable port registers about 130 ps late, clock gates at 276 to 443 ps (route-11; 0.3% with the rules); routed (route-10, probe with its SPEF at SS): registers at 476.9 to 1,070.8 ps, 2.0% within 45.5 ps of the mean, lanes 0 and 1 about 400 ps late behind one root net that global routing took 479 um around two macros for pins 59.6 um apart; global routing of route-8's tree detoured 19 clock nets past four times their half-perimeter plus 50 um with the tree's non-default rules and none without them (probe of eco-2); route-4: port registers up to 124 ps from the mean at SS (382 of 2,429 over); clock slew up to 420 ps at TT on 892 pins. Tree of route-7, placement estimate at SS: 99.0% of registers within 45 ps of the mean (465.6 ps), the 64 byte-enable port registers 96 to 101 ps late, clock gates at 254 to 423 ps | eco-4, route-12, route-11, route-10, eco-1, eco-2, route-4, route-7 |
| Read-hit latency, pin to pin | at most 8 cycles | 7 cycles on the RTL, the synthesised netlist and eco-4's and route-12's routed netlists, from each of the four starts (`FIGURE read_hit_latency_cycles` in sign-off's gate-level logs) | bench run test=latency; eco-4 and route-12 gatesim |
| Read and full-line write hits | 70.4 GB/s | 70.4 GB/s on the RTL, the synthesised netlist and eco-4's and route-12's routed netlists, from each of the four starts | bench run test=hit; eco-4 and route-12 gatesim |
| Writes that each evict a modified line | 0.5 requests per cycle | 0.507 | bench run test=evict |
| Standard cells | about 50,000 | 108,171 at synthesis (sign-off's count), 138,658 in eco-4's final database and 134,708 in route-12's, with the tree, repair buffers and taps; route-4: 140,477 with 16,263 hold buffers | eco-4, route-12, route-4 |
| Outline and starting utilisation | about 2:1, 52%; die at most 62,640 um2 | die fixed at 351.9 x 178.0 um (62,638 um2), core 347.8 x 173.6 um, 52.1%; placed 56.0% (with a site of padding each side of every cell, since dropped; 56.0% without it in route-6's probe) | place-12, route-6 |
| SLVT share | at most 25% of cells | 5.1% placed | place-12 |
| Pins | about 2,300 south, the rest west | 2,268 south on M5/M7, 145 west on M4/M6 | place-7 |
| Scan | 16 chains, one for aclk | 16 chains over 22,612 flops, every chain shifting in simulation of the routed netlist (route-4); from 50eae57 restitched after the tree by clock leaf along a short path, 1,089 to 1,690 flops a chain, every chain shifting on route-7's tree | route-4, route-7, `make scan-shift` |
| Global routing | no overflow | no overflow after 9 rounds, 1.72 m, without the tree's non-default rules, and none after its repair's incremental routing (route-11, route-12); route-4: no overflow, 1.77 m; route-6's restitch had tripled the scan nets' wire and left 178 overflowing gcells after 20 rounds | route-11, route-12, route-4, route-6 |
| Detailed routing | no violation | the eco stage's changed nets routed to no router marker in a restart and five passes, 73 min on 14 threads at a 37.8 GB peak, and sign-off's routing, DRC and LVS checks pass (eco-4); no router marker after eight passes of the router's schedule on workers of 14 gcells, 1 h 48 min on 14 threads at a 33.6 GB peak, and sign-off's routing, DRC and LVS checks pass (route-12). With workers of 7 gcells: a first pass of 2 h 11 min left 80,793 (route-8), and three sessions with two restarts left 412 (route-10); route-4's single pass left 70,170 | eco-4, route-12, route-8, route-10, route-4 |
| Static IR drop | 2% per rail | sign-off on eco-4's routed block, with the workload's power (126.2 mW at TT): VDD 0.50% (3.5 mV), VSS 0.42% (2.97 mV); on route-12's routed block, with the workload's power (125.9 mW at TT) and the plan's bumps: VDD 0.49% (3.46 mV), VSS 0.43% (2.98 mV); the placed estimate with vectorless activity (0.69 W) had read 103 mV worst in the south band (place-13) | eco-4, route-12, place-13 |
| Testbench on the netlist | every run passes | every run passes on eco-4's and route-12's routed netlists and on the synthesised netlist, from three random starts and from all ones (sign-off's gate-level check) | eco-4, route-12 |

The measured figures come from the runs recorded in `runs/`. The bench figures are RTL simulation
with the project's own behavioural SRAM models, and timing through the SRAMs rests on their typical
views, so those paths are estimates.

## Acceptance items of the statement of work

| Item | State | Shown by |
|---|---|---|
| The block signs off at the targets | not met: eco-4's whole sign-off run is SIGNOFF OPEN (not signed off), with slack, clocks and electrical open (`signoff/pending`), the classes that route-12's left | `runs/eco-4.rst`, `runs/signoff.csv`, `signoff/pending` |
| No netlist or LEF read by the flow contains the withdrawn `fakeram7_256x256` | met for every netlist, DEF and LEF built, the hand-off views included, and seen to fail on a bad input | `make check-kit test-check-kit`, run in CI (clean clone of 8770acb) |
| The testbench measures the read-hit latency (at most 8 cycles) and the hit throughput (70.4 GB/s) on the routed netlist | measured on eco-4's routed netlist, after the eco stage's repairs, and on route-12's: 7 cycles and 70.4 GB/s from each of the four starts, every run passing | `runs/eco-4.rst`, `runs/route-12.rst` (gatesim) |
| The deliverables are present | the Verilog (`rtl/`), the flow library and kit setup script (`flow/`, `flow/kit_setup.sh`), the constraints (`flow/constraints/`), the netlist and routed GDS as make targets (`make finish`, `make views`), and the memory map (`doc/memory_map.rst`) | this repository |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `kochab_pwc.v` is the top |
| `tb/`, `model/` | self-checking testbench, reference model, SRAM models, Murphi models |
| `doc/` | plan (the specification), interface, memory map, integration notes, design review, models |
| `flow/` | kit setup, constraints by mode, the Tcl flow scripts and the ORFS design configuration |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | the project's own checks and the inputs they must reject (`tests/cases/`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and the ASAP7 kit as installed.
`make model` needs Debian's `rumur` and installs it if missing.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which is lock, design, bench, mutants and coverage, the four-state reset check, the flow through detailed placement, the kit and floorplan checks with their failing inputs, the scan shift simulation of the globally placed netlist with its failing input (beside resizing and detailed placement), and `signoff run --early` on the placed database |
| `make bench` | the testbench's twelve runs under sign-off |
| `make place place-timing` | synthesis, floorplan, power grid, scan and placement, then placed timing in both modes |
| `make cts grt route finish` | clock tree, global routing with its repair, detailed routing (the router's schedule pass by pass on workers of 14 gcells, 14 threads), fill, the final report and GDS |
| `make ir-estimate` | static drop on the placed database at the sign-off feed points, with vectorless activity, and its maps in `build/images/` |
| `make route-resume` | detailed routing resumed pass by pass from a database that the route stage wrote when its budget (`ROUTE_BUDGET`) or its stop file ended it (`ROUTE_RESUME_ODB`, going on at pass `ROUTE_RESUME_START`, within `ROUTE_RESUME_BUDGET` minutes), written as `5_2_route_resumed.odb` |
| `make marker-map` | where the detailed router's markers lie, as a picture, and their count by layer and rule |
| `make clock-arrivals` | clock arrivals of the tree's database at both corners, and how many registers lie within 30 and 45 ps of the mean |
| `make eco` | one repair round on the routed database, with its own final report and GDS; `make eco-resumed` starts from `5_2_route_resumed.odb`, its routing goes on at the schedule's pass `ECO_ROUTE_START`, and `ECO_ROUTE_BUDGET` bounds it; `ECO_GRT_ITERATIONS` (20) bounds the congestion rounds of the changed nets' global routing. Runs eco-1 and eco-2 ran it on route-10's database, eco-3 and eco-4 on route-12's, and eco-4 reached its final report and GDS |
| `make eco-repaired` | the eco stage's routing again, from the repaired database that a stopped run wrote (`6_0_eco_repaired.odb`); not yet run. Databases that the stage wrote before 16655b7 carry wires rewritten by its extraction and must not be routed from |
| `make eco-scan-out` | the scan output gates added to a routed database stitched without them (run route-4's; stopped, see its record) |
| `make route-image` | the picture of the routed database |
| `make scan-shift test-scan-shift` | shifts a pattern through every chain of a netlist written from the database (`SCAN_SHIFT_ODB`), and shows the check failing on a cut chain |
| `make check-floorplan check-kit` | the floorplan and scan targets, and the absence of the withdrawn `fakeram7_256x256` from the kit, the flow settings, the RTL and models, and every netlist, DEF and LEF built, the hand-off views included |
| `make views views-check test-views-check` | the hand-off views of the eco stage's final database (`VIEWS_ODB`) in `build/views/`, their read-back against the GDS, the block's port timing and the RTL top, and the read-back failing on damaged copies |
| `make signoff` | the flow to GDS with the eco stage, the views, their read-back, the kit, floorplan, scan shift and reset checks, and `signoff run`; every step runs, and the target fails if any step fails or sign-off's verdict is not PASS |
| `make x-after-reset` | Icarus four-state run: no control output unknown after reset |
| `make model` | the Murphi models of the messages and the pipeline, outside CI |
| `signoff run signoff/kochab_pwc.toml` | the whole sign-off; about 100 minutes on 10 threads for the routed block |

`make` rebuilds every result from committed files into `build/`, which is not committed. The flow
uses 8 threads, and detailed routing 14.

## State of the work

- The RTL, the testbench and the reference model are complete, and every bench run passes on the RTL.
  Every bench run passes on the synthesised netlist and on route-9's routed netlist of the frozen RTL,
  from three random starts and from all ones, with the RTL's figures (sign-off's gate-level check,
  `runs/route-9.rst`).
  Mutants pass their bars (28 of 30 over all modules at RTL 1c9e080 with bench 2ed6598, control draw
  20 of 20, run mutants2); the two survivors and why they stay are in `runs/function.rst`, with each
  reset case and the run that covers it.
- The Murphi models (`make model`) check the message protocol and the pipeline at small sizes, in 254 s
  of the pipeline model's 300 s limit on 2 threads; what they leave out is listed in their document.
- Run route-4 is the first layout to reach GDS and a whole sign-off run. Detailed routing needs about
  45 GB on this 48 GB machine and 87 minutes a pass on 12 threads, so it was kept after its first
  pass, and no repair has run on the routed database. Its misses are in `signoff/pending`.
- Since route-4, scan outputs are gated by `scan_mode` when the chains are stitched (c42e3a4), which
  lets the workload run, power and IR run on the next routed netlist, and each lane registers its
  uncorrectable flag (a8cd173). The flow now fixes the die at the freeze outline, builds the M8 and M9
  mesh of 2 um straps every 6 um, repairs setup and hold over every endpoint
  after the tree, and restitches the chains by clock leaf after the tree (runs place-12 and route-6).
  Route-6's global routing did not converge because that restitch crossed each leaf several times and
  tripled the scan nets' wire. From 50eae57 each chain takes its leaves along a short path, and route-7's
  global routing converged in 11 rounds like place-11's (`runs/route-7.rst`). Its first detailed
  routing pass left 76,435 violations in 111 minutes at a 47.4 GB peak.
- Run route-8 took place-13's layout through the first detailed routing pass: 80,793 violations in
  131 minutes at a 45.4 GB peak (`runs/route-8.rst`). The markers lie wherever there are cells, most of
  them between signal nets on M2 to M4; with the M5 straps at the platform's 5.4 um pitch a window probe
  left only 4% fewer, so the grid's via stacks are not their cause. A pass is dominated by setting up
  the router's workers, and the router's stock schedule, run again on a routed database, spends three
  whole passes that fix nothing. The flow therefore keeps a database after each pass, resumes from one
  pass by pass (`make route-resume`), and routes its antenna and eco rounds the same way. On the whole
  block that restart reported DRT-1231 at flops' scan and data inputs that the first pass had routed,
  and stopped on it. Run route-9 found the cause: the router cuts each wire at its workers' edges, the
  database keeps the cut, and a restarted worker whose edge holds such a cut on one of the net's own
  pins takes the pin as its own while all its access points lie beyond the edge. From 3494d86 the
  restart first strips the wires of every net with a cut on one of its own pins (603 nets on route-8's
  database) and routes them again; a cut of the database that stopped on DRT-1231 then ran to zero
  markers (`runs/route-9.rst`). Resumed on the whole block, the schedule's second pass then cut the
  markers from 66,595 to 16,526 in 2 h 40 min. Run route-10 resumed from there with the passes that
  reroute only nets at markers: 19,464 markers after its restart, then 2,541 and 412
  (`runs/route-10.rst`). On route-8's slice, padding the cells that carry M2
  shapes (the scan flops among them) added markers, and reserving half of M2 in global routing removed
  11% of the first pass's. With workers of 7 gcells, detailed routing did not fit a session: each restart cost about 100
  minutes before the first pass that removes markers (route-12 routes the whole block in 1 h 48 min). The eco stage can run on route-10's database
  (`make eco-resumed`), so that its one restart serves the markers left and the repaired nets.
- Run eco-1 (`runs/eco-1.rst`) ran the eco stage on route-10's database. Its first start read -12.4 ps
  of setup slack where sign-off read -674.1 ps: with both corners loaded, `extract_parasitics` alone
  leaves every net without wire capacitance, so the stage now reads its extraction back as a SPEF,
  which gave sign-off's hold figure to the tenth. Its second start found 6,790 hold misses down to -356
  ps. Their cause is one root clock net, from the root's delay buffer to the west half of the tree,
  which global routing took 479 um around two macros for pins 59.6 um apart: 291 ps of wire at SS,
  which left 7,730 registers, nearly all in lanes 0 and 1, about 400 ps behind the rest. 401 routed
  nets have more than twice their pins' half-perimeter plus 20 um of wire, 46 of them clock nets, all
  detoured already in global routing. The stage now gives a two-pin clock net with more than four times
  its pins' half-perimeter plus 50 um of wire a repeater (on route-10's database, only that root net),
  after which its repairs left -229.1 ps of setup over 103 endpoints and -26.7 ps of hold in its own
  timing, with 15,716 hold buffers and 330 design-rule buffers. Global routing of the 30,082 changed
  nets ran on one thread for over three hours without ending, so no routed database of the eco stage
  exists yet.
- Run eco-2 (`runs/eco-2.rst`) bounded that global routing (20 congestion rounds, congestion allowed):
  48 minutes. The repairs gave eco-1's figures again. The router's restart then counted 2,619,994
  violations at 30% of its workers, against 6,664 at the same point of route-10's, and was stopped. On
  a 40 um cut of the south-west corner the restart left 140,253 markers against route-10's 2,175, which
  eco-2 put down to its hold buffers; run eco-4 found the main cause in the stage itself (below). The stage keeps route-10's
  wires of the clock nets that global routing detoured. A probe of global routing on route-8's tree
  traced those detours to the tree's non-default rules (double spacing on 478 clock nets): with them, 19
  clock nets took guides over four times their pins' half-perimeter plus 50 um, the root net 746.7 um
  for pins 59.6 um apart; without them, none, and that net 71.8 um. Global routing now removes the rules
  (2b978cf); no layout has been routed with that change yet.
- Run route-12 (`runs/route-12.rst`) routed route-8's tree globally without the tree's non-default rules
  and repaired setup and hold on global routing's estimate again: -37.7 ps of setup over 65 endpoints
  and -28.5 ps of hold over 338 in its estimate afterwards, against -112.2 ps and -64.5 ps before the
  repair (route-11), with the macros' data inputs left short of hold. The route stage now runs the
  router's schedule pass by pass in its own hook on workers of 14 gcells instead of 7, and leaves out
  the schedule's third whole-net pass (e2a2e08): on a 40 um slice that size left 26% fewer markers for
  22% less processor time and a third less memory. On the whole block the first pass left 42,339
  markers in 41 minutes (route-8: 80,793 in 131), and eight passes left none, in 1 h 48 min at 33.6 GB
  on 14 threads. Since the router's snapshots are not written pass by pass, `ROUTE_BUDGET` or a stop
  file ends the stage with its wires kept, for `make route-resume`. Sign-off's whole run on the filled
  database is recorded in `runs/signoff.csv` (written by `signoff run --record`).
- Run eco-3 (`runs/eco-3.rst`) ran the eco stage on route-12's database. Its own timing read sign-off's
  -77.6 ps of setup; its repairs left -48.9 ps over 26 endpoints, on `rsp_ready` into the response clock
  gates, and met hold with 3,914 buffers (eco-2 had needed 15,716 behind route-10's detoured clocks).
  8,587 nets lost their wires, and their global routing took 2 s. Its routing restart was stopped at 20%
  with no marker counted, to leave the machine to sign-off. Its repaired database carries wires rewritten
  by the stage's extraction (eco-4) and is not used.
- Run eco-4 (`runs/eco-4.rst`) ran the eco stage on route-12's database again, with port buffers on the
  scan outputs and the clock nets that the router had run on M2 and M3 routed again along their guides.
  Its first start counted 2,023,481 violations a third of the way through the router's restart, like
  eco-2. The cause was the stage's own extraction, which rewrites the wires it reads: on a 30 x 30 um
  window of route-12's database the restart pass left 93 markers as routed and 14,164, with 45 nets
  left open, after an extraction in the same session. From 16655b7 the stage extracts in a session of
  its own and writes its final database before its final extraction. The second start routed the
  changed nets to no marker in 73 minutes of passes. Its routed setup, -145.6 ps, comes from two BUFx2
  that design-rule repair inserted on a 40 fF clock-gate enable net: the repairs time the nets they
  change on wire-load models (EST-0027), and a placement estimate before the SPEF stops repair_design
  (EST-0104). A second round on eco-4's routed wires (eco-5) reaches -47.8 ps and meets hold in its own
  timing; it is repaired, not routed. Sign-off of eco-4 is in `runs/signoff.csv`; the clock-net
  rerouting did not cure the clock slew, since the router's marker passes do not follow the guides.
- Global routing's own repair was stopped in route-7: it read -512.8 ps over 1,670 endpoints, against
  -4.3 ps from the same routes in a separate session, and would have taken hours. The repair is left to
  the eco stage (38946fd). Route-10's extracted wires (-794.3 ps before repair, the same tag-pipe
  registers worst) side with the repair's own figure; why the separate session read -4.3 ps was not
  found (eco-1). Route-5's stop at global routing's set-up
  (GRT-0229) recurred in eco-2's probe, on route-8's tree without pin access and with the tree's rules
  kept, and not with pin access or without the rules; its cause was not found.
- The power grid's core straps now reach the top rail of the last row below each macro (93e62ef), which
  had reached the grid only at the channels; the estimate's worst drop fell from 450 mV to 103 mV
  (run place-13). M5 straps every 5.4 um instead of 2.16 um doubled the drop and are not taken. The band
  south of the macros is still over 2% in the estimate.
- The hand-off views are written from eco-4's final database (run views-3, `runs/views-3.rst`), and
  their read-back passes: the LEF against the GDS, both netlists against the RTL top, and the models at
  SS and FF within 2 ps or 2% of the block's own port timing (late output arrivals up to 6.0 ps
  optimistic), with the damaged copies failing. Runs views-1 and views-2 had used route-4's database. The block's supply pins
  are the M9 strap pieces under the plan's bump pads (7b04cff), so sign-off's drop, which feeds a net
  over its block pins, sees the same feed as the source points; no routed database of this flow has
  them yet except through the final report's script.
- CI starts the scan shift at global placement and runs it beside resizing and detailed placement; a
  clean clone took 37 minutes on a loaded machine (run ci-1), a clean clone of 8770acb passed in
  29 min 1 s beside a 12-thread routing run, one of 2fbcf5f in 37 min 7 s beside a 14-thread
  routing run that held the machine's memory, and one of 4cf8564 in 33 min 54 s beside sign-off's
  checks on route-10's database. That is still over the 20 minutes aimed at, since synthesis,
  floorplan and global placement alone take about 19 minutes.
- Known misses that need a change: `rsp_ready` into the response clock gates (-40.0 ps after route-7's
  tree), the byte-enable port registers 96 to 101 ps after the tree's mean, which hang from a repair
  buffer 88 um north of them (route-7), the clock gates clocked about 150 ps ahead of their registers,
  the tree nets that reach registers, which route-4 routed on M2 and M3, and the drop in the band south
  of the macros (place-13). The RTL check passes on the synthesised netlist of 1c9e080 (run synth-1)
  and on route-10's routed netlist, with 485 of 71,035 compare points matched by simulation only.

## RTL freeze

The RTL is frozen at commit c3812a9, whose synthesis gives 107,602 cells and whose floorplan at 52%
starting utilisation gives a die of 351.9 x 178.0 um (run freeze-1, `runs/rtl-freeze.rst`). Later RTL
changes need a reason from a report, a review or a failing test. CI runs coverage from the freeze on
(100% of lines and 99.8% of branches at c3812a9).
Since the freeze, each lane registers its uncorrectable flag at the end of E (a8cd173, reason: run
place-8). D-pin enables on the response data (3a16599) were reverted after run place-9. The tag pipe's
`t_entry_raw` and `row` and the hazard table's `host` are registers per entry (1c9e080, reason: the
RTL check of run route-4, which could not pair the flops of arrays that synthesis had merged).
