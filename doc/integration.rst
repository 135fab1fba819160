Lumut-FH integration notes
==========================

Lumut-FH is placed eight times on the chip, once per 100GbE market-data port, as a flat hard block. With its 20
order-table banks the die is 393.120 um wide and 365.040 um high, around a core of 390.960 x 362.880 um. Its ingress
pins face the MAC on the west edge, its event pins face the price-level neighbor on the east edge, and its AHB-Lite,
clock, reset and test pins are on the south edge. The ports, registers, event format and reset rules are given in the
interface specification, *Lumut-FH interface*, and the design in the specification, *Lumut-FH specification*.

Block figures
-------------

The figures below come from one build, which their first line names. ``scripts/integration_figures.py`` writes them
from that build's sign-off report, the hand-off arrival files, the abstract check's log and the flow's list of scan
chains, and stops with an error if any of them is missing or has a line that it cannot read::

   python3 scripts/integration_figures.py --report build/signoff/lumut_fh/report.json \
     --arrivals build/handoff/work --lef-log build/handoff/work/check_lef.log \
     --scan-chains build/flow/results/asap7/lumut_fh/banks20/scan_chains.tsv \
     --run "the release 1.3 build" --output doc/integration_figures.rst

The mean arrival is the sign-off command's figure ``clock_arrival_<clock>_func_<corner>_ns``, its mean clock arrival
at the registers of that clock on the block's parasitics. The reference register is the register that the hand-off SDC counts each port
budget of that clock from (section Constraints): its late arrival sets the ``-max`` delays and its early arrival the
``-min`` delays. The timing models carry the insertion delay in their arcs, so a top level that reads the models needs
no latency of its own for the block; one that times the netlist flat gets it from the SPEF.

.. include:: integration_figures.rst

Hand-off views
--------------

You build the views from the routed block with ``make handoff``. It writes them to ``build/handoff/views`` and then
runs the checks described below.

.. list-table::
   :header-rows: 1

   * - Make variable
     - Default
     - Use
   * - ``HANDOFF_ODB``
     - ``build/flow/results/asap7/lumut_fh/banks20/6_final.odb``
     - The routed database that every view is taken from
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - Output folder, with the views in ``views`` and logs and work files in ``work``
   * - ``HANDOFF_PARASITICS``
     - ``spef``
     - ``placement`` times the clock arrivals and the timing models on placement estimates, for a database that
       is not routed yet. Views made this way are for trials only.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Target
   * - Netlist
     - ``lumut_fh.v`` without physical-only cells, and ``lumut_fh_pg.v`` with supply connections and every cell
     - ``handoff-netlist``
   * - SPEF
     - ``lumut_fh_slow.spef``, ``lumut_fh_fast.spef`` and ``lumut_fh_typical.spef``
     - ``handoff-spef``
   * - Liberty
     - ``lumut_fh_slow.lib`` (SS, 0.63 V, 100 C), ``lumut_fh_fast.lib`` (FF, 0.77 V, 0 C) and
       ``lumut_fh_typical.lib`` (TT, 0.70 V, 25 C)
     - ``handoff-liberty``
   * - LEF abstract
     - ``lumut_fh.lef``
     - ``handoff-lef``
   * - SDC
     - ``lumut_fh_func_slow.sdc`` and so on, one for each mode (``func``, ``shift``) and corner
     - ``handoff-sdc``
   * - Pin order
     - ``lumut_fh.pins``, a copy of ``pins/lumut_fh.pins``, one pin a line with its edge, in order along the edge
     - ``handoff-pins``
   * - GDS
     - ``6_final.gds`` of the flow, next to the database
     - ``make`` of the flow
   * - File list
     - ``handoff_files.txt``, every file above with its size and the command that wrote it
     - ``handoff-list``

