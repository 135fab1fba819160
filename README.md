# Lumut-FH

Lumut-FH is the message parser and order-book builder slice of an equities feed-handler chip, one slice per 100GbE
market-data port. It takes MoldUDP64 packets from the MAC on a 128-bit AXI4-Stream input, checks their sequence,
splits them into TotalView-ITCH messages, and keeps a table of live orders in 20 SRAM banks of two-way sets. Every
change to the table leaves as a 192-bit event on a valid/ready link to the price-level neighbor. Configuration,
counters and the 4,096-instrument subscription table sit behind a 32-bit AHB-Lite slave. The block is hardened flat
in ASAP7 at a core clock of 1.171875 GHz, with 22 SRAM macros (20 order-table banks and two subscription macros).

<img src="runs/signoff/release_1_3_routed.png" alt="Routed slice, 20 banks" width="360">

The picture is the routed block of the release 1.3 build (`runs/signoff/release_1_3.rst`), drawn by the script of
`make routed-picture` from its final database. The standard cells are coloured by unit in 3 um tiles, and
the lines are the routed wires of bits 0 and 128 of the return bus (bank outputs through the return tree to the
match register) and of the write bus (write register and channel copies to the bank inputs). The front end and the
message queue sit against the west pins beside the subscription macros, each channel holds the select gates,
reductions and write copies of its banks, the spine holds the lookup and update logic, and the event queue lines
the east edge. The pictures of releases 1.2 and 1.1 are `runs/signoff/release_1_2_routed.png` and
`runs/signoff/lumut_fh_routed.png`.

**Release 1.3 is commit 437a2a9, signed off.** `make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"` on a clean
clone of that commit, with an empty `build/` and the three locked items compared, ended in `SIGNOFF PASS lumut_fh: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`
(`runs/signoff/release_1_3.rst`). The build took 356 minutes on 12 threads of a machine about 1.4 times slower
than release 1.2's. Eleven of the project's twelve own checks passed; `make signoff-clock-tree` failed on the core
clock's mean insertion, 407.6 ps at SS against the aim of 350 ps (spread 37.0 ps, aim 50 ps met). Release 1.3 mends a fault of release 1.2's bridge under a core reset (commit 4322412): a
core reset that came while the acknowledge of a refused transfer was crossing back cleared the error level under
the AHB slave, so that a transfer to an unmapped word could end OKAY, and the core's second answer to the same
request could change the level while the slave sampled it (interface specification, sections Registers and
Resets). A core reset now keeps a raised acknowledge, with the read data and error beside it, until the request
falls. The testbench's `resets` run puts a core reset at every core cycle of such crossings; it fails on release
1.2's RTL, and in this build it passed on the RTL and on the synthesized and final netlists (`runs/function/bridge_core_reset.rst`). The build also carries the ECO stage whose last round reads the port budgets on its own
extracted wires (commit 2214df0) and review case R13's corrected script (64dc7aa). Against release 1.2: setup +10.41 ps at SS and hold +9.80 ps
at FF (+14.98 ps and +10.59 ps), 2,434 hold cells (2,605), 56,038 placed cells (56,174), 157.6 mW on the workload
(157.2 mW), and a core clock mean of 407.6 ps (378.3 ps). `signoff run --release` was not run on this build.
At 437a2a9 `signoff/pending` held one row, the missing layout that this build supplies; it now holds one row, the clock check's miss on the core clock's mean.

