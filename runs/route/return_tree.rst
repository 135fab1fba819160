Return tree along the floorplan
===============================

The closing build of c120a87 (``signoff/closing_run3.rst``) missed setup by 70.7 ps at SS on the return stage. Its
return tree was one AND-OR expression over the 20 banks, which synthesis had mapped into AO22, AO221 and OR4 gates
that mixed banks of different columns. The macro read pins ran up to 217.7 um to their first gate, and the worst
path spent 148.8 ps in one AO221x1. The write data reached the macros through chains of BUFx2 and BUFx3 from the
placement repair, up to seven of them at 65 to 108 ps each.

The RTL of 2332978 builds the tree along the floorplan (specification, section Channels): one select gate a bit per
bank, one reduction per channel and a final OR at the match register, with the nets between the levels kept through
synthesis. Each shared channel also gets a copy of the write register. The placement stage of 3e310e9 moves every
select gate next to its read pin after global placement. The global-route stage of f9d6da9 keeps signals off M7 and
repairs slew and long wires before the first detailed route.

Trial builds
------------

Two trial builds ran the flow from synthesis to the global route, each with 6 threads, in work folders of their
own. Trial A has the RTL of 2332978 with the ingress change of f89f9fb. Trial B has the same return tree and select
gates but no write copies and the ingress register of 8976b3e. Neither has the spare cells. Trial B was stopped
during its global route, so only its clock-tree figures are given. The build of c120a87 is the closing build's own
work folder.

.. list-table::
   :header-rows: 1

   * - After the clock tree, placement parasitics, SS
     - c120a87
     - Trial B
     - Trial A
   * - Worst setup slack (ps)
     - -58.05
     - -91.63
     - -40.12
   * - Total negative slack (ps)
     - -4,750
     - -2,894
     - -129
   * - Hold buffers
     - 1,958
     - 1,681
     - 2,285
   * - Register clock insertion, mean and spread (ps)
     - 521.1, 110.2
     - 511.3, 139.1
     - 526.2, 67.9

Trial B's worst return path at the clock tree started at ``read_select[7]``, whose leaf buffer took 159 ps, and ran
through the select tree (five buffers, 230 ps), the select gate (127.4 ps into 10.6 fF) and an OR5x2 of 115.4 ps.
Trial A's worst endpoints were the write pins of banks 3 and 7, ``wd_in[132]`` and ``[133]``, at -40.1 to
-24.3 ps. Their copy register stands away from the channel, behind two HB2xp67 hold cells (one of 138.5 ps), and
four repair buffers of 81 to 105 ps follow.

.. list-table::
   :header-rows: 1

   * - Global-route stage, global-route parasitics
     - c120a87
     - Trial A
   * - Worst setup slack at SS (ps)
     - -83.60
     - -32.83
   * - Total negative slack at SS (ps)
     - -2,836
     - -1,254
   * - Worst hold slack at FF (ps)
     - -10.53
     - -23.56
   * - Wire length (um)
     - 1,661,090
     - 1,385,652
   * - Buffers added by the stage's repair
     - none
     - 1,566 on 1,438 nets

Trial A's worst setup endpoints at the global route are ``evt_data[66]`` to ``[75]`` (-26.3 to -32.8 ps), output
ports whose register clocks the ECO stage sets on the routed arrivals. The stage reports no overflow.

Bank stages
-----------

``make bank-stages BANK_STAGES_SOURCE=grt`` gives, at SS on global-route parasitics, each bank's clock arrival
against the register mean (Offset), its worst return, write and request slack, the capture clock of its worst
return path as the setup check takes it (early, derated) and the late clock arrival of its worst write path's
launch register, all in ps.

