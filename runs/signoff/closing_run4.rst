Closing build of 25 December, third: the return tree along the floorplan
=========================================================================

Run
---

A fresh clone of commit 4ad4f10 with an empty ``build/``, and ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record
-j 8"`` at 18:57 UTC. Its global route stopped after 24 minutes in the incremental route that follows the stage's
repair (GRT-0183, heap underflow during 3D maze routing on ``clknet_leaf_19_clock_root_core_clk``), because the
legalizer had moved cells up to 36.5 um. Commit a6a70b0 locks the unchanged cells around that legalization. The
clone took it, and the same ``make signoff`` started again at 19:40 UTC and kept synthesis to the clock tree by
their stamps. The stages up to the clock tree therefore have the inputs of 4ad4f10, and the global route on those
of a6a70b0. This is a closing build with one restart, not a release build from one clean run. A CI dry run of
a6a70b0 ran beside it on 8 threads for 17 minutes.

Stage by stage
--------------

Figures from the stage logs (slow corner SS, fast corner FF, on each stage's own parasitics).

===============================  ===========================================================================
Stage                            Figures
===============================  ===========================================================================
Synthesis, 57 s                  the return tree of 2332978, the write copies and the ingress of f89f9fb
Floorplan, 43 s
Global placement, 376 s;         5,120 select gates moved to their read pins, 138 buffers between them and the
detailed placement, 82 s         pins removed; 76 spare clusters (608 cells and 76 ties, 69.8 um2)
Clock tree, 525 s                59 clock gates with 6,810 registers, 822 clones; 2,256 pad buffers in four
                                 rounds; 2,333 hold buffers. After repair: insertion 520.8 ps, spread 99.6 ps
                                 at SS; SRAM clocks -0.3 to +24.6 ps from the register mean; setup -29.8 ps
                                 (TNS -44.6 ps) SS, hold +10.8 ps SS and +8.0 ps FF
Global route, 1,354 s            signals on M2 to M6, resistance-aware; repair_design: 1,555 buffers on 1,427
                                 nets, 7 resized; no overflow, 1,385,117 um; setup -38.8 ps (TNS -627 ps) SS,
                                 hold -0.3 ps SS and -17.5 ps FF
Detailed route, 1,606 s          first pass, 3,154 violations left for the ECO's route
ECO, 3,153 s                     before: setup -75.8 ps (TNS -475 ps) SS, hold -98.5 ps SS and -82.8 ps FF. No
                                 port leaf padded or moved (port registers -18.0 to +37.4 ps from the mean),
                                 51 useful-skew pads; repair_design 52 buffers on 32 nets; setup repair +1.0 ps
                                 on its own estimates; 795 hold buffers. Fresh global route and a detailed
                                 route of every signal net: 0 violations, 1,279,481 um (M5 333,967, M6 147,450,
                                 M7 0 um). After, extracted: setup -24.9 ps (TNS -158 ps) SS and +139.7 ps FF,
                                 hold +13.5 ps SS and -5.3 ps FF; 3,128 hold buffers.
Fill and GDS, 289 s
===============================  ===========================================================================

The worst setup path at sign-off runs from ``u_book.read_select[15]`` through its select buffers (INVx4, BUFx5 and a
BUFx24 onto 64 gates), the select gate, channel B's reduction (OR4x1 73.3 ps, then an OR5x1 of 163.4 ps into 19.1 fF
of crossing wire with 168 ps of output slew) and the final OR3x1 (79.2 ps) into ``u_book.match_word[187]``. The
macro's own return paths are met in 19 of 20 banks (table below). The worst hold path runs from channel B's write
copy ``copy[203]`` to bank 12's ``wd_in[203]``.

Sign-off
--------

``signoff run signoff/lumut_fh.toml --only slack,clocks,electrical -j 4`` on the final database, in a folder of its
own beside the ``make signoff`` (a run with ``--only`` is no sign-off):

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_book.u_event_queue.entries[986]$_DFF_P_/SI 0.335 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst u_book.u_event_queue.entries[986]$_DFF_P_/SI 0.335 ns (at most 0.32)
  FAIL  slack        42 of 45 items passed
        fail setup/func/SS: -0.024861 ns (at least 0), u_book.read_select[15]$_SDFF_PN0_/QN to
             u_book.match_word[187]$_DFF_P_/D; 24 of 26111 endpoints miss, by 0.1533 ns in all
        fail hold/func/FF: -0.002155 ns (at least 0), u_book.gen_write_channel[2].gen_copy.copy[203]$_DFF_P_/QN to
             u_book.gen_bank[12].u_bank.u_macro/wd_in[203]; 2 of 26123 endpoints miss, by 0.003377 ns in all
        fail hold/shift/FF: the same path and figures
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 60.839 ps (at most 60), u_regs.u_request_sync.meta$_DFF_P_/CLK; 1 of 9915 pins over
        fail slew/shift/TT: the same pin and figure