**Release 1.2 is commit 7405a80, signed off.** `make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"` on a clean
clone of that commit, with an empty `build/` and the three locked items compared, ended in `SIGNOFF PASS lumut_fh:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` (`runs/signoff/release_1_2.rst`). The
build took 212 minutes on 12 threads. `signoff run --release` on the same build, with the figures it recorded, then
gave `SIGNOFF PASS lumut_fh: 29 passed`, the record check among them. Ten of the project's twelve own checks passed.
`make signoff-clock-tree` failed on the core clock's mean insertion, 378.3 ps at SS against the specification's aim
of 350 ps (its spread, 46.8 ps, meets the aim of 50 ps). Review case R13 (`make signoff-coupling`) failed on a fault
of its own script, which picked the port budgets' reference register before reading the wires and so read hold at FF
as -3.20 ps without the top level's wires where the sign-off command read +10.59 ps; with the script corrected
(commit 64dc7aa) and run again on the same database, the case passed with setup +7.57 ps at SS and hold +8.05 ps at
FF with the wires. Against release 1.1 the release recovers 679 hold cells (2,605 against 3,284), 2,074 placed cells
(56,174 against 58,248) and 2.0 mW (157.2 mW against 159.2 mW, 10.0 mW in the clock network against 12.0 mW), with
setup +14.98 ps at SS and hold +10.59 ps at FF against +7.66 ps and +7.22 ps. Two of its targets are missed, the
core clock's mean insertion and the hold cells (at most 2,000); section *Release 1.2 targets* gives each with its
attempts, its best figure and what limits it. At 7405a80 `signoff/pending` was empty. Release 1.2 carries the bridge fault that release 1.3 mends.

**Release 1.1 is commit 965a2cf, signed off.** `make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"` on a clean
clone of that commit ended in `SIGNOFF PASS lumut_fh: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`, with every one of the project's own checks of its day passing, review case R13 included
(`runs/signoff/release_1_1.rst`); `signoff run --release` then gave `SIGNOFF PASS lumut_fh: 29 passed`. The clock
insertion check, added after it, fails on that build (443.0 ps mean, 61.5 ps spread at SS). Release 1.0 (commit
f60d81f, `runs/signoff/release_run.rst`) ended in SIGNOFF FAIL.

## Targets and results

Every figure is from the release build that a column names, unless a row says otherwise: release 1.2's
(`runs/signoff/release_1_2.rst`, a clean clone of 7405a80) and release 1.3's (`runs/signoff/release_1_3.rst`, a
clean clone of 437a2a9, whose figures `runs/signoff.csv` and `runs/signoff/margins.txt` now hold). The sign-off run
of each gave SIGNOFF PASS, 28 checks passed. Release 1.1's figures are in its record, `runs/signoff/release_1_1.rst`.

