Hand-off timing model on the third closing build
================================================

In the third closing build, ``make signoff-handoff`` failed one comparison of the timing models against the
netlist. At SS the model gave ``evt_data[191]`` an output slack of -13.27 ps where the netlist gives -20.91 ps,
7.64 ps early against the tolerance of 5 ps. The same output was 6.46 ps early at FF and 7.24 ps early at TT.

Cause
-----

The model writer replaces the clock-to-output tables of ``write_timing_model`` with arrivals measured on the
netlist at every load of the tables, because the written tables are taken at the driver and leave out the port
wire. It matched each table's loads to the measurements by the load rounded to four decimals. The Liberty writer
prints loads in single precision, so the largest load of the widest tables reads 1474.56006 fF and never matched
the measurement at 1474.56 fF. The eight outputs with those tables (``evt_data[184]`` to ``evt_data[191]`` but
187, and ``scan_out[13]``) kept the written tables and their written pin capacitance. The log of that build
reported them as "8 left as written" and went on.

The two known hazards of ``write_timing_model`` did not apply. Each corner's model is written in a session with
only that corner's Liberty, and the model's SDC has no driving cell on any port.

Fix
---

Loads are matched to six significant digits, in the plan of loads and in the patch alike. A timed output without
a measurement at every load of its tables now stops the model instead of being left as written. Outputs without
a late path in the functional mode (the 16 ``scan_out`` ports, which have a setup false path) keep the written
pin whole, tables and pin capacitance, where they had kept written delays beside measured slews and a cleared
capacitance. ``handoff-check-damaged`` drops the measurement of ``evt_data[191]`` at 1474.56 fF and requires the
patch to refuse it, and it did::

  Output tables: 1 outputs without a measurement at every load of their tables (evt_data[191])

With the load matching of the third closing build and the new stop, the patch refuses that build's own
measurements, naming seven outputs (``scan_out[13]`` has no late path)::

  Output tables: 7 outputs without a measurement at every load of their tables (evt_data[184], evt_data[185], ...

Run
---

``make signoff-handoff NUM_CORES=3`` ran from scratch in a worktree build folder whose flow results are a copy of
the third closing build's (the same ``6_final.odb``). It passed in 1,554 s. The raw models, the measurements and
the netlist's port timing came out identical to that build's, so only the patch differs::

  Output tables: 224 of 240 outputs rewritten from the netlist
  Output tables: 16 outputs without a late path in this mode kept as written (scan_out[0], scan_out[10], ...
  Compared timing model slow: 30 slacks, 0 beyond 5.0 ps or one-sided

=========  ============  ===================  ==================
Corner     Netlist (ps)  Model before (ps)    Model after (ps)
=========  ============  ===================  ==================
SS         -20.91        -13.27 (+7.64)       -22.07 (-1.16)
FF         292.13        298.59 (+6.46)       292.04 (-0.09)
TT         182.30        189.54 (+7.24)       181.95 (-0.35)
=========  ============  ===================  ==================

The output slack of ``evt_data[191]`` at 4 fF, with no derate and no uncertainty.

The remaining 1.16 ps at SS is the model's extrapolation below its first load. The tables of this output start at
23.04 fF, and the comparison loads the port with 4 fF. The four SDC comparisons, the abstract check and every
damaged copy passed as in the third closing build. The early clock-to-output is shown but not judged, as before.