The sign-off run within the ``make signoff`` (``--record -j 8``, 1,466 s) then gave **SIGNOFF FAIL**, 23 checks
passed; failed: rtl, slack, clocks, electrical, with the same items as above under slack, clocks and electrical. It
wrote ``runs/signoff.csv`` (setup -0.024861 ns, hold -0.002155 ns, power 157.752 mW, 42,619 cells after synthesis,
8,565.41 um2 of cells, 1.27948e6 um of wire). The pending list of 4ad4f10 was empty, so every miss counts as a
failure. Bench (16 of 16), gate-level simulation (24 of 24), equivalence with the synthesized netlist, structure,
crossings, coverage, mutants, routing, DRC, LVS, IR drop and power passed.

The new failure is ``rtl``:

::

  FAIL  rtl          4 of 6 items passed
        fail registers: 1381 of 9860 registers' next states differ from the RTL: u_parser.g_stage[1].value[0], ...
        fail macros: 160 of 5446 macro inputs differ from the RTL: u_book.gen_bank[9].u_bank.u_macro/addr_in[0], ...
        note: 263 registers of the RTL have no partner: u_regs.increment_q[4], u_book.parsed[129], ...
        note: 85 registers of the final netlist have no partner: _64465_, _64466_, _64467_, _64468_, _64469_ and 80 more

The synthesized netlist holds five flops that synthesis left unnamed (``_64465_`` to ``_64469_``, DFFHQNx1), where
the closing build of c120a87 had three, and ``u_regs.increment_q[4]`` is not in it by name. The final netlist equals
the synthesized one and passes every gate-level run, so the check's register matching broke with the RTL of
f89f9fb or 2332978. Which register synthesis renamed or merged first was not found in this session. Of the 1,164
registers that the check lists as unmatched, 512 are the write copies and 256 ``write_data``. One cause that fits
and was not tested: each copy's gate enable reads a constant bank mask at ``modify.bank``, and that index runs past
the 20 banks for the values 20 to 31, where the RTL reads X.

Of the project's own checks, ``signoff-handoff`` failed (below), ``test-xcheck``, ``signoff-scan`` (16 chains
flushed), ``signoff-final`` (SLVT 11.9% of 57,019 cells) and ``signoff-gate-enables`` (0 paths) passed, and
``signoff-floorplan`` and ``signoff-reserved`` failed only because the routed block has no signal on M7: the first
wanted M2 to M7 stored in the database, the second stopped on zero M7 shapes (FLW-0051). Commit 201f5ab makes both
accept a routed block with no signal on M7, and both pass on this database with it. ``signoff-coupling`` ran with
the report script of 4ad4f10 (see below).