``make signoff`` builds every view from the routed block and runs their checks. On the release 1.3 build (run record
``runs/signoff/release_1_3.rst``, signed off) every view was written and every hand-off check passed in 2,732 s: each
SDC file was read without a message, the port slacks of the block's own SDC and of the hand-off files agreed, the
timing models agreed with the netlist and its SPEF within 5 ps, the abstract kept every reserved track open, and
every damaged copy was rejected. Every SRAM timing figure in these views rests on the kit's typical-only macro
Liberty and is an estimate.

Parasitics
~~~~~~~~~~

The SPEF files are extracted by OpenRCX with the kit's rules and the flow's layer resistances. The kit has one set
of extraction rules, so the three files carry the same values and differ only in name.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in an OpenROAD session that has only that corner's Liberty loaded. With several
corners loaded, every model would get the slow corner's clock-to-output. The session reads the functional SDC of
that corner without ``set_driving_cell``, because a driving cell on a clock port is counted into every arc. Clocks
are propagated, so the arcs include the block's clock insertion delay.

``write_timing_model`` takes the clock-to-output tables at the output's driving cell and so leaves out the port
wire's resistance times the load. On the clock-tree database that made the model up to 24 ps optimistic at 10 fF.
The target therefore times the netlist again at every load of the model's tables and rewrites those tables from the
measured arrivals and slews. These tables have no clock slew index, and they are measured with a 20 ps slew at the
clock ports. They are measured with the port's own net in the SPEF and the load set on the port, so they already hold
that net; the rewritten outputs therefore get a pin capacitance of zero, since a reader adds an output pin's
capacitance to the load. ``write_timing_model`` gives an output the capacitance of its net, which on the closing build
was 9.7 fF at ``evt_valid`` (its buffer stood 113 um from the pin) and up to 48 fF at ``scan_out[6]``, and made the
model 37.6 ps slower than the netlist there.

You must allow for three limits of the models when you time the top level:

.. list-table::
   :header-rows: 1

   * - Limit
     - What to do
   * - No derate. On the clock-tree database, the block's own 5% derates moved the input setup and hold checks by
       33 to 51 ps at SS.
     - Derate the model's checks as well as its delays, for example with ``set_timing_derate -cell_check`` on the
       ``lumut_fh`` cell, or keep that margin on the port paths.
   * - One clock-to-output arc per edge, taken from the late path. The early arrival at an output is shorter, by up
       to 41 ps at SS and 28 ps at FF on the clock-tree database.
     - Keep that much hold margin on paths that start at the block's outputs, or time them flat with the netlist
       and SPEF.
   * - Only the functional mode is modelled, with ``test_mode`` and ``scan_en`` held low.
     - Time scan shift with the netlist and the ``shift`` SDC.

``make handoff-check-liberty`` reads each model back in OpenSTA, in a wrapper with the block's ports, and compares
it with the netlist and its parasitics in the same corner. Both sides get zero port delays, no uncertainty, a 20 ps
input slew and the SDC's output loads (4 fF on the core outputs, 10 fF on the AHB outputs). The netlist is timed
without derates, like the model. For six core and five AHB inputs it compares the setup and hold slack, and for
four core and four AHB outputs the clock-to-output slack. Any difference above 5 ps fails the check, and so does a
path that only one side has. The early clock-to-output is printed but not judged.

Constraints
~~~~~~~~~~~

The hand-off SDC files need no sign-off installation. The block's own SDC counts every port budget from the clock
arrival at one register, the one nearest the mean register arrival, and OpenSTA takes that register's late arrival
for ``-max`` and its early arrival for ``-min``. The generator ``flow/handoff/integration_sdc.py`` writes those
arrivals into the numbers: an input delay is the budget plus the arrival, and an output delay is the budget minus
it. The arrivals are measured on the block with its parasitics, in one session for each mode and corner, so there is
one file for each mode and corner. Read the file of the corner that you time. Each file names its reference
registers and their arrivals in a comment. Clocks are propagated unconditionally.

