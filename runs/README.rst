Runs
====

Each row is a run that decided something. Slack is at the slow corner in functional mode. Rows before the clock
tree use ideal clocks, so hold is not yet repaired or judged there. Area is the placed standard-cell area, macros left out.

::

  =======================  ==========================  ========  =======  ===================  ========  =====  ==========
  Run                      Stage reached               WNS (ps)  TNS      Hold                 Overflow  DRC    Area (um2)
  =======================  ==========================  ========  =======  ===================  ========  =====  ==========
  placement/placement      detailed placement, 16       +26.2     0        -13.4 ps, not fixed  0 (GR)    n/a    5,258
                           banks, no scan
  placement/placement      detailed placement, 16       -0.3      -0.3     -14.4 ps, not fixed  n/a       n/a    n/a
  (scan run)               banks, scan
  placement/banks20        detailed placement, 20       +15.3     0        not judged           n/a       n/a    6,925
                           banks, scan
  route/cts_route          clock tree and global        -61.3     -336.8   -21.1 SS, -37.9 FF   0 (GR)    n/a    8,630
                           route, 20 banks
  route/clock_tree         clock tree (cloned gates,    -104.5    -16,994  +10.2 SS, +9.2 FF,   0 (GR)    n/a    n/a
                           padded leaves) and global                      2,283 buffers
                           route
  route/clock_tree         detailed route, fill, GDS    not       n/a      not judged           0         0      n/a
                                                        judged                                           (DRT)
  signoff/first_run        sign-off of the route        -260.3    -28,540  -54.0 SS, -46.3 FF   0         0      7,734
                           above (b8c0080)                                                                (drc)
  signoff/closing_run      clean checkout to GDS, ECO   -332.4    -6,442   -15.2 SS, -16.3 FF   0         34,261 7,703
  (build B)                stage, sign-off (50f8e02)                                                      markers
  signoff/release_run      clean checkout of f60d81f    -220.6    -6,533   +12.6 SS, -9.8 FF    0         0      7,809
  (release 1.0)            to GDS, ECO stage, sign-off
  route/repair_reroute     release build's first        -178.4    -12,273  -8.7 SS, -16.9 FF    0         n/a    n/a
  (trial 1)                route, ECO of 4188ed8        (flow)    (flow)   (flow)               (DRT)
  signoff/closing_run2     clock tree on from 4188ed8,  -160.2    -7,426   +4.5 SS, -2.5 FF     0         0      7,915
                           ECO of 8f84df9, sign-off
  signoff/closing_run3     floorplan on from c120a87,   -70.7     -687     +20.9 SS, +2.4 FF    0         0      7,711
                           sign-off
  placement/spare_cells    clock tree, spare cells of   -56.8     -2,004   +11.6 SS, -0.2 FF    n/a       n/a    7,774
                           2ff8e7b
  route/return_tree        clock tree, return tree and  -91.6     -2,894   +6.0 SS, -19.5 FF,   n/a       n/a    n/a
  (trial B)                select gates, no write                         1,681 buffers
                           copies
  route/return_tree        global route, return tree,   -32.8     -1,254   +5.5 SS, -23.6 FF,   0 (GR)    n/a    n/a
  (trial A)                write copies, 2332978                          2,285 buffers
  signoff/closing_run4     clean clone of 4ad4f10,      -24.9     -153     -2.2 FF (sign-off),  0         n/a    n/a
                           global route on from                           3,128 buffers
                           a6a70b0, --only timing
  route/stitch_leaf_slew   clock tree and global        -39.2     -678     -8.9 SS, -19.6 FF,   0 (GR)    n/a    n/a
                           route on from the third                        2,830 buffers
                           closing build, stitch order
  route/enable_leaves      clock tree and global        -15.6     -297     +11.4 SS, -12.4 FF,  0 (GR)    n/a    n/a
                           route on from the routed                       2,498 buffers
                           trial, SE and fabric leaves
  signoff/release_1_1      clean clone of 965a2cf to    +7.66     0        +12.2 SS, +7.22 FF,  0         0      8,766
  (release 1.1)            GDS, ECO and its last                          3,284 buffers
                           round, SIGNOFF PASS
  route/ingress_hold       clock tree and global        -18.3     -72      +4.5 SS, -9.0 FF,    0 (GR)    n/a    n/a
                           route on from the release                      2,244 buffers
                           1.1 placement, ingress
                           leaves (12e5f72)
  route/scan_enable_tree   clock tree and global        -17.59    -109.09  +2.6 SS, -6.5 FF,    0 (GR)    n/a    n/a
                           route on the release 1.1                       2,363 buffers
                           placement, scan-enable tree
  route/scan_order         clock tree and global        -19.6     -84      +2.8 SS, -10.2 FF,   0 (GR)    n/a    n/a
                           route on the release 1.1                       1,792 buffers
                           placement, scan order by
                           clock arrival
  route/fabric_clock       clock tree and global        -17.89    -83      +3.2 SS, -6.1 FF,    0 (GR)    n/a    n/a
                           route on the release 1.1                       2,344 buffers
                           placement, fabric tree
  route/core_tap_trees     clock tree and global        -27.12    -174     +12.4 SS, -6.8 FF,   0 (GR)    n/a    n/a
                           route on the release 1.1                       2,136 buffers
                           placement, tap trees and
                           fabric tree (50d635a)
  route/tap_trees_trial    make signoff of 50d635a on   +8.78     0        +21.3 SS, +6.44 FF,  0         0      8,643
                           the release 1.1 placement,                     3,012 buffers
                           SIGNOFF PASS
  route/tree_stage_1_2     clock tree and global        -21.62    -208     +5.6 SS, -9.8 FF,    0 (GR)    n/a    n/a
                           route on the release 1.1                       1,613 buffers
                           placement, every release
                           1.2 change (8a9de36)
  signoff/release_1_2_     clean clone of 1cb8262 to    +11.1     0        +21.7 SS, +10.0 FF,  0         0      8,570
  build_1                  GDS, ECO, sign-off: SIGNOFF                    2,665 buffers
                           PASS, not released
  route/tap_balance        ECO with the tap balance     +6.87     0        +23.8 SS, +10.6 FF,  0         n/a    n/a
                           and final stage on the                         2,604 buffers
                           first route of 1cb8262
  route/tap_balance        the same with the            +14.98    0        +23.6 SS, +10.6 FF,  0         n/a    n/a
  (second run)             constraints read again                         2,605 buffers
                           (670ad99)
  signoff/release_1_2      clean clone of 7405a80 to    +14.98    0        +23.6 SS, +10.59 FF, 0         0      8,550
  (release 1.2)            GDS, ECO with the tap                          2,605 buffers
                           balance, SIGNOFF PASS
  signoff/release_1_3      clean clone of 437a2a9 to    +10.41    0        +20.9 SS, +9.80 FF,  0         0      8,583
  (release 1.3)            GDS, ECO with the tap                          2,434 buffers
                           balance, SIGNOFF PASS
  route/tap_balance_       clone of cb30f9a on the      -1.06     -1.06    +19.2 SS, +6.0 FF,   0         0      n/a
  lower_mean               release 1.3 first route:                       2,407 buffers
                           ECO, sign-off: SIGNOFF FAIL
                           (slack), reverted
  route/tap_trees_         clone of 9f37d6e on the      +13.67    0        +9.22 FF,            0         0      n/a
  shallower                release 1.3 placement:                          2,764 buffers                 (route)
                           tree stage to the last
                           round, stopped, reverted
  =======================  ==========================  ========  =======  ===================  ========  =====  ==========

