Run 17: gate taps and gate clones parted by band
================================================

Run 16's layout of the head's RTL missed skew (1.135 ns at ss), hold (three paths into ``u_ram1``'s port 0
data registers) and clock-pin slew (eight pins on one net of the updater's power-sum gate).
This record gives the cause of the three misses, the repair in the tree step and in the post-route stage,
and run 17, the layout of the head's RTL with them.

The cause
---------

Clock arrivals of every register of run 16's result (post-route round 2, its ss extraction, OpenSTA at ss
without the SDC's derates) lie within 0.37 ns of each other, apart from the registers behind five of
``u_ram1``'s and ``u_ram3``'s port 0 input gate clones:

.. code-block:: text

   median 9.811 ns, 1% 9.687 ns, 99% 9.971 ns over 8,978 register clock pins
   10.477 to 10.489 ns  u_symbol_store/u_ram3/port0_data[7..16]   (u_ram3 input0 clone 3)
   10.484 to 10.493 ns  u_symbol_store/u_ram1/port0_data[10..25]  (u_ram1 input0 clones 3 and 4)
   10.569 ns            u_symbol_store/u_ram1/port0_data[5..11]   (u_ram1 input0 clone 8)
   10.834 ns            u_symbol_store/u_ram1/port0_data[26..31]  (u_ram1 input0 clone 1)

Those clones stand in the channel over the symbol store, at the macros' port 0 pins.
The tree step (``flow/cts_trunk.tcl``) cut the symbol store's gates into tap regions by place alone, and
the regions of taps 3 and 7 held both those clones and the port 1 capture gate clones under the macro.
Each tap stood at its gates' middle, on the macro, and was legalized under it; the tree builder's buffers
of the tap's branch over the macro stayed beside the tap, at y = 490 to 500 um, and drove the gates at
y = 935 to 952 um round the macro, which the estimates of the tree step and of the post-route trim take
straight across.
The post-route stage then split those nets for slew and placed each one-load repeater at the row nearest
the straight line's middle, which lies on the macro: of five such repeaters on run 16, two stood beside
their driver and two beside their load, and the nets kept 0.51 to 0.58 ns of slew at ss.
The trim read the split nets on the placement estimate, found those gates 1.06 ns early (8.79 against a
9.854 ns target) and padded them, so they ended late.

The hold misses are the same fault: the three endpoints are scan inputs of ``u_ram1``'s port 0 data
registers, whose clock came up to 1.0 ns after their launching flops'.

The slew misses come from one clone of the updater's power-sum gate.
Its 70 registers were one tap region of the gate's 262, 63 of them in the channel under ``u_ram_ant0``
and 7 above the macro; the clone stood at their middle, on the macro, was legalized into the column
beside it (938, 250 um), and drove its six leaf buffers under the macro over 433 um.

A probe of run 16's tree step database counted the clock net loads whose driver lies across a macro on
both ways of an L: 12, all on the two taps' nets and the power-sum clone's.

The repair
----------

- ``flow/cts_trunk.tcl``: a clock gate's registers are parted by band (the north-west band, gap and
  south-east band; the channel under the chip buffers; the channel over the symbol store) before they are
  cut into clone regions, and the channel over the symbol store has gate taps of its own, hung from the
  rail through the columns between the macros as its register taps are.
- ``flow/post_route.tcl``: a one-load repeater of a split goes halfway along the way round the macro that
  the straight line crosses, in the channel beside the macro (``post_route::halfway_round_macros``).
- ``flow/cts_post.tcl`` logs the count of clock loads behind a macro from their driver.

