Tap balance at a lower mean: trial build of cb30f9a
===================================================

The specification aims the core clock's mean insertion over the balanced leaves at 350 ps at SS (section Clocking
and resets). Release 1.2 read 378.3 ps and release 1.3 407.6 ps (run record "Release 1.3: sign-off from a clean
clone"). This record reads why release 1.3's taps came out later, tries a change of the ECO's tap balance
(``flow/tap_balance.tcl``, commit cb30f9a) in a build, and gives its result. The change failed and is not on main
(reverted after the build); release 1.3 stays the signed-off layout.

Why release 1.3 stood at 407.6 ps
---------------------------------

Probes outside the repository, on release 1.3's build folder at 1 to 4 threads:

- On the final database at SS (6_final.spef), the chains of taps 0 and 12 hold 3 and 1 BUFx12 delay buffers, and
  the buffer nearest each root also drives an SRAM branch (clock_sram_0_0 and clock_sram_21_0). Seven of the 22
  SRAM branches hang on a chain buffer (banks 0, 2, 6, 10, 13, 17 and 21); the others hang below a tap's root.
  The balance kept a chain buffer that fed another load with every buffer above it, so its log shows taps 0 and
  12 with "0 of 0" chain buffers.
- The balance then took the narrowest window of the balanced registers. On the ECO's own extraction of the first
  route (5_4_eco_before.spef), with every chain buffer free to come out, the narrowest window is the same, 37.3 ps
  at a mean of 406.3 ps, with the same 17 buffers out. The pinned chains were therefore not what set the mean: the
  narrowest window lies at the latest taps, and on this placement the west column's taps (0 to 12), which carry 0
  to 4 buffers, stood within one buffer of the late taps once routed, so one buffer out of each late tap was the
  narrowest fit. Release 1.2's first route happened to leave its narrowest window 33 ps lower.
- Over the same rows, the lowest mean whose window spans at most 45 ps is 358.4 ps (window 44.8 ps, 92 buffers
  out), and at most 41.0 ps, 360.2 ps.

The change tried (cb30f9a)
--------------------------

A chain buffer that feeds an SRAM branch may come out, handing all its loads to its input net so that the branch
moves with its tap, and of the targets whose balanced registers span at most 45 ps (the aim of 50 ps less 5 ps)
the one with the lowest mean wins. On release 1.3's first route the balance alone predicted 92 buffers out, the
balanced registers at 333.5 to 378.3 ps and their mean at 358.4 ps; timed after the edit with Steiner estimates on
the changed nets, every register's mean at SS read 359.3 ps.

The build
---------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of cb30f9a, whose ``build/flow`` was
a copy of release 1.3's flow folder: synthesis to the first detailed route printed "inputs unchanged", the tree
stage's early checks ran again (the pending list had changed), and the ECO, its last round, the final stage, the
hand-off views and every check ran anew. 09:56 to about 12:50 UTC on 28 December 2026; the ECO took 4,596 s (1,774
nets routed in 2,727 s), its last round 2,353 s, the checks 2,984 s.

The sign-off command ended ``SIGNOFF FAIL lumut_fh (not signed off): 27 passed; failed: slack``::

  FAIL  slack        44 of 45 items passed, 224 s
        fail setup/func/SS: -0.001063 ns (at least 0), u_parser.u_msg_queue.read_select[5]$_SDFFE_PN0P_/QN to
        u_book.parsed[3]$_DFF_P_/D; 1 of 26175 endpoints miss, by 0.001063 ns in all

and ``make signoff`` "sign-off checks: 9 passed, 3 failed": signoff-run, signoff-coupling (``R13 FAIL: negative
slack with the reserved-track wires in wires_setup (-9.79 ps), wires_setup_clock (-7.04 ps)``) and
signoff-clock-tree (``CLOCK TREE FAIL: core_clk mean 362.8 ps at SS over 350 ps; core_clk spread 57.4 ps at SS over
50 ps``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Build of cb30f9a
   * - Core clock, balanced leaves at SS: mean, spread (ps); aims 350, 50
     - 407.6, 37.0
     - 362.8, 57.4 (334.9 to 392.3)
   * - Core clock over every register at SS (ps)
     - 409.6
     - 364.8
   * - Tap chain buffers taken out by the balance
     - 17
     - 92
   * - Worst setup at SS, hold at FF, sign-off command (ps)
     - +10.41, +9.80
     - -1.06, +6.0
   * - Review case R13 with the wires: setup at SS (ps)
     - +9.06
     - -9.79
   * - Hold cells (stage logs): after the ECO, last round
     - 2,429, 5
     - 2,349, 58

Where the prediction failed
---------------------------

Each tap's balanced registers on the final database at SS (probe outside the repository; these arrivals carry the
SDC's late derate, about 27 ps at this depth, which the balance's figures do not) against the balance's
prediction: the taps that kept at least one chain buffer came out 24 to 37 ps over it, about the derate, and the
four taps whose whole chain came out, 9, 10, 11 (2 buffers each) and 12 (1), came out 43 to 47 ps over it. Their
roots now take the trunk node's branch wire, over 40 um, straight from the node's BUFx24 in place of a BUFx12
beside them: the root of tap 12 took 31.8 ps against about 22 ps for the other roots, and its tree below came out
later still. These four taps set the latest registers and the spread of 57.4 ps, and the parser's registers below
them launch later than the ECO's repair assumed, which fits the setup miss from ``u_msg_queue``.

Replayed on the rows of release 1.3's first route (a calculation, not a build): with the first buffer of every
chain kept, the lowest mean whose window spans at most 45 ps is 384.1 ps; with a 20 ps smaller saving for a
chain's first buffer, 382.5 ps. Whole buffers out of the chains, whatever the rule, therefore do not bring this
placement's tree under release 1.2's 378.3 ps at a spread of at most 50 ps: the west column's short-chain taps
bind it, and a change at the tree stage is needed (a faster trunk to the west column, or a clock pin nearer the
sinks' centre, with a new floorplan).

Not run
-------

No tree-stage change was tried: with the ECO and checks at about 2.5 hours and a build from the tree stage at
about 5.5 hours on this machine, none fitted in the session after this build. No ECO of the bridge change on
release 1.2's routed database was tried (that database would have to be built again first). The per-tap figures
of the build were read on its final database only, not on the ECO's own extraction after its route.