``make handoff-check-sdc`` reads each file in OpenSTA on ``lumut_fh.v`` and fails on any message while it is read,
which catches a name that matches nothing. ``make handoff-check-budgets`` times every port of the block in both modes
at SS and FF, once with the block's own SDC and once with the hand-off file, and fails if any slack differs by more
than 0.5 ps. On the clock-tree database with placement parasitics, every one of the 913 setup and hold slacks of
the ports in functional mode and the 246 in shift mode agreed at both corners.

LEF abstract
~~~~~~~~~~~~

The supply pins ``VDD`` and ``VSS`` of the abstract are the block's M9 straps. Its M7 obstructions are the drawn
wires, so that every reserved track stays open. ``write_abstract_lef`` by default merges neighbouring shapes, and on
a routed trial window it joined M7 wires 1 um apart into one obstruction across five reserved tracks. With
``-bloat_occupied_layers`` it covers every occupied layer whole. The target therefore writes the abstract twice,
merged and with ``-bloat_factor 0``, and takes the M7 obstructions of the second into the first. The other layers
stay merged, since the drawn version of the whole block is about 15 times larger. The routing blockages that the
block itself places on the reserved tracks are removed before either is written. The obstructions also list the
cells' threshold-voltage layers, which a router ignores.

``make handoff-check-lef`` fails when an M7 shape of the abstract, obstruction or pin, comes closer to the centre of
a reserved track than half the M7 width plus the M7 spacing (0.048 um), or when ``VDD`` and ``VSS`` are not on M9
alone. ``make handoff-check-damaged`` gives each of these checks a damaged copy of its view and fails unless every
check rejects it for the damage made.

Pin order
~~~~~~~~~

``pins/lumut_fh.pins`` fixes the order of every signal pin, one pin a line with its edge: the ingress pins on the west
edge and the event pins on the east edge on M4, south to north, and the AHB-Lite, clock, reset and test pins on the
south edge on M5, west to east, 0.96 um apart with ``core_clk`` under the middle of the block's spine. The floorplan
stage places the pins from this file and stops if a port is missing from it, listed twice or not in the design, and
``make handoff-pins`` copies it unchanged into the views. The west and east pins are spread over the middle 90% of the
core's height, so their positions follow from the file and the die. Take the positions themselves from the LEF
abstract, and keep the neighbours' pins in the same order, so that the buses between them do not cross.

Placement on the chip
---------------------

The top level runs its own buses across the block on every third M7 track. M7 tracks lie at x = 0.016 + 0.064 n um
from the block's origin, and the block leaves empty the tracks with n divisible by three, at x = 0.016 + 0.192 m um,
2,048 tracks across the block. To make these tracks line up with the top level's, you must place the block at an x
offset that is a multiple of 0.192 um on the top level's M7 grid, in R0 or MX orientation. A mirror about the vertical
axis moves the reserved tracks off that grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the slice needs
   * - ``core_clk``
     - 1.171875 GHz (853.333 ps), three times the 390.625 MHz word clock of a 25G PCS lane. 100 MHz in scan shift.
   * - ``ahb_hclk``
     - 500 MHz or slower, asynchronous to ``core_clk``. 100 MHz in scan shift. At 500 MHz a transfer that crosses
       into the core takes at most eight wait states, and a ``SUB_CMD`` write that starts a table command at most
       ten (interface specification, section Registers). A slower clock never adds wait states.
   * - ``core_rst_n``
     - Active low, asserted asynchronously, at least four ``core_clk`` cycles long. The block bounds its own wire
       from the pin to the synchronizer to one core period.
   * - ``ahb_hresetn``
     - Active low, asserted and released synchronously to ``ahb_hclk``, at least two ``ahb_hclk`` cycles long. It is
       timed as an AHB input.

Either reset can come alone. A core reset loses the first packet that follows it, and holds ``s_axis_tready`` low
for up to 2,100 core cycles (about 1.8 us) while the initialization sweep clears both tables. During that time
the AHB slave answers ERROR.

