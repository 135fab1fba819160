Routed trial of 26 December, second: clock pins, scan enable, fabric leaves and the ECO with the reserved-track wires
======================================================================================================================

This trial ran the whole flow and ``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 8"`` on a clean clone of bb94a87 (the
RTL with the copies' registered channel decode of review case R28, the clock-pin check and the dropped-sink mend of
R29, the scan-enable trees and fabric clock leaves of R30, and clock-gate clones clustered 8 at a time, R31). The
placement stages ran first with ``make place``. Before the ECO stage the clone was brought to 580eb97, which changes
only the ECO (review case R32); the stamps kept every stage up to the first detailed route. The first start of the
tree stage on this placement stopped in the tree builder (signal 6 in its sink clustering, on a tap of 15 clones
clustered 16 at a time), which R31 answers.

.. image:: routed_trial2.png
   :width: 360

The picture is the trial's final database, drawn by ``make routed-picture`` in the trial's clone: cells by unit
in 3 um tiles, and the routed wires of bits 0 and 128 of the return and write buses.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 92, 54, 1,011, 89
     -
   * - Clock tree
     - 1,120
     - 0 sinks dropped by the tree builder; setup -0.30 ps at SS, hold +9.48 ps at FF on placement estimates;
       2,362 hold buffers; early sign-off checks PARTIAL, constrained 19 of 19
   * - Global route
     - 1,210
     - no overflow, 1,296,116 um; setup -17.54 ps at SS, hold -9.65 ps at FF on its own parasitics
   * - First detailed route
     - 3,736
     - 0 violations; 50 after iteration 3, 4 after iteration 5, cleared in iteration 7 (12 min 50 s of the tail in
       iteration 4 on about one thread), against 6,344 s in the first routed trial
   * - ECO
     - 3,628
     - 908 hold buffers (3,270 in all), 1,844 nets routed in 2,611 s
   * - Final
     - 428
     -

The clock-tree stage's own lines::

  Clock tree: 0 sinks dropped by the tree builder hung on its leaves
  Clock tree: ahb_hclk has 17 leaf nets, longest leaf wire 142.9 um, 55 cluster buffers added
  Scan enable: 26 nets with clock-gate SE pins, 1334 loads, 273 buffers added
  After repair: core_clk slow insertion mean  492.1 ps, earliest  470.0, latest  577.6, spread 107.6, 9838 registers
  Repair: 2362 hold buffers added, 2449 cells in all

The ECO's estimate beside its extraction::

  ECO result                               estimate WNS   extracted WNS   estimate TNS   extracted TNS (ps)
  ECO result: slow setup                             7.18            7.37           0.00            0.00
  ECO result: slow hold                             17.65           13.77           0.00            0.00
  ECO result: fast setup                           159.00          159.19           0.00            0.00
  ECO result: fast hold                             12.01           -7.12           0.00          -18.99
  ECO result: slow setup, wires x2                   5.28            6.14           0.00            0.00
  ECO result: slow setup, wires x2, clock x0         6.73            8.04           0.00            0.00

Sign-off
--------

The sign-off command gave SIGNOFF FAIL: 25 checks passed; failed: slack, electrical, record; not applicable: lock,
frozen, antenna, rebuilt, levels, faults. Structure, crossings, equiv, constrained, rtl (7 of 7) and all 24
gate-level runs pass, which the undriven clock-gate clone of the first routed trial had failed, and clocks passes
(16 of 16) with the fabric clock's cluster leaves. The project's own checks passed except review case R13
(``make signoff-coupling``); the hand-off views passed in 2,015 s::

  FAIL  electrical   11 of 13 items passed, 135 s
          fail slew/func/SS: 2 pins over; worst hold22093/Y 0.3282 ns (at most 0.32), hold22071/Y 0.3216 ns (at most 0.32)
  FAIL  slack        41 of 45 items passed, 138 s
          fail hold/func/TT: -0.000856 ns (at least 0), s_axis_tvalid to u_parser.u_ingress.ingress_stall$_SDFF_PP0_/D; 2 of 26068 endpoints miss, by 0.001436 ns in all
          fail hold/func/FF: -0.004123 ns (at least 0), s_axis_tvalid to u_parser.u_ingress.ingress_stall$_SDFF_PP0_/D; 2 of 26068 endpoints miss, by 0.008037 ns in all
  PASS  clocks       16 of 16 items passed, 553 s
  PASS  rtl          7 of 7 items passed, 642 s
  PASS  gatesim      24 of 24 items passed, 1001 s
  PASS  drc          3 of 3 items passed, 2043 s
  FAIL  record       13 of 18 items passed, 0 s
  SIGNOFF FAIL lumut_fh (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  sign-off checks: 9 passed, 2 failed
  R13 FAIL: negative slack with the reserved-track wires in wires_hold (-1.74 ps), wires_hold_clock (-4.38 ps)

The shift mode misses hold at the same two endpoints by the same figures. Setup is met at every corner in both modes
(+7.37 ps at SS). The record check compares the figures with ``runs/signoff.csv`` of the third closing build, which
this trial, run without ``--record``, does not renew: 45,235 cells after synthesis against 42,619, 1,185,800 um of
wire against 1,279,500.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed trial
     - This trial
   * - Setup at SS, sign-off
     - +2.59 ps
     - +7.37 ps
   * - Hold at FF, sign-off
     - met
     - -4.12 ps (2 endpoints)
   * - Pins over the slew limit
     - 33 (clock-gate SE pins)
     - 2 (hold buffers)
   * - Clock pins over 60 ps at TT
     - 29 (``ahb_hclk``)
     - 0
   * - Checks failing on the undriven clone
     - 6
     - 0
   * - Hold buffers
     - 3,270
     - 3,270
   * - First detailed route
     - 6,344 s
     - 3,736 s
   * - R13
     - setup -7.91 and -10.89 ps
     - setup met; hold -1.74 and -4.38 ps

What failed and why
-------------------

Hold at FF lost 19 ps between the ECO's estimate and its extraction. The hold repair works on Steiner estimates for
the nets that it makes, and their routed wires came out with less delay. The two endpoints that sign-off reports,
``u_parser.u_ingress.ingress_stall`` and ``input_valid`` behind ``s_axis_tvalid``, had no hold buffer and passed on
the estimate. The port budget's reference register was checked as a cause and ruled out: the ECO's reference
(``entries[1469]``) and sign-off's (``entries[952]``) arrive 0.9 ps apart at FF on the final database. Two hold
buffers drive 328 and 322 ps of slew at SS after the route (limit 320). Review case R13 fails on hold alone, by
the block's own miss (-1.61 ps without the wires in its analysis) and 2.8 ps more with the clock nets' coupling
doubled; setup keeps +6.14 and +8.04 ps with the wires.

Not run or not checked here: the clone lay outside the project's folder, so the sign-off command found no lock to
compare (lock N/A); the release build must run from a clone beside the project.
