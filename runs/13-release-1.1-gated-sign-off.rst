Run 13: release 1.1, the gated design signed off
================================================

Run 13 is one clean checkout of commit 540fdbd with an empty build folder, at eight threads, in a place where
the locked files are found, so that the lock check passes.
Commit 540fdbd is the release 1.1 RTL of run 12 (f5d7dcc) with the tree step below; nothing in the checkout
changed while it ran: ``make signoff``, then ``signoff run --release`` on each database, ``make views``,
``make views-check`` and ``make views-check-fault``.

Tree step
---------

Run 12 left three frozen margins open on its tree database: 51 clock pins over 130 ps of slew at tt (303 ps
at worst), 0.462 ns of skew at ss, and +0.193 ns of setup at ss.
Of the 51 pins, the nets of the 30 that a trial move of the leaf drivers left over 130 ps were read before
this step: each was a leaf net of the tree builder whose registers lay far from its buffer or far apart,
such as 8 registers on both sides of ``u_ram_ant0`` 440 um apart under one buffer, 4 registers 530 um apart
below ``port_clk``'s tap, or a split twin that stood at its original's place 300 um from its only register.
``flow/cts_post.tcl`` now cuts such leaf nets by k-means into clusters that a ``clkbuf_8`` drives, puts each
leaf buffer and each twin at the median of its registers and legalizes them (physical specification, section
Clock trees).
The tree step was tried five times on run 12's placement at eight threads before this commit:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - worst clock-pin slew at tt
     - skew at ss
     - pads
   * - a
     - leaf clusters and medians
     - 110 ps
     - 0.463 ns
     - 1,610
   * - b
     - and branch buffers at their loads' median
     - 111 ps
     - 0.554 ns
     - 3,198
   * - c
     - branch buffers back beside their origin, gated groups of one cluster on their gate, five rounds of
       pads
     - 110 ps
     - 0.463 ns
     - 1,618
   * - d
     - the slew split reads slews after a full timing update
     - 108 ps
     - 0.455 ns
     - 1,751
   * - e
     - early leaves of wide taps padded (this commit)
     - 108 ps
     - 0.426 ns
     - 1,759

Trial a left one branch net of ``clock_tap_11`` at 0.369 ns of slew at tt (0.568 ns at ss), 13 buffers
spread over 250 x 356 um.
A trace of the split showed its second round reading 0.168 ns at ss on both halves of that net, after
``estimate_parasitics`` alone, so the split stopped; with a full timing update before each reading (trial d)
the worst tree pin fell to 0.248 ns at tt.
In trial d the earliest sinks at ss were three leaves of ``clock_tap_19`` (8.461 to 8.483 ns), 0.1 ns before
any other register, while the latest sink arrived at 8.916 ns; a pad in front of each early leaf of a tap
whose sinks spread over more than 0.2 ns (trial e) took the skew at ss to 0.426 ns.

Run 13's own tree step repeats trial e line for line.
Figures of the tree database, on placement estimates with the clock wires at the measured RC, the clocks
without derates in the skew and slew columns as in the skew check, and the flow's SDC for setup and hold:

.. image:: pictures/cts13.png

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, tree step (run 11)
     - 1.1, tree step (run 12)
     - 1.1, tree step (run 13)
   * - mean arrival at ss
     - 8.443 ns
     - 8.662 ns
     - 8.716 ns
   * - skew at ss, tt, ff (flops and SRAM clock pins)
     - 0.371, 0.222, 0.160 ns
     - 0.462, 0.284, 0.201 ns
     - 0.426, 0.226, 0.151 ns
   * - worst clock-pin slew at tt
     - 144 ps (10 pins over 130 ps)
     - 303 ps (51 pins over 130 ps)
     - 108 ps (none over 130 ps)
   * - setup at ss
     - +0.306 ns
     - +0.193 ns
     - +0.128 ns
   * - hold at ff, hold buffers
     - +0.080 ns, 935 (1.23%)
     - +0.083 ns, 1,313 (1.77%)
     - +0.074 ns, 1,518 (2.02%)
   * - pads, ``clkbuf_8`` in the tree, clock gates
     - 1,374, 2,872, 740
     - 1,528, 3,262, 847
     - 1,759, 3,782, 847
   * - SRAM clock pins at ss against the flops' spread
     - not counted by the skew check then
     - -0.070 to +0.135 ns from the flops' mean
     - 8.652 to 8.828 ns within 8.485 to 8.911 ns

