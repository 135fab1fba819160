Bench, coverage and mutants on the RTL
======================================

These figures come from ``signoff run signoff/lumut_fh.toml --only lock,design,bench,coverage,mutants`` on the RTL
at 20 banks, after the event queue was rebuilt as a ring behind an output register. The run took 284 s with four
cores. The earlier figures are those of the previous record, made before the queue change.

==============================  ==================================  ==================================================
Check                           Earlier                             This run
==============================  ==================================  ==================================================
design                          14 of 14 items                      14 of 14 items
bench                           11 of 11 runs pass, 21 s            11 of 11 runs pass, 74 s (9.6 s simulating)
coverage, lines                 passed                              97.9 % (788 of 805)
coverage, branches              passed                              96.9 % (310 of 320)
mutants, whole draw             passed, one survivor                29 of 30 caught, one survivor
mutants, control logic          passed                              20 of 20 caught
bench_feed_gbps                 102.03 (run ``workload``)           102.03 (run ``workload``)
bench_backpressure_cycles       0 (run ``workload``)                0 (run ``workload``)
bench_lookup_latency_cycles     6 (run ``latency``)                 6 (run ``latency``; 5 for every first event)
==============================  ==================================  ==================================================

Coverage has no exclusions. Fourteen points in constant functions, or in code that constants switch off, are not
counted. The ten branches that no run reaches are the test-mode arm of the reset synchronizer, five arms of a
subscription command whose request falls before the table access is done (``lumut_regs``), two arms of the AHB
slave's state machine and two of the framer. You can find the list in ``coverage/uncovered.txt`` of the run.

The mutant draw replaced two of its thirty. One, a constant bit of the new key's reduction compare in
``lumut_key_map``, was proved equivalent. The other, the test pin of a message-queue clock gate stuck at 0, was set
aside by rule, without proof.

Event queue held full
---------------------

The run ``event_full`` feeds 48 adds followed by cancels of one share and replaces, back to back, so that every
message gives one or two events (1,525 beats, 992 events). The bench holds ``evt_ready`` low from the start of the
feed until the ingress has stalled for 64 cycles in a row, which the framer alone cannot cause with messages of this
length. It then drives ``evt_ready`` 1, 0, 1, 0 for 400 cycles while the feed goes on, and then holds it high. Every
event is compared with the model's, in order, and in every cycle the bench checks that ``evt_valid`` stays high with
the same word until it is taken. The run fails if the ingress never stalls, or if the feed ends before the toggling
does::

  bench: evt_ready low for 118 cycles, ingress stalled for the last 64 of them after 51 beats
  bench: evt_ready toggled for 400 cycles: 200 events taken in 200 cycles with evt_ready high
  bench: evt_valid low in 0 of those cycles
  bench: 326 beats accepted while toggling, ingress stalled in 74 cycles
  bench: 992 of 992 events matched

``event_full`` is not yet in the run list of ``design.json``, so the run above does not contain it. The same checks
were run again with ``+test=event_full`` added to a copy of ``design.json``. All 12 runs passed in 10.0 s of
simulation, and coverage and every mutant verdict came out as above. While ``evt_ready`` toggled, ``evt_valid`` was
high in every cycle in which ``evt_ready`` was. The bench only reports that count, because the interface does not
promise it.

Each new check was seen to fail once, on copies kept out of the repository:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - One shares bit flipped in event 150 of a copy of ``events.hex``
     - ``event 150 of 992 differs``
   * - ``beats.hex`` cut to 250 beats
     - ``the feed ended before evt_ready stopped toggling``
   * - ``beats.hex`` cut to 12 beats
     - ``no ingress stall of 64 cycles in 14 cycles of evt_ready held low``
   * - An event queue that reloads its output register while an event waits
     - ``evt_data changed before evt_ready took it``

Beats one idle cycle apart
--------------------------

