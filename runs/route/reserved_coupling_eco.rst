ECO with the reserved-track wires
=================================

Cause
-----

On the routed trial of 26 December (run record "Routed trial of 26 December"), review case R13 failed:

::

  R13 FAIL: negative slack with the reserved-track wires in wires_setup (-7.91 ps), wires_setup_clock (-10.89 ps)
  setup at SS, x2                                    -0.64       -7.91   -7.27
  setup at SS, x2, clock nets x0                     -0.64      -10.89  -10.25

The ECO stage had repaired setup on parasitics extracted with the reserved M7 tracks empty, where it read +2.59 ps at
SS. Eight endpoints failed with the wires, the same eight in both setup views. Six are the synchronous reset spread
from ``u_reset_sync.spread_n[1]`` to ``u_book.read_select[152]`` to ``[159]``, which had +7.5 ps without the wires.
Its data path lost about 15 ps, mostly on ``_11623_`` (0.51 fF of coupling to the wires, +7.1 ps) and ``net17602``
(0.69 fF, +3.8 ps), and another 3 ps when the clock nets were taken at x0. The other two are the message queue's read
pointer to ``u_book.parsed[25]`` and ``[16]``, which R13's extraction already read at -0.64 ps without the wires.

Change
------

The ECO stage now times setup at SS in three views: the ordinary extraction, and the two views of R13 with the wires.
It adds the corners ``wires`` and ``wires_clock`` on the slow libraries and extracts the routed database with a wire
on every reserved track by ``flow/handoff/coupling_extract.tcl`` (``COUPLING_WIRES=1``), in a session of its own.
``flow/handoff/coupling_spef.py`` then folds that coupling into ground, x2 for every net and x2 with the clock nets
at x0, and each result is read into its corner. The useful-skew pads, the setup repair and the setup guard of the
hold repair see all three views. Hold is repaired on the ordinary extraction at FF as before. Setup is repaired with
a 3 ps margin, since the nets that the repair makes get Steiner estimates without the wires' coupling. The same
extraction runs again on ``5_route.odb`` after the ECO's route, and the stage log gives two more ``ECO result``
lines. The two scripts and what they read are in ``ECO_INPUTS``.

Run
---

The trial's ``build/flow`` folder was copied into a worktree of 45fb44a, which kept every stage up to the detailed
route. ``make eco NUM_CORES=4``, ``make final NUM_CORES=4`` and ``make reserved-coupling-check NUM_CORES=4`` then ran
one after another.

::

  ECO before: slow setup, wires x2           WNS   -50.43 ps  TNS    -153.52 ps
  ECO before: slow setup, wires x2, clock x0 WNS   -49.46 ps  TNS    -217.14 ps
  ECO useful skew: round 1, 14 failing register endpoints, 14 delayed, 0 left, 16 pads in all
  ECO result                               estimate WNS   extracted WNS   estimate TNS   extracted TNS (ps)
  ECO result: slow setup                             4.05            4.83           0.00            0.00
  ECO result: slow hold                             29.53           24.11           0.00            0.00
  ECO result: fast setup                           204.98          204.49           0.00            0.00
  ECO result: fast hold                             12.00            2.93           0.00            0.00
  ECO result: slow setup, wires x2                   9.81            6.14           0.00            0.00
  ECO result: slow setup, wires x2, clock x0         7.69            2.05           0.00            0.00
  ECO: 1585 nets routed, 0 route violations, route 4547 s, stage 5581 s wall time on 4 threads

  R13 PASS: no negative slack with the reserved-track wires

The reset spread was closed by the useful-skew pads. Each of its capture registers now has a BUFx2 at its clock pin
(``clock_skew_pad_522411`` at ``read_select[158]``), and the data path is unchanged. The setup repair itself found
only two endpoints under its margin and swapped two cells to a faster Vt. The worst path in the view with the clock
nets at x0 is now ``u_book.write_data[7]`` to ``u_book.event_data[36]`` (+2.05 ps, +4.83 ps without the wires).

.. list-table::
   :header-rows: 1

   * - Figure (ps unless noted)
     - Routed trial
     - This run
   * - ECO, setup at SS, estimate and extracted
     - +0.55, +2.59
     - +4.05, +4.83
   * - ECO, hold at FF, estimate and extracted
     - +12.00, +1.83
     - +12.00, +2.93
   * - ECO, setup at SS with the wires x2, and with the clock nets x0 (extracted)
     - not timed
     - +6.14, +2.05
   * - R13, setup at SS without the wires, x2, and x2 with the clock nets x0
     - -0.64, -7.91, -10.89
     - +4.98, +6.14, +2.05
   * - R13, hold at FF without the wires, x0, and x0 with the clock nets x2
     - +4.74, +5.30, +4.07
     - +5.96, +6.38, +5.25
   * - Pads at capture registers, hold buffers added
     - 8, 761
     - 18, 767
   * - ECO nets routed, route time, stage time
     - 1,559, 2,508 s, 2,797 s on 12 threads
     - 1,585, 4,547 s, 5,581 s on 4 threads
   * - Final stage, R13 check
     - not recorded
     - 428 s, 861 s on 4 threads

Not checked
-----------

The sign-off command was not run on this database, so sign-off's own setup and hold are not known. On the routed
trial, sign-off read the same setup at SS as the ECO's extracted figure (+2.59 ps). The log does
not show whether the setup repair looks at every corner. Here the useful-skew pads had closed the wires' views before
the repair ran, and the repair's first worst slack (+0.55 ps) is the ordinary view's. The hold views with the wires are
not timed in the ECO stage. Only R13 checks them.
