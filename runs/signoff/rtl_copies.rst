Write copies in the rtl check
=============================

The sign-off run of the routed trial of 26 December (run record "Routed trial of 26 December") left the ``rtl``
check open on 512 registers' next states, every one of them a bit of the two write copies
(``u_book.gen_write_channel[0].gen_copy.copy`` and ``[2]``), beside the clocks of the two message-queue registers
that the undriven clock-gate leaf ``u_parser.u_msg_queue.g_entry[4].u_entry_gate.u_icg_leaf_20`` leaves without a
clock. The check was run again on the trial's final database with ``signoff run signoff/lumut_fh.toml --only rtl -j 3``
and gave the same result in 117 s:

::

  OPEN  rtl          3 of 6 items passed, 117 s
          fail registers: 512 of 10013 registers' next states differ from the RTL: u_book.gen_write_channel[0].gen_copy.copy[0], ...
          fail clocks: 2 of 9969 registers' clocks and edges differ from the RTL: u_parser.u_msg_queue.entries[974], u_parser.u_msg_queue.entries[975]
          note: 2 registers of the final netlist have no partner: _61198_, _61199_

The check's list of points gives each copy bit the verdict ``unmatched``. The command uses that verdict for a next
state that differs only through registers with no partner in the other design, here the two unnamed flops.

Cones
-----

Each copy bit has the same D net and output in both netlists. Its clock comes through a leaf of the copy delay's
pads, and its scan pins are held by ``[[inserted]]``:

::

  1_2_yosys.v  DFFHQNx1_ASAP7_75t_L \u_book.gen_write_channel[0].gen_copy.copy[0]$_DFF_P_  (
                 .CLK(\u_book.gen_write_channel[0].gen_copy.copy_clk ), .D(_11367_), .QN(_05269_) );
  6_final.v    SDFHx1_ASAP7_75t_L \u_book.gen_write_channel[0].gen_copy.copy[0]$_DFF_P_  (
                 .CLK(\u_book.gen_write_channel[0].gen_copy.copy_clk_leaf_1 ), .QN(_05269_), .D(_11367_),
                 .SE(net18817), .SI(net19603));

The copy gate's enable is read from ``_61198_`` (channel A) and ``_61199_`` (channel B), in both netlists:

::

  1_2_yosys.v  DFFHQNx1_ASAP7_75t_L _61198_ ( .CLK(core_clk), .D(_11179_), .QN(_09370_) );
               INVx1_ASAP7_75t_L _60084_ ( .A(_09370_), .Y(_30467_) );
               AO21x1_ASAP7_75t_L _60085_ ( .A1(_30467_), .A2(_30262_), .B(_26264_),
                 .Y(\u_book.gen_write_channel[0].gen_copy.u_copy_gate.enable ) );
  6_final.v    SDFHx1_ASAP7_75t_L _61198_ (.CLK(clknet_3_7_0_clock_root_core_clk_tap12_regs), .QN(_09370_),
                 .D(_11179_), .SE(net18652), .SI(net20368));
               AO21x1_ASAP7_75t_L _60085_ (.A1(_30467_), .A2(_30262_), .B(net17607),
                 .Y(\u_book.gen_write_channel[0].gen_copy.u_copy_gate.enable ));

No stage of the layout flow changed the copies' logic: the clock pads, the scan swap and the repairs only moved
clock and buffer nets, as the ``equiv`` check had found.

Cause
-----

The RTL's enable was ``write_load && members[modify.bank] || rst``, a read of a constant mask at a variable index.
Synthesis turns that read into a ROM (``memory_bmux2rom``) and merges the ``modify.bank`` register into the ROM's
read port (``memory_dff``), so the register sits after the ROM and holds ``members[match.bank]``: ``_61198_`` and
``_61199_``, with no name from the RTL. A small module of the same form gives the same message from Yosys:

::

  Checking read port address `$auto$memory_bmux2rom.cc:63:execute$1'[0] in module `\t': merged address FF to cell.

The sign-off command reads the RTL twice. Its first reading keeps the RTL as written (``proc -norom``, no ROM
passes), and there the two flops have no partner. Its second reading runs synthesis' coarse passes, which build the
same ROM register, and there they pair. The command takes the second reading only when it proves every point. With
the two unclocked queue registers no reading can, so the result comes from the first reading, and each copy bit's
next state reads a flop without a partner. The synthesized netlist passed the check through the second reading.

This was shown on three databases, each through a copy of the configuration whose ``files.odb`` names it. The
trial's final database with the CLK pin of ``u_icg_leaf_20`` connected to its neighbour leaf's clock net
(``clock_pad_818_0_net``) passes every item of the check. The synthesized database of the trial with the CLK pins of
``entries[974]`` and ``[975]`` disconnected fails exactly as the final netlist does, on 514 registers with the same
two flops without a partner, so the layout flow plays no part.

Fix
---

Each copy gate now takes its channel decode from a register of its own, ``gen_copy.member``, loaded from
``match.bank`` through compares and an OR. That is the register synthesis had built, under a name, and the enable
path is the same flop into the AO21 as before. Synthesis no longer builds a ROM, so the first reading pairs every
register. The variable-index check has one read fewer. Its damaged copy now shortens the event queue to six entries,
since the mask is no longer read at a variable index.

.. list-table::
   :header-rows: 1

   * - Database, rtl check
     - RTL of 4b76744
     - RTL with the registered decode
   * - Trial's final, as routed
     - OPEN: 512 registers (the copies), 2 clocks; ``_61198_``, ``_61199_`` without a partner
     - not built
   * - Trial's final, leaf CLK connected
     - pass in 192 s, 35,607 compare points, 4 on random cycles; second reading
     - not built
   * - Synthesized, two queue CLK pins disconnected
     - OPEN: 514 registers, 2 clocks; ``_61198_``, ``_61199_`` without a partner
     - OPEN: 2 registers, 2 clocks (``entries[974]``, ``[975]``); none without a partner
   * - Synthesized
     - pass in 229 s, 35,607 points, 4 on random cycles; second reading
     - pass in 152 s, 35,631 points, 3 on random cycles; first reading

Which reading gave a result shows in the check's folder, which holds ``read_slang-optimised`` only when the second
reading was run. Each pass also reported the pending row ``lumut_fh:rtl:*`` as covering nothing.

Synthesis of the new RTL took 79 s. It has 9,972 flops as before, 37,025 cells against 36,939, and 68,087.1 um2
against 68,088.7 (the chip area of ``1_2_yosys.log``, macros included). On the new RTL ``signoff run --only
lock,design,bench,coverage,mutants`` passes (bench 16 of 16, lines 97.9%, branches 96.9%, mutants 29 of 30 and 19
of 20), and ``make test-index`` and ``make test-xcheck`` pass, each with its damaged copy failing. The gatesim
check, with the synthesized database standing for the final one, passes all 24 runs in 109 s.

Not checked
-----------

No stage after synthesis ran on the new RTL, so the copy gates' enable timing, the gate-enable check and the copy
delay's enable-hold limit were not measured again. The routed trial's netlist still fails the check on the two
queue registers until the clock-tree stage drives that leaf.