The case ``tvalid_toggle`` offers every beat one cycle after the beat before was taken, so ``s_axis_tvalid`` is
high in every other cycle while the ingress keeps up. It carries 600 random messages a phase, as in ``mixed``, and
packets cut inside their header or inside a message (1,394 and 1,345 beats, 509 and 518 events). The first phase
runs with ``evt_ready`` high. The second follows a core reset and runs with ``evt_ready`` high in half the cycles
and stalls of 40 to 200 cycles, so that some beats wait for ``s_axis_tready``. The bench now puts a new random word
on ``s_axis_tdata``, ``s_axis_tkeep`` and ``s_axis_tlast`` in every cycle with ``s_axis_tvalid`` low, for every
run. Before, the word changed only once after each beat. The run checks that every beat was offered exactly one
idle cycle after the one before and that the bus changed in every idle cycle, and then compares every event and
counter with the model.

``design.json`` already lists the twelve runs that the design check allows, so the case runs after ``sequence``
in the same run, ``test=sequence,then=tvalid_toggle``, with a core reset between them. The whole run ends after
17,719 core cycles::

  bench: phase 1: 1394 beats offered, 0 not one idle cycle after the beat before
  bench: phase 1: 1393 idle cycles, 1393 with a new random bus, 0 cycles with a beat waiting for s_axis_tready
  bench: phase 2: 1345 beats offered, 0 not one idle cycle after the beat before
  bench: phase 2: 1344 idle cycles, 1344 with a new random bus, 187 cycles with a beat waiting for s_axis_tready
  bench: test tvalid_toggle ends after 17719 core cycles
  BENCH PASS

Both phases matched every event (509 of 509, 518 of 518) and every counter read, and ``INGRESS_STALLS`` read 187
in the second phase, as the port saw. ``signoff run signoff/lumut_fh.toml --only design,bench,coverage,mutants``
with three cores passed on the RTL of this change in 208 s:

==============================  ==================================================
Check                           Result
==============================  ==================================================
design                          14 of 14 items
bench                           12 of 12 runs pass, 5.5 s simulating
coverage, lines                 97.87 % (781 of 798)
coverage, branches              96.85 % (307 of 317)
mutants, whole draw             29 of 30 caught, survivor 30 as before
mutants, control logic          20 of 20 caught
==============================  ==================================================

The same ``--only design,bench`` run passed on a copy of the RTL whose ingress input register is clocked in every
cycle (the enable of ``u_input_gate`` tied high), which is how the ingress will look once ``s_axis_tvalid`` no
longer drives that enable. Each new check was seen to fail once, on copies kept out of the repository:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Input register clocked in every cycle, and a beat taken on ``s_axis_tready`` alone
     - ``tvalid_toggle`` run alone: ``missing events: 0 of 509 taken``, then ``PKT_DUPLICATE reads 510``;
       every other run fails too
   * - Beat 300 of a copy of ``tvalid_toggle/beats.hex`` with no idle cycle
     - ``tvalid_toggle: 1393 of 1394 beats offered, 1 not one idle cycle after the beat before``

Survivor 30
-----------

::

  survivor 30 (all): rtl/lumut_ingress.sv:187: u_reset_sync.spread_n[1] stuck at 1 in 'if (rst) begin',
    in the logic of u_parser.u_ingress.header_truncated

The mutant removes the reset of ``header_truncated``, the pulse with which the ingress flags a packet that ends
inside its header. It has two readers, both in ``lumut_parser``: the truncation backlog and the register that sends
the ``MSG_TRUNCATED`` increment. Both are cleared by the same synchronous reset. Without its reset the flag loads its
functional input at the first edge of the reset, and that input is high only when the header's last beat was taken
on the edge before. From the second edge on it loads zero, because the beat-valid register was cleared at the first.
The stale pulse therefore lasts one cycle. While ``test_mode`` is low the synchronizer holds the core in reset for at
least two cycles after any fall of ``core_rst_n``, so both readers are still in reset at the next edge and drop it.

