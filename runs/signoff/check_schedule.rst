Sign-off checks side by side
============================

In the third closing build, ``make signoff`` ran its eleven checks one after the other after the flow: the
hand-off views took 1,193 s, the sign-off run 1,466 s on 8 cores, review case R13 704 s and the others 120 s
together, 3,483 s in all. The checks now start together within ``NUM_CORES`` threads, the long ones first, and
each writes its own log in ``build/signoff/checks/``. The exit evidence waits for the sign-off run, the
reserved-track check and the hand-off views, and the margins wait for the sign-off run and the SLVT check, because
they read those results. The other checks read only the flow's results.

Replay of the third closing build
---------------------------------

``make signoff -o final NUM_CORES=12 SIGNOFF_ARGS="--record -j 8" SIGNOFF_SCHEDULE="--replay
release/c3/signoff_make2.log --speed 100"`` replayed that build's wall times and results without running a tool
(``-o final`` keeps the flow stages out). It gives the order and the overlap, not the cost of fewer threads::

  signoff-run                    8        0     1467  FAILED
  signoff-handoff                3        0     1193  FAILED
  signoff-coupling               1        1      706  FAILED
  test-xcheck                    1      707        4  passed
  signoff-evidence               1     1468        2  passed
  Checks took 1470 s in all, 3500 s one after the other
  sign-off checks: 6 passed, 5 failed

The flow's stage times followed, and the sign-off verdict came last, as before. The make exit status was 2.

Checks on the third closing build's results
-------------------------------------------

``make signoff-checks NUM_CORES=3 signoff-handoff.threads=1`` ran every check but the sign-off run on a copy of
that build's flow results and sign-off folder, with the hand-off views already built (their checks ran again):

======================  =======  ========  =========  ======
Check                   Threads  Start, s  Wall, s    Result
======================  =======  ========  =========  ======
signoff-handoff         1        0         92         passed
signoff-coupling        1        0         794        FAILED
test-xcheck             1        0         4          passed
signoff-scan            1        4         80         passed
signoff-final           1        84        8          passed
signoff-floorplan       1        92        8          passed
signoff-reserved        1        92        14         passed
signoff-gate-enables    1        100       64         passed
signoff-evidence        1        106       2          passed
signoff-margins         1        108       2          passed
======================  =======  ========  =========  ======

The checks took 794 s against 1,068 s one after the other, and ended with "sign-off checks: 9 passed, 1 failed".
R13 failed with the figures of the third closing build (-45.09 ps of setup at SS with the wires). On one thread
it took 794 s, against 704 s on 12. Built from scratch on 3 threads, the hand-off views took 1,554 s (see the
record of the hand-off timing model), about the sign-off run's time on 8 cores, so three threads are the least
that keeps them off the critical path.

Not checked
-----------

The sign-off run did not run under the new schedule, and ``make signoff`` did not run with its flow stages. In a
copy of a build folder every stage from the floorplan on would run again: each stage's stamp hashes the path of
the previous stage's stamp, which lies under the build folder, as well as its content. Relative paths in the
stamps would fix this but would make every existing build run again once.