The step's own repair ended at +0.242 ns before its last legalization, which the commit message of 540fdbd
quotes; the database that the step writes reads +0.128 ns.
The worst setup path of the tree database runs from ``u_updater/normalized_step[8]`` through the product's
five full adders to ``u_updater/high_product[28]`` (+0.128 ns).
Its launching gate (``u_divider_gate``'s second clone) and its capturing gate (``u_product_gate``) stand 35 um
apart but hang from taps on the two halves of the trunk's root, so the two clock paths share one buffer and
the pessimism removal gives back 0.134 ns of the 5% derate on about 8.7 ns of clock path.

Trials on the tree step that were not kept
-------------------------------------------

While run 13 ran, four more changes were tried on run 12's placement at six threads, each judged at the tree
step on the same estimates; none is in commit 540fdbd.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew at ss
     - setup at ss
     - pads
     - result
   * - f
     - the trunk's merge tree cut at the widest gap in rail position among its middle leaves
     - 0.470 ns
     - +0.208 ns
     - 1,458
     - the product's launching and capturing taps still hang from the two halves of the root
   * - g
     - tap regions cut at the widest gap in their middle half
     - 0.385 ns
     - +0.192 ns
     - 1,907
     - the two updater gates share a tap and the pessimism removal gives 0.694 ns, but after the step's repair
       the product's data path was 0.67 ns longer than in trial e
   * - h
     - the tree builder's buffers that drive clock gates moved halfway to their gates
     - 0.490 ns
     - +0.220 ns
     - 1,568
     - the halfway points of the chip buffer's gate taps fell inside the macros, and legalization put the
       buffers back in the channels
   * - i
     - clock gates grouped by band as well as by unit, and gate clones cut by band
     - 0.454 ns
     - +0.167 ns
     - 1,565
     - the trunk grew from 3,817 to 4,289 um to each tap and the latest tap middle from 9.16 to 9.61 ns at ss;
       at global route the latest tap was still 0.311 ns after the target (0.313 ns in run 13)

Flow
----

The frozen flow ran from 09:50 to 12:36: synthesis to placement 10 min, tree step 12 min, global route with
its repairs and balance 21 min, detailed route with its antenna rounds 53 min, post-route stage 63 min, fill
and GDS 7 min, all at eight threads beside the tree trials above at six.
Global routing ended with no overflow and +0.128 ns of setup at ss after its repair.
The post-route stage ran two rounds:

.. list-table::
   :header-rows: 1

   * - round
     - skew at ss, tt, ff
     - setup at ss
     - clock-pin slew at tt (the stage's count, clock gate pins included)
     - pins over the slew limit
   * - 0, routed
     - 1.458, 0.780, 0.457 ns
     - +0.196 ns
     - 186 ps
     - 24
   * - 1
     - 0.319, 0.183, 0.162 ns
     - +0.308 ns
     - 152 ps, 3 pins over 130 ps
     - 8
   * - 2, the result
     - 0.359, 0.184, 0.161 ns
     - +0.309 ns
     - 152 ps, 3 pins over 130 ps
     - 16

On the routed database the latest sinks at ss were the registers below ``u_ram_ant1``'s port 1 capture gate
and a clone of the chip buffer's slot gate, 0.68 ns after the trim's target, and the trim took the skew at ss
from 1.458 to 0.319 ns in its first round.

.. image:: pictures/routed13.png

Frozen sign-off
---------------

``signoff run signoff/lanus_eq.toml --record`` gave ``SIGNOFF FAIL lanus_eq (not signed off): 29 passed;
failed: electrical; not applicable: frozen, rebuilt, levels, record``, and every own check passed.
The one failing check is the slew limit of 0.5 ns at ss, in both modes, on 16 pins of clock nets:

- the tree builder's buffer ``clkbuf_1_1__f_clock_tap_u_chip_buffer_gate_3_net`` and its split twin
  ``clkbuf_1_0__f_clock_tap_u_chip_buffer_gate_3_net_split`` (0.543 and 0.631 ns), both ``clkbuf_8`` beside
  their tap above ``u_ram_ant1``, whose nets run round the macro to gates in the channel below it
  (0.24 and 0.25 pF at ss), the clock pins of those gates (``u_ram_ant1/u_capture1_gate``, 0.556 ns;
  ``u_slot_gate`` clone 3, 0.641 ns) and six diodes on the same nets;
- two pads that the post-route trim sized to ``clkbuf_1``
  (``clock_clkbuf_0_clock_tap_21_net_split_split_split_net_sinks_pad_0``, 0.769 ns, and
  ``clock_clknet_0_u_symbol_store__u_ram3__input0_clock_sinks_pad_0``, 0.616 ns) and four diodes on their
  nets.

The post-route stage's electrical repair sizes signal drivers only, and left these five clock nets
(``5 clock or driverless nets left``).
The SRAM address and mask pins over the view's 0.04 ns are held to 0.5 ns by the configuration, as on 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1 frozen (run 11)
     - 1.1 frozen (run 13)
   * - verdict
     - PASS, 30 passed
     - FAIL, 29 passed, electrical failed
   * - setup at ss, func and shift (ns)
     - +0.557, +2.703
     - +0.309, +1.257
   * - hold at ff and tt (ns)
     - +0.074, +0.142
     - +0.047, +0.111
   * - skew at ss, tt, ff (ns, own check)
     - 0.374, 0.165, 0.124
     - 0.359, 0.184, 0.161
   * - mean arrival at ss (ns), clock-pin slew at tt (ps)
     - 8.690, 131
     - 9.124, 126
   * - pins over the slew limit at ss
     - 0
     - 16, all on clock nets
   * - power (mW), IR drop (mV)
     - 114.196, 9.92
     - 78.759, 5.56
   * - placed cells, router violations, DRC
     - 75,749, 0, 0
     - 73,652, 0, 0
   * - hold buffers
     - 1.73%
     - 3.36%
   * - SRAM port gates
     - none
     - 13 ``sdlclkp_4``, one ``sdlclkp_2``

Every frozen margin holds on this database: setup +0.309 ns at ss against 0.3 ns, hold buffers 3.36% against
5%, skew 0.359 ns at ss against 0.45 ns, clock-pin slew 126 ps at tt against 130 ps, and the SRAM port gates
at drive 2 or more.
The worst setup path is now ``u_chip_buffer/substitute_pipe[2]`` to ``u_mult_pool/g_lane[3].operand_b_i[3]``;
the updater's product (``high_product[28]`` at +0.128 ns on the tree database) is above +0.309 ns.
Loop latency (340 cycles) and throughput (320 cycles a symbol) passed on the locked testbench, with coverage of
99.8% of lines and 99.3% of branches and every mutant killed.

Power
-----

The frozen database draws 78.759 mW at ss on the workload, 7.2 mW under the 86 mW target, of which 28.0 mW
is the specification's 4 mW for each SRAM and 50.76 mW comes from the instances: 3.72 mW the SRAM views,
20.45 mW clock gates and clock buffers (17.63 mW in 2,815 ``clkbuf_8``), 8.73 mW flops and latches,
10.29 mW buffers and inverters, 7.57 mW other logic (``scripts/power_by_unit.py``; physical specification,
sections Clock gating and Power by unit).
The figure is an estimate in the sense of the README's section Sign-off.

Not done in this run
--------------------

- The frozen sign-off failed, so the database is not signed off, and release 1.1 is not declared.
- The causes of the 16 pins call for two changes that were not in commit 540fdbd and have not been run: the
  chip buffer's gates below the macros fed from a tap in their own band (trial i moved the trunk's latency
  by 0.45 ns at ss and left the latest tap 0.311 ns late at global route, so it is not enough alone), and the
  post-route stage's repair of clock nets over the slew limit (a larger trim cell, or a repeater where the
  driver is already a ``clkbuf_8``).

Kit-update ECO
--------------

``make signoff`` ran the kit update and the ECO's stages on the frozen database beside the frozen sign-off,
from 12:36.
The ECO's post-route stage read these figures on its extracted wires; its first round's detailed route took
5,400 s, against about 20 minutes in the frozen stage, and the ECO's second round and sign-off had not run
when this record was written, so the ECO has no verdict here.

.. list-table::
   :header-rows: 1

   * - ECO post-route round
     - skew at ss, tt, ff
     - setup at ss
     - clock-pin slew at tt (the stage's count)
     - pins over the slew limit
   * - 0, the ECO's routed database
     - 0.708, 0.350, 0.166 ns
     - registers -0.008 ns
     - 157 ps, 8 pins over 130 ps
     - 28
   * - 1
     - 0.435, 0.258, 0.212 ns
     - -0.328 ns, at an input path ending on the diode ``ANTENNA_1515``; registers +0.086 ns
     - 157 ps, 8 pins over 130 ps
     - 73

The first round ends with more pins over the slew limit than it started with, and with a setup miss on an
input path, so the ECO of the 1.1 database is not expected to pass sign-off from this run.