| Target | Specification | Release 1.2 (7405a80) | Release 1.3 (437a2a9) | Source |
|---|---|---|---|---|
| Core clock, every mode and corner | 853.333 ps, no negative slack | setup +14.98 ps SS, +108.3 ps TT, +152.3 ps FF (func), +78.4 ps SS (shift); hold +23.6 ps SS, +18.7 ps TT, +10.59 ps FF (func and shift) | setup +10.41 ps SS, +105.3 ps TT, +150.3 ps FF (func), +119.4 ps SS (shift); hold +20.9 ps SS, +17.6 ps TT, +9.80 ps FF (func and shift) | signoff `slack` |
| Port budgets | as in the specification | met (45 of 45 slack items) | met (45 of 45 slack items) | signoff `slack` |
| Lookup latency to the farthest bank | at most 7 cycles | 5 cycles at bank 0 in RTL and on the final netlist; 6 for the insert of a replace | 5 cycles at bank 0 in RTL and on the final netlist; 6 for the insert of a replace | signoff `bench` and `gatesim` (`runs/signoff/exit_evidence.txt`) |
| Sustained 100 Gb/s feed of minimum-length A, E, D | no backpressure, events match the model | 102.03 Gb/s, 0 backpressure cycles, on both netlists from four start states | 102.03 Gb/s, 0 backpressure cycles, on both netlists from four start states | signoff `bench`, `gatesim` |
| Every bench run on RTL and netlists | BENCH PASS | 16 of 16 on RTL, 24 of 24 on the netlists | 16 of 16 on RTL, 24 of 24 on the netlists, the `resets` run's core-reset crossings among them | signoff `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7%, 95% (the same survivors 31 and 109) | 96.7%, 95% (the same survivors 31 and 109) | signoff `mutants` |
| RTL coverage | 90% of lines and branches | 97.89% of lines, 96.87% of branches, no exclusion | 97.89% of lines, 96.88% of branches, no exclusion | signoff `coverage` |
| Equivalence, structure, crossings | pass | pass | pass | signoff `equiv`, `structure`, `crossings` |
| Final netlist against the RTL | pass | pass: 228 of 228 outputs, 10,009 of 10,012 register next states proved, 3 compare points on 20,000 random cycles | pass: 228 of 228 outputs, 10,012 of 10,015 register next states proved, 3 compare points on 20,000 random cycles | signoff `rtl` |
| Scan chains | 15 core and 1 fabric chain, every flop | 16 chains (655 or 656 flops, 132 in the fabric chain), flushed clean on the final netlist | 16 chains (655 or 656 flops, 132 in the fabric chain), flushed clean on the final netlist | `make signoff-scan` |
| Cells | at most 1.5 x 100,000 | 45,235 after synthesis (42,716 without buffers and ties), 56,174 placed | 45,287 after synthesis (42,742 without buffers and ties), 56,038 placed | signoff `size` |
| Outline | die at most 143,505 um2 | 393.120 x 365.040 um, 143,505 um2 | 393.120 x 365.040 um, 143,505 um2 | signoff `goals` |
| SLVT share | at most 32% of cells | 11.3% | 11.2% | `make signoff-final` |
| Clock tree, core_clk | mean insertion at most 350 ps, spread at most 50 ps over the balanced leaves (SS) | mean missed, spread met: 378.3 ps, 46.8 ps (380.1 ps and 109.8 ps over every register) | mean missed, spread met: 407.6 ps, 37.0 ps (409.6 ps and 123.3 ps over every register) | `make signoff-clock-tree` (`runs/route/clock_insertion.rst`) |
| Port-register skew | 5% of the period, 42.7 ps | 26.7 ps at SS, 17.1 ps at TT, 16.2 ps at FF | 28.0 ps at SS, 17.2 ps at TT, 11.6 ps at FF | signoff `clocks` |
| Clock-pin slew | 60 ps | 54.0 ps at TT | 56.1 ps at TT | signoff `clocks` |
| Slew and capacitance | 320 ps, Liberty | met: 282.6 ps at SS at the most, 15.0 fF | met: 283.8 ps at SS at the most, 15.1 fF | signoff `electrical` |
| Hold buffers | fewer than 3,500 (specification, section Hold) | 2,605 (1,613 after the tree, 895 in the ECO, 97 in its last round) | 2,434 (1,504 after the tree, 925 in the ECO, 5 in its last round) | stage logs, `make signoff-final` |
| Static IR drop | at most 3% per rail | 2.57% VDD, 1.88% VSS | 2.81% VDD, 2.78% VSS | signoff `ir` |
| Power on the workload | reported | 157.2 mW at SS (10.0 mW in the clock network) | 157.6 mW at SS (10.3 mW in the clock network) | signoff `power` |
| Reserved M7 tracks | every third track empty | no signal wire on M7 at all | no signal wire on M7 at all | `make signoff-reserved` |
| Paths from input ports to clock-gate enables | none | none (708 enable pins) | none (827 enable pins) | `make signoff-gate-enables` |
| Review case R13 | no negative slack with the top level's wires | failed as run at 7405a80, on a fault of the case's script (hold -3.20 ps at FF without the wires, where sign-off read +10.59 ps); with the script of 64dc7aa on the same database, met: setup +7.57 ps at SS, hold +8.05 ps at FF with the wires | met: setup +9.06 ps at SS, hold +9.00 ps at FF with the wires | `make signoff-coupling` |
| Routed wire length | reported | 1,185,097 um; M5 332,881 um, M6 156,879 um, M7 0 um | 1,187,257 um; M5 324,295 um, M6 157,198 um, M7 0 um | signoff `routing`, `runs/signoff/margins.txt` |
| DRC, LVS, routing rules | clean, no class beyond a stock block's | no judged DRC marker from 258 rules, no routing rule violation, no open or short, no shape missing from the GDS | no judged DRC marker from 258 rules, no routing rule violation, no open or short, no shape missing from the GDS | signoff `drc`, `lvs`, `routing` |

