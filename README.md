# Kochab-PWC

Kochab-PWC is one write-cache slice of a CXL memory appliance controller. It holds 32 KB of host writes
as 64 sets of 8 ways of 64-byte lines, partitions the ways between up to eight hosts, and sits between
the CXL switch and a pair of DRAM channels. Tags and data are protected by SEC-DED, uncorrectable data
is carried as poison, and a flush walker writes back a departing host's lines while the other hosts
run on. The block is implemented flat on ASAP7 as `kochab_pwc`, with twelve SRAM macros, for 1.1 GHz.

![Routed layout, run mend-4](doc/images/mend-4.png)

The design is not signed off. The latest routed layout is run mend-4 (`runs/mend-4.rst`): route-14's
final database (`runs/route-14.rst`, the flow of 1b0231f with the eco stage) taken through the mend round
of 2901da0 (`make mend`), which makes cells stronger on failing setup paths and on slow nets, takes out
hold buffers that no path needs, gives wide clock leaves a repeater, and routes the changed nets again.
Its whole sign-off run (1 h 9 min on 9 jobs, `runs/signoff.csv`) passed 25 checks, among them
routing, DRC, LVS, power (126.1 mW), IR (0.49% on VDD), the gate-level runs, crossings and the RTL check,
and every hold item and the shift mode's setup. It misses setup at SS (-58.5 ps), the port registers'
skew at each corner (up to 124.7 ps), clock slew at TT (83.6 ps) and slew at each corner (1, 1 and 5 pins
at SS, TT and FF, all on one net), each an open item in `signoff/pending`.