The ``reset_packet`` run now resets the core at six points around three sets of packets. These are a 10-byte packet,
a 19-byte packet that ends in its second beat, and a packet with a cut message followed at once by two 4-byte
packets. At one of the six points the last beat is taken on the second edge after ``core_rst_n`` falls, the latest
at which the ingress took it in these runs, so the first edge of the reset meets the flag. After each reset every
counter but ``INGRESS_STALLS``, and ``SEQ_LO`` and ``SEQ_HI``, must read zero. Without a reset the same packets must
count 1, 1 and 3 in ``MSG_TRUNCATED``. An ingress that stops flagging one-beat headers fails that check.

The mutant survives the new test, as the reasoning predicts, and a copy of the RTL with the mutant written in
passes all 12 runs. The pulse reaches ``MSG_TRUNCATED`` only when the reset lasts a single cycle, which needs
``test_mode`` high and a ``core_rst_n`` pulse of one cycle. A copy of the bench that drives that pulse reads
``MSG_TRUNCATED`` as 1 after the reset taken on the second edge, for all three packet sets, and the RTL as written
passes the same copy. The interface keeps ``test_mode`` low in functional operation and asks for a reset of at
least four cycles, so no test within it can tell the mutant apart. The mutant check's own proof did not decide it
within its time, and the check still lists it as a survivor.

The mutant is now proved equivalent to the design at the outputs of ``lumut_parser`` under the reset rule of the
interface specification (section Resets). ``make formal-survivor30`` writes the mutant into a copy of the parser
and ingress, drives the design's parser and the mutant's from one reset synchronizer and the same inputs, and asks
SBY (ABC ``scorr`` and ``pdr``) to prove every parser output equal in every step, with every flip-flop starting at
zero. The parser is the smallest module that holds the flag and both of its readers, and the rest of the core
sees it only through those outputs. Formal proofs, section Survivor 30, gives the method and the model.

.. list-table::
   :header-rows: 1

   * - Task
     - Assumptions
     - Result
     - Time
   * - ``rule``
     - ``test_mode`` low, ``core_rst_n`` low for at least 4 cycles
     - PASS, proved; after ``scorr`` four of the five comparisons are trivial, and ``counts`` closed in PDR
       frame 14
     - 133 s
   * - ``cover``
     - as ``rule``
     - PASS; the mutant's flag differs from the design's in step 15, and a truncation after a reset is counted in
       step 17
     - 13 s
   * - ``short_reset``
     - ``test_mode`` free, ``core_rst_n`` low for at least 1 cycle
     - FAIL, counterexample; ``counts`` differ in step 13
     - 132 s
   * - ``short_reset_functional``
     - ``test_mode`` low, ``core_rst_n`` low for at least 1 cycle
     - PASS, proved
     - 162 s

The make target passes only on PASS, PASS and FAIL in the first three tasks. It took 4 min 38 s and ended
with::

  formal: PASS survivor 30 is equivalent at the parser's outputs under the reset rule, and differs without it

In the counterexample of ``short_reset`` the solver raises ``test_mode`` and holds ``rst`` high for a single
``core_clk`` cycle. The mutant's flag loads its functional input at the only edge of that reset, both readers are
cleared at the same edge, and the ``MSG_TRUNCATED`` pulse register of the mutant rises one cycle later while the
design's stays low. This is the path that the reasoning above predicts. ``short_reset_functional`` was run once by
hand and is not part of the target. It shows that with ``test_mode`` low the synchronizer alone stretches any fall
of ``core_rst_n`` to at least two cycles of ``rst``, so the equivalence rests on ``test_mode`` being low rather than
on the four-cycle minimum.

The proof stands in for the kit's clock gate with a latch model, and makes the unknown value of a key-map lookup
past the end of its table zero in both copies. It starts both copies from zeros, as the mutant check's own proofs
do. Other start states, equal in both copies, were not tried.

Survivor 109
------------

::

  survivor 109 (control): rtl/lumut_ingress.sv:91: '!discard' stuck at 1, in the logic of u_parser.u_ingress.body_beat

