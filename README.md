# Lumut-FH

Lumut-FH is the message parser and order-book builder slice of an equities feed-handler chip, one slice per 100GbE
market-data port. It takes MoldUDP64 packets from the MAC on a 128-bit AXI4-Stream input, checks their sequence,
splits them into TotalView-ITCH messages, and keeps a table of live orders in 20 SRAM banks of two-way sets. Every
change to the table leaves as a 192-bit event on a valid/ready link to the price-level neighbor. Configuration,
counters and the 4,096-instrument subscription table sit behind a 32-bit AHB-Lite slave. The block is hardened flat
in ASAP7 at a core clock of 1.171875 GHz, with 22 SRAM macros (20 order-table banks and two subscription macros).

<img src="runs/signoff/lumut_fh_routed.png" alt="Routed slice, 20 banks" width="360">

The picture is the routed block of the release 1.1 build (`runs/signoff/release_1_1.rst`), drawn by the script of
`make routed-picture` from its final database. The standard cells are coloured by unit in 3 um tiles, and
the lines are the routed wires of bits 0 and 128 of the return bus (bank outputs through the return tree to the
match register) and of the write bus (write register and channel copies to the bank inputs). The front end and the
message queue sit against the west pins beside the subscription macros, each channel holds the select gates,
reductions and write copies of its banks, the spine holds the lookup and update logic, and the event queue lines
the east edge.