Run mend-5 (`runs/mend-5.rst`) took the same eco database, rebuilt from an empty build with route-14's
figures, through a changed round (34531ed) that split slow nets and merged chains of hold buffers into
HB3 and HB4 delay cells, 11,719 hold buffers out in all. Routed, its own timing read -103.3 ps of setup
through those delay cells, a 621 ps slew pin and a delay cell over its capacitance limit, so it was not
kept. The round that `make mend` runs from c3674a7 is mend-5's with the merge reworked: the last buffer
of a run becomes the delay cell where it stands, so that its output net keeps its routed wire in the
timer, the merge runs before the trim, and each pin that the round joins to a net is timed with a wire
estimate. On the eco database, rebuilt again from an empty build with route-14's figures, its round
took 11,875 hold buffers out, 7,843 of them by merging runs into delay cells, with its timer's setup at
-59.1 ps, as mend-4's round, and hold met after a repair of 555 buffers; its database before routing
has 133,272 cells besides taps and decaps (`make check-final`'s script on it). That is run mend-6
(`runs/mend-6.rst`), whose routing, final timing and sign-off had not finished when this was written.
Until a layout of that round is signed off,
mend-4 is the last finished layout, made by the flow of 2901da0 (`make mend` at 2901da0), and the
figures below describe it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909.09 ps | -58.5 ps at SS over 260 endpoints, 4.27 ns in all: `rsp_ready` into lane 3's response clock gates and lane 0's data macros' address inputs (sign-off) | mend-4 |
| Hold at SS and FF | 8 ps uncertainty | met in both modes at SS, TT and FF, worst +1.3 ps at FF, at the register behind a clock repeater (route-14: +2.6 ps) (sign-off) | mend-4 |
| Clock tree | port registers within 5% of the period (45.5 ps) of the mean, clock slew 60 ps at TT | port registers up to 124.7 ps from the mean at SS (178 of 2,417 over), 113.5 ps at TT and 106.5 ps at FF, worst at the byte-enable registers; clock slew up to 83.6 ps at TT on 12 of 22,624 register clock pins (sign-off) | mend-4 |
| Shift mode, `scan_enable` included | 10 ns, 40% of it outside the block | setup and hold met at every corner, `scan_enable` reaching its 22,764 pins through a tree of 1,364 buffers in 5 levels (the tree's log, FLW-0935); slew as in the functional mode (sign-off) | mend-4 (tree: route-14) |
| Read-hit latency, pin to pin | at most 8 cycles | 7 cycles on the RTL, the synthesised netlist and mend-4's routed netlist, from each of the four starts (`FIGURE read_hit_latency_cycles` in sign-off's gate-level logs) | bench run test=latency; mend-4 gatesim |
| Read and full-line write hits | 70.4 GB/s | 70.4 GB/s on the RTL, the synthesised netlist and mend-4's routed netlist, from each of the four starts | bench run test=hit; mend-4 gatesim |
| Writes that each evict a modified line | 0.5 requests per cycle | 0.507 | bench run test=evict |
| Standard cells | about 50,000 | 108,171 at synthesis (sign-off's count) and 141,563 in the final database besides taps, fill and decaps (`make check-final`) | mend-4 |
| Outline and starting utilisation | about 2:1, 52%; die at most 62,640 um2 | die fixed at 351.9 x 178.0 um (62,638 um2), core 347.8 x 173.6 um, 52.1%; placed 55.6% (`make check-floorplan`), final 60.9% (`make check-final`) | route-13 (placement), mend-4 |
| SLVT share | at most 25% of cells | 5.4% of the 141,563 cells of the final database (`make check-final`), 5.5% of the 111,420 placed cells (`make check-floorplan`) | mend-4, route-13 (placement) |
| Pins | about 2,300 south, the rest west | 2,268 south on M5/M7, 145 west on M4/M6 | mend-4 |
| Scan | 16 chains, one for aclk | 16 chains over 22,616 scan flops, restitched after the tree so that each clock leaf lies on one chain: 1,126 to 1,748 flops a chain, 82 on chain 15 (the tree's log, FLW-0913); every chain of mend-4's final database shifts in simulation (`make scan-shift`) | route-14 (chains), mend-4 |
| Global routing | no overflow | no overflow, 1.73 m, and none after its repair's incremental routing | route-14 (mend-4 routes only changed nets) |
| Detailed routing | no violation | no router marker (route-14's 59 min 54 s on 14 threads, then the eco stage's and the mend round's changed nets), and sign-off's routing, DRC and LVS checks pass | route-14, mend-4 |
| Static IR drop | 2% per rail | VDD 0.49% (3.45 mV), VSS 0.39% (2.76 mV) at the workload's power (126.1 mW at TT), on the plan's bumps (sign-off) | mend-4 |
| Testbench on the netlist | every run passes | every run passes on mend-4's routed netlist and on the synthesised netlist, from three random starts and from all ones (sign-off's gate-level check) | mend-4 |

The measured figures come from the runs recorded in `runs/`. The bench figures are RTL simulation
with the project's own behavioural SRAM models, and timing through the SRAMs rests on their typical
views, so those paths are estimates.

## Acceptance items of the statement of work

| Item | State | Shown by |
|---|---|---|
| The block signs off at the targets | not met: mend-4's sign-off misses items of slack, clocks and electrical, each an open item (`signoff/pending`) | `runs/mend-4.rst`, `runs/signoff.csv`, `signoff/pending` |
| No netlist or LEF read by the flow contains the withdrawn `fakeram7_256x256` | met for every netlist, DEF and LEF built, the hand-off views included, and seen to fail on a bad input | `make check-kit test-check-kit`, run in CI (clean clone of 39c8e6d, run ci-2) |
| The testbench measures the read-hit latency (at most 8 cycles) and the hit throughput (70.4 GB/s) on the routed netlist | measured on mend-4's routed netlist: 7 cycles and 70.4 GB/s from each of the four starts, every run passing | `runs/mend-4.rst` (gatesim) |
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
| `bash .ci/run` | the test command: `make ci`, which is lock, design, bench, mutants and coverage, the four-state reset check, the flow through detailed placement, the kit and floorplan checks with their failing inputs, the scan shift simulation of the globally placed netlist with its failing input (beside resizing and detailed placement), `signoff run --early` on the placed database, and the mend round's checks on it (hold trim, hold merge, clock repeater and its wire estimate, slew split) with their failing copies |
| `make bench` | the testbench's twelve runs under sign-off |
| `make place place-timing` | synthesis, floorplan, power grid, scan and placement, then placed timing in both modes |
| `make cts grt route finish` | clock tree, global routing with its repair, detailed routing (the router's schedule pass by pass on workers of 14 gcells, 14 threads), fill, the final report and GDS |
| `make ir-estimate` | static drop on the placed database at the sign-off feed points, with vectorless activity, and its maps in `build/images/` |
| `make route-resume` | detailed routing resumed pass by pass from a database that the route stage wrote when its budget (`ROUTE_BUDGET`) or its stop file ended it (`ROUTE_RESUME_ODB`, going on at pass `ROUTE_RESUME_START`, within `ROUTE_RESUME_BUDGET` minutes), written as `5_2_route_resumed.odb`; it ran at 3e6bcd5 on route-9's database (run route-10), and the route stage has reached no marker on its own since route-12, so the current flow does not use it |
| `make marker-map` | where the detailed router's markers lie, as a picture, and their count by layer and rule |
| `make clock-arrivals` | clock arrivals of the tree's database at both corners, and how many registers lie within 30 and 45 ps of the mean |
| `make eco` | one repair round on the routed database, with its own final report and GDS; `make eco-resumed` starts from `5_2_route_resumed.odb`, its routing goes on at the schedule's pass `ECO_ROUTE_START`, and `ECO_ROUTE_BUDGET` bounds it; `ECO_GRT_ITERATIONS` (20) bounds the congestion rounds of the changed nets' global routing. Runs eco-1 and eco-2 ran it on route-10's database, eco-3 and eco-4 on route-12's, and eco-4 reached its final report and GDS; route-13 and route-14 ran it as the flow's last stage |
| `make mend` | the mend round on the eco stage's final database (`flow/scripts/eco_mend.tcl`, run by `eco.tcl` with `ECO_MEND=1`), timed on its extracted wires: stronger cells on failing setup paths; signal nets whose wire, not their driver, sets a slew over 280 ps split behind a second driver, unless setup then fails or fails worse at their sinks; stronger drivers on nets whose sinks see over 315 ps; runs of two or three hold buffers merged into an HB3 or HB4 delay cell in the last one's place, and hold buffers taken out, where the loads keep the hold margin, twice; stronger buffers or a repeater on clock leaves over 52 ps. Each new net and each pin joined to a net gets a wire estimate in the timer (a Steiner tree's Elmore delays, or one segment from the driver). Then the hold repair, the changed nets routed again (clock nets that the round did not change keep their wires), and its own final report and GDS. Its final database is the one that the views, `make check-final` and sign-off judge. Run mend-4 is the layout of the round as it stood at 2901da0; run mend-6 is the layout of this one |
| `make test-eco-mend` | five checks of the mend round on the placed database: the hold trim takes out a hold-named buffer 40 um out of the way when its load keeps the margin and puts it back when it would not; a clock repeater for 32 registers 80 to 140 um from their leaf buffer gets the wire delay of its input and of its new net in the timer (the placement estimate's within 2 ps or a third); a BUFx16f driving 18 gates spread 5 to 120 um from it has its slow sinks split behind a driver of their own, and their worst slew falls to under two thirds; a chain of three hold buffers becomes one delay cell in the last buffer's place when the margin allows, and stays as it was when the margin or the setup floor does not. A broken copy of each (`tests/cases/mend_*_bad.tcl`: a trim that never puts back, a repeater input set to the sinks' old wire delay, a new net without wire, a split that moves the fast sinks, a merge that keeps every try) fails; in CI |
| `make eco-repaired` | the eco stage's routing again, from the repaired database that a stopped run wrote (`6_0_eco_repaired.odb`); not yet run. Databases that the stage wrote before 16655b7 carry wires rewritten by its extraction and must not be routed from |
| `make eco-scan-out` | the scan output gates added to a routed database stitched without them; it runs at c42e3a4 on route-4's routed database (flow of e50e6b6), and no later layout needs it, since the flow stitches the gates itself from that commit; outside `make signoff` and CI |
| `make route-image` | the picture of the routed database |
| `flow/scripts/probe_*.tcl`, `congestion_image.tcl` | probes run by hand with OpenROAD, outside make, `make signoff` and CI: a window of a global-routed database routed again (`probe_window.tcl`, `probe_route.tcl`; run route-11 with the scripts of 7fe45db, route-12 with those of e2a2e08), a cut of a routed database and the router's passes on it (`probe_cut_routed.tcl`, `probe_steps.tcl`; eco-4 with the scripts of 16655b7), and the congestion picture (`congestion_image.tcl`; route-1 at d1dd3a7) |
| `make scan-shift test-scan-shift` | shifts a pattern through every chain of a netlist written from the database (`SCAN_SHIFT_ODB`), and shows the check failing on a cut chain |
| `make check-floorplan check-kit` | the floorplan and scan targets on the placed database, the SLVT share among them, and the absence of the withdrawn `fakeram7_256x256` from the kit, the flow settings, the RTL and models, and every netlist, DEF and LEF built, the hand-off views included; `make test-check-floorplan` shows the floorplan check failing on a broken copy and on one with every third cell on SLVT |
| `make check-final test-check-final` | the same targets on the final database that sign-off judges (`VIEWS_ODB`), placement's 70% utilisation bar aside, and the SLVT copy failing there |
| `make views views-check test-views-check` | the hand-off views of the mend round's final database (`VIEWS_ODB`) in `build/views/`, their read-back against the GDS, the block's port timing and the RTL top, and the read-back failing on damaged copies |
| `make signoff` | the flow to GDS with the eco stage and its mend round, the views, their read-back, the kit check, the floorplan check on the placed and on the final database, the scan shift and reset checks, and `signoff run`; every step runs, and the target fails if any step fails or sign-off's verdict is not PASS. It has not been run whole from a clean checkout |
| `make clock-offset` | how far `aclk` may stand from `clk` at the pins, at SS and FF, from the final database and a sign-off run's SPEF (`CLOCK_OFFSET_SIGNOFF`, its out folder) |
| `make x-after-reset` | Icarus four-state run: no control output unknown after reset |
| `make model` | the Murphi models of the messages and the pipeline, outside CI |
| `signoff run signoff/kochab_pwc.toml` | the whole sign-off; about 100 minutes on 10 threads for the routed block |

`make` rebuilds every result from committed files into `build/`, which is not committed. The flow
uses 8 threads, and detailed routing 14.

## State of the work

- The RTL, the testbench and the reference model are complete, and every bench run passes on the RTL
  and on mend-4's routed netlist. Mutants pass their bars (28 of 30 over all modules, control draw 20 of
  20, run mutants2); the two survivors and why they stay are in `runs/function.rst`.
- The Murphi models (`make model`) check the message protocol and the pipeline at small sizes; what
  they leave out is listed in their document.
- The flow: synthesis, a floorplan fixed at the freeze outline, scan swap and stitching, placement, a
  clock tree with setup and hold repair after it and chains restitched by clock leaf, global routing with
  its repair, detailed routing pass by pass on workers of 14 gcells, the eco stage on the routed
  database, which repairs setup, hold and slew, adds port buffers, and routes the changed nets again,
  and the mend round on its result (`flow/`). The run records in `runs/` give each stage's causes,
  fixes and figures.
- What mend-4's sign-off misses, all in the functional mode's tree and paths (the shift mode repeats
  the slew items), and the causes that probes found (`runs/eco-4.rst`, `runs/route-14.rst`,
  `runs/mend-4.rst`):
  - `rsp_ready` into the response clock gates, which the tree clocks about 170 ps before their
    registers (design review, row 10), beyond what a repair of cells can win, and lane 0's data
    macros' address inputs;
  - the byte-enable port registers' skew, whose leaves take their clock through a repair buffer 87 um
    north of them (probe of route-12); 0.6 ps more than route-14's at SS, from delay at the top of the tree,
    whose nets there the round rerouted with the other clock nets that run on M2 and M3;
  - clock slew on 12 register clock pins of gated leaves, worst lane 1's `slot[3].data[89]` at 83.6 ps,
    whose leaf's parent the round made a BUFx12f; these were not traced further;
  - slew on one net, `net28053`, whose 18 sinks span 72 um behind a BUFx16f: its wire, not its driver,
    sets the slew, and the round only makes drivers stronger.
- Against eco-4, the layout before route-14: clock slew, the slew pins' count at each corner and setup
  are better in mend-4; the worst slew pin (0.334 ns at FF against 0.332 ns) and the cell count
  (141,563 against 138,658) are not. The cells come from the tree stage's hold buffers on the write-data
  pins of the 256x128 macros, whose clocks the tree delays and whose other inputs need that delay for
  setup (`runs/mend-4.rst`); the round takes out 3,590 hold buffers that no path needs.
- Against route-14: setup's worst slack and sum, clock slew, the slew pins and the cell count are
  better in mend-4; port skew is 0.6 ps worse at SS (0.5 ps at TT and FF), 260 endpoints miss setup
  against 215, hold's worst slack is +1.3 ps against +2.6 ps, and `aclk` may now lag `clk` at the
  pins by 6.7 ps at SS against 25.1 ps (`make clock-offset`, integration notes).
- The mend round's timer gives a clock repeater's output net no wire until the final extraction, so
  the registers behind a repeater read their clock early by that wire in the hold repair: in mend-4
  `rsp_entry[7].data[113]` of lane 1, 14.9 ps of wire behind `mend_clkbuf_7`, read -0.5 ps of hold in
  the flow's own final timing at the fast corner, and sign-off's FF run met it by 1.3 ps, the block's
  worst hold slack.
- The shift mode leaves `scan_enable` free, so it times capture as well as shift. The reset
  synchronisers are bypassed there, so `rst_n` and `aresetn` reach the registers directly, which sign-off's
  crossings check takes as a listed crossing of scheme other: taken on its reason and not verified by
  the check.
- The flow builds `scan_enable`'s tree by location before the clock tree (from 1b0231f), in place of
  the chain of 46 buffers that placement's design-rule repair built and that missed the shift mode's
  setup by 58.5 ps in route-13. From route-14 the shift mode's setup and hold are met. Its tree stage
  inserted 18,995 hold buffers against route-13's 13,263; none is on a scan-enable pin, and the
  difference lies on the write-data pins of the 256x128 macros, whose clocks arrive 14 to 21 ps later
  than in route-13 (`runs/mend-4.rst`).
- CI (`bash .ci/run`) runs the function checks beside the flow to detailed placement. A clean clone of
  39c8e6d passed in 18 min 51 s with an empty HOME, beside route-13's global routing on 8 threads (run
  ci-2): the function checks took 229 s and the flow with its checks 1,130 s. A clean clone of 4bdf294
  passed in 17 min 12 s (function checks 208 s, flow 1,032 s). A clean clone of 54674a4 passed in 14 min
  3 s on an idle machine (function checks 213 s, flow 843 s), and one of 6d89805, with the mend round's
  repeater check added, in 19 min 57 s (function checks 247 s, flow 1,196 s). A clean clone of 469c194,
  whose checks of the mend round were later returned to 2901da0's, passed in 29 min 4 s niced beside
  the rebuild's detailed routing (function checks 284 s, flow 1,743 s).
- `make signoff` has not been run whole from a clean checkout. Its steps have, one by one: the flow to
  GDS from an empty build in 4 h 2 min at e9e8e93 (run route-13); the flow of 1b0231f from the tree
  stage (22 min) and from global routing at d369cbe in 3 h 8 min (global routing with its repair 1 h 18
  min, detailed routing 60 min, the eco stage 41 min and its report 8 min) (run route-14); the mend
  round of 2901da0 on route-14's eco database in 58 min, then sign-off 1 h 9 min, the views,
  check-final, scan-shift and their failing cases beside it (run mend-4).
- The lock gives 100,000 cells as the block's planned count, against the statement of work's 50,000;
  mend-4's final database has 141,563 besides taps, fill and decaps.

## RTL freeze

The RTL is frozen at commit c3812a9, whose synthesis gives 107,602 cells and whose floorplan at 52%
starting utilisation gives a die of 351.9 x 178.0 um (run freeze-1, `runs/rtl-freeze.rst`). Later RTL
changes need a reason from a report, a review or a failing test. CI runs coverage from the freeze on
(100% of lines and 99.8% of branches at c3812a9).
Since the freeze, each lane registers its uncorrectable flag at the end of E (a8cd173, reason: run
place-8). D-pin enables on the response data (3a16599) were reverted after run place-9. The tag pipe's
`t_entry_raw` and `row` and the hazard table's `host` are registers per entry (1c9e080, reason: the
RTL check of run route-4, which could not pair the flops of arrays that synthesis had merged).
