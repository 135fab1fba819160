Lumut-FH design review
======================

The plan was reviewed against the requirements before design work began, apart from its writing. Each
finding below was shown with a concrete failing case, and the plan was then fixed. Findings R1 to R10 come from that
review. R11 to R13 are further cases in the reset and layout plans, R14 comes from the change of the bank count after
the first synthesis, and R15 from the check of clock-gate enables on the routed block. R16 to R19 come from the
closing builds of release 1.0's successors and from a fresh review of sections Channels, Budgets and Return stage of
the specification, made before the return tree was rebuilt. R20 to R27 come from the third closing build and from a
second fresh review of sections Channels and Return stage, made before the reductions were rebuilt, R28 to R33 from
the sign-off runs of the routed trials, R34 from a measurement on the second trial's database, and R35 and later rows from
the clock, scan and hold measurements of the release 1.1 build, R41 from the release 1.2 build. They are recorded
in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The bank macro has no write mask. Two adds into one empty set in consecutive updates both read the empty
       word, and the second one's write of way 1 also stores its stale, empty way 0, so the first order is lost. A
       pending delete in one bank also made the same set number in another bank look free.
     - high
     - Every write stores the whole word. The pending writes match on bank and set together, and the newest match
       supplies both ways. The project keeps its own simulation model of the macro, because the kit's model ORs the
       write data into the word.
     - ``model/pipeline.m``. Run ``conflicts`` (two and three adds into one set in consecutive updates, a delete
       then an add into one set of another bank).
   * - R2
     - A run of updates to one order (an add, an execute two beats later and a delete two beats after that) made the
       delete's read meet the add's write, and a one-cycle hold could then meet the next write. This is the exit
       workload itself.
     - high
     - Every update writes its word back. An older write is dropped when a younger update to the same bank and set
       is loaded or is the queue head, decided from keys alone. Otherwise the head waits a cycle in the queue and the
       test repeats.
     - ``model/pipeline.m``. Run ``workload`` with ``BANK_STALLS`` read over AHB. Run ``conflicts`` (same-bank
       updates to other sets at spacings of one to five).
   * - R3
     - With the message queue after the parsed-message register, a replace followed by updates in busy banks reached
       the event register eight cycles after parsing. The port measure also left out the step from the event
       register to ``evt_data``.
     - high
     - The queue sits before the parsed-message register and nothing after it stalls, so the lookup latency is
       always five cycles. The bench subtracts the stated front-end and back-end latencies, in a run whose queues
       stay empty.
     - Run ``latency`` on the RTL and the netlist, with keys in every bank, failing above seven cycles.
   * - R4
     - A toggle request and acknowledge pair failed under a reset of one side. A fabric reset made the core see a
       request that no master had issued, and a core reset let the next write end OKAY without being performed.
     - high
     - A four-phase level handshake, idle with both levels low. The held address and data are loaded only then and
       survive a fabric reset. The core's read data and error are loaded with the acknowledge, and a core reset
       keeps a raised acknowledge with them until the request falls. A synchronized core-ready flag lets the slave
       answer ERROR itself while the core is in reset or sweeping.
     - Run ``resets`` (each reset alone at every cycle of a crossing AHB transfer, and both together; a core reset
       at every core cycle of crossings to unmapped words, and of a transfer that reaches the core while it
       sweeps).
   * - R5
     - A synchronizer on ``ahb_hresetn`` held the slave in reset for two edges after the synchronous release that
       AMBA requires, so a transfer in the first cycle after reset was dropped and answered OKAY.
     - high
     - ``ahb_hresetn`` is the fabric domain's synchronous reset and is timed as an AHB input. Only ``core_rst_n``
       has a synchronizer.
     - Run ``resets`` (an access in the first cycle after each reset).
   * - R6
     - With a uniform hash, two-way sets start to refuse adds at about 460 live orders, and about a quarter of 8,192
       offered orders are refused.
     - high
     - The bank is the key modulo the bank count and the set is the quotient modulo 256, because references are
       issued in sequence. Live orders within a window of 512 times the bank count always fit. The specification states
       the rule and the refusal outside it.
     - Reference model and run ``fill`` (8,192 consecutive references, then a third key into one set, with the
       table-full counter checked).
   * - R7
     - A handled type with a short length prefix (a delete of length one) was passed to the extractor, which read
       its order reference from the next message. Messages of length zero can end eight in one beat, against a
       one-cycle hold.
     - medium
     - A handled type whose length differs from its body length is skipped and counted. The framer holds
       ``s_axis_tready`` low for as long as its buffer needs.
     - Run ``malformed`` (lengths of zero, one, short, long and past the packet end).
   * - R8
     - The column widths used 33 um for a 33.25 um macro, so 16 banks did not fit a 352 um square with their halos.
       At 20 banks a column five banks high needs 420 um.
     - medium
     - Columns of four banks, with the column count from ``BANKS``. The outline is derived from ``BANKS`` and the
       synthesized area within 1:1 to 1.3:1. At 20 banks the five columns give a core of 390.960 by 362.880 um,
       an aspect of 1.077.
     - The floorplan check in CI, passed by the placement at 20 banks.
   * - R9
     - A 20 um channel holds about 460 usable vertical tracks on M5 and free M7, and the return bus, the write bus
       and their controls need about 540.
     - medium
     - The return bus stays in the channel and the write bus runs over the bank columns on M5, dropping into the
       channel at each bank. The channels are 22 um wide. At 20 banks two channels serve eight banks each, and the
       single column 3 faces the spine.
     - Global route of the first full layout pass, with its congestion map kept in the run record.
   * - R10
     - A bank-by-bank chain of eight AO22 gates in the return stage arrives at about 928 ps, against a period of
       853 ps.
     - medium
     - The return bus is reduced as two halves of ``BANKS`` / 2 banks that meet level with the update unit, then a
       final reduction in the spine.
     - Placed timing at the slow corner in the trial netlist run.
   * - R11
     - A core reset in the middle of a packet made the ingress parse the tail of that packet as a header, which
       could lock out the feed.
     - high
     - After a core reset the ingress discards beats up to and including the first beat with ``s_axis_tlast``.
     - Run ``reset_packet`` (a core reset at each beat of a 20-beat packet).
   * - R12
     - The synchronized core reset, asserted asynchronously into synchronous-reset flops, could reach them at any
       point in the cycle and make ``evt_valid`` show a false event for a cycle.
     - high
     - The synchronizer output passes through two more flops, so both edges of the distributed reset are launched
       by ``core_clk`` and timed.
     - Run ``resets``, and setup and hold of the reset distribution in sign-off timing.
   * - R13
     - Sign-off extracts the M7 wires with the reserved neighbor tracks empty, so the coupling from the top level's
       buses on those tracks is not timed.
     - medium
     - ``make reserved-coupling`` extracts a copy of the routed block with a wire on every reserved
       track and times setup at SS with that coupling doubled and hold at FF with it left out. Since R32 the ECO
       repairs setup in the same views. On the release 1.0
       build (``runs/signoff/release_run.rst``) the wires cost 1.5 ps of setup at SS and 6.1 ps of hold at FF on
       the worst paths, and the block already misses timing without them (-221.3 ps setup and -9.3 ps hold in this
       analysis), so the case fails until it closes. 795 nets run 18,540 um
       of M7 beside a reserved track.
     - ``make signoff-coupling``, which fails unless every case keeps non-negative slack with the wires. Since
       the closing build of c120a87 (1,870 nets and 34,078 um of M7, -195.1 ps of setup at SS with the wires)
       the global router keeps every signal on M2 to M6. The third closing build of 25 December has no signal on
       M7, and the wires cost 18.4 ps of setup at SS through M6 and M8.
   * - R14
     - With ``BANKS`` set to 20 after the first synthesis, bank and set are a remainder and a quotient of the 58-bit
       key by 20. The book builder computed them in the cycle that loads the parsed-message register, where a
       58-bit constant division cannot meet 853 ps.
     - high
     - A three-stage key map in the parser computes bank and set for both keys of a message ahead of the message
       queue, and the queue entry carries them. The tag becomes key bits 57:8. Front-end latency grows from 6 to 9
       cycles, and lookup latency stays at 5.
     - Runs ``latency`` and ``conflicts`` at 20 banks, and the placement run at 20 banks.
   * - R15
     - ``s_axis_tvalid`` was the enable of the ingress data register's clock gate, so the port reached that gate and
       its 19 clones from the clock tree in the same cycle, 20 paths in the run record Paths from input ports to
       clock-gate enables. No input port may reach a clock-gate enable through logic in the same cycle.
     - medium
     - The ingress data register loads on every cycle from the free clock and has no gate. The registered valid bit
       qualifies it, so ``s_axis_tready``, latency and the counters do not change.
     - Run ``tvalid_toggle`` (``s_axis_tvalid`` toggling every cycle), and ``make gate-enable-paths``.
   * - R16
     - The return tree was one AND-OR expression over all banks, which synthesis restructured freely. In the closing
       build of c120a87 the macro read pins ran up to 217.7 um to their first gate, a reduction gate mixed banks of
       different columns, and the worst path (bank 3's ``rd_out[101]`` to ``match_word[101]``) spent 148.8 ps in
       one AO221x1 and 114.3 ps in a BUFx3 with its wire, -70.7 ps at SS.
     - high
     - One select gate a bit beside each macro's read pins, one reduction per channel where its crossing leaves,
       and a final OR at the match register, held apart by kept nets and placed by the placement stage. Synthesis
       keeps nets, not gates, so the placement stage stops (FLW-0033, FLW-0034) unless every select gate takes its
       read pin and has a load. The fresh review found that a stand-alone synthesis of the tree with another script
       left the channel banks' gates without a load. The flow's own synthesis gives each of the 5,120 gates one
       load.
     - ``make bank-stages`` on the global route and on the final database. The trial build's global route reads
       the return stage met in every bank at SS (+30.7 ps at the least, against -1.1 ps for the build of c120a87
       on its own global route).
   * - R17
     - The write data reached the 20 macros over one broadcast from the spine through chains of BUFx2 and BUFx3
       from the placement repair, 644 ps of the path from ``write_data[133]`` to bank 3 (-42.7 ps at SS in the
       closing build of c120a87).
     - medium
     - Each shared channel has its own copy of the write register, loaded only for writes into its banks and in
       reset. The review showed the cost: a copy beside its macros has less wire to meet the macros' hold, so hold
       repair grows (2,285 hold buffers after the tree, against 1,681 in a trial without the copies and without
       the change of R15), and the wire from the update unit to the copies joins the modify stage. Banks 3 and 7, the
       north end of channel A, still read -15.8 and -17.2 ps of write slack on the trial build's global route.
     - ``make bank-stages``, and the hold-buffer count of the clock-tree stage against the target of fewer than
       3,000.
   * - R18
     - The package counted the columns as ``BANKS`` / 4 and the floorplan script as (``BANKS`` + 3) / 4. At 13 to
       15 and 17 to 19 banks synthesis stopped on an index, and a Verilator build dropped the reads of the banks
       past the last whole column.
     - low
     - The package counts columns as the floorplan script does. The build is at 20 banks, where both agree.
     - Elaboration through read_slang at 12, 13, 16, 18 and 20 banks.
   * - R19
     - The ECO judged long nets on Steiner estimates and then routed every net again, so its buffering did not
       survive the route: 91 pins over the slew limit at SS in the closing build of c120a87.
     - medium
     - The global-route stage repairs slew, capacitance and wires over 120 um on its own parasitics and routes the
       changes incrementally, so the first detailed route carries the long nets' buffers and the ECO only mends.
     - The electrical checks of the sign-off run.
   * - R20
     - Each write copy's clock-gate enable read a mask of the 20 banks at the five-bit ``modify.bank``, so bank
       numbers 20 to 31 read X in the RTL, and synthesis was free to resolve them either way.
     - medium
     - The mask spans all 32 values of the field, zero past the last bank. Every variable index of the RTL is now
       proved in range by a SAT query for each read, on the flattened RTL with registers and macros as free inputs.
     - ``make test-index``, which also fails on a copy of the RTL whose event queue has six entries.
   * - R21
     - The RTL held registers equal to others (the update's tag and the reference above its low byte, the bank
       read address and the request's set, ``msg_handled`` and ``parsed_valid``), and the key maps' residue table
       became a ROM that pulled the extractor's register behind it. Synthesis merged each pair under one of the two
       names by hash order, and an unrelated change to the ingress moved that choice, so the sign-off check of the
       final netlist against the RTL lost 263 registers and failed on 1,381.
     - medium
     - The tag is taken from the reference, the residue table is read as a decoder and an OR, the equal registers
       that serve a purpose of their own are kept by ``(* keep *)`` on their blocks, and the AHB slave's state keeps
       its encoding.
     - ``signoff run --only rtl`` on the synthesized netlist: every register paired, 35,607 compare points.
   * - R22
     - The channel reductions were whatever ABC chose for the OR of the tree: an OR5x1 of 163.4 ps drove 19.1 fF of
       crossing wire, and an OR3x1 stood away from the match register. One select register a bank drove 256 gates
       through an INVx4, a BUFx5 and a BUFx24. The return stage missed by 24.9 ps at SS in the third closing build.
     - high
     - Inverting kit cells in the RTL, since ABC maps a kept NOR as an OR and an inverter: a NOR2x2 of two
       neighbouring banks, a NAND2x2 of a column's pairs, a NOR2x2 at the channel's exit onto the crossing, and a
       NAND3x1 join that the placement stage moves beside its match register. Each bank has eight select copies,
       kept apart by ``(* keep *)``, each moved to the middle of its 32 gates. A fresh review of sections Channels
       and Return stage before the RTL landed found that the four-state check and the index check could not read
       the kit cells (both now read them), that ``NAND2x1p5`` is a dont-use cell of the platform and that the
       first two levels needed the x2 strength for the 88 um between neighbouring banks (both taken), that the
       specification's placement of copies and joins needed a flow step (added, FLW-0035 to FLW-0037), and that
       channel A's crossing is about 100 um longer than channel B's. It also predicted that toggle coverage of the
       tree would fall below the limit; the coverage check passed.
     - ``make bank-stages`` and the return-stage table of the specification on the trial build's global route.
   * - R23
     - The ECO repaired on extracted parasitics and then routed every signal net again, so its own estimate
       (+1.0 ps setup at SS) and the extracted figure after its route (-24.9 ps) differed by about 26 ps, and the
       stage took 3,153 s.
     - medium
     - The ECO opens an incremental global route before its edits, takes the wires off only the nets whose pins
       changed or moved, and routes those over the other nets' wires. The first detailed route runs to the end,
       since a first route stopped after two passes left 3,154 violations for the ECO's route to visit the whole
       block for. The stage log prints its estimate beside the extraction after its route.
     - ``runs/route/eco_incremental.rst``, and the routed trial's ECO log (``runs/route/routed_trial.rst``).
   * - R24
     - A write copy beside its macros reaches their ``wd_in`` pins over little wire, so hold repair paid the macros'
       hold at FF bit by bit: 266 of 2,333 hold buffers after the tree went to the copies, and hold still missed by
       2.2 ps at FF.
     - medium
     - Each copy gate's clock leaves get BUFx2 pads until their ``wd_in`` hold reaches 25 ps, as far as their
       ``wd_in`` setup keeps 40 ps at SS and their D pins and enable keep the 10 ps repair margin. This is skew
       within the tree, timed at every corner, not an exception.
     - ``runs/route/copy_clock.rst``, and hold at FF with the hold-buffer count in the routed trial.
   * - R25
     - The chain reorder after the tree put a clock leaf that a chain met twice in the middle of the chain, which
       left a 98 um stitch from an x1 QN (335 ps at SS after extraction, 245 ps on the global route's estimate). A
       synchronizer flop hung 74 um from a BUFx16f branch driver (60.8 ps of clock slew at TT).
     - medium
     - Leaves follow the order in which the stitch first reached them, stitches longer than 45 um get a BUFx4 at
       the QN pin before hold repair, and a register far from every leaf gets a BUFx4 of its own. Scan-input pins on
       QN nets whose functional load is far away remain near the limit on the estimate.
     - ``runs/route/stitch_leaf_slew.rst``, the electrical and clocks checks of the routed trial.
   * - R26
     - The tree builder placed seven levels of BUFx12 below a trunk of about 150 ps from the south clock pin, and
       padded 2,256 buffers: 520.8 ps mean insertion and 99.6 ps spread at SS against the aim of 350 and 50.
     - medium
     - A trunk and 24 taps built by script (``flow/clock_trunk.tcl``), each tap's branch started within 23 ps of
       the latest, and the tree builder builds only below the taps. The spread falls to 44.1 ps, the mean only to
       459.8 ps, because the wire from the south pin to the farthest registers alone takes about 375 ps on the M5
       estimate. The aim for the mean stays missed.
     - ``runs/route/clock_trunk.rst``, and the clock-tree stage log of the routed trial.
   * - R27
     - The slow timing model of the hand-off differed from the netlist by 7.64 ps at ``evt_data[191]``: the loads of
       the written tables, printed in single precision, never matched the measured loads, so eight outputs kept
       the writer's tables without the port wire.
     - low
     - Loads are matched to six significant digits, and an output without a measurement at every load of its
       tables stops the model.
     - ``runs/signoff/handoff_model.rst``; ``make signoff-handoff`` with a damaged measurement that must fail.
   * - R28
     - The write copies' gate enable read the bank mask at ``modify.bank``. Synthesis made that read a ROM and moved
       the bank register behind it as two flops with no name, which the sign-off command pairs only in its second
       reading of the RTL, used when that reading proves every point. One unclocked queue register in the routed
       trial therefore made the ``rtl`` check report all 512 copy bits as well.
     - medium
     - Each copy gate's channel decode is a register of its own, loaded from ``match.bank`` through compares and an
       OR, so that synthesis keeps its name. The index check's damaged copy now shortens the event queue.
     - ``signoff run --only rtl`` on the synthesized netlist, whole and with two queue clock pins disconnected
       (run record "Write copies in the rtl check").
   * - R29
     - The tree builder, clustering a tap's 50 clock-gate clones as macros, drove only 49 of them, and left
       ``u_parser.u_msg_queue.g_entry[4].u_entry_gate.u_icg_leaf_20`` on no net. Two queue registers had no clock,
       and the sign-off run found it four hours after the stage, in six checks.
     - high
     - A sink that the tree builder drops is hung on the nearest leaf net of its own clock before the padding. Every
       step of the tree stage that moves clock pins, and the ECO, is followed by a check that every clock pin is on a
       driven net, which stops the stage naming the pin (FLW-0052). ``make cts`` then runs the sign-off command's
       early checks on ``4_cts.odb`` and stops the flow when they fail.
     - ``runs/route/clock_pins.rst``: the check and the early checks fail on the routed trial's tree database and
       pass on the replay with the fix.
   * - R30
     - Every clone of a clock gate took its gate's scan-enable net, which placement had buffered for one gate, so
       one BUFx8 drove up to 61 SE pins (365.3 ps at SS after extraction, limit 320). The fabric clock's leaf
       buffers stood in the free column at its sinks' centre, up to 129 um from their registers (73.7 ps of clock
       slew at TT, limit 60).
     - medium
     - The tree stage builds a buffer tree under each scan-enable net that reaches a clock gate (clusters of 16
       loads within 24 um) and gives each cluster of at most 10 fabric-clock sinks within 20 um a BUFx6f of its
       own. Both modes hold ``scan_en`` constant, so its slew is judged in both and its transitions in neither.
     - ``runs/route/enable_leaves.rst`` on the global route, and the electrical and clocks checks of the next
       routed trial.
   * - R31
     - With the clock-gate clones clustered 16 at a time as macros, the tree builder stopped with signal 6 in its
       sink clustering on a tap of 15 clones, on the placement of the RTL with the copies' registered channel
       decode (R28).
     - high
     - The clones are clustered 8 at a time. A probe of the tree builder alone on that placement built every tap
       with 8 and with the builder's default, and stopped again with 32 in a span of 50 um. The clock-pin check of
       R29 confirms that no clone is dropped.
     - The clock-tree stage of the next routed trial.
   * - R32
     - The ECO repaired on parasitics without the top level's wires on the reserved M7 tracks, so the routed trial
       of 26 December met setup at SS by +2.59 ps at sign-off and failed R13 by -7.91 ps with the wires' coupling
       doubled and by -10.89 ps with the clock nets' coupling left out as well (the reset spread into
       ``u_book.read_select[152..159]``).
     - medium
     - The ECO extracts a copy with the wires, folds their coupling into ground for both of R13's setup views, and
       times its useful-skew pads and its setup repair in the ordinary and both wire views, with a 3 ps setup
       margin. Hold repair stays on the ordinary extraction, and R13 still judges hold with the wires.
     - ``runs/route/reserved_coupling_eco.rst``: R13 passes on the trial's first route (+6.14 and +2.05 ps with
       the wires); the next routed trial's ``make signoff-coupling``.
   * - R33
     - The ECO's hold repair works on Steiner estimates for the nets that it makes. In the second routed trial of
       26 December hold at FF fell from +12.0 ps on its estimate to -7.1 ps extracted after its route, sign-off
       read -4.1 ps on two input paths into the ingress unit, and two hold buffers drove 328 and 322 ps of slew at
       SS.
     - medium
     - A last round on the ECO's own routed wires (``flow/eco_mend.tcl``) puts a delay cell in front of each hold
       endpoint under 5 ps at FF where setup keeps 40 ps, repairs slew and capacitance, and routes only what it
       changed. It keeps the database when there is nothing to mend.
     - ``runs/route/eco_mend.rst``: on the trial's routed database every judged sign-off check passes after the
       round, and R13 with it. ``runs/signoff/release_1_1.rst``: in the release 1.1 build the round put 14 delay
       cells and the build signed off (hold +7.22 ps at FF, no pin over the slew limit).
   * - R34
     - Both timing modes hold ``scan_en`` constant, so no path from it is timed. On the second routed trial's
       database a ``scan_en`` change reaches the scan flops' SE pins up to 2,525 ps after a core clock edge at SS,
       through a chain of about 30 BUFx24 and BUFx16f repeaters that the flow's slew repair strung along the net
       to the event queue.
     - low
     - No change before release 1.1. At the 100 MHz shift clock the delay fits within a period, and the
       integration notes (section What the block does not time) give the test program the measured arrivals and
       the rule to change ``scan_en`` with the clocks stopped or 2.6 ns and a setup time ahead of the next edge.
       A timed scan-enable tree, and a mode that times the change, remain open.
     - ``scripts/scan_enable_arrivals.tcl`` on the trial's final database and hand-off SPEF, slow and fast
       corners.
   * - R35
     - The fabric clock's spread was 72.8 ps at SS after the tree stage of the release 1.1 build and 53.6 ps on its
       final database with the sign-off parasitics, against 50 ps. 26 of its 136 registers sat one or two buffers
       deeper than the others: the tree builder's repair had buffered two long leaf nets of its H-tree, and the leaf
       split after the tree put a cluster buffer in front of one of those buffers. The H-tree's root stood at the
       sinks' centre, where no sink lies, and 10 cluster buffers drove only dummy loads.
     - medium
     - The tree stage builds the fabric tree itself before the tree builder runs: leaves of at most 10 registers
       within 20 um, a branch buffer for each group of leaves within 60 um, a trunk every 60 um along the south
       edge to the farthest branch, and pads ahead of the nearer branches at their measured delay. The tree builder
       no longer gets the fabric clock.
     - Run record *Fabric clock tree*: 13.0 ps at SS after the tree stage and 18.9 ps on the global route, with 57
       cells in the tree against 95. The final database is judged by the next build's sign-off.
   * - R36
     - The core clock's mean insertion was 492.1 ps after the tree stage of the release 1.1 build and 443.0 ps on
       its routed extraction, against the aim of 350 ps. Below each tap root the tree builder halved the tap's
       region until a part held 15 sinks, so a tap of 190 sinks in 46 x 10 um got four levels of BUFx12, and a gated
       register sat five stages below the tap root. Taps were cut by sinks with a gate copy counted as one, so they
       held 143 to 1,070 registers, and the deep taps set the padding target for 1,530 buffers.
     - medium
     - Taps are cut by the registers behind their sinks (about 360 a tap) and get trees of their own: BUFx12 leaves
       over free registers, BUFx16f groups of 8 up to four loads on the tap net. The trunk's delay buffers balance
       the taps' mean register arrivals. The tree builder no longer runs. The aim is still missed: the trunk from
       the south pin to the far taps stays at about 330 ps at SS on the estimate.
     - Run record *Core clock tap trees*: 459.1 ps and 100.8 ps at SS after the tree stage (write-copy pads
       included), 570 padding buffers and 2,136 hold buffers against 1,530 and 2,362. Run record *Routed trial of
       the tap trees*: SIGNOFF PASS, 412.0 ps and 68.6 ps for the balanced leaves on the extraction, the spread left
       by taps balanced on the placement estimate. Run record "Release 1.2, first build from a clean clone" (1cb8262,
       all release 1.2 changes but R40): SIGNOFF PASS, 411.7 ps and 68.6 ps, 570 leaf pads in the final netlist. Run
       record "Release 1.2: sign-off from a clean clone" (7405a80, with R40): SIGNOFF PASS, 378.3 ps and 46.8 ps,
       570 leaf pads; the mean stays over the aim.
   * - R37
     - In the release 1.1 build the tree stage's hold repair put 466 hold cells, about three HB2 a bit, on the 147
       ingress D pins. An input path launches from the budget's reference register and gets no clock reconvergence
       credit, so the derates of both clock paths count (43 to 45 ps at FF), and the west-edge leaves of these
       registers stood up to 32.8 ps after the register mean at FF, against 12 to 27 ps of path from the pins.
     - low
     - The tree stage hangs the ingress registers on leaves of their own, on earlier taps of strong buffers, 26 ps
       before the mean at SS inside the ECO's port-skew guard, as far as the hold of their own paths and their D-pin
       setup allow (``flow/ingress_leaves.tcl``). The SS limit binds while hold is judged at FF, where the leaves
       stand only 1 to 11 ps early, so 2.4 hold cells a bit remain on average.
     - Run record "Ingress hold: the ingress registers clocked ahead of the mean": ``scripts/ingress_hold.tcl`` on
       the tree stage's database of the 4-thread baseline and of this change, 466 against 347 hold cells, and the
       global route of both. A first form that also hung leaves on BUFx2 pads lost 23 ps of setup at the framer
       there. In the first release 1.2 build (run record "Release 1.2, first build from a clean clone") the final
       netlist held 410 hold cells on ingress D pins, and the sign-off command's clocks check passed with 36.7 ps of
       port-register skew at SS against 42.7 ps; in the release 1.2 build 449 and 26.7 ps, 66 of them the ECO
       last round's, put on a wrong view of the port budgets (R41).
   * - R38
     - The repair chain of R34. On the release 1.1 placement, placement's slew repair put 412 BUFx24, BUFx16f and
       BUFx12f cells (164.00 um2) on ``scan_en``, up to 42 deep, and the tree stage's clusters under the clock gates'
       SE nets took it to 691 cells (199.72 um2). On the release build's final database a change reached the flops'
       SE pins between 10.8 and 2,525.2 ps at SS and the gates' between 468.4 and 1,434.0 ps.
     - low
     - The tree stage removes every buffer between the pin and the SE pins and builds one tree over all 10,674 SE
       pins: BUFx12f leaves of at most 48 pins within 40 um, levels of up to 8 buffers, and a trunk from the pin
       with a repeater every 80 um, the spacing of least delay per um on the placement estimate. Transitions of
       ``scan_en`` stay untimed, and R34's rule for the test program stays.
     - Run record "Scan-enable tree from the pin", tree stage and global route at 3765fcd: 491 cells (128.86 um2),
       flop SE pins between 370.1 and 678.1 ps at SS on the global route's estimate, worst SE slew 134.2 ps, one
       BUFx24 added by the global route's repair. In the first release 1.2 build (run record "Release 1.2, first
       build from a clean clone", SIGNOFF PASS) the final tree held 498 BUFx12f (130.70 um2) and reached the flops'
       SE pins between 309.3 and 535.3 ps at SS on the hand-off SPEF; in the release 1.2 build (run record "Release
       1.2: sign-off from a clean clone") 498 BUFx12f, 315.9 to 543.4 ps.
   * - R39
     - Hold repair after the tree paid for the skew between clock leaves on the shift paths. The reorder after the
       tree kept each leaf's flops together but took the leaves in the order in which the first stitch met them, so
       930 of its 1,897 leaf changes ran from an earlier leaf to a later one (up to 50.0 ps at FF), and a step
       between leaves far apart in the tree also lost the derates below their common point. In the release 1.1
       build 947 of the 2,362 hold buffers of the tree stage were on scan paths, and 1,352 of the 3,284 in the
       final database served SI pins, against the limit of 3,500.
     - medium
     - The tree stage orders each chain from later leaves to earlier ones at FF, with a hold model of the shift
       path (clock-to-QN and wire, less the derates below the leaves' common point) fitted on the first stitch. A
       walk takes, among the leaves within 20 ps of the latest leaf left, the one nearest the last flop, and counts
       10 um for every ps by which the model misses the 10 ps margin. Each chain keeps its flops and its first
       flop, and long stitches stay buffered.
     - Run record "Scan order by clock arrival": the tree stage and the global route at 4 threads on the release
       1.1 placement, against the same stages of the unchanged flow (358 hold buffers on scan paths after the
       tree against 947, no overflow), and the scan flush of the tree stage's netlist. In the first release 1.2
       build (run record "Release 1.2, first build from a clean clone") the chains flushed on the final netlist,
       and 821 of the 2,665 final hold cells served scan inputs, against 265 after the tree: the ECO added the rest
       on the routed clock, whose taps the route had moved apart (R40). In the release 1.2 build, 817 of 2,605.
   * - R40
     - The tree stage balances the core clock's taps on placement estimates with clock wires on M5. The route was
       faster than that estimate by 21 ps at the hub column's feed and by 43 ps at the west column's, so the hub's
       taps, padded with 7 to 9 chain buffers up to the west column on the estimate, ended late: in the routed
       trial of 50d635a the balanced leaves spread over 68.6 ps at SS against the aim of 50 ps, where the estimate
       had read 46.3 ps.
     - medium
     - The ECO stage reads each tap's balanced registers and each chain buffer's delay on the extraction of the
       first route, and takes out of the late taps' chains the whole buffers that bring all taps into the
       narrowest window, ahead of its port-register pads and repairs (``flow/tap_balance.tcl``). A clock wire
       estimate fitted to the route was tried first and left the taps' errors 21.7 ps apart.
     - Run record "Tap balance on the routed wires": on the first route of 50d635a, 13 buffers out, 68.0 ps to
       45.8 ps spread and 411.5 ps to 405.7 ps mean at SS after their reroute and extraction; 71 more hold cells in
       the ECO's hold repair alone. In a whole ECO and final stage on the first route of 1cb8262, with the
       constraints read again after the step: 378.3 ps and 46.8 ps, 2,605 hold cells, setup +14.98 ps at SS, and the
       sign-off command's slack, clocks, electrical and power checks passed. Run record "Release 1.2: sign-off from
       a clean clone" (7405a80): the same final database, SIGNOFF PASS with the lock compared.
   * - R41
     - The SDC counts the port budgets from the register that ``at_mean_arrival`` picks, the one nearest the mean
       register arrival on the timing of the moment the SDC is read. The ECO's last round and review case R13's
       script read it before the routed SPEF, on timing without wires. Once the ECO balanced the taps on the routed
       wires, the register nearest the mean without wires (``u_book.modify[99]``) no longer sat near the routed
       mean: in the release 1.2 build the last round read setup -8.67 ps at SS and hold -1.83 ps at FF where the
       sign-off command read +14.98 ps and +10.59 ps, and put 66 of its 97 delay cells on ingress D pins; R13 read
       hold -3.20 ps at FF without the wires, and failed.
     - medium
     - The constraints are read once the SPEF is in: R13's script reads the SDC again after it (64dc7aa), and the
       ECO and its last round read them after their extraction (2214df0), the ECO again after the tap balance.
     - Run record "Release 1.2: sign-off from a clean clone", sections Review case R13 and After the release: a
       probe of both orders on the final database; R13 of 64dc7aa on that database (PASS, hold +10.59 ps without
       the wires, equal to the sign-off command's); ``make eco final`` of 2214df0 on a copy of
       the release 1.2 build's first route (12 threads): the last round's view equal to the ECO's (+14.98 ps at SS,
       +3.73 ps at FF), 23 delay cells in place of 97, 2,531 hold cells. No clean-clone build has run with it.