**Release 1.1 is commit 965a2cf, signed off.** `make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"` on a clean
clone of that commit, with an empty `build/` and the locked limits compared, ended in
`SIGNOFF PASS lumut_fh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and every one
of the project's own checks of `make signoff` passed, review case R13 included (`runs/signoff/release_1_1.rst`).
The build took 236 minutes on 12 threads. `signoff run --release` on the same build, with the figures it
recorded, then gave `SIGNOFF PASS lumut_fh: 29 passed`, the record check among them. `signoff/pending` is empty. The specification's own aim for the clock
tree's insertion (350 ps mean, 50 ps spread) stays missed. The sign-off command sets no limit on it, and
`make signoff-clock-tree`, a check of `make signoff` added after the release, fails on that build. Release 1.0
(commit f60d81f, `runs/signoff/release_run.rst`) ended in SIGNOFF FAIL. Release 1.2 is not yet released: its first
build passed the sign-off command and missed the clock tree's aim (section Status).

## Targets and results

Every figure is from the release 1.1 build (`runs/signoff/release_1_1.rst`: a clean clone of 965a2cf), recorded in
`runs/signoff.csv`, unless a row says otherwise. Its sign-off run gave SIGNOFF PASS, 28 checks passed.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, every mode and corner | 853.333 ps, no negative slack | setup +7.66 ps SS, +102.8 ps TT, +142.7 ps FF (func), +93.5 ps SS (shift); hold +12.2 ps SS, +15.2 ps TT, +7.22 ps FF (func and shift) | signoff `slack` |
| Port budgets | as in the specification | met (45 of 45 slack items) | signoff `slack` |
| Lookup latency to the farthest bank | at most 7 cycles | 5 cycles at bank 0 (the farthest from the die centre) in RTL and on the final netlist; 6 for the insert of a replace | signoff `bench` and `gatesim` (`runs/signoff/exit_evidence.txt`) |
| Sustained 100 Gb/s feed of minimum-length A, E, D | no backpressure, events match the model | 102.03 Gb/s, 0 backpressure cycles; the workload run passes on the synthesized and final netlists from four start states | signoff `bench`, `gatesim` |
| Every bench run on RTL and netlists | BENCH PASS | 16 of 16 on RTL, 24 of 24 on the synthesized and final netlists | signoff `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7% (one more proved equivalent by the command), 95% (survivors 31 and 109 listed, both proved equivalent by `make formal-survivors`) | signoff `mutants` |
| RTL coverage | 90% of lines and branches | 97.89% of lines, 96.87% of branches, no exclusion | signoff `coverage` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `structure`, `crossings` |
| Final netlist against the RTL | pass | pass: 228 of 228 outputs, 10,012 of 10,015 register next states proved, 3 compare points on 20,000 random cycles | signoff `rtl` |
| Scan chains | 15 core and 1 fabric chain, every flop | 16 chains (655 or 656 flops in each core chain, 132 in the fabric chain), flushed clean on the final netlist | `make signoff-scan` |
| Cells | at most 1.5 x 100,000 | 45,235 after synthesis (42,716 without buffers and ties), 58,248 placed | signoff `size` |
| Outline | die at most 143,505 um2 | 393.120 x 365.040 um, 143,505 um2 | signoff `goals` |
| SLVT share | at most 32% of cells | 11.1% | `make signoff-final` |
| Clock tree, core_clk | mean insertion at most 350 ps, spread at most 50 ps over the balanced leaves (SS) | missed: 443.0 ps, 61.5 ps on the routed extraction (443.5 ps and 124.7 ps over every register, the delayed leaves included) | `make signoff-clock-tree` (`runs/route/clock_insertion.rst`) |
| Port-register skew | 5% of the period, 42.7 ps | 27.0 ps at SS, 14.9 ps at TT, 15.6 ps at FF | signoff `clocks` |
| Clock-pin slew | 60 ps | 53.7 ps at TT | signoff `clocks` |
| Slew and capacitance | 320 ps, Liberty | met: 297.6 ps at SS at the most, 15.8 fF | signoff `electrical` |
| Hold buffers | fewer than 3,500 (specification, section Hold) | 3,284 (2,362 after the tree, 908 in the ECO, 14 in its last round) | stage logs, `make signoff-final` |
| Static IR drop | at most 3% per rail | 2.53% VDD, 1.62% VSS | signoff `ir` |
| Power on the workload | reported | 159.2 mW at SS | signoff `power` |
| Reserved M7 tracks | every third track empty | no signal wire on M7 at all | `make signoff-reserved` |
| Paths from input ports to clock-gate enables | none | none (708 enable pins) | `make signoff-gate-enables` |
| Review case R13 | no negative slack with the top level's wires | met: setup +6.13 ps at SS, hold +7.12 ps at FF with the wires | `make signoff-coupling` |
| Routed wire length | reported | 1,185,796 um; M5 336,436 um, M6 159,393 um, M7 0 um | signoff `routing`, `runs/signoff/margins.txt` |
| DRC, LVS, routing rules | clean, no class beyond a stock block's | no judged DRC marker from 258 rules, no routing rule violation, no open or short, no shape missing from the GDS | signoff `drc`, `lvs`, `routing` |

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
control output may be unknown after reset, proves with yosys that every variable index of the RTL stays inside its
array, runs `signoff run signoff/lumut_fh.toml --only
lock,design,bench,coverage,mutants`, runs the flow through global placement, runs `signoff run --early` on the placed
database, holds that database to the floorplan, scan, supply and macro targets, and flushes a pattern through every
scan chain of the placed netlist. The project's own checks also run once on a damaged input, on which they must fail.
It takes about 10 minutes on 8 threads.

The sign-off command is

    make signoff NUM_CORES=12

