Incremental ECO route
=====================

The ECO stage of the third closing build ("Closing build of 25 December, third") repaired setup at SS to +1.0 ps on its own
estimates, with two cells resized and one buffer added by the setup repair, and then routed every signal net again,
globally and in detail. Extracted after that route, setup at SS was -24.9 ps and hold at FF -5.3 ps, and sign-off read
-24.9 ps and -2.2 ps. The full route moved the wires of 41,227 of the 60,886 nets that the repair had timed on their
extracted parasitics, so the repair's figures no longer held. The stage took 3,153 s on 12 threads, 41 minutes of it
in the detailed route.

Change
------

``flow/eco.tcl`` now opens an incremental global route before its edits and takes the wires off only the nets whose
pins changed or moved: nets of new cells, of cells that legalization moved, of cells resized to a master with other
pins, and of removed cells. A cell sized in place to a master with the same pins (a Vt swap) keeps its wires. The
global route is closed after legalization, which renews the guides of the changed nets, and ``detailed_route`` then
routes those nets over the wires of the others. It also repairs the violations that the first detailed route left,
since that route stops after two passes. A ``DRT-1231`` stop (a pin without an access point under an untouched net's
wire) takes the wires off that net too and starts the route again, five times at most.

The stage log now sets the ECO's own estimate before its route beside the figures extracted after it
(``ECO result`` lines), with the number of nets routed, the violations left, the route time and the stage's wall
time. The count of new nets in that message was added after the trial below.

Trial on the third closing build
--------------------------------

``make eco NUM_CORES=4`` ran in a copy of that build's ``build`` folder. The earlier stages were kept: the copy's
stamps had been written with the release folder's paths, so they were written again for the worktree's paths after
checking that each one matched the release build's stamp there.

The stage up to its route behaved exactly as in the closing build, about 7 minutes on 4 threads:

::

  ECO estimate before the route: slow setup WNS     1.05 ps  TNS       0.00 ps
  ECO estimate before the route: slow hold  WNS    12.82 ps  TNS       0.00 ps
  ECO estimate before the route: fast setup WNS   147.64 ps  TNS       0.00 ps
  ECO estimate before the route: fast hold  WNS    12.00 ps  TNS       0.00 ps
  ECO: 900 cells new, moved, resized or removed, 1 swapped in place; 840 nets unwired for routing

So 840 existing nets lost their wires and 899 new nets had none, 1,739 nets to route; the other 60,046 nets kept
their wires. (The count of new nets comes from a second run of the final script, stopped when its router started.) In the router's source, a route over existing wires runs its first three passes in an incremental
mode that leaves nets with wires alone, and then repairs violations as usual. The log does not name the mode, so
this was read from the source and not seen.

========================  ==================================  ===================================
Detailed route            Closing build, every net            This trial, changed nets
                          (12 threads)                        (4 threads)
========================  ==================================  ===================================
pin access                1:04                                4:11
pass 0                    9:51, 1:49:21 CPU, 21,773           32:19, 2:06:15 CPU, 5,819
                          violations                          violations
pass 1                    14:01, 2:32:19 CPU, 3,341           31:30, 2:04:09 CPU, 2,618
                          violations                          violations
pass 2                    7:29, 2,053 violations              stopped at its start
whole route               41:22, 6:26:36 CPU, 0 violations    not finished
========================  ==================================  ===================================

The first route left 3,154 violations, and the incremental pass 0 found them again with the new nets' own: 5,819,
of them 978 shorts on M5 (29 after the first route) and 577 cut-spacing violations on V4 (127). Pass 0 cost more CPU
time than the full route's pass 0, most likely because every worker still loads and checks the untouched wires of its
region. Routing only the changed nets therefore saves no router time while the first route stops after two passes: the
ECO's route repeats the repair passes of an unfinished route either way.

After pass 1 the violations by kind and layer were those of the first route again (eolKeepOut on M2 645 against
627, shorts on M5 58 against 29): the incremental passes reroute only the changed nets, so the violations between
untouched nets wait for the repair passes from pass 3 on. Each incremental pass visits the whole block, about 31
minutes on 4 threads here, and the router runs three of them before it repairs as usual. The trial was stopped at the
start of pass 2, 75 minutes into the stage, since its end could not come within the time set for it.

::

  [INFO DRT-0199]   Number of violations = 2618.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0     98      0    138      0     96      0
  EOL                  0    141      0     54      0     38      0     18      0      3
  Metal Spacing       44     38      0    312      0     74      0     89      0     30
  Short                0     97      3    141      1     29      5     58      1      5
  eolKeepOut           0    645      0    183      0    172      0     96      0      9

What is not known
-----------------

The trial was stopped before its route ended, so no extraction after the incremental route exists, and the question
this change is for, whether the setup and hold that the ECO estimated hold after its route, is open. The count of
untouched nets whose wires the repair passes move is not known either. The ``DRT-1231`` retry was not exercised,
and the lines that print the result table at the end of the stage have not run. An earlier build's incremental global
route detoured a new net 330 um for 129 um between its pins (net31930); whether the changed nets detour here has not
been checked.

The next best arrangement is a complete first detailed route and an incremental ECO route, which leaves the ECO
route only the changed nets' own violations. The complete first route cost 55 minutes on 12 threads against 25
minutes for the two passes, about 30 minutes more, and has not been run with this stage. Its ECO route would still
make three incremental passes over the whole block. A route of one incremental pass followed by repair passes would
need the router's single-step mode (``detailed_route -single_step_dr`` and ``detailed_route_step_drt``), which has
not been tried.