## Release 1.2 targets

Release 1.2 keeps the function and the limits above and recovers power and area in the clock tree and the hold
cells. Its targets, each against release 1.1's figure, and the figures of the release 1.2 build
(`runs/signoff/release_1_2.rst`):

| Target of release 1.2 | Release 1.1 | Release 1.2 | Met | Source |
|---|---|---|---|---|
| SIGNOFF PASS with the lock compared, every own check of `make signoff` passing | SIGNOFF PASS, 11 of 11 own checks (the clock check came later) | SIGNOFF PASS, 10 of 12 own checks: `make signoff-clock-tree` failed on the mean, review case R13 on a fault of its script (it passes on the same database with the script of 64dc7aa) | no | `make signoff` |
| Core clock at SS, balanced leaves: mean insertion at most 350 ps | 443.0 ps | 378.3 ps | no | `make signoff-clock-tree` |
| Core clock at SS, balanced leaves: spread at most 50 ps | 61.5 ps | 46.8 ps | yes | `make signoff-clock-tree` |
| Fabric clock spread at SS at most 50 ps | 53.6 ps | 39.9 ps | yes | `make signoff-clock-tree` |
| Hold cells in the final netlist at most 2,000, by class: scan inputs, macro pins, register D pins (of them ingress), other | 3,284: 1,370, 797, 824 (454), 279 (routed trial of 26 December) | 2,605: 817, 751, 805 (449), 232 | no | `make hold-endpoints`, `make cell-classes` |
| Placed cells fewer than 58,248; padding buffers and `scan_en` cells apart | 58,248; 1,530 leaf pads, 102 tap chain buffers; 703 `scan_en` buffers | 56,174; 570 leaf pads, 115 tap chain buffers; 498 `scan_en` buffers (130.7 um2 against 203.3 um2) | yes | `make cell-classes` |
| Power on the workload at SS below 159.2 mW in all and 12.0 mW in the clock network; standard cells' share beside | 159.2, 12.0; 22.9 mW | 157.2, 10.0; 21.0 mW | yes | signoff `power` |
| Worst setup at SS and hold at FF not below +7.66 ps and +7.22 ps | +7.66 ps, +7.22 ps | +14.98 ps, +10.59 ps | yes | signoff `slack` |

The standard cells' share is the total less the macros' 136.2 mW. Release 1.1's hold classes are from its routed
trial of 26 December, the class count having been written after its build; its total equals the build's.

Two targets are missed, and with them the first row's own checks: the clock check fails on the mean, and review
case R13 failed in the build on its script's fault, not the block's (section Status). Each missed target had three
or more attempts at its cause, recorded in the run records named below.

**Core clock mean insertion: 378.3 ps at SS, against 350 ps** (release 1.1: 443.0 ps). What limits it is the trunk
from the clock pin, in the middle of the south edge, to the taps of the west column: routed, it reaches that
column's feed 230 ps after the pin at SS (routed trial of 50d635a, run record "Tap balance on the routed wires"),
and the taps' chain buffers and trees add about 150 ps below it. Every other tap is padded to the latest, so the
mean follows the longest trunk. Attempts:

1. The trunk itself (run record "Core clock tap trees", section Trials): INVx13 pairs in place of every buffer
   (slower, 828 ps at the tap input), BUFx24 branches with hops of 120 or 150 um (344.1 ps against 345.2 ps at the
   latest tap input), the tree builder's clustering, levels and buffer options (at most 2 ps on the mean), and clock
   wires on M5 and M6 only, or with wider wires on M5 and M6 (the trunk alone routed: 14 ps earlier at the latest
   tap, and the detailed router kept the default widths).
2. Trees of the project's own below the taps, cut by registers, in place of the tree builder's: 492.1 ps to 459.1 ps
   at the tree stage, and 411.7 ps routed in the first release 1.2 build (run records "Core clock tap trees" and
   "Release 1.2, first build from a clean clone").