A trial of the tree step on run 16's placement, at four threads, gave 0 loads behind a macro and 73 taps
against 67 (ten gate regions cut by side: three by the channel under the chip buffers, seven by the
channel over the symbol store).
The taps over the symbol store hang from the rail through the columns, the zero-skew trunk grew from
4,089 to 4,378 um to each tap, and every tap came about 0.92 ns later at ss on the tree step's estimate
(mean register arrival 9.320 against 10.237 ns, with each tap's spread unchanged).
That is the latency that the registers over the symbol store already had on run 16's extraction, where
the trim had to be undone by the late routes; the plan's 6 ns insertion delay was already missed and stays
listed (``core_clock_insertion_delay``).

Run 17
------

Run 17 is one clean checkout of ``main`` with an empty build folder, at twelve threads.
``make place`` ran at commit 24194ec; the checkout then moved to commit eac092b, which adds the repair, and
``make signoff THREADS=12`` kept synthesis to placement by their digests, since the repair changes no file
that they read, and built the tree step and everything after it.
The run was stopped in the frozen sign-off and the ECO's detailed route; the checkout then moved to commit
94dde32, which adds only ``make reset-clear-arcs`` (``scripts/reset_clear_arcs.tcl`` and
``views/views.mk``, read by no stage), and ``make signoff THREADS=12`` resumed from the stage records: kit to
finish and the ECO's stages to its global route were kept, and the ECO's detailed route and everything after
it, both sign-offs and the own checks ran again.
Run 17 is therefore the layout of commit 94dde32, whose RTL, constraints and flow are those of the head.

Synthesis to global placement took 8 min 44 s, the tree step (resize, detailed placement and the trees)
30 min 19 s, the global-route stage 27 min 11 s, the route stage 1 h 25 min 40 s.
The post-route stage's round 1 moved 922 placed cells and routed 4,315 nets again, in 6,698 s of detailed
routing (691 kept nets reached a met1 pin away from its access points and were routed again; 16,706
violations after the first pass, two antenna rounds); round 2 met every target on round 1's database, which is
the stage's result.

.. list-table::
   :header-rows: 1

   * - stage
     - run 16
     - run 17
   * - clock loads behind a macro after the tree step
     - 12 (counted afterwards)
     - 0
   * - taps, trunk length to each tap
     - 67, 4,089 um
     - 73, 4,378 um
   * - pads after the tree step
     - 2,217
     - 2,077
   * - hold buffers of the tree step
     - 1,965
     - 1,623
   * - latest tap middle after the tree step (ns, estimate at ss)
     - 9.322
     - 10.245
   * - global route
     - 32 min 51 s, no overflow
     - 27 min 11 s, no overflow, setup WNS 0, hold +0.02 ns; clock balance 1,936 pads before, 1,926 after
   * - skew at ss on the routed tree, before the post-route stage (ns)
     - 1.376
     - 1.226
   * - post-route result
     - round 2, 6 targets missed; skew 1.135 ns at ss
     - round 1, every target met; skew 0.387 ns at ss, 0.224 ns at tt, 0.166 ns at ff

.. code-block:: text

   post-route: round 0 (routed) ss: skew 1.226 ns (9.378 ns at u_symbol_store/u_ram4/port1_address[4]$_DFF_P_/CLK
     to 10.603 ns at u_tap_bank/g_antenna[0].g_tap[10].staging[30]$_DFF_PN0_/CLK), mean arrival 10.025 ns, ...
   post-route: round 0 (routed): 9 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets
   post-route: trim: 930 taps, target 10.922 ns at ss (with derate), pad stage 0.236 ns; tap middles from
     1.075 ns early to 0.212 ns late
   post-route: trim: 410 pads added (...), 93 removed, 209 leaf drivers, taps and gates smaller
   post-route: round1: 4 nets with pins over the slew or capacitance limit (clock and signal nets repaired):
     4 drivers sized, 0 nets buffered, 0 diodes moved with their loads, 0 clock drivers sized in place,
     0 clock nets split, 0 clock or driverless nets left
   post-route: round 1 ss: skew 0.387 ns (10.183 ns at u_respreader/lane_q[3][68]$_DFF_P_/CLK to 10.570 ns
     at u_chip_buffer/u_ram_ant1/port1_closing$_DFF_P_/CLK), mean arrival 10.381 ns, ...
     setup WNS 0.214 TNS 0.000 ns, hold WNS 0.247 TNS 0.000 ns
   post-route: round 1 ff: skew 0.166 ns ..., setup WNS 4.564 TNS 0.000 ns, hold WNS 0.027 TNS 0.000 ns
   post-route: round 1: 0 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets,
     0 router violations after the last detailed route
   post-route: the result is round 1, which misses 0 targets

On the routed tree the latest registers were no longer behind the symbol store's gates: the round-0 spread
ran from an SRAM port register of ``u_ram4`` to a tap bank staging register, and after one trim the earliest
and latest sinks were a respreader lane register and a chip buffer port register, 0.387 ns apart at ss.
No clock net was split, so the repeaters round a macro of ``flow/post_route.tcl`` were not used in this run.

The frozen sign-off
-------------------

``make signoff-frozen-db`` ran in run 17's checkout at commit 94dde32, with the locked files beside it:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 94 (control): rtl/lanus_eq_updater.sv:378: 'at_power_start || power_pipe[2]' stuck at 1
         in 'at_power_start || power_pipe[2] || word_valid', in the logic of u_updater.u_power_gate.enable
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 3,020 s
   SIGNOFF PASS lanus_eq: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS core_clk skew ss_100C_1v60: 0.387 ns (limit 0.60 ns), within the plan's ECO margin of 0.45 ns
   PASS core_clk skew tt_025C_1v80: 0.224 ns (limit 0.60 ns), within the plan's ECO margin of 0.45 ns
   PASS core_clk skew ff_n40C_1v95: 0.166 ns (limit 0.60 ns), within the plan's ECO margin of 0.45 ns
   PASS hold buffer area: 3.05% of standard-cell area (limit 8%), within the plan's ECO margin of 5%

The first frozen sign-off of the run, at commit eac092b, was stopped with the run after ``rtl``; the one at
commit 94dde32 before the one above ran with the locked files not beside the checkout and gave
``SIGNOFF PASS lanus_eq`` (29 passed, the lock check not applicable) with the same figures; its
``--record`` and that of the run above wrote the same figures to ``runs/signoff.csv``.
Every own check passed on the frozen database (``make own-checks``: skew, hold buffers, final floorplan and
layers, scan chains and shift, the reset simulation and ``sim-taps32``).

.. list-table::
   :header-rows: 1

   * - figure (signoff, frozen database)
     - run 17
   * - setup at ss, func and shift
     - +0.300 ns, +0.214 ns
   * - hold at ss, tt and ff (both modes)
     - +0.249 ns, +0.101 ns, +0.027 ns
   * - mean ``core_clk`` arrival at ss, tt and ff
     - 10.381 ns, 5.736 ns, 3.719 ns
   * - port registers from the mean arrival; worst clock-pin slew
     - 0.143 ns; 116 ps
   * - power at ss on the workload (an estimate)
     - 86.2 mW: 28.0 mW the specification's 4 mW for each SRAM, 3.7 mW the SRAM views, 27.8 mW clock gates
       and buffers, 8.7 mW flops, 10.3 mW buffers and inverters, 7.6 mW other logic
       (``scripts/power_by_unit.py``)
   * - static IR drop
     - 5.7 mV (0.36%)
   * - cells
     - 57,784 synthesized, 74,091 placed; 785,861 um2 of standard cells, 50.3% final
   * - coverage, mutants
     - 99.8% of lines and 99.3% of branches; 30 of 30, 19 of 20 in control

Control mutant 94, the enable of the updater's power-sum clock gate stuck at 1, survived here, as in the
earlier run of this RTL on a busy machine where its proof timed out; in another run of the same RTL and
bench it was proved equivalent and redrawn (verification plan, Mutants).
Every flop behind that gate is read only after its own valid flag, so no test at the pins can see the
mutant; it stays listed as a survivor.

The frozen views were built from run 17's final database in the same checkout
(``make VIEWS_SETS=frozen views-check sram-paths reset-clear-arcs views-check-fault``): every check passed,
each view SDC timed the database as its mode's own SDC does to 0.1 ps in worst setup and hold with the same
number of constrained endpoints, and the fault target saw the check reject its three faults.

.. code-block:: text

   sram paths: frozen func ss_100C_1v60 setup (ns; SRAM arcs derated by 1.10): all +0.300, register to
     register +0.363, SRAM read data +4.657, SRAM inputs +9.542, input ports +0.367, output ports +5.190
   sram paths: frozen func ff_n40C_1v95 hold (ns; SRAM arcs derated by 0.90): all +0.027, register to
     register +0.027, SRAM read data +6.494, SRAM inputs +0.081, input ports +0.061, output ports +0.241
   reset clear arcs: frozen func ss_100C_1v60: worst slack +3.867 ns with the clear arcs off, -5.023 ns with
     them on, 363 endpoints under zero
   reset clear arcs:   -5.023 ns at u_respreader/pair_high_i[18]$_DFF_P_/D from u_core_reset_sync/reset_stage2$_DFF_P_/Q

.. image:: pictures/routed17.png
   :alt: run 17's frozen database, routed (scripts/routed_picture.tcl)

The kit-update ECO and its sign-off
-----------------------------------

The ECO ran on the frozen database in the same checkout (``make signoff-eco``, beside the frozen
sign-off), with its stages to the global route kept from before the stop and its detailed route and
everything after it run at commit 94dde32.

.. list-table::
   :header-rows: 1

   * - step
     - run 17
   * - frozen database on the updated kit's extraction (ss)
     - setup -0.062 ns, hold +0.251 ns; 18 pins over the slew limit
   * - swap of the banned cells
     - 630 ``buf_16``, 11 ``bufbuf_16``, 1 ``inv_16`` and 2,379 ``dlygate4sd3_1``; after it setup -0.062 ns
       at ss, hold +0.004 ns at ff, 41 pins over the slew limit
   * - repair (clock buffers held)
     - setup +0.010 ns at ss, hold +0.053 ns at ff, 0 pins over the slew limit; 29 cells added, 56 resized,
       113 moved, 470 nets to route again
   * - detailed route
     - 7,693 s (668 kept nets reach a met1 pin away from its access points; three antenna rounds),
       0 violations
   * - post-route stage
     - round 1 (37 cells moved, 147 nets) and round 2 (18 cells, 56 nets); result round 2: setup +0.007 ns
       at ss, hold +0.058 ns at ff, skew 0.527 ns at ss, over the stage's own 0.45 ns target
   * - finish
     - the clock nets' drivers are those of the frozen database; 2,418 hold buffers, 3.08%

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 3,116 s
   SIGNOFF PASS lanus_eq-eco: 31 passed; not applicable: rebuilt, levels, record
   PASS no banned cell among 74259 instances of build/eco/flow/eco.v
   PASS core_clk skew ss_100C_1v60: 0.527 ns (limit 0.60 ns), over the plan's ECO margin of 0.45 ns
   PASS core_clk skew tt_025C_1v80: 0.264 ns (limit 0.60 ns), within the plan's ECO margin of 0.45 ns
   PASS core_clk skew ff_n40C_1v95: 0.153 ns (limit 0.60 ns), within the plan's ECO margin of 0.45 ns
   PASS hold buffer area: 3.08% of standard-cell area (limit 8%), within the plan's ECO margin of 5%
   PASS macro places: 7 macros in the start database (7)

Every own check of the ECO passed (banned cells, skew, hold buffers, macro places, layers, scan chains and
shift, reset).
The ECO's setup at ss is +0.007 ns in ``func`` and +0.029 ns in ``shift``, and its skew at ss 0.527 ns: both
meet the requirements, with less margin than the frozen database (+0.214 ns, 0.387 ns), since the updated
kit's extraction makes the wires slower and the ECO keeps the frozen clock tree.
Hold is +0.149 ns at ss, +0.085 ns at tt and +0.057 ns at ff; the worst clock-pin slew 125 ps at tt; mean
``core_clk`` arrival 10.98 ns at ss; power 88.2 mW at ss on the workload, an estimate (28.0 mW the
specification's 4 mW for each SRAM, 3.7 mW the SRAM views, 28.8 mW clock gates and buffers, 8.6 mW flops,
11.2 mW buffers and inverters, 7.9 mW other logic); IR drop 5.8 mV (0.36%); 74,252 placed cells.
The mutant check again left control mutant 94 as its one survivor (19 of 20), and the RTL-to-netlist
comparison rests 80 of 27,895 compare points on random cycles.

The ECO views were built from the ECO database in the same checkout
(``make VIEWS_SETS=eco views-check sram-paths reset-clear-arcs``): every check passed, and every view SDC
timed the database as its mode's own SDC does to 0.1 ps in worst setup and hold with the same number of
constrained endpoints.

.. code-block:: text

   sram paths: eco func ss_100C_1v60 setup (ns; SRAM arcs derated by 1.10): all +0.007, register to
     register +0.007, SRAM read data +4.742, SRAM inputs +9.536, input ports +0.306, output ports +5.136
   sram paths: eco func ff_n40C_1v95 hold (ns; SRAM arcs derated by 0.90): all +0.057, register to
     register +0.058, SRAM read data +6.437, SRAM inputs +0.089, input ports +0.057, output ports +0.236
   reset clear arcs: eco func ss_100C_1v60: worst slack +3.640 ns with the clear arcs off, -5.588 ns with
     them on, 390 endpoints under zero

Run 17 is a new layout and not an ECO of run 16, so no ECO or metal-change script of run 16 exists to be
kept.

.. image:: pictures/eco17.png
   :alt: run 17's ECO database, routed (scripts/routed_picture.tcl)