Records:

- ``synthesis/bank_count.rst``: the cell counts at 12, 16 and 20 banks, and the choice of 20.
- ``placement/placement.rst``: the floorplan, pin, grid and reserved-track scripts at 16 banks, the global route,
  and the decisions on place density and regions.
- ``placement/banks20.rst``: the placed design at the chosen bank count, with its worst paths.
- ``route/cts_route.rst``: the clock tree, the repair after it and the global route at 20 banks.
- ``function/bench_and_mutants.rst``: the bench, coverage and mutant figures, and the cases added for survivors.
- ``floorplan/power_grid.rst``: the M5 straps on their tracks and the local stacks to M8 in place of M6 straps.
- ``route/clock_tree.rst``: the clock tree from cloned gates and padded leaves, and the global route that followed.
- ``rtl_freeze.rst``: the commit, cell count, bank count and die of the RTL freeze.
- ``signoff/first_run.rst``: the first sign-off run on the routed block, its causes, and the trial of the ECO stage.
- ``placement/east_region.rst``: the event queue fenced into the east strip, and where it lies.
- ``route/eco_stage.rst``: the ECO stage's missing patches and lost setup traced to their causes, the shift-mode reset
  bound, the widened M8 and M9 straps, and a trial of an earlier SRAM clock.
- ``signoff/gate_enable_paths.rst``: the paths from input ports to clock-gate enables.
- ``signoff/release_run.rst``: release 1.0, one ``make signoff`` from a clean checkout of f60d81f, stage by stage,
  its sign-off verdict and the project's own checks; ``signoff/margins.txt``, ``signoff/exit_evidence.txt`` and
  ``signoff/r13_coupling.txt`` are now written by that run.