3. The taps balanced again on the routed wires in the ECO stage, by removing whole chain buffers from the late taps:
   411.7 ps to 378.3 ps, and the spread 68.6 ps to 46.8 ps (run record "Tap balance on the routed wires").
4. After release 1.3 (407.6 ps): the balance at the lowest mean whose window spans at most 45 ps, with chain
   buffers that feed SRAM branches free to come out, in a build of cb30f9a on release 1.3's first route: 362.8 ps
   but a spread of 57.4 ps, setup -1.06 ps at SS and review case R13 failed; reverted (run record "Tap balance at a
   lower mean: trial build of cb30f9a").
5. Tap trees one level shallower (the root drives up to 16 top groups) and the balance of attempt 4 with each
   chain's top buffer kept, in a build of 9f37d6e on release 1.3's placement: 374.5 ps and 38.2 ps at SS after the
   ECO, but 306 more hold cells after the tree (2,764 after the last round) and the fabric clock's spread at
   51.6 ps; stopped in the final stage and reverted (run record "Tap trees one level shallower").

Not tried: a clock pin nearer the sinks' centre (x = 205 um in place of 230 um would bring the west and east columns
to about the same distance, 326 and 330 um against 356 um). It moves a pin and needs a new floorplan and pin order.

**Hold cells: 2,605 in the final netlist, against 2,000** (release 1.1: 3,284). What limits it, by class:

- Macro pins, 751 (732 at the order-table banks): the SRAM views ask 50 ps of hold at every input and corner (about
  63 ps at FF with the derates), and the write copies beside each channel reach the macros' data pins over little
  wire (run record "Clock delay of the write copies"). The copies' clock pads (448 registers, 43 ps late at SS)
  answer part of it; the split of the 751 by driver was not read.
- Scan inputs, 817: 265 after the tree, the rest added by the ECO on the routed clock, whose taps the route moved by
  21 to 43 ps against the placement estimate on which the chains were ordered; the tree stage also repairs with a
  10 ps margin where the ECO uses 12 ps, so shift paths between the two get cells in the ECO.
- Register D pins, 805 (449 at the ingress): a path from an input port gets no clock reconvergence credit, so the
  derates of both clock paths count (43 to 45 ps at FF, review case R37), and the ECO's last round, which counted
  the port budgets from a register picked without the wires, put 66 of its 97 delay cells on ingress D pins
  (*After the release* in the run record).
- Other gates, 232.

Attempts:

1. The scan chains ordered by clock arrival after the tree, from later leaves to earlier ones on a hold model of the
   shift path: scan hold cells after the tree 947 to 358 on the release 1.1 placement (run record "Scan order by
   clock arrival"), 1,370 to 817 in the final netlist.
2. The ingress registers hung on earlier leaves of their own: 466 to 347 hold cells on ingress D pins after the tree
   (run record "Ingress hold: the ingress registers clocked ahead of the mean"), 454 to 449 in the final netlist.
3. The skew between leaves that hold repair pays for, at the core clock's taps: tap trees cut by registers (2,362 to
   2,136 hold cells after the tree, run record "Core clock tap trees") and the taps balanced on the routed wires
   (2,665 to 2,605 in the final netlist on the same first route, run record "Tap balance on the routed wires").
4. After the release: the ECO's last round with the port budgets read on its extracted wires, 2,605 to 2,531 on a
   copy of the release 1.2 build's first route (run record "Release 1.2: sign-off from a clean clone", section After
   the release); not in a clean-clone build.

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
cell in front of each hold endpoint left under 9 ps at FF and repairs slew on the ECO's own routed wires, and routes
what it changed. Before its repair the ECO balances the core clock's taps on the routed wires by taking whole chain
buffers out of the late taps (`flow/tap_balance.tcl`), reads its constraints again, pads the early leaves of port
registers and delays the clock of registers that capture failing setup paths, on the routed arrivals
(`flow/clock_leaves.tcl`). Its hold repair also sees the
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