The event link carries no sign of a core reset, and the reset clears every order in the table and drops every
event not yet taken. You must therefore reset the price-level neighbor together with ``core_rst_n``, or have it
discard its book whenever this slice's core domain is reset. Otherwise the neighbor keeps orders that the slice no
longer holds.

Power
-----

The block's power pins are its M9 straps, ``VDD`` and ``VSS``. Signals use M2 to M7 and the grid uses M8 and M9.
The block meets a static IR-drop limit of 3% of each rail (18.9 mV at 0.63 V) from its M9 pins down, taking each
of the 20 order-table macros at 3 mW and each of the two subscription macros at 2 mW, 64 mW of macro load in all.
The sign-off command's drop analysis feeds the grid from bumps 60 um apart on each rail over the M9 straps. The
block's drop of the build under *Block figures* is in that table. Because the drops of the two levels add, the top
level must meet its own share up to the M9 pins separately, and the block takes nearly all of its 3%: the top level
has no part of it to spare. The macros' loads are the project's estimates, not characterized figures.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - High in test. It bypasses the core reset synchronizer, so that the tester drives ``core_rst_n`` directly.
   * - ``scan_en``
     - High to shift. It also holds every clock gate open.
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - Core chains 0 to 14, shifted on ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - Fabric chain, shifted on ``ahb_hclk``

Both ``test_mode`` and ``scan_en`` must be held low in functional operation. The chains are built from ``SDFH``
cells, which have only an inverting output, so every chain inverts, and your patterns must allow for it. The chains
are stitched after placement. Until then ``scan_out`` is tied low. The chain lengths of a build are under *Block
figures*; another placement can give other lengths. Each scan port has a 3.0 ns budget each way in shift mode.

What the block does not time
----------------------------

Sign-off times two modes, functional (``test_mode`` and ``scan_en`` low) and shift (both high), each at SS, TT and
FF. The following are outside both, and the top level or the test program must answer for them:

.. list-table::
   :header-rows: 1

   * - Not timed
     - Why, and what to do
   * - Transitions of ``scan_en`` and ``test_mode``
     - Both modes hold them constant by case analysis, so no path from either port is timed: not to the scan flops'
       SE pins, and not through the scan-enable buffer trees to the clock gates' SE pins (26 nets, 273 buffers on
       the second routed trial of 26 December). ``scripts/scan_enable_arrivals.tcl`` measures the arrival of a
       ``scan_en`` change at every SE pin, launched at a ``core_clk`` edge with no input delay. On that trial's
       final database it arrives at the 9,966 scan flops' SE pins between 10.8 and 2,525.2 ps at SS and 6.7 and
       1,761.4 ps at FF, the latest behind a chain of about 30 repeaters to the event queue, and at the 708 clock
       gates' SE pins between 468.4 and 1,434.0 ps at SS. Setup and hold at those pins are not checked. Change
       ``scan_en`` with the clocks stopped, or at least 2.6 ns plus the flops' setup time ahead of the next edge at
       SS; ``test_mode`` was not measured. The block has no at-speed launch-off-shift or capture. Releases 1.2
       and 1.3 carry a planned scan-enable tree instead, which reaches the flops' SE pins by 543.4 and 534.2 ps at
       SS (see *Scan-enable tree* below); the rule is kept for it.
   * - Capture in test (``test_mode`` high, ``scan_en`` low)
     - Not a sign-off mode. Its paths are the functional ones, timed at full rate in the functional mode, except the
       core reset, which reaches the flops through the synchronizer bypass. ``core_rst_n`` is a timed input of the
       shift mode (3.0 ns budget, ``test_mode`` high); whether its path through the bypass to the flops' D pins stays
       timed there while ``scan_en`` is high has not been checked.
   * - Hold from ``core_rst_n``
     - The release passes the two-stage synchronizer. Its assertion is bounded to one core period from the pin
       (``set_max_delay``, no clock latency).
   * - Hold between ``core_clk`` and ``ahb_hclk``
     - Every crossing passes a two-stage synchronizer with its data held. The core keeps the read data and error, a
       core reset included, from the acknowledge's rise until it sees the request fall. The data is bounded to one
       core period each way (``set_max_delay -ignore_clock_latency``).
   * - Setup into ``scan_in`` and out of ``scan_out`` in the functional mode
     - The scan flops ignore SI while ``scan_en`` is low, and nothing reads the chain tails. Their hold checks stay.
   * - Coupling from the top level's wires on the reserved M7 tracks
     - Sign-off extracts the block with those tracks empty. Review case R13 (section *What the top level must
       budget*) times it separately.
   * - The SRAM macros' own timing at SS and FF
     - The kit gives the macros a typical view only. Sign-off derates their delays and checks by 10% each way,
       twice the cells' 5%.