- ``route/repair_reroute.rst``: repair on global-route parasitics, the ECO's fresh global route, the hold mend and
  the stray clock register, with the ECO trials on the release build's first route.
- ``route/port_skew.rst``: where the event queue's port-register skew comes from (``make port-arrivals``).
- ``floorplan/power_grid_m5.rst``: 0.12 um M5 straps and a west-edge VDD strap, with the drop on the release build's
  placement and routes (``make regrid-whatif``).
- ``signoff/closing_run2.rst``: the closing build of 25 December, stage by stage, and its sign-off verdict.
- ``signoff/closing_run.rst``: the closing builds from a clean checkout, stage by stage, the ECO stage's effect, the
  sign-off verdict and the project's own checks.
- ``route/resistance_aware.rst``: resistance-aware layer assignment in the global routes (``make grt-trial``), and the
  global-route stage without repair.
- ``route/eco_clock.rst``: the ECO's clock edits on the routed arrivals: early port leaves padded, late leaf buffers
  hung on an earlier tap, useful skew at capture registers.
- ``signoff/closing_run3.rst``: the second closing build of 25 December, from the floorplan on at c120a87, stage by
  stage, its sign-off verdict and the project's own checks.
- ``placement/spare_cells.rst``: spare gate and flop clusters added after global placement, their count and area,
  the scan check's rule for them, and their effect on placement and the clock tree.
- ``route/return_tree.rst``: the return tree built along the floorplan, the write-data copies, the select gates at
  the read pins and the signals kept off M7, judged on two trial builds at the clock tree and the global route
  (``make bank-stages``).
- ``signoff/closing_run4.rst``: the third closing build of 25 December, with the rebuilt return tree, stage by
  stage, and the timing and electrical checks of the sign-off command on its final database.
- ``route/stitch_leaf_slew.rst``: the long scan stitch and the synchronizer's clock pin that sign-off of the third
  closing build flagged, mended at the clock tree and the global route, and why the event queue spreads along the
  east edge, with a trial of a tighter fence.
- ``route/clock_trunk.rst``: the core clock's trunk and taps built by script, with the tree builder below the taps,
  judged at the clock tree and the global route on the third closing build's placement.
- ``route/copy_clock.rst``: the write copies' clock leaves delayed against their macros, and the hold buffers that
  this saves at the clock-tree stage.
- ``route/eco_incremental.rst``: the ECO's incremental route of only its changed nets, tried over a first route
  stopped after two iterations.
- ``signoff/handoff_model.rst``: the slow timing model's load matching, before and after.
- ``signoff/check_schedule.rst``: the checks after the flow side by side within ``NUM_CORES``, and the stage times.
- ``route/routed_trial.rst``: the routed trial of 26 December with the rebuilt reductions, the clock trunk, the copy
  delay, the stitch mends and a complete first route, to the ECO.
- ``signoff/rtl_copies.rst``: why the rtl check listed the write copies on the routed trial's final netlist, and the
  copy gates' channel decode registered under its own name.
- ``route/clock_pins.rst``: the clock-gate clone that the tree builder left on no net, the clock-pin check after each
  step of the tree stage and the early sign-off checks after it.
- ``route/enable_leaves.rst``: buffer trees under the clock gates' scan-enable nets and cluster buffers under the
  fabric clock's leaves, built in the tree stage and judged at the global route.