Release 1.3 is commit 437a2a9, with the verdict SIGNOFF PASS from `make signoff` on a clean clone of that commit
with the three locked items compared (`runs/signoff/release_1_3.rst`), and it is the signed-off release. Release 1.2
is commit 7405a80 (`runs/signoff/release_1_2.rst`), release 1.1 commit 965a2cf (`runs/signoff/release_1_1.rst`), release 1.0 commit f60d81f, which ended in SIGNOFF FAIL
(`runs/signoff/release_run.rst`).

Release 1.2 keeps the function and the limits of release 1.1 and recovers power and area in the clock tree and the
hold cells. Against release 1.1 it adds `make signoff-clock-tree`, which measures the clock insertion on the routed
block and fails where the specification's aim is missed, and `make cell-classes`; in the clock-tree stage the core
clock's taps get trees of their own and the tree builder no longer runs, the fabric clock's tree is built from its
pin, the ingress registers move to earlier leaves, `scan_en` gets a planned tree, and the scan chains are ordered by
clock arrival after the tree (`runs/route/tree_stage_1_2.rst`); and the ECO stage balances the core clock's taps on
the routed wires (`runs/route/tap_balance.rst`). A first release 1.2 build, of 1cb8262 without the tap balance,
passed the sign-off command and was not released (`runs/signoff/release_1_2_build_1.rst`). Two of release 1.2's
targets are missed (section *Release 1.2 targets*), and in its build two own checks failed: the clock check, on the
core clock's mean insertion, and review case R13, on a fault of the case's own script (below).

Release 1.3 keeps release 1.2's limits and flow. It mends the bridge under a core reset: 4322412 changes the RTL of
the bridge's core side, so that a core reset keeps a raised acknowledge and the response beside it until the request
falls, and 8a5bd07 adds the `resets` run's cases for it (`runs/function/bridge_core_reset.rst`). It carries 64dc7aa,
which corrects review case R13's script, which read the constraints only before the SPEF (run record "Release 1.2:
sign-off from a clean clone", section Review case R13), and 2214df0, which makes the ECO and its last round read
their constraints after their extraction (same record, section After the release, and review case R41): in the
release 1.3 build the last round mended 5 endpoints. The interface specification now also states the wait states of
a crossing transfer, the order of the skip counts, the bits that the register table does not name, the sequence
arithmetic and the races of configuration writes with the header check. In the release 1.3 build one own check
failed, the clock check, on the core clock's mean insertion (407.6 ps at SS).

Closed:

- The specification, the interface specification and the design review, with the Murphi models of the order
  messages and of the update pipeline.