Scan-enable tree
~~~~~~~~~~~~~~~~

In release 1.1, ``scan_en`` reaches its SE pins through the chain that placement's slew repair built and through the
buffer trees under the clock gates. The tree stage of the current flow removes both and builds one buffer tree from
the pin to every SE pin, flops and clock gates together. It has BUFx12f leaves over clusters of at most 48 SE pins
within 40 um, levels that gather up to 8 buffers, and a trunk from the pin with a repeater every 80 um. The figures
below are at SS, from ``scripts/scan_enable_arrivals.tcl``. At the global route the probe either routes the database
globally again or reads the estimate that the stage wrote. The release 1.1 rows are from the release 1.1 build. The
tree's rows are from the run in run record "Scan-enable tree from the pin" (section Results), which ran the tree
stage and the global route with 4 threads on the release 1.1 placement and was neither routed in detail nor signed
off. The row of 1cb8262 is from the final database of the first release 1.2 build (run record "Release 1.2, first
build from a clean clone", not released), which the sign-off command passed, and the release 1.2 row from the release 1.2
build (run record "Release 1.2: sign-off from a clean clone"). Both trees hold the 498 BUFx12f that the tree stage
of all release 1.2 changes counted on the release 1.1 placement. The release 1.3 row is from the release 1.3 build
(run record "Release 1.3: sign-off from a clean clone"), whose own placement gave its tree 535 BUFx12f.

=================================================  =====  ==========  ====================  ====================
Build, database and parasitics                     Cells  Area (um2)  Flop SE pins (ps)     Gate SE pins (ps)
=================================================  =====  ==========  ====================  ====================
Either, placement, before the tree stage           412    164.00      not measured          not measured
Release 1.1, tree stage, placement estimate        691    199.72      11.5 to 2,314.8       408.9 to 1,272.7
Release 1.1, global route, probe's global route    703    203.25      11.9 to 2,490.2       426.5 to 1,423.8
Release 1.1, final, hand-off SPEF                  703    203.25      10.8 to 2,525.2       468.4 to 1,434.0
Tree, tree stage, placement estimate               491    128.86      352.6 to 616.0        355.3 to 594.0
Tree, global route, probe's global route           492    129.30      351.9 to 725.3        354.8 to 693.4
Tree, global route, the stage's own estimate       492    129.30      370.1 to 678.1        372.7 to 645.7
Tree, final of 1cb8262, hand-off SPEF              498    130.70      309.3 to 535.3        319.9 to 502.8
Release 1.2, final, hand-off SPEF                  498    130.70      315.9 to 543.4        326.6 to 511.3
Release 1.3, final, hand-off SPEF                  535    140.41      280.4 to 534.2        288.6 to 515.6
=================================================  =====  ==========  ====================  ====================

The tree stage builds only BUFx12f cells. The repair at the global route added one BUFx24 to the tree, on a level
net whose buffer the legalizer had moved off an SRAM macro. The worst SE pin slew was 134.2 ps at SS on the probe's
global route, against the 320 ps limit, and 123.7 ps on the final database of 1cb8262 and 123.6 ps on release
1.2's, whose tree reaches the flops' SE pins between 206.6 and 384.4 ps at FF. Release 1.3's worst SE pin slew was 124.9 ps at SS. The rule in the table above is
written for release 1.1 and holds for the trees of releases 1.2 and 1.3 as well; a tighter rule has not been
written.

Spare cells
-----------

The block carries spare gates and flops for metal-only ECOs. ``flow/spare_cells.tcl`` adds them at the end of
global placement, after the scan chains are stitched and before timing repair and the clock tree. The core is divided
into 10 columns and 9 rows of tiles of 39.1 x 40.3 um, and every tile that holds at least 1 um2 of logic gets one
cluster. The cluster is set beside the logic cell nearest the tile centre, so it never lands on a macro or its halo,
and detailed placement legalizes it. Tiles that the SRAM macros fill get none.

.. list-table::
   :header-rows: 1

   * - Instances
     - Cell
     - Per cluster
     - In the block
   * - ``spare_nand2_<n>``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 146
   * - ``spare_nor2_<n>``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 146
   * - ``spare_inv_<n>``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - 146
   * - ``spare_aoi22_<n>``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 73
   * - ``spare_flop_<n>``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - 73
   * - ``spare_tie_<n>``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 73

The counts are from the placement run of commit 2ff8e7b (``make place``, run record *Spare cells*): 73 clusters, 657
cells and 67.1 um2, which is 0.99% of the standard-cell area after global placement. The spares are counted in the
utilization, which rose from 48.3% to 48.4% of the core before repair. Legalization moved them 1.7 um on average and
11.6 um at most. Another placement can give another number of clusters.

Every input of a cluster, the flop's ``CLK`` and ``D`` included, is on the net ``spare_tie_net_<n>`` of the
cluster's own tie cell, and every output is open. A spare flop therefore has no clock, never toggles and is on no
scan chain. The floorplan check of ``make test-floorplan`` accepts a flop off the chains only while it is tied off in
this way. A spare flop that an ECO connects is reported there as a flop without scan, and scan test does not cover it.

The gates, ties and tie nets are marked do-not-touch, so that timing repair and the later stages leave them as they
are. The flops are not marked, because a do-not-touch flop stops the clock tree builder (ODB-0370). Before an ECO
takes a pin off a tie net, you must clear the mark on that net and on the spare (``setDoNotTouch 0``), since OpenDB
refuses to disconnect a pin from a do-not-touch net (ODB-0372).

You find the spares by name. In OpenROAD, ``get_cells spare_nand2_*`` lists every spare NAND2. A spare is free while
each of its inputs is still on a ``spare_tie_net_*`` net. This procedure returns the free spare of a kind nearest to a
point given in microns, for example ``nearest_spare flop 200 180``:

.. code-block:: tcl

   proc nearest_spare {kind x y} {
     set block [ord::get_db_block]
     set micron [$block getDbUnitsPerMicron]
     set best ""
     set best_distance 0
     foreach inst [$block getInsts] {
       if {![regexp "^spare_${kind}_\[0-9\]+\$" [$inst getName]]} {
         continue
       }
       set unused 1
       foreach iterm [$inst getITerms] {
         set net [$iterm getNet]
         if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_tie_net_* [$net getName]])} {
           set unused 0
         }
       }
       lassign [$inst getLocation] inst_x inst_y
       set distance [expr {abs($inst_x / double($micron) - $x) + abs($inst_y / double($micron) - $y)}]
       if {$unused && ($best eq "" || $distance < $best_distance)} {
         set best $inst
         set best_distance $distance
       }
     }
     return $best
   }

