Tap trees one level shallower
=============================

Release 1.3 read the core clock's mean insertion over the balanced leaves at 407.6 ps at SS, against the
specification's aim of 350 ps (section Clocking and resets) and release 1.2's 378.3 ps. The run record "Tap balance
at a lower mean: trial build of cb30f9a" found that the ECO's tap balance could not bring release 1.3's tree under
about 384 ps at a window of 45 ps with whole chain buffers, since the west column's taps 9 to 12 held one or two
chain buffers and the top buffer of a chain cannot come out without its root taking the branch wire's slow edge.
This record gives the tree-stage change of commit 9f37d6e and what its build showed up to the end of the ECO. The
change was reverted after it (main builds release 1.3's layout again), since that layout could not be released.

The change
----------

``flow/clock_trunk.tcl`` gathers each tap's leaves and gate copies in groups of 8 under a BUFx16f, then groups of
groups, until the tap net drives few enough loads. It stopped at 4 or fewer. Read on release 1.3's tree-stage
database (4_cts.odb, a probe outside the repository), 20 of the 36 taps had a top level of one to three groups over
5 to 13 groups, so their registers sat one BUFx16f stage deeper than those of the taps whose groups came to 4 or
fewer (taps 1, 2, 13, 19, 21, 23, 25, 29, 31, 32 and 35). The tree stage pads every tap to the latest one with
chain buffers, so this level set the chains' common target. It now stops at 16 or fewer, so the root drives the
tap's top groups itself.

In the same commit the ECO's tap balance (``flow/tap_balance.tcl``) takes, of the counts of whole chain buffers
that keep the balanced registers within 45 ps, those with the lowest mean, with chain buffers that feed an SRAM
branch free to come out (their loads move to the input net), as cb30f9a did; unlike cb30f9a, it never takes out a
chain's top buffer, which the trunk node drives over the branch wire.

The build
---------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of 9f37d6e, whose ``build/flow`` was a
copy of release 1.3's flow folder: synthesis, floorplan and placement printed "inputs unchanged" and were kept,
since their inputs had not changed; the tree stage and every later stage ran anew. It started at 16:36 UTC on 28
December 2026. A continuous-integration run of ``.ci/run`` on another clean clone of 9f37d6e shared the machine
during the tree stage and the global route.

Tree stage (``cts: done in 2696 s``; release 1.3 2,161 s), from its log, against release 1.3's:

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - Release 1.3
     - 9f37d6e
   * - Leaf and group buffers below the taps
     - 335, 231
     - 335, 192
   * - Trunk buffers (tap chains among them)
     - 232
     - 228
   * - Taps' register means after the chains, placement estimate at SS (ps)
     - 474.4 to 497.1
     - 464.7 to 486.6
   * - Core clock at SS after the tree's leaf padding: mean, spread over every register (ps)
     - 462.1, 30.6
     - 450.6, 46.3
   * - Chain buffers of the west column's taps 0 to 12
     - 3, 4, 4, 3, 3, 3, 3, 3, 3, 2, 2, 2, 1
     - 3, 3, 3, 3, 3, 3, 3, 2, 3, 2, 2, 2, 1
   * - Hold buffers after the tree (on scan paths)
     - 1,504 (254)
     - 1,810 (380)

The shallower trees took about 11 ps off every tap, but the chains stayed as they were: the latest tap lost its
level as well, so the common target fell with the taps. The spread over every register after the leaf padding
grew from 30.6 to 46.3 ps, since a root that drives up to 16 groups reaches the near and the far ones at different
times, and the tree stage's hold repair answered that skew with 306 more hold buffers.

Global route (``global_route: done in 1690 s``): no overflow, 1,299,987 um (1,297,623 um); on its own parasitics
setup -24.12 ps at SS and hold -26.26 ps at FF (release 1.3: -19.85 ps and -10.40 ps).

The balance replayed on the global route's SPEF (5_1_grt_slow.spef, a probe outside the repository that runs the
ECO's own procedures and edits nothing) did not foresee the first route: on release 1.3's global route it found
a window of 43.0 ps at a mean of 442.7 ps, on this build's no window within 45 ps and the narrowest, 47.9 ps, at
443.0 ps. The global route's estimate puts every tap about 45 ps later than the extraction of the first route and
widens some taps' own spread (tap 13: 447.1 to 489.8 ps).

First detailed route (``detail_route: done in 5535 s``; release 1.3 4,384 s): 0 violations.

The tap balance on the first route
----------------------------------

The ECO's log, on the extraction of its first route at SS (the balance's figures carry no SDC derate)::

  Tap balance: narrowest window 38.4 ps at a mean of 373.2 ps; lowest mean within 45.0 ps: 373.2 ps over 38.4 ps
  Tap balance: clock_root_core_clk_tap12     230 registers, mean  386.0 ps at SS, 0 of 0 chain buffers out,  386.0 ps after (estimate)
  Tap balance: 53 buffers out of 36 taps' chains; balanced registers at SS 370.8 to 439.4 ps, mean 402.9 ps before, 356.7 to 395.0 ps, mean 373.2 ps after on the arrivals along the chains

