# Lumut-FH

Lumut-FH is the message parser and order-book builder slice of an equities feed-handler chip, one slice per 100GbE
market-data port. It takes MoldUDP64 packets from the MAC on a 128-bit AXI4-Stream input, checks their sequence,
splits them into TotalView-ITCH messages, and keeps a table of live orders in 20 SRAM banks of two-way sets. Every
change to the table leaves as a 192-bit event on a valid/ready link to the price-level neighbor. Configuration,
counters and the 4,096-instrument subscription table sit behind a 32-bit AHB-Lite slave. The block is hardened flat
in ASAP7 at a core clock of 1.171875 GHz, with 22 SRAM macros (20 order-table banks and two subscription macros).

<img src="runs/signoff/lumut_fh_routed.png" alt="Routed slice, 20 banks" width="360">

The picture is the routed block of build B in `runs/signoff/closing_run.rst`, drawn from its GDS (M2 to M7 and the
macro outlines): the front end against the west pins, the subscription column, bank columns with their channels,
the spine with the update unit, and the event queue in the east.

**The design is not signed off.** The closing `signoff run` (build B of `runs/signoff/closing_run.rst`, commit
50f8e02) ended in SIGNOFF FAIL with 20 checks passed. The misses, each in `signoff/pending`:

- setup -332.4 ps at SS and hold -16.3 ps at FF in func mode; hold and removal on `core_rst_n` in shift mode;
- 201 pins over the slew limit and one over the capacitance limit;
- port-register skew 75.7 ps (limit 42.7 ps) and clock-pin slew 79.3 ps at TT (limit 60 ps);
- static IR drop 4.71% on VDD and 4.51% on VSS (limit 3%);
- routing, DRC and LVS markers after the ECO stage's route, which the route without that stage did not have.

The project's own hand-off model check and review case R13 also fail (see Status). No release has been made.

## Targets and results

| Target | Specification | Result | Run and commit |
|---|---|---|---|
| Core clock, every mode and corner | 853.333 ps, no negative slack | setup -332.4 ps SS, -101.0 ps FF; hold -15.2 ps SS, -16.3 ps FF (func) | signoff `slack`, build B, 50f8e02 |
| Lookup latency to the farthest bank | at most 7 cycles | 5 cycles at bank 0 (the farthest from the die centre) in RTL and on the final netlist; 6 for the insert of a replace | signoff `bench` and `gatesim`, build B, 50f8e02 (`runs/signoff/exit_evidence.txt`) |
| Sustained 100 Gb/s feed of minimum-length A, E, D | no backpressure, events match the model | 102.03 Gb/s, 0 backpressure cycles, 5,901 of 5,901 events on the final netlist from four start states | signoff `gatesim`, build B, 50f8e02 |
| Every bench run on RTL and netlists | BENCH PASS | 16 of 16 on RTL, 24 of 24 on the synthesized and final netlists | signoff `bench`, `gatesim`, build B, 50f8e02 |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7%, 100% (survivor 30 listed) | signoff `mutants`, build B, 50f8e02 |
| RTL coverage | 90% of lines and branches | 97.9% of lines, 96.8% of branches, no exclusion | signoff `coverage`, build B, 50f8e02 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, build B, 50f8e02 |
| Scan chains | 15 core and 1 fabric chain, every flop | 16 chains (617 flops in each core chain), flushed clean on the final netlist | `make signoff-scan`, build B, 50f8e02 |
| Cells | at most 1.5 x 100,000 | 37,010 after synthesis, 51,049 placed | signoff `size`, `placement`, build B, 50f8e02 |
| Outline | die at most 143,505 um2 | 393.120 x 365.040 um, 143,505 um2 | signoff `goals`, build B, 50f8e02 |
| SLVT share | at most 32% of cells | 7.8% | `make signoff-final`, build B, 50f8e02 |
| Clock tree, core_clk | mean insertion at most 350 ps, spread at most 50 ps (SS) | 524.8 ps, 102.1 ps after repair (flow estimate); 506.5 ps mean in sign-off | `runs/signoff/closing_run.rst`, build B, 50f8e02 |
| Port-register skew | 5% of the period, 42.7 ps | 75.7 ps at SS | signoff `clocks`, build B, 50f8e02 |
| Hold buffers | fewer than 3,000 | 2,650 | ECO stage log, build B, 50f8e02 |
| Static IR drop | at most 3% per rail | 4.71% VDD, 4.51% VSS | signoff `ir`, build B, 50f8e02 |
| Power on the workload | reported | 156.9 mW at SS, 136.7 mW of it the macros' stated loads | signoff `power`, build B, 50f8e02 |
| Reserved M7 tracks | every third track empty | no routed shape and no abstract shape on any of the 2,048 | `make signoff-reserved`, hand-off LEF check, build B, 50f8e02 |
| Routed wire length | reported | 1,611,003 um; M6 394,406 um, M7 16,229 um | signoff `routing` figures, build B, 50f8e02 |
| DRC, LVS, routing rules | clean, no class beyond a stock block's | 34,261 DRC markers (V1.M2.EN.2, M2/M3 corner spacing), 11 shapes missing from the GDS, 47,259 routing markers | signoff, build B, 50f8e02 |

## Tools

The project needs the machine's EDA tools where they are installed:

- `signoff`, the sign-off command, which judges the design. Only its verdict SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, and KLayout with its Python module.
- Yosys with `read_slang`, Verilator 5, Icarus Verilog, and Python 3.11 with its standard library.
- `rumur` for `make model` only (the Murphi models, not run in CI).

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It checks that the generated bench cases are current, runs a four-state Icarus simulation of the RTL in which no
control output may be unknown after reset, runs `signoff run signoff/lumut_fh.toml --only
lock,design,bench,coverage,mutants`, runs the flow through global placement, runs `signoff run --early` on the placed
database, holds that database to the floorplan, scan, supply and macro targets, and flushes a pattern through every
scan chain of the placed netlist. The project's own checks also run once on a damaged input, on which they must fail.
It takes about 10 minutes on 8 threads.

The sign-off command is

    make signoff NUM_CORES=12

It runs the flow to GDS, builds the hand-off views and checks them, runs `signoff run signoff/lumut_fh.toml` on every
check group in both modes, and then the project's own checks of the routed block: the four-state reset check, a
scan flush of the final netlist, SLVT share and utilization, outline, pins and their order, reserved M7 tracks,
no input port reaching a clock-gate enable, review case R13 (the top level's buses on the reserved tracks), the exit
evidence and the integration margins. It
ends with the number of checks passed and failed. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets:

| Command | Result |
|---|---|
| `make place` | the flow through detailed placement, in `build/flow/results/asap7/lumut_fh/banks20/` |
| `make cts`, `make global_route`, `make detail_route`, `make eco`, `make final` | the later stages, each on the one before, to GDS |
| `make handoff` | the hand-off views in `build/handoff/views/`, with their checks |
| `make reserved-coupling` | review case R13 on the final database, report in `build/handoff/coupling/report.txt` |
| `make return-path` | the worst path from a bank macro of the routed block at SS |
| `make gate-enable-paths` | every path from an input port to a clock-gate enable at SS; fails on any |
| `make routed-picture`, `make placement-picture` | redraw the layout pictures |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models, each within five minutes |

`build/` is the only place that anything is written. Each flow stage is redone when the content of its inputs
changes. The ECO stage (`flow/eco.tcl`) runs after detailed routing: it repairs slew, capacitance, setup and hold on
parasitics extracted from the routed wires (in a session of their own, `flow/extract.tcl`), with Steiner estimates
for the nets that the repair makes or changes, legalizes only what changed and routes the block again from its
guides. Its hold repair also sees the shift-mode bound on `core_rst_n`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `sim/` | simulation models of the two SRAM macros, which write the whole word |
| `tb/` | the self-checking testbench, written from the interface specification |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | bench cases generated by `model/generate_cases.py`, and damaged-input tests of the project's checks |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS configuration, the floorplan, pin, grid, scan, clock-tree, ECO and hand-off scripts |
| `scripts/` | the four-state check, the scan flush, the exit evidence and the margins report |
| `pins/` | the pin order |
| `signoff/` | the sign-off configuration, the specification's limits and the open items (`pending`) |
| `doc/` | the specification, the interface specification, the design review and integration notes |
| `runs/` | run records, report excerpts and the layout pictures |

## Status

Closed:

- The specification, the interface specification and the design review, with the Murphi models of the order
  messages and of the update pipeline.
- The RTL at 20 banks, frozen at 0e3791c and changed since for reasons from reports and failing tests (the event
  queue as a ring, 1af26fe and 1e9d66f), with the reference model, the generated cases and the testbench.
- The flow from a clean checkout to GDS, the ECO stage, the hand-off views and `make signoff`, which runs the
  sign-off command and the project's own checks and goes on after a failing check.
- The sign-off configuration's crossing, structure and power entries, with which crossings, structure, equiv,
  rtl, gatesim and power pass on the routed block.

Open:

- Timing, slew and the routing, DRC and LVS markers: the ECO stage (`flow/eco.tcl`) sized its new buffers with no
  wire (EST-0027), which took setup at SS from -156.7 ps before it to -332.4 ps after it, and its full route is the
  first suspect for the markers that the route without it did not have (`runs/signoff/closing_run.rst`).
- The clock tree: 524.8 ps mean insertion and 102.1 ps spread at SS against 350 and 50 ps, and the event queue's
  gated entries arrive up to 76 ps after the mean, which breaks the port-register skew limit.
- Static IR drop, 4.7% per rail against 3%: the grid was not changed in this pass.
- The hand-off timing models give `evt_valid` and `s_axis_tready` a clock-to-output up to 37.6 ps shorter than the
  netlist's; the other views and checks pass.
- Review case R13: the reserved-track wires cost 6.3 ps of setup at SS on the worst path; the check fails because
  the block already misses timing (`runs/signoff/r13_coupling.txt`).
- Build B is a copy of the clean checkout's build with its ECO stage and later run again, not a single `make
  signoff` from a clean checkout of one commit, so no release has been made.
- One mutant survives (survivor 30, a lost reset of the ingress's header-truncation pulse); by reasoning it is
  equivalent, since the reset lasts at least two cycles outside test mode, but no proof was made.
- The ingress-to-neighbor reset: the event link carries no sign of a core reset, so the neighbor must be reset with
  the core (interface specification, section Resets).