With the spares in, that run passed ``make test-early test-floorplan test-scan`` (the early sign-off run, the
floorplan, scan and supply checks and the scan flush of all 16 chains), and every spare came through the clock tree
stage in place and tied off. A whole sign-off run, with its equivalence, structure, gate-level simulation and power
checks, has not yet been made on a routed block with spares.

What the top level must budget
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Ingress inputs and ``s_axis_tready``
     - 340 ps each way outside the block, driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF
   * - ``evt_data``, ``evt_valid`` and ``evt_ready``
     - 385 ps each way outside the block, driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF
   * - AHB-Lite ports, including ``ahb_hresetn``
     - 1.0 ns each way outside the block, loaded with 10 fF
   * - Lookup latency
     - Five core cycles from the parsed message to the event register, within the seven that the trigger logic
       allows. The front-end and back-end latencies are in the interface specification, section Latency.
   * - IR drop
     - The top level's own drop to the block's M9 pins, on top of the block's 3%
   * - Reserved M7 tracks
     - The top level's buses on every third M7 track, aligned as described above

The port budgets are counted from the clock arrival at each clock's reference register (section *Block figures*).
The block's clock insertion delay, which the top level's tree must balance against the MAC and the neighbor, comes
with the timing model; its figures at each corner are under *Block figures*.

