Last ECO round on the routed wires
==================================

The ECO repairs hold on parasitics extracted from the first route, with Steiner estimates for the nets that its
repair makes. In the second routed trial of 26 December (run record "Routed trial of 26 December, second") those
nets came out of the ECO's route with less delay than their estimates, and hold at FF fell from +12.0 ps to
-7.1 ps::

  ECO result: fast hold                             12.01           -7.12           0.00          -18.99
  hold22093/Y                           320.00  330.12  -10.12 (VIOLATED)
  hold22071/Y                           320.00  323.87   -3.87 (VIOLATED)

Sign-off read -4.1 ps at FF on ``s_axis_tvalid`` to ``u_parser.u_ingress.ingress_stall`` and ``input_valid``, two
paths that had no hold buffer, and the two slews above (328 and 322 ps at SS). A cause that was checked and ruled
out: the register that the port budgets count from. The ECO's SDC took ``u_book.u_event_queue.entries[1469]`` and
sign-off took ``entries[952]``, but on the final database they arrive 0.9 ps apart at FF, against the 18 ps lost.

Fix
---

``flow/eco_mend.tcl`` runs after ``flow/eco.tcl`` in the ECO stage. It extracts the ECO's routed database, counts
the hold endpoints under ``ECO_MEND_HOLD_MARGIN`` (5 ps) at FF and the slew and capacitance violators, and keeps the
database when there are none. Otherwise it repairs slew and capacitance, puts an HB1 delay cell in front of each hold
endpoint under the margin where setup keeps 40 ps, legalizes only what changed, routes only the changed nets and
extracts the result again. The ECO's constraints, extraction, legalization, incremental route and writing are now
procedures in ``flow/eco_procs.tcl``, which both scripts use.

Run on the trial's database
---------------------------

The round ran on a copy of the trial's work folder with ``make orfs-run RUN_SCRIPT=flow/eco_mend.tcl
RUN_LOG_NAME_STEM=5_5_eco_mend NUM_CORES=4``, beside the trial's sign-off checks and a CI run::

  ECO mend before: fast hold  WNS    -7.12 ps  TNS     -18.99 ps
  ECO mend: 12 hold endpoints under 5 ps at FF, 2 slew and 0 capacitance violators
  ECO hold mend: u_parser.u_ingress.ingress_stall$_SDFF_PP0_/D, hold -7.1 ps, setup 298.4 ps
  ECO hold mend: u_parser.u_ingress.input_valid$_SDFF_PN0_/D, hold -6.8 ps, setup 300.3 ps
  ECO hold mend: u_book.gen_bank[18].u_bank.u_macro/addr_in[3], hold -2.1 ps, setup 191.4 ps
  ECO mend: 14 delay cells put in front of hold endpoints
  ECO mend estimate: slow setup WNS     7.37 ps  TNS       0.00 ps
  ECO mend estimate: fast hold  WNS     5.43 ps  TNS       0.00 ps

repair_design resized three drivers and added three buffers for the two slews. The route took 4,657 s on 4
threads for 35 nets, 72 minutes in two passes over the whole block (39 and 33 minutes), and left no violation. The
round's own lines after its route, on the extracted wires::

  ECO route: 35 nets routed, 0 violations left, 4657 s
  Clock pins: every clock pin driven after the ECO mend
  ECO mend after: slow setup WNS     7.66 ps  TNS       0.00 ps
  ECO mend after: slow hold  WNS    18.30 ps  TNS       0.00 ps
  ECO mend after: fast setup WNS   159.19 ps  TNS       0.00 ps
  ECO mend after: fast hold  WNS     5.09 ps  TNS       0.00 ps
  ECO mend: 14 hold cells added, 3284 in all
  ECO mend: 35 nets routed, 0 route violations, route 4657 s, stage 4896 s wall time on 4 threads

No pin is over the slew or capacitance limit after the round.

.. list-table::
   :header-rows: 1

   * - On the ECO's extraction
     - After the ECO
     - After the last round
   * - Setup at SS
     - +7.37 ps
     - +7.66 ps
   * - Hold at FF
     - -7.12 ps
     - +5.09 ps
   * - Pins over the slew limit
     - 2
     - 0
   * - Hold cells
     - 3,270
     - 3,284

The final stage (``make orfs-do-finish``) then ran on the mended database, and the sign-off command's slack and
electrical checks passed on it (``signoff run signoff/lumut_fh.toml --only slack,electrical -j 12``)::

  PASS  electrical   13 of 13 items passed, 138 s
  PASS  slack        45 of 45 items passed, 138 s
  figures: period_ns=0.85333 setup_slack_ns=0.00766 hold_slack_ns=0.00722

Review case R13 (``make reserved-coupling-check -j2 NUM_CORES=2`` on the same copy, 8 minutes) then passed on the
mended database::

  R13 PASS: no negative slack with the reserved-track wires
  Worst slack (ps)                          without wires  with wires  change
  setup at SS, x2                                     7.59        6.13   -1.46
  setup at SS, x2, clock nets x0                      7.59        8.39    0.80
  hold at FF, x0                                      7.17        7.65    0.47
  hold at FF, x0, clock nets x2                       7.17        7.12   -0.05

The whole sign-off run then ran on the same copy, after ``make orfs-do-gds`` wrote the GDS of the mended database
again (``signoff run signoff/lumut_fh.toml -j 3``, 76.6 minutes beside the release build). Every check that it
judged passed except record, which compares against the figures of the third closing build because the run was made
without ``--record``; the copy lay under ``/var/cache``, so no lock was compared::

  PASS  equiv        6 of 6 items passed, 267 s
  PASS  lvs          7 of 7 items passed, 372 s
  PASS  electrical   13 of 13 items passed, 600 s
  PASS  slack        45 of 45 items passed, 605 s
  PASS  ir           2 of 2 items passed, 1246 s
  PASS  rtl          7 of 7 items passed, 1678 s
  PASS  clocks       16 of 16 items passed, 1834 s
  PASS  gatesim      24 of 24 items passed, 2372 s
  PASS  mutants      2 of 2 items passed, 3481 s
  PASS  drc          3 of 3 items passed, 4588 s
  FAIL  record       13 of 18 items passed, 0 s
          fail setup_slack_ns: 0.00766, recorded as -0.024861 (within 0.0171)
          fail synth_cells: 45235, recorded as 42619 (within 852)
          fail wire_length_um: 1.1858e+06, recorded as 1.2795e+06 (within 2.56e+04)
  SIGNOFF FAIL lumut_fh (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not checked here: the round's time in a full build on 12 threads, expected at about a third of the 72 minutes
above, and the project's own checks of ``make signoff`` other than R13.