It runs the flow to GDS, builds the hand-off views and checks them, runs `signoff run signoff/lumut_fh.toml` on every
check group in both modes, and the project's own checks of the routed block: the four-state reset check, a
scan flush of the final netlist, SLVT share and utilization, outline, pins and their order, reserved M7 tracks,
no input port reaching a clock-gate enable, the clock tree's insertion against the specification's aim, review case
R13 (the top level's buses on the reserved tracks), the exit evidence and the integration margins.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

After the flow, the checks run side by side within `NUM_CORES` threads. The sign-off run takes the `-j` of
`SIGNOFF_ARGS`, or else all but four threads (`SIGNOFF_JOBS`), the hand-off views take three, and the coupling case and
the small checks one each. The exit evidence waits for the sign-off run, the reserved-track check and the hand-off
views, and the margins wait for the sign-off run and the SLVT check, since they read their results. Every check
runs whether or not another failed, writes its output to its own log in `build/signoff/checks/`, and is reported
with its wall time and the last lines of its log. The command then lists each flow stage's time from the stage
logs, the number of checks passed and failed, and, last, the sign-off verdict. With
`SIGNOFF_SCHEDULE=--dry-run`, `make signoff-checks` shows each check's commands instead, and with
`SIGNOFF_SCHEDULE="--replay LOG --speed 100"` it replays the wall times and results of an earlier run's log.

Other targets:

| Command | Result |
|---|---|
| `make place` | the flow through detailed placement, in `build/flow/results/asap7/lumut_fh/banks20/` |
| `make cts`, `make global_route`, `make detail_route`, `make eco`, `make final` | the later stages, each on the one before, to GDS |
| `make handoff` | the hand-off views in `build/handoff/views/`, with their checks |
| `make reserved-coupling` | review case R13 on the final database, report in `build/handoff/coupling/report.txt` |
| `make return-path` | the worst path from a bank macro of the routed block at SS |
| `make gate-enable-paths` | every path from an input port to a clock-gate enable of the routed block at SS; fails on any. `GATE_ENABLE_DESIGN=1_synth.odb` or `4_cts.odb` checks that stage |
| `make bank-stages BANK_STAGES_SOURCE=final` or `=grt` | each bank's clock arrival and worst return, write and request slack at SS, on the final database or the global route |
| `make hold-endpoints` | the hold buffers of the routed block counted by the endpoint that each one serves |
| `make cell-classes` | the routed block's placed cells, hold cells, clock-network cells by the script that made them, and the scan-enable net's buffers |
| `make signoff-clock-tree` | the clock insertion of the routed block by clock, corner and leaf group, report in `build/signoff/clock_tree/report.txt`; fails when the aim at SS is missed |
| `make port-arrivals` | the clock arrivals of the port registers of the routed block by leaf, at SS and FF |
| `make grt-trial GRT_TRIAL_RESISTANCE_AWARE=0` or `=1` | a global route of the clock-tree database without or with resistance-aware layer assignment, timed on its parasitics |
| `make regrid-whatif REGRID_ODB=...` | a copy of the routed database with the grid of `flow/pdn.tcl` drawn again, for a drop analysis only |
| `make routed-picture`, `make placement-picture` | redraw the layout pictures |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models, each within five minutes |
| `make formal-survivor30`, `make formal-survivor109`, `make formal-survivors` | prove survivor 30 of the mutant draw equivalent under the reset rule (and show it differs without the rule, about five minutes), survivor 109 equivalent at the ingress outputs (and two variants of it not, seconds), or both |

`build/` is the only place that anything is written. Each flow stage is redone when the content of its inputs changes.
The clock-tree stage stops with FLW-0052, naming the pin, if any step leaves a clock pin on no net or on an undriven
net, and `make cts` then runs the sign-off command's early checks on `4_cts.odb` (log in
`build/signoff/early_cts.log`) and stops the flow there if they fail. The ECO stage (`flow/eco.tcl`) runs after
detailed routing: it repairs slew, capacitance, setup and hold on parasitics extracted from the routed wires (in a
session of their own, `flow/extract.tcl`), with Steiner estimates for the nets that the repair makes or changes, puts
delay cells in front of hold endpoints that the repair leaves, legalizes only what changed, takes the wires off only
the nets whose pins changed or moved and routes those globally and in detail over the other nets' wires. Its log gives
the estimate before its route beside the extraction after it. A last round (`flow/eco_mend.tcl`) then puts a delay
cell in front of each hold endpoint left under 5 ps at FF and repairs slew on the ECO's own routed wires, and routes
what it changed. Before its repair it pads the early leaves of port registers and delays the clock of registers that
capture failing setup paths, on the routed arrivals (`flow/clock_leaves.tcl`). Its hold repair also sees the
shift-mode bound on `core_rst_n`. The global routes use resistance-aware layer assignment (`ENABLE_RESISTANCE_AWARE`)
and keep signals on M2 to M6. The global-route stage repairs only slew, capacitance and wires longer than 120 um, on
its own parasitics, before the first detailed route. After global placement the placement stage moves each bank's
select gates next to its read pins (`flow/select_gates.tcl`) and adds the spare cells (`flow/spare_cells.tcl`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `sim/` | simulation models of the two SRAM macros, which write the whole word |
| `tb/` | the self-checking testbench, written from the interface specification |
| `formal/` | the survivor 30 and 109 proofs: miters, mutant writers, clock-gate model and SBY scripts |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | bench cases generated by `model/generate_cases.py`, and damaged-input tests of the project's checks |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS configuration, the floorplan, pin, grid, scan, clock-tree, ECO and hand-off scripts |
| `scripts/` | the four-state check, the index check, the scan flush, the clock insertion check, the check schedule and stage times, the exit evidence and the margins report |
| `pins/` | the pin order |
| `signoff/` | the sign-off configuration, the specification's limits and the open items (`pending`) |
| `doc/` | the specification, the interface specification, the design review and integration notes |
| `runs/` | run records, report excerpts and the layout pictures |

## Status

Release 1.1 is commit 965a2cf, with the verdict SIGNOFF PASS from `make signoff` on a clean clone of that commit with
the locked limits compared (`runs/signoff/release_1_1.rst`). Release 1.0 is commit f60d81f, which ended in SIGNOFF
FAIL (`runs/signoff/release_run.rst`). Release 1.1 stays the signed-off release.

Commits after 965a2cf work towards release 1.2, which keeps the function and the targets and recovers power and area
in the clock tree and the hold cells. They add `make signoff-clock-tree`, which measures the clock insertion on the
routed block and fails where the specification's aim is missed, and `make cell-classes`; and they change the
clock-tree stage: the core clock's taps get trees of their own and the tree builder no longer runs, the fabric
clock's tree is built from its pin, the ingress registers move to earlier leaves, `scan_en` gets a planned tree, and
the scan chains are ordered by clock arrival after the tree (`runs/route/tree_stage_1_2.rst`). The first release 1.2
build, `make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"` on a clean clone of 1cb8262 with the lock compared,
ended in `SIGNOFF PASS lumut_fh: 28 passed` with 11 of the 12 own checks passing: setup +11.1 ps at SS, hold +10.0
ps at FF, 2,665 hold cells, 56,300 placed cells, 157.6 mW with 10.4 mW in the clock network, the fabric clock's
spread 40.5 ps; `make signoff-clock-tree` failed on the core clock's balanced leaves, 411.7 ps mean and 68.6 ps
spread at SS (`runs/signoff/release_1_2_build_1.rst`). That build is not released. The ECO stage since balances the
core clock's taps on the routed wires (`flow/tap_balance.tcl`): on that build's own first route the step brought the
balanced leaves to 378.3 ps and 46.8 ps, with 2,604 hold cells and 157.2 mW, and setup then fell to +6.87 ps at SS,
since the ECO's repairs had counted the port budgets from the mean before the balance; the ECO now reads its
constraints again after the balance and repairs setup with an 8 ps margin. Run so on the same first route, the ECO
and the final stage gave 378.3 ps and 46.8 ps, setup +14.98 ps at SS, hold +10.6 ps at FF, 2,605 hold cells, 56,174
placed cells and 157.2 mW with 10.0 mW in the clock network, and the sign-off command's slack, clocks, electrical
and power checks passed on it (`runs/route/tap_balance.rst`). Release 1.2 needs a build from a clean clone with
these changes.

Closed:

- The specification, the interface specification and the design review, with the Murphi models of the order
  messages and of the update pipeline.
- The RTL at 20 banks, frozen at 0e3791c and changed since for reasons from reports and failing tests (the event
  queue as a ring, 1af26fe and 1e9d66f; the ingress register on the free clock, f89f9fb; the return tree along the
  floorplan and the write copies, 2332978; the copies' registered channel decode, afd8557), with the reference
  model, the generated cases and the testbench.
- The flow from a clean checkout to GDS, the ECO stage with its last round on its own routed wires, the hand-off
  views and `make signoff`, which runs the sign-off command and the project's own checks, goes on after a failing
  check and ends with the verdict.
- Every check of the sign-off command in the release 1.1 build: slack at every mode and corner (setup +7.66 ps at
  SS, hold +7.22 ps at FF), electrical, clocks, rtl, the 24 gate-level runs, equiv, structure, crossings, routing,
  drc, lvs, ir, power, mutants, coverage, bench and the lock.
- The project's own checks in the same build: review case R13 (setup +6.13 ps, hold +7.12 ps with the top level's
  wires), no input port reaching a clock-gate enable (review case R15), no signal on M7, the scan flush of the final
  netlist, the floorplan, SLVT share, the four-state reset check, and the hand-off views with their checks.
- Hold after the ECO's route (review case R33): the ECO's hold estimate is optimistic by 9 to 19 ps against its
  routed result, and its last round mends the endpoints left under 9 ps at FF on its extracted wires
  (`runs/route/eco_mend.rst`); release 1.1 used 5 ps, and in its build the round put 14 delay cells and mended two slews.

Open:

- The clock tree: the specification's aim of 350 ps mean insertion and 50 ps spread at SS is no limit of the
  sign-off command, and `make signoff-clock-tree` fails where it is missed. Release 1.1 read 443.0 ps and 61.5 ps on
  its routed extraction, the fabric clock's spread 53.6 ps (`runs/route/clock_insertion.rst`). The first release 1.2
  build read 411.7 ps and 68.6 ps, the fabric clock 40.5 ps (`runs/signoff/release_1_2_build_1.rst`). The spread
  came from taps balanced on placement estimates that the route beat by 21 to 43 ps, more on the longer trunks; a
  clock wire estimate fitted to the route still left 21.7 ps between the taps, and the balance on the routed wires
  in the ECO reached 46.8 ps with 378.3 ps mean on that build's first route (`runs/route/tap_balance.rst`), not yet
  in a clean-clone build. The mean stays over the aim: the trunk from the south pin to the outer columns takes about
  230 ps at SS routed, and INVx13 pairs, BUFx24 branches, 150 um hops, the tree builder's options and clock layers
  on M5 and M6 were tried on it (`runs/route/core_tap_trees.rst`).
- The ECO's hold estimate is corrected after its route rather than at its cause, the Steiner estimates of the nets
  that its repair makes (specification, section ECO). The last round's route of 35 nets took 27 minutes on 12
  threads.
- The tree builder dropped a clock-gate clone from a tap's macro net on one placement and stopped in its sink
  clustering on another (review cases R29 and R31). Since release 1.1 the flow builds both clock trees itself and
  the tree builder no longer runs; the tree stage still checks every clock pin after each step and runs the sign-off
  command's early checks on its database (`runs/route/clock_pins.rst`).
- The first detailed route's tail: its last violations lie where the clock trunk's west column, stacked clock pads
  and the return tree's channel 0 crowd M3 (`runs/route/route_tail.rst`). Padding the pads was tried on a cut copy
  and not adopted. The first route took 62.5 minutes in the release build.
- The scan-enable net: both modes hold `scan_en` constant, so its transitions are timed in neither. In release 1.1 a
  change reaches the scan flops' SE pins up to 2,525 ps after a core clock edge at SS, behind a chain of about 30
  repeaters, measured with `scripts/scan_enable_arrivals.tcl`; the integration notes give the test program's rule.
  The flow after release 1.1 builds a planned tree in place of the chain (run record "Scan-enable tree from the
  pin"); on the final database of the first release 1.2 build it holds 498 BUFx12f and reaches the flops' SE pins
  between 309.3 and 535.3 ps at SS on the hand-off SPEF. The rule stays until a release carries the tree.
- Survivors of the mutant draw. Survivor 30 (a lost reset of the ingress's header-truncation pulse), which the
  release build's draw numbers 31, is proved equivalent under the reset rule by `make formal-survivor30`, and the
  sign-off command still lists it because its own proof does not decide it. The ingress change of f89f9fb moved the draw, which now also leaves survivor 109
  (`!discard` held at 1 in the ingress's body-beat term), proved equivalent at the ingress outputs by `make
  formal-survivor109`. Neither proof is part of `make test`.
- The ingress-to-neighbor reset: the event link carries no sign of a core reset, so the neighbor must be reset with
  the core (interface specification, section Resets).