- ``route/reserved_coupling_eco.rst``: the ECO's setup repair with the reserved-track wires of R13, on the routed
  trial's first route, to R13's verdict.
- ``route/route_tail.rst``: where the first detailed route's last violations lie, why, and padding of the clock pad
  buffers tried on a cut copy of the block (``flow/region_route.tcl``).
- ``route/routed_trial2.rst``: the second routed trial of 26 December, from a clean clone to the sign-off verdict,
  with the clock-pin fixes, the scan-enable and fabric clock leaves and the ECO with the reserved-track wires.
- ``route/eco_mend.rst``: why hold fell after the ECO's route, and the last ECO round on the routed wires, run on
  the second routed trial's database.
- ``signoff/release_1_1.rst``: release 1.1, one ``make signoff`` from a clean clone of 965a2cf, stage by stage, the
  sign-off command's own lines (SIGNOFF PASS) and the project's own checks; ``signoff.csv``,
  ``signoff/margins.txt``, ``signoff/exit_evidence.txt`` and ``signoff/lumut_fh_routed.png`` are now from that
  build.
- ``route/ingress_hold.rst``: why the ingress D pins took 466 hold cells after the tree (no clock reconvergence
  credit on input paths, late west-edge leaves), and the ingress registers moved to earlier leaves of their own in
  the tree stage, run to the global route.
- ``route/scan_enable_tree.rst``: one planned scan-enable tree from the pin to every SE pin in place of placement's
  repair chain, judged at the tree stage and the global route on the release 1.1 placement.
- ``route/scan_order.rst``: the scan chains ordered from later clock leaves to earlier ones after the tree, on a
  hold model of the shift path measured on the first stitch, against the unchanged flow on the release 1.1
  placement.
- ``route/clock_insertion.rst``: the clock insertion check of ``make signoff`` by clock, corner and leaf group, and
  its first run on the release 1.1 build's final database.
- ``route/fabric_clock.rst``: why the fabric clock spread by 72.8 ps, and its tree built whole from the pin.
- ``route/core_tap_trees.rst``: where the core clock's insertion goes, the trials on the trunk and below the taps,
  and the taps cut by registers with trees of their own.
- ``route/tree_stage_1_2.rst``: every change after release 1.1 together, at the tree stage and the global route on
  the release 1.1 placement.
- ``signoff/release_1_2_build_1.rst``: the first release 1.2 build from a clean clone, signed off by the command and
  not released, with its routed picture ``signoff/release_1_2_build_1_routed.png``.
- ``route/tap_balance.rst``: where the tree stage's tap estimate and the route part, a clock wire estimate fitted to
  the route, and the ECO's tap balance on the routed wires, alone and in a whole ECO on the first release 1.2 build.
- ``signoff/release_1_2.rst``: the release 1.2 build from a clean clone of 7405a80, signed off, with its routed
  picture ``signoff/release_1_2_routed.png``; review case R13 failed there on its script's reading of the
  constraints before the wires, and passed on the same database with the script corrected.
- ``signoff/release_1_3.rst``: the release 1.3 build from a clean clone of 437a2a9, with the bridge mended under a
  core reset, signed off, with its routed picture ``signoff/release_1_3_routed.png``; ``signoff.csv``,
  ``signoff/margins.txt`` and ``signoff/exit_evidence.txt`` are now from that build.
- ``route/tap_balance_lower_mean.rst``: why release 1.3's core clock stood at 407.6 ps, and a build of the tap
  balance at the lowest mean within a 45 ps window, which failed on spread, setup and review case R13.
- ``route/tap_trees_shallower.rst``: tap trees one level shallower at the tree stage and the balance at the lowest
  mean within 45 ps with each chain's top buffer kept (9f37d6e, reverted), through the ECO: the core clock's mean
  under release 1.2's, the hold cells and the fabric clock's spread worse.
- ``route/tap_trees_trial.rst``: the tap trees and the fabric tree routed, through the ECO to the sign-off verdict,
  and the spread that the taps' balance on the placement estimate left.
- ``function/bridge_core_reset.rst``: the bridge's response under a core reset, its cause and fix, and the
  ``resets`` cases that fail on release 1.2's RTL and pass on main.