.. list-table::
   :header-rows: 1

   * - Tap balance on the first route
     - Release 1.3
     - 9f37d6e
   * - Balanced registers before: earliest to latest, mean (ps)
     - 387.4 to 447.1, 413.7
     - 370.8 to 439.4, 402.9
   * - Chain buffers out
     - 17
     - 53: one from each west and east tap, two from each of taps 13 to 30
   * - Balanced registers after, estimate: earliest to latest, mean (ps)
     - 387.4 to 424.7, 406.4
     - 356.7 to 395.0, 373.2

Of the 10.8 ps by which the first route's mean came out earlier, the tree's lost level gave the part that the
tree stage's estimate shows (about 11 ps); the rest of the 33 ps against release 1.3 is the balance's choice. On
release 1.3's first route the same balance rule had given 384.1 ps by calculation (run record "Tap balance at a
lower mean: trial build of cb30f9a"). Tap 12, with its one top buffer, is still the tap that cannot move, at 386.0
ps.

After the ECO
-------------

The ECO's log (stage 6,662 s on 12 threads)::

  ECO: 971 cells added, 947 hold buffers
  ECO: DRT-1231 at u_book.match\[25\]$_DFF_P_/D, u_book.readout\[25\] unwired, route attempt 2
  ECO route: 1978 nets routed, 148 violations left, 4792 s
  ECO after: slow setup WNS    14.28 ps  TNS       0.00 ps
  ECO after: fast hold  WNS    -4.95 ps  TNS      -4.95 ps
  ECO after: slow setup, wires x2           WNS    12.31 ps  TNS       0.00 ps
  ECO after: 2757 hold buffers

The project's clock check, ``make signoff-clock-tree CLOCK_TREE_CORNERS=SS`` with ``CLOCK_TREE_ODB`` and
``CLOCK_TREE_SPEF`` set to copies of the ECO's database (5_route.odb) and its extraction (5_4_eco_after.spef),
outside the build, read::

  balanced leaves                           9214   374.5    358.0   396.2   38.2          reference
  Aim: core_clk balanced mean insertion at SS 374.5 ps, at most 350 ps: missed
  Aim: core_clk balanced spread insertion at SS 38.2 ps, at most 50 ps: met
  Aim: ahb_hclk balanced spread insertion at SS 51.6 ps, at most 50 ps: missed

It failed, as it must with one corner only and the aims missed; TT and FF were not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - 9f37d6e after the ECO, before its last round
   * - Core clock, balanced leaves at SS: mean, spread (ps); aims 350, 50
     - 378.3, 46.8
     - 407.6, 37.0
     - 374.5, 38.2
   * - Core clock over every register at SS (ps)
     - 380.1
     - 409.6
     - 376.6
   * - Fabric clock spread at SS (ps); aim 50
     - 39.9
     - 46.5
     - 51.6
   * - Hold cells: after the tree, the ECO, in all before the last round
     - 1,613, 895, 2,508
     - 1,504, 925, 2,429
     - 1,810, 947, 2,757
   * - ECO's route: nets, violations left
     - not read here
     - 1,928, 0
     - 1,978, 148 (36 shorts)
   * - Setup at SS, hold at FF on the ECO's extraction (ps)
     - not read here
     - +12.57, -0.01
     - +14.28, -4.95

So the core clock's mean came under release 1.2's 378.3 ps at a spread of 38.2 ps, but the layout is not one that
could be released: the hold cells rose over release 1.2's 2,605 already before the last round, the fabric clock's
spread (a tree that this change does not touch) came out 5.1 ps over release 1.3's on this route and 1.6 ps over
the aim, and the ECO's route left 148 violations after 64 iterations, where release 1.3's left none (the last round's
route repaired them, below). The violations
lie in the free columns between the macro columns: 56 at x 110 to 130 um, 44 at 200 to 260 um, 36 at 295 to 320 um
and 12 in the west column (``5_4_eco_drc.rpt``); their cause was not read further.

The hold-cell rise has its cause at the tree stage: a root that drives up to 16 groups reaches them over unequal
wire, and the registers of one tap, which share most of their clock path, came apart (spread after the leaf padding
46.3 ps against 30.6 ps), so the tree stage's hold repair paid for the skew with 306 more buffers and the ECO with
22 more. A limit of 8 loads (taps 7, 17 and 18 keeping their level), or a stronger root with the top groups placed
about it, may keep the lost level without the skew; neither was tried.

The ECO's last round then ran (stage 2,370 s)::

  ECO mend: 6 hold endpoints under 9 ps at FF, 1 slew and 0 capacitance violators
  ECO mend: 7 hold cells added, 2764 in all
  ECO mend: 16 nets routed, 0 route violations, route 2103 s, stage 2370 s wall time on 12 threads
  ECO mend after: slow setup WNS    13.67 ps  TNS       0.00 ps
  ECO mend after: fast hold  WNS     9.22 ps  TNS       0.00 ps

Its route over the whole block repaired the 148 violations that the ECO's route had left, and the hold cells
ended at 2,764.

Not run
-------

The build was stopped in its final stage, after the last round: the final database, the hand-off views, the
sign-off command and the project's checks (review case R13 among them) were not run on it. Its figures above are
from the stage logs and from the clock check on copies of the ECO's output. Release 1.3 stays the signed-off
layout.
