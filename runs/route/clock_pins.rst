Clock pins left undriven by the tree builder
============================================

In the routed trial of 26 December (run record "Routed trial of 26 December") the CLK pin of the clock-gate clone
``u_parser.u_msg_queue.g_entry[4].u_entry_gate.u_icg_leaf_20`` was on no net in ``4_1_cts.odb``, so queue registers
``entries[974]`` and ``[975]`` had no clock. The sign-off run found it about four hours after the clock-tree stage,
in six checks at once: structure, crossings, equiv (clocks), constrained, rtl and 12 of 24 gate-level runs.

Cause
-----

The clock-tree stage was replayed on the trial's placement (``3_place.odb``, same content) in a work folder of its
own with ``make cts NUM_CORES=4``, with a check of every clock pin after each step that moves clock pins. Every pin
was driven after the gate cloning, the ``ahb_hclk`` trunk and the ``core_clk`` trunk, and the first check after the
tree builder stopped the stage::

  Clock pins: every clock pin driven after the core_clk trunk
  Clock pins: undriven after the tree builder: u_parser.u_msg_queue.g_entry\[4\].u_entry_gate.u_icg_leaf_20/CLK (no net)
  [ERROR FLW-0052] 1 clock pins are undriven after the tree builder, first u_parser.u_msg_queue.g_entry\[4\].u_entry_gate.u_icg_leaf_20/CLK (no net).

So the tree builder itself (``clock_tree_synthesis``) drops the pin. A probe of the same steps showed the clone on
``clock_root_core_clk_tap11`` before the tree builder ran. The builder splits that tap into a net of 50 clock-gate
sinks, which it clusters as macros, and a register net of 14. Its own summary of the gate net counts one sink fewer
than it was given::

  [INFO CTS-0011]  Clock net "clock_root_core_clk_tap11" for macros has 50 sinks.
  [INFO CTS-0098] Clock net "clock_root_core_clk_tap11"
  [INFO CTS-0099]  Sinks 49

None of the project's scripts was at fault. The late-leaf chains and their removal, the far-register leaves, the copy
pads and the trunk taps all left every pin driven.

Fix
---

``flow/clock_trunk.tcl`` notes the clock of every pin that the tree builder is given. At the start of
``flow/post_cts.tcl`` a noted pin that is on no net is hung on the nearest net driven by a buffer of its own clock's
tree, and the padding rounds that follow balance it like any other leaf. ``flow/clock_pins.tcl`` lists every clock
pin (a CLK or clk pin, or an input of a cell that drives a clock net) that is on no net or on a net without a driver.
The stage stops with FLW-0052, naming the pin, after the gate cloning, each trunk, the tree builder, each padding
round, the late leaves and their removal, the SRAM branches, the far registers, the copy pads and the timing repair.
The ECO stage runs the same check before it writes ``5_route.odb``. The SRAM clock pins, which the stage takes off the
tree on purpose, are left out until they are hung on it again.

``make cts`` then runs ``signoff run --early`` on ``4_cts.odb`` (its own folder, ``build/signoff/early_cts``) and
stops the flow when its verdict is not SIGNOFF PARTIAL. A stamp of the stage's result, the sign-off configuration and
the constraints keeps it from running twice on the same inputs.

Checks seen failing
-------------------

On the trial's ``4_1_cts.odb`` the check names the pin, in 2.1 s::

  Clock pins: undriven after the trial's tree stage: u_parser.u_msg_queue.g_entry\[4\].u_entry_gate.u_icg_leaf_20/CLK (no net)
  [ERROR FLW-0052] 1 clock pins are undriven after the trial's tree stage, first u_parser.u_msg_queue.g_entry\[4\].u_entry_gate.u_icg_leaf_20/CLK (no net).

On the trial's ``4_cts.odb`` the early checks fail in 89 s (``signoff run signoff/lumut_fh.toml -j 3 --early``)::

  FAIL  constrained  14 of 19 items passed, 88 s
          fail clock/func: 2 register clock pins have no clock: u_parser.u_msg_queue.entries[974]$_DFF_P_/CLK, u_parser.u_msg_queue.entries[975]$_DFF_P_/CLK
  SIGNOFF FAIL lumut_fh (not signed off): 4 passed; failed: constrained; ...

Replay with the fix
-------------------

The same replay with the fix ran the stage to its end in 1,275 s on 4 threads, and the early checks passed::

  Clock tree: u_parser.u_msg_queue.g_entry\[4\].u_entry_gate.u_icg_leaf_20/CLK was left on no net by the tree builder and hangs on clknet_leaf_2_clock_root_core_clk_tap11, 2.8 um away
  Clock tree: 1 sinks dropped by the tree builder hung on its leaves
  Clock pins: every clock pin driven after the tree builder
  After tree: core_clk slow insertion mean  469.3 ps, earliest  395.7, latest  528.0, spread 132.3, 9838 registers
  Repair: 2513 hold buffers added, 2577 cells in all
  Clock pins: every clock pin driven after timing repair
  PASS  constrained  19 of 19 items passed, 56 s
  SIGNOFF PARTIAL lumut_fh (not signed off): 4 passed; not applicable: lock; ...

.. list-table::
   :header-rows: 1

   * - Clock-tree stage on the trial's placement
     - Routed trial
     - With the fix
   * - Registers with a core_clk arrival after the tree
     - 9,836
     - 9,838
   * - Early checks on ``4_cts.odb``, constrained
     - 14 of 19 items
     - 19 of 19 items
   * - Hold buffers after the tree
     - 2,509
     - 2,513

Not checked here: the replay did not go on to the global route, and the routed result of the fix is in the next
routed trial. The tree builder's loss was not reduced to a small case, and whether the builder drops sinks on other
placements is not known. The check and the mend cover any such pin.