The draw on the ingress that loads its input register on the free clock holds this survivor besides survivor 30.
The mutant drops the ``discard`` term from ``body_beat``, so a beat that the ingress takes while it discards would
pass on as a message body beat if ``position`` stood at the body beat. It never does. Only ``rst`` sets ``discard``,
and the same reset puts ``position`` at the header beat. ``position`` does not advance while ``discard`` is set, and
the tlast that ends the discard returns it to the header beat. The term is therefore redundant in ``body_beat``, and
no test can kill the mutant. The same term is needed in ``header_beat``, because a discard holds ``position`` at the
header beat.

``make formal-survivor109`` proves the mutant equivalent to the design at every output of ``lumut_ingress``, the
smallest module that holds it. The miter drives the design's ingress and the mutant from the same inputs, all of them
free, ``rst`` included, and asks SBY (ABC ``pdr``) to prove the two sets of outputs equal in every step. Formal
proofs, section Survivor 109, gives the method. The two variants that must fail show that the miter can tell an
ingress that is not equivalent apart.

.. list-table::
   :header-rows: 1

   * - Task
     - Mutant and start state
     - Result
     - Time
   * - ``equivalent``
     - survivor 109, every flip-flop at zero
     - PASS, proved in PDR frame 6
     - 1 s
   * - ``reset_start``
     - survivor 109, every flip-flop free, ``rst`` high in the first step
     - PASS, proved
     - 3 s
   * - ``cover``
     - survivor 109, every flip-flop at zero
     - PASS; a beat is taken while discarding in step 3, and a body beat of an accepted packet passes on after a
       discarded packet in step 6
     - 0 s
   * - ``body_stuck0``
     - ``!discard`` of ``body_beat`` stuck at 0
     - FAIL, counterexample; ``beat_valid`` differs in step 4
     - 1 s
   * - ``header_stuck1``
     - ``!discard`` of ``header_beat`` stuck at 1
     - FAIL, counterexample; ``header_truncated`` differs in step 4
     - 1 s

The target took 6 s and ended with::

  formal: PASS survivor 109 is equivalent at the ingress outputs, and both variants differ

In the counterexample of ``body_stuck0`` a packet starts from the zero state, which has ``discard`` low, and its
body beat is taken in step 4, where the design raises ``beat_valid`` and the variant does not. In that of
``header_stuck1`` the solver resets the ingress in step 0 and offers a one-beat packet, which the design discards
and the variant parses as a header cut short, so only the variant pulses ``header_truncated``. The target was also
seen to fail on two copies kept out of the repository. With the mutant writer pointed at ``header_beat`` in place of
``body_beat``, ``equivalent`` and ``reset_start`` failed and the target ended with ``formal: FAIL expected PASS,
PASS, PASS, FAIL and FAIL``. With the ``discard`` term missing from ``body_beat`` in the RTL, the mutant writer
stopped with ``FAIL '!discard' in the assignment of body_beat: found 0 times, expected once``.

``make formal-survivors`` runs both survivor proofs in turn. It passed in 4 min 59 s, of which survivor 30 took
294 s and survivor 109 6 s.

``signoff run signoff/lumut_fh.toml --only design,bench,coverage,mutants`` with three cores passed on the same RTL in
4 min 13 s (mutants 252 s). It still lists survivor 109 in the line above, and survivor 30 at
``rtl/lumut_ingress.sv:180``, because the mutant check does not read these proofs.

Earlier survivors
-----------------

Survivor 102 of the first draw lived in the backlog that merges a header truncation and a message truncation ending
in the same cycle. The ``malformed`` case gained four pairs of a packet whose last message is cut, followed at once by
two packets cut inside their header, and the next draw caught it.

The ``conflicts`` run holds ``evt_ready`` low while a packet arrives. The packet's messages then wait in the message
queue and load one a cycle, so the message spacings of the case become spacings in cycles.

Not run
-------

Gate-level simulation was not run for this record, so ``tvalid_toggle`` has not run on a netlist. The
``event_full`` figures come from the second run only. The copy with a free-running input register ran ``design``
and ``bench`` only, without coverage or mutants. Neither survivor proof is part of ``make test``, and the mutant
check still lists both survivors.
