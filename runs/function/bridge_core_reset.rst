Bridge response under a core reset
==================================

An address that the register table does not hold gets ERROR, and a transfer that was crossing when the core reset
came ends with ERROR or OKAY, OKAY only if the core performed it (interface specification, sections Registers and
Resets). The RTL of release 1.2 broke the first rule under a core reset.

Cause
-----

``lumut_regs`` cleared ``bridge_error`` on the core reset in the same cycle as ``bridge_acknowledge`` and the
handshake state. When the slave's acknowledge synchronizer had already caught the acknowledge, ``WAIT_ACK`` was
left on the next ``ahb_hclk`` edge with an error level of 0, and a transfer to an unmapped word ended OKAY. When
the reset ended, the core found its request still high, answered it again and loaded ``bridge_error`` anew, about
four core cycles after the acknowledge fell, while the slave could still sample the level for up to two
``ahb_hclk`` periods. On silicon both the clear and the reload come at any time against ``ahb_hclk``, and the
``WAIT_ACK`` branch loads the state, ``hreadyout`` and ``hresp`` from that one level, so a change within their
setup or hold window can split them and break the two-cycle ERROR response on the shared fabric. A simulation
resolves the three flops alike and cannot show that part.

Fix
---

Commit 4322412. A core reset now keeps a raised acknowledge, and the state ``HOLD``, while the synchronized request
is high, and drops them as ``HOLD`` does when it falls. ``bridge_error`` has no reset and is loaded only by an
access from ``IDLE`` outside the reset. ``bridge_read_data`` already had no reset and is loaded only by a performed
read. Both levels are therefore unchanged from the acknowledge's rise until the core sees the request fall, and
the core never answers a request twice. A request that the core had not yet acknowledged when the reset came is
answered after it, with ERROR, since the core is sweeping. The reasons of the crossing in the sign-off configuration
and of the hold false path and the one-period bound in the functional SDC now state this rule.

Test
----

Commit 8a5bd07 adds two parts to the ``resets`` run. The first measures undisturbed reads and writes of six unmapped
words (each ends ERROR after waits, up to 19 core cycles from the address phase) and then puts a core reset of four
cycles at each of core cycles 0 to 19 of a read and of a write. The second starts a transfer two ``ahb_hclk``
cycles after a first reset's fall, so that it still crosses (its wait count proves it, and the run fails if the
slave answered it alone) and reaches the core while it sweeps, and then puts a second reset at each of core cycles
0 to 19 of it. Verilator 5.046, ``+test=resets``:

================================================  ======================  ======================
Cases                                             RTL before 4322412      4322412
================================================  ======================  ======================
Unmapped read or write, core reset in its         35 ERROR, 5 OKAY        40 ERROR
crossing (40)
Transfer into the sweep, second reset in its      14 ERROR, 6 OKAY        20 ERROR
crossing (20)
Verdict                                           BENCH FAIL, 2 checks    BENCH PASS
================================================  ======================  ======================

The run grew from 85,765 to 216,216 core cycles, about 5 s of simulation, and the twelve runs take about 23 s one
after another.

``signoff run signoff/lumut_fh.toml --only lock,design,bench,coverage,mutants -j 2`` at 8a5bd07 passed all five
groups: 16 of 16 bench items, 97.89% of lines and 96.88% of branches (no exclusion; the new reset arms of
``lumut_regs`` are covered), mutants 29 of 30 and 19 of 20 caught, with the same survivors 31 and 109 as release
1.2 (sections *Survivor 30* and *Survivor 109* of ``bench_and_mutants.rst``). The same run at 4322412, before the
new cases, gave the same figures.

Not run or not covered
----------------------

- The new cases ran on the synthesized and final netlists only in the sign-off command's gate-level runs of the
  release 1.3 build (``runs/signoff/release_1_3.rst``), where the ``resets`` run passed on both from four start
  states each; no other netlist run was made.
- For second-reset offsets up to about 4 the two resets merge into one long reset, which the ports cannot tell from
  a reset during the sweep.
- That the core saw the second part's transfer while sweeping rests on the timing of the undisturbed case, since the
  moment the slave sees ready fall is not visible at the ports.
- The lack of effect of an unmapped write is checked only on the undisturbed writes and only on the read-write
  registers, because a core reset clears every register.
- The split of the three flops on a changing level cannot be simulated. The rule that prevents it, no change of
  either level while the acknowledge is high or the request is up, was checked by reading the RTL, not by a proof.
