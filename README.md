# Kochab-PWC

Kochab-PWC is one write-cache slice of a CXL memory appliance controller. It holds 32 KB of host writes
as 64 sets of 8 ways of 64-byte lines, partitions the ways between up to eight hosts, and sits between
the CXL switch and a pair of DRAM channels. Tags and data are protected by SEC-DED, uncorrectable data
is carried as poison, and a flush walker writes back a departing host's lines while the other hosts
run on. The block is implemented flat on ASAP7 as `kochab_pwc`, with twelve SRAM macros, for 1.1 GHz.

![Placed layout, run place-3](doc/images/place-3.png)

The design is not signed off. The flow ends at detailed placement, and placed setup timing misses the
clock by far (run place-3). What remains is listed in `signoff/pending` and in the run records.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909.09 ps | setup WNS -364.3 ps after placement (FF: +50.6 ps), not met | place-3 |
| Hold at SS and FF | 8 ps uncertainty | -8.8 / -9.3 ps with ideal clocks, before any tree | place-3 |
| Read-hit latency, pin to pin | at most 8 cycles | 6 cycles | bench run test=latency, RTL at 7535771 |
| Read and full-line write hits | 70.4 GB/s | 70.4 GB/s | bench run test=hit, RTL at 7535771 |
| Writes that each evict a modified line | 0.5 requests per cycle | 0.508 | bench run test=evict, RTL at 7535771 |
| Standard cells | about 50,000 | 110,697 at synthesis, 127,878 instances placed | place-3 |
| Outline and starting utilisation | about 2:1, 52% | 342.0 x 170.6 um core, 52.1% | place-1 |
| SLVT share | at most 25% of cells | 5.4% placed | place-3 |
| Pins | about 2,300 south, the rest west | 2,268 south on M5/M7, 145 west on M4/M6 | place-3 |
| Signal layers | M1 to M7, M8 and M9 power | set in the flow; no routing yet | none |
| Static IR drop | 2% per rail | not measured: no routed grid | none |
| Testbench on the routed netlist | latency and throughput | not run: no routed netlist | none |

The measured figures come from the runs recorded in `runs/`. The bench figures are RTL simulation
with the project's own behavioural SRAM models.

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
| `bash .ci/run` | the test command: `make ci`, which is lock, design, bench and mutants, the four-state reset check, the flow through detailed placement, the kit and floorplan checks with their failing inputs, and `signoff run --early` on the placed database |
| `make bench` | the testbench's eleven runs under sign-off |
| `make place place-timing` | synthesis, floorplan, power grid, scan and placement, then placed timing in both modes |
| `make check-floorplan check-kit` | the floorplan and scan targets, and the absence of the withdrawn `fakeram7_256x256` |
| `make x-after-reset` | Icarus four-state run: no control output unknown after reset |
| `make model` | the Murphi models of the messages and the pipeline, outside CI |
| `signoff run signoff/kochab_pwc.toml` | the whole sign-off; most layout checks fail until routing exists |

`make` rebuilds every result from committed files into `build/`, which is not committed. The flow
uses 8 threads.

## State of the work

- The RTL, the testbench and the reference model are complete, and every bench run passes on the RTL.
  Mutants: 25 of 30 caught over all modules against a bar of 85%, listed as open.
- The Murphi models (`make model`) check the message protocol and the pipeline at small sizes; what they
  leave out is in Kochab-PWC models.
- Placed timing at the slow corner is the main miss. The analysis and the next steps are in
  `runs/place-2.rst` and `runs/place-3.rst`.
- Not yet run: clock tree, routing, extraction, power, IR drop, DRC, LVS, gate-level simulation,
  equivalence, the scan shift simulation and the whole sign-off. RTL freeze has not been declared.