- The RTL at 20 banks, frozen at 0e3791c and changed since for reasons from reports and failing tests (the event
  queue as a ring, 1af26fe and 1e9d66f; the ingress register on the free clock, f89f9fb; the return tree along the
  floorplan and the write copies, 2332978; the copies' registered channel decode, afd8557; the bridge under a core reset, 4322412), with the reference
  model, the generated cases and the testbench.
- The flow from a clean checkout to GDS, the ECO stage with its last round on its own routed wires, the hand-off
  views and `make signoff`, which runs the sign-off command and the project's own checks, goes on after a failing
  check and ends with the verdict.
- Every check of the sign-off command in the release 1.3 build, as in the builds of releases 1.1 and 1.2: slack at
  every mode and corner (setup +10.41 ps at SS, hold +9.80 ps at FF), electrical, clocks, rtl, the 24 gate-level runs, equiv, structure,
  crossings, routing, drc, lvs, ir, power, mutants, coverage, bench and the lock of three items.
- The project's own checks in the same build, but for the clock check: review case R13, no input port reaching a clock-gate enable
  (review case R15), no signal on M7, the scan flush of the final netlist, the floorplan, SLVT share, the four-state
  reset check, the exit evidence, the margins, and the hand-off views with their checks.
- Hold after the ECO's route (review case R33): the ECO's hold estimate is optimistic by 9 to 19 ps against its
  routed result, and its last round mends the endpoints left under 9 ps at FF on its extracted wires
  (`runs/route/eco_mend.rst`); release 1.1 used 5 ps.
- The scan-enable net's tree: releases 1.2 and 1.3 carry the planned tree (535 BUFx12f in release 1.3) (run record "Scan-enable tree from the pin"), 498
  BUFx12f that reach the flops' SE pins between 315.9 and 543.4 ps at SS on the hand-off SPEF, in place of release
  1.1's chain of about 30 repeaters (up to 2,525 ps).

Open:

- The core clock's mean insertion: the specification's aim of 350 ps at SS is no limit of the sign-off command,
  and `make signoff-clock-tree` fails where it is missed. Release 1.1 read 443.0 ps, release 1.2 378.3 ps and release 1.3
  407.6 ps (spread 61.5 ps, 46.8 ps and 37.0 ps, the aim of 50 ps met since release 1.2). In release 1.3 the tap
  balance took out 17 chain buffers, against 60 in release 1.2, since most taps already stood within one buffer of
  the two taps that have none. The cause is the balance's choice of the narrowest window, which on this placement
  lies at the latest taps; a balance at the lowest mean within a 45 ps window, tried in a build of cb30f9a and
  reverted, read 362.8 ps but a spread of 57.4 ps, setup -1.06 ps at SS and review case R13 failed, since the taps
  whose whole chain came out arrived 16 to 20 ps later than predicted (`runs/route/tap_balance_lower_mean.rst`).
  Tap trees one level shallower with that balance keeping each chain's top buffer (9f37d6e, reverted) read 374.5 ps
  and 38.2 ps at SS after the ECO, but 2,764 hold cells after the last round against release 1.2's 2,605 and the
  fabric clock's spread at 51.6 ps; its build was stopped in the final stage (`runs/route/tap_trees_shallower.rst`). The miss stands in `signoff/pending`. What limits the mean and what was tried is in section *Release 1.2
  targets*; a clock pin nearer the sinks' centre, a hand-off change, was not tried.
- Hold cells: 2,605 in release 1.2 and 2,434 in release 1.3 against the target of 2,000 (section *Release 1.2
  targets*).
- The ECO's hold estimate is corrected after its route rather than at its cause, the Steiner estimates of the nets
  that its repair makes (specification, section ECO). The last round's route of 9 nets took 42 minutes on 12
  threads in the release 1.3 build, since the router's first passes run over the whole block.
- The tree builder dropped a clock-gate clone from a tap's macro net on one placement and stopped in its sink
  clustering on another (review cases R29 and R31). Since release 1.1 the flow builds both clock trees itself and
  the tree builder no longer runs; the tree stage still checks every clock pin after each step and runs the sign-off
  command's early checks on its database (`runs/route/clock_pins.rst`).
- The first detailed route's tail: its last violations lie where the clock trunk's west column, stacked clock pads
  and the return tree's channel 0 crowd M3 (`runs/route/route_tail.rst`). Padding the pads was tried on a cut copy
  and not adopted. The first route took 50.5 minutes in the release 1.2 build and 72.6 minutes in the release 1.3 build, on a
  slower machine.
- The scan-enable net's transitions: both modes hold `scan_en` constant, so its transitions are timed in neither.
  The integration notes give the test program's rule, written for release 1.1's chain; with the trees of releases 1.2 and 1.3 a
  change arrives by 543.4 and 534.2 ps at SS, and a tighter rule has not been written.
- Survivors of the mutant draw. Survivor 30 (a lost reset of the ingress's header-truncation pulse), which the
  release build's draw numbers 31, is proved equivalent under the reset rule by `make formal-survivor30`, and the
  sign-off command still lists it because its own proof does not decide it. The ingress change of f89f9fb moved the draw, which now also leaves survivor 109
  (`!discard` held at 1 in the ingress's body-beat term), proved equivalent at the ingress outputs by `make
  formal-survivor109`. Neither proof is part of `make test`.
- The ingress-to-neighbor reset: the event link carries no sign of a core reset, so the neighbor must be reset with
  the core (interface specification, section Resets).