Sign-off extracts the block's M7 wires with the reserved tracks empty, so the coupling from the top level's buses on
those tracks is not in its timing. ``make reserved-coupling`` covers that case (review case R13) on a copy of the
routed block. It draws a minimum-width M7 wire over the full height of every reserved track and extracts the block
with and without them, keeping coupling down to 0.01 fF. Setup is then timed at SS with the coupling to those wires
doubled, as for a bus switching against the victim, and hold at FF with that coupling left out, as for a bus
switching with it. A clock net's delay counts on both the launch and the capture side, so each check is timed a
second time with the opposite factor on the clock nets. All other coupling is taken as grounded, as at sign-off.

``build/handoff/coupling/report.txt`` lists the nets with M7 wire, which all lie beside a reserved track, every net
coupled to the wires with its coupling and the change in its stage delay, and the worst setup and hold slack of each
case. ``COUPLING_ODB`` names another routed database, and ``make coupling-window`` routes a window of the block
after clock tree synthesis, with its whole clock tree, for a trial. On the release 1.0 build the wires cost 1.5 ps
of setup at SS and 6.1 ps of hold at FF on the worst paths; 795 nets ran 18,540 um of M7 beside a reserved track.
On the second closing build of 25 December (``runs/signoff/closing_run3.rst``), whose global routes are
resistance-aware, 1,870 nets run 34,078 um of M7 beside a reserved track, and the wires cost 123.0 ps of setup at
SS (-72.05 to -195.06 ps) and take hold at FF to -1.98 ps with the clock nets' coupling doubled
(``runs/signoff/r13_coupling.txt``). The release 1.1 build (``runs/signoff/release_1_1.rst``) has no signal on M7
and meets R13: with the wires, setup is +6.13 ps at SS and hold +7.12 ps at FF with the clock nets' coupling
doubled, against +7.59 and +7.17 ps without them. That is the block's whole margin on those paths. On the
release 1.2 build (``runs/signoff/release_1_2.rst``), with the case's script of 64dc7aa, which reads the
constraints again once the SPEF is in, the wires take setup at SS to +7.57 ps with the clock nets' coupling left
out and hold at FF to +8.05 ps with it doubled, against +13.03 and +10.59 ps without them. The script of the
release commit itself read the constraints only before the SPEF and failed the case on a wrong reference register
(hold -3.20 ps at FF without the wires); the record gives both runs. On the release 1.3 build
(``runs/signoff/release_1_3.rst``) the case passed within ``make signoff``: with the wires, setup +9.06 ps at SS
with the clock nets' coupling left out and hold +9.00 ps at FF with it doubled, against +10.79 and +9.76 ps
without them.