Against the closing build of c120a87
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - c120a87 (``closing_run3.rst``)
     - This build
   * - Setup at SS, func (sign-off)
     - -70.7 ps, 61 endpoints, -687 ps in all
     - -24.9 ps, 24 endpoints, -153 ps in all
   * - Hold at FF (sign-off)
     - +2.4 ps
     - -2.2 ps, 2 endpoints
   * - Pins over the slew limit at SS
     - 91
     - 1
   * - Longest read-pin net of a bank
     - 250.6 um (bank 3)
     - 4.1 um
   * - Hold buffers
     - 2,636
     - 3,128
   * - Signal wire on M7
     - 33,934 um
     - 0 um
   * - Routed wire
     - 1,550,602 um
     - 1,279,481 um
   * - Clock-pin slew at TT
     - 52.5 ps
     - 60.8 ps on one pin (limit 60 ps)
   * - Port-register skew
     - met
     - met (port registers -18.0 to +37.4 ps from the mean in the ECO's estimate)
   * - Paths from input ports to clock-gate enables
     - 20
     - 0 (881 enable pins)

Bank stages
-----------

``make bank-stages`` on the final database (SS, on its own SPEF):

::

  Bank  Clock  Offset  Return  Capture  Write  Launch  Request  Read net (um)
  0     519.5   19.6   149.5   452.6   111.4   514.2   257.7    3.6
  1     514.2   14.2   217.3   452.6   287.1   514.2   326.6    3.6
  2     524.8   24.9   106.5   442.6   177.3   518.7   286.7    4.1
  3     529.4   29.4    23.7   449.8    55.6   514.5   248.9    3.8
  4     522.2   22.3   117.0   452.6   116.9   514.2   269.0    3.9
  5     519.9   20.0   253.0   452.6   297.4   514.2   331.1    4.0
  6     516.1   16.2   121.6   442.6   216.1   518.7   307.7    4.1
  7     488.1  -11.8    43.9   437.0    20.1   514.5   214.9    4.0
  8     538.1   38.1   228.4   451.2   266.8   507.7   221.3    3.5
  9     515.4   15.4   325.7   447.5   321.9   513.7   313.9    3.9
  10    494.8   -5.1   268.2   447.5   156.7   506.8   223.9    4.1
  11    509.2    9.3   225.5   435.7   135.1   506.8   177.9    3.7
  12    521.5   21.6    62.0   440.8   230.8   485.1   199.1    3.6
  13    517.1   17.1   120.0   439.9   368.7   522.9   256.1    3.9
  14    511.5   11.5    63.4   447.5   220.2   509.5   169.7    3.7
  15    495.4   -4.6    29.6   447.5    62.3   518.1   135.7    3.8
  16    525.3   25.4   139.9   447.5   240.5   485.1   187.2    3.9
  17    516.1   16.1   195.6   447.5   319.6   522.9   246.5    3.9
  18    513.6   13.7    54.1   447.5   174.5   509.5   164.7    3.8
  19    518.4   18.4   -22.8   447.5    90.6   518.1   144.3    4.0

The return column counts only paths that start at the macro, so the select register's path above is not in it.
Bank 19's macro path misses by 22.8 ps on this timing and every other bank meets it. The write stage is met in
every bank, with +20.1 ps at bank 7 the least. The closing build of c120a87 read -70.7 and -42.7 ps there.

Cause and next step
-------------------

The setup miss has moved from the macro's read pins to the channel reductions. The OR5x1 and OR4x1 gates that
ABC chose for the eight-bank reduction, and the OR3x1 at the match register, are single-strength, and the OR5x1
drives the whole crossing into the spine. The ECO's repair read +1.0 ps on its own estimates and did not size them.
An RTL tree of NOR and NAND levels with the crossing driven by a sized buffer, or sizing those gates at the
placement stage by query on ``channel_word``, are the next ideas. Neither was tried.

The hold miss is the cost that review case R17 predicted for a copy beside its macros. Clocking each copy from the
SRAM clock branch of its channel, as the review proposed, was not tried. The hold-buffer count, 3,128 against the
target of fewer than 3,000, comes from the same copies (2,333 after the tree, against 1,958 in the closing build
of c120a87).

Hand-off views
--------------

The hand-off views (``signoff-handoff``) failed one comparison: the slow timing model gives ``evt_data[191]`` an output slack of -13.27 ps where the netlist gives
-20.91 ps, 7.64 ps apart against a tolerance of 5 ps. The four SDC comparisons of the views passed (913 and 914
slacks, none beyond 0.5 ps).

Review case R13
---------------

``make reserved-coupling-check COUPLING_DIR=build/coupling_early`` ran on the final database in a folder of its own.
No signal net has M7 wire beside a reserved track, and the report script of that commit stopped on its empty list
of M7 nets ("No M7 net or no coupling to a reserved-track wire"), although 6,719 nets couple to the reserved-track
wires from M6 and M8. The script now stops only on an empty coupling table (seen to fail on a copy of the results
with that table emptied), and its report on the same results (``runs/signoff/r13_coupling.txt``) reads:

::

  R13 FAIL: negative slack with the reserved-track wires in wires_setup (-45.09 ps), wires_setup_clock (-37.86 ps),
            wires_hold (-1.35 ps), wires_hold_clock (-2.47 ps)
  Signal nets with M7 wire beside a reserved track: 0, 0.0 um of M7 in all
  Nets coupled to a reserved-track wire: 6719, 2889.68 fF in all, largest 4.079 fF
  setup at SS, x2                                   -26.73      -45.09  -18.37
  hold at FF, x0, clock nets x2                      -1.61       -2.47   -0.86

The reserved-track wires cost 18.4 ps of setup at SS with their coupling doubled, against 123.0 ps in the closing
build of c120a87. The case still fails, because the block misses setup and hold without the wires too.

End of the make
---------------

``signoff-coupling`` failed within the ``make signoff``, since the report script of 4ad4f10 stopped on the empty
list of M7 nets. ``signoff-evidence`` and ``signoff-margins`` passed and wrote ``runs/signoff/exit_evidence.txt``
(lookup latency 5 cycles at bank 0 in RTL and on the final netlist) and ``runs/signoff/margins.txt``. The make
ended at 22:24 UTC:

::

  sign-off checks: 6 passed, 5 failed
  sign-off verdict: SIGNOFF FAIL lumut_fh (not signed off): 23 passed; failed: rtl, slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

No release was declared.