::

  Bank  Offset         Return          Capture         Write           Launch          Request
        c120a87  A     c120a87  A      c120a87  A      c120a87  A      c120a87  A      c120a87  A
  0       2.3    4.4     25.0  164.8    486.8  496.5     58.0  204.4    566.4  567.6    268.5  322.9
  1      18.9   21.4     21.1  197.9    485.3  496.5     21.4  164.9    566.4  567.2    315.5  345.6
  2       6.0   18.9     14.2  122.6    486.5  495.4    101.8  134.5    566.4  567.2    313.4  314.9
  3       7.9   20.5      3.3   58.2    491.1  497.2     -5.5  -15.8    567.3  581.4    243.2  262.0
  4      -0.0   13.3      2.7  118.3    493.3  496.5     58.9  215.7    566.4  567.6    275.4  316.4
  5      21.0   10.8     -1.1  248.0    484.2  495.4     25.9  203.3    566.4  567.2    287.5  370.4
  6      14.4   22.6     33.1  115.0    489.9  493.2    110.3  136.1    566.4  567.2    392.5  245.8
  7       8.2   21.8     28.4   56.4    484.1  495.4     -2.6  -17.2    567.3  581.4    244.1  262.3
  8       6.1   27.7    121.7  260.6    491.1  500.7    123.6  310.0    566.4  593.0    234.8  265.4
  9      23.9   30.5     29.2  297.0    490.1  497.7    326.2  336.0    570.8  576.2    316.1  378.4
  10      2.3    7.2     67.2  284.9    489.9  497.7    218.5  192.0    564.1  579.2    315.0  258.5
  11     -8.6   -3.6     48.1  246.7    487.7  502.3     63.6  148.3    567.3  569.6    188.8  175.9
  12     19.1    3.5     37.0   35.4    490.0  492.2     82.1  222.5    570.0  586.6    113.3  209.3
  13      1.2   20.0    130.4  116.9    482.8  492.0    217.7  329.2    570.0  582.8    150.9  283.5
  14     15.2    6.6     85.1  106.1    486.1  495.7    137.8  229.7    566.4  589.2    136.0  170.4
  15      4.3   10.7     45.4   30.9    489.3  495.7     28.3  110.3    566.4  561.5     93.9  158.6
  16      2.3    8.9     68.3  168.3    490.8  497.7     72.3  228.4    570.0  586.6    100.7  211.8
  17      7.6   25.2     46.7  209.0    482.3  497.7    230.6  363.4    570.9  584.3    137.7  263.9
  18     -4.0   12.1     14.3   93.3    485.5  495.7     75.7  190.4    566.4  589.2    105.4  155.5
  19     53.9   12.4     24.1   30.7    485.5  495.7     77.4  112.1    566.4  561.5    128.4  155.2

On every bank the macro's late clock stands 75 to 100 ps after the early capture clock of its return path, of
which the OCV estimate below accounts for about a third. The write paths of banks 3 and 7 launch from channel A's
copy, whose clock is 14 ps later than the write register's.

The return stage is met in every bank on the global route, +30.7 ps at the least against -1.1 ps. The build of
c120a87 went on to lose about 70 ps between its global route and sign-off, so this margin is not yet a routed
result. The write stage still misses at banks 3 and 7, the north banks of columns 1 and 2, and reads worse there
than before. The request stage has over 150 ps everywhere. The SRAM clocks arrive 3.6 ps before to 30.5 ps after
the register mean. The return stage no longer needs an earlier SRAM clock, and an earlier one would take from the
write stage, so the tree stage's SRAM clock target (the register median) was left as it was.

The tree's insertion costs these paths in OCV. On the worst return path of c120a87 at sign-off, the launch clock
reached the macro at 521.8 ps and the capture clock the match register at 477.5 ps, and 16.7 ps of common-path
pessimism came back, which puts the common trunk at about 167 ps. The 5% derates then cost 0.05 x (355 + 310),
about 33 ps. With the planned insertion of 350 ps on the same trunk they would cost about 18 ps, so the tree's
extra depth costs about 15 ps on each such path (an estimate from that report, not a run). A shorter trunk alone
would not help, since the trunk is common to both clocks.

Signals off M7
--------------

On the clock tree of c120a87, ``make grt-trial`` and a copy of its script with ``set_routing_layers -signal
M2-M6`` added gave these figures on global-route parasitics, both with resistance-aware layer assignment, 4
threads each. Neither overflowed.

.. list-table::
   :header-rows: 1

   * - Global-route trial
     - Setup at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
     - Wire (um)
     - M7 use
   * - Signals on M2 to M7
     - -66.46
     - -2,774
     - -6.94
     - 1,661,940
     - 8.53% of its tracks
   * - Signals on M2 to M6
     - -72.25
     - -4,282
     - -5.85
     - 1,665,016
     - none

Keeping signals off M7 costs about 6 ps of setup on global-route estimates, against the 123 ps that the M7 wires of
the closing build lost under review case R13. The stage now routes every signal on M2 to M6.

Not run
-------

No trial reached a detailed route. The write copies' cost in the modify stage (the wire from the update unit to
each copy) has no budget row, and it was not timed apart from the paths above. The spare cells (2ff8e7b) joined
after these trials, and the closing build of 4ad4f10 is the first to route them.
