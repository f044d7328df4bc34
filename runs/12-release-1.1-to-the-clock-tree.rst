Run 12: release 1.1 to the clock tree
====================================

Run 12 took the release 1.1 RTL (commit f5d7dcc, SRAM port gates and register bank gates) through synthesis,
placement and the clock tree at four threads, to see whether the flow of 1.0 places the new gates and meets
the frozen margins with them.
Its checkout held the clock tree changes of commit 85857ce, made during the run; the tree step was run again
after them.
Nothing was routed, so every figure below is a placement estimate with the clock wires at the flow's measured
RC, and the clocks are taken without derates as in the skew check.

.. image:: pictures/cts12.png

The first tree step stopped in ``flow/cts_post.tcl`` (``can't use empty string as operand of "+"``): an SRAM
port gate has no register below it, so its list of sinks was empty.
``sinks_below`` now counts the macro clock pins below a gate, so a port gate is padded until its macro pin
meets the taps.
The step that moves each gate to the middle of its sinks used a macro's origin, a corner 42 um to 1 mm from
its clock pin, so after placement the port gates stood 11 to 98 um from their pins and ``u_ram4``'s port 1
gate 668 um away; a gate that drives a macro now goes to the clock pin, and the gates stand 8 to 15 um from
their pins.
The skew check now counts the 14 SRAM clock pins by name and fails when it finds none, and its fault target
also puts one SRAM clock pin behind 16 buffers (FAIL at 2.531, 1.347 and 0.878 ns at ss, tt and ff, with
``u_symbol_store/u_ram2/u_macro/clk1`` named as the latest sink).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, tree step (run 11)
     - 1.1, tree step
     - 1.0, final (run 11)
   * - mean arrival at ss
     - 8.443 ns
     - 8.662 ns
     - 8.690 ns
   * - skew at ss, tt, ff (flops and SRAM clock pins)
     - 0.371, 0.222, 0.160 ns
     - 0.462, 0.284, 0.201 ns
     - 0.374, 0.165, 0.124 ns
   * - worst clock-pin slew at tt
     - 144 ps (10 pins over 130 ps)
     - 303 ps (51 pins over 130 ps)
     - 131 ps
   * - setup at ss after the tree's repair
     - +0.306 ns
     - -2.715 ns (483 endpoints)
     - +0.557 ns
   * - hold at ff, hold buffers
     - +0.080 ns, 935 (1.23%)
     - +0.083 ns, 1,307 (1.78%)
     - +0.074 ns, 1.73%
   * - pads, ``clkbuf_8``, clock gates
     - 1,374, 2,872, 740
     - 1,528, 3,262, 847
     - 

The SRAM clock pins arrive within the flops' spread at every corner (-0.070 to +0.135 ns from the flops' mean
at ss), with 46 to 67 ps of slew at tt, so the early tap of the plan is reached by pads in front of each gate
(66 pads, 4 to 7 a gate, about 0.6 mW by the 1.0 figure for a ``clkbuf_8``, an estimate).
Three frozen margins are missed on this database, none of them at the SRAM gates:

- Setup: the tree step's repair stalls (``RSZ-0062``) on the tap bank's staging gate clones, whose enable
  nets carry 24 to 29 gate enable pins and are not buffered at this step.
  The gates' enables now include the core reset, so the reset's 10 ns bound reaches them (-2.718 ns from
  ``core_rst_n``), and -0.874 ns remains on ``core_clk`` at ss.
  A trial of ``repair_design`` alone on this database, outside the flow, fixed 418 slew and 43 load pins and
  gave +0.126 ns at ss; the flow does not run it yet.
- Slew: 34 of the 51 pins over 130 ps are the chip buffers' port 0 input flops under ``u_input0_gate``, whose
  leaf nets span about 340 x 440 um.
- Skew at ss: 0.462 ns, set by flops (``u_updater/squares[3][13]`` earliest, ``u_ram_ant0/read0_data[0]``
  latest); the post-route stage, after which 1.0 had 0.374 ns on extracted wires, was not run.

Second tree step
----------------

On the first tree database the worst path ran from ``core_rst_n`` through ``u_tap_bank/_16854_``
(``nand3_2``), which drove 24 gate enable pins (0.557 pF) with 6.9 ns of slew and 5.44 ns of delay, and the
slew raised the gate's setup time to 2.33 ns; the worst ``core_clk`` endpoint went through the same net.
About 2,200 slew and load misses stood on the database, mostly scan enable pins and gate enables, because the
gate clones of ``flow/cts_trunk.tcl`` join their enable nets after placement's repair.
``flow/cts_post.tcl`` now runs ``repair_design`` before the tree step's timing repair, and the tree step alone
was run again (``do-cts``, 509 s): the repair fixed 424 slew and 43 load pins with 399 resized cells and 674
buffers, and the timing repair then had 51 endpoints to mend instead of 777.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree step
     - second tree step
   * - setup at ss, WNS and TNS
     - -2.718 ns, -739.75 ns
     - +0.193 ns, 0
   * - hold at ff, hold buffers
     - +0.083 ns, 1,307 (1.78%)
     - +0.083 ns, 1,313 (1.77%)
   * - skew at ss, tt, ff
     - 0.462, 0.284, 0.201 ns
     - 0.462, 0.284, 0.201 ns
   * - clock-pin slew at tt
     - 303 ps, 51 pins over 130 ps
     - 303 ps, 51 pins over 130 ps

The worst endpoints are now the updater's ``high_product[28]`` (+0.193 ns, five full adders from
``normalized_step[6]``) and the two ``u_input1_gate`` enables (+0.266 and +0.270 ns), under the 0.3 ns margin
on 7 endpoints; run 11 gained 0.25 ns from the tree step to its final database.
The reset's bound now holds +1.33 ns at the tap bank's gates.
The slew under ``u_input0_gate`` of ``u_ram_ant0`` is unchanged: the gate stands in the west channel at the mean
of its sinks, while 33 of its flops lie in the strip under the macro 100 to 300 um east of the leaf buffers and
their split twins.
Moving the 14 leaf drivers to the middle of their flops on the first tree database, without legalization,
took the pins over 130 ps from 51 to 30 and the worst from 303 to 187 ps at tt; the flow does not do it yet.

Not run: routing, the post-route stage, sign-off, power and the ECO.
The register gates' and SRAM gates' savings in the physical specification remain estimates from the
workload's enable duties until a sign-off of the gated database measures them.
