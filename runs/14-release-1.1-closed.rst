Run 14: release 1.1, clock nets closed at their causes
======================================================

Run 13 signed off the gated design at the frozen level with one check failing, electrical: 16 pins of clock
nets over the 0.5 ns slew limit at ss. Its ECO reached one post-route round after a detailed route of
5,400 s. This record reads the causes on run 13's databases, gives the changes and the trials that judged
them on saved databases, and then run 14, one clean checkout of one commit that carries them all.
RTL, outline, macro places and pins are those of run 13 (RTL f5d7dcc).

Causes on run 13's databases
----------------------------

Diodes counted as clock sinks
  The clock pad procedures (``flow/clock_pads.tcl``) counted every input on a clock net that is neither a
  clock buffer nor a clock gate as a sink. Before the post-route stage, run 13's routed database has 111
  clock nets that carry antenna diodes (145 diode pins), and on every one of them the diodes are the only
  such "sinks" beside the buffers: by the old rule ``clkbuf_0_clock_tap_21_net_split_split_split_net`` and
  ``clknet_0_u_symbol_store/u_ram3/input0_clock`` have 2 sinks each, by the new rule (a register's
  ``USE CLOCK`` pin, an SRAM clock pin, a clock gate) none. The post-route trim padded such groups: 73 pads
  that drove diodes only, two of them sized to ``clkbuf_1`` (0.769 and 0.616 ns at ss), 6 of the 16 pins.
  Read with ``diodesinks.tcl`` on ``5_2_route_drt.odb``, a probe kept outside the repository.

A clock net round a macro
  The chip buffers' gate tap 3 held port 0's capture gate of ``u_ram_ant1`` in the channel under the macro
  and five gates above and east of it; its tap stood in the column east of the macro, and the tree builder's
  two leaf buffers beside it drove gates on the far sides, round the macro, which blocks met1 to met4.
  The tree step's placement estimate takes such a net straight across:

  .. list-table::
     :header-rows: 1

     * - driver (``clkbuf_8``)
       - tree step, placement estimate
       - global routes
       - sign-off's extraction
     * - ``clkbuf_1_0__f_clock_tap_u_chip_buffer_gate_3_net_split``
       - 0.335 ns
       - 0.532 ns
       - 0.631 ns (0.641 ns at ``u_slot_gate`` clone 3)
     * - ``clkbuf_1_1__f_clock_tap_u_chip_buffer_gate_3_net``
       - 0.234 ns
       - 0.564 ns
       - 0.543 ns (0.556 ns at ``u_ram_ant1/u_capture1_gate``)
     * - ``clkbuf_1_0__f_clock_tap_u_chip_buffer_gate_1_net`` (the same case under ``u_ram_ant0``)
       - 0.377 ns
       - 0.448 ns
       - within the limit

  Slew at ss on run 13's tree and global-route databases (``netslew.tcl``, a probe outside the repository);
  the extracted figures are sign-off's. These two nets and their gate pins and diodes are the other 10 of
  the 16 pins.

Clock nets skipped by the post-route repair
  ``post_route::repair_electrical`` skipped clock nets (``5 clock or driverless nets left``). A first repair
  of them, with repeaters, broke the detailed route twice on run 13's routed database (DRT-0206,
  checkConnectivity, on 26 signal nets across the die). The nets were read against the start database:
  264 cells stood at their original places with the other orientation, none moved. The repeaters crowded the
  row above ``u_ram_ant1``, the legalization that may move placed cells by 20 um failed, and its fallback set
  every cell back to its origin but not to its orientation, so the kept wires of those cells' nets missed
  their mirrored pins, and the release of wires, which compared places only, kept them.

The ECO's route time and slew pins
  Side by side, the two ECOs on their frozen databases:

  .. list-table::
     :header-rows: 1

     * - ECO step
       - 1.0.1 (run 11)
       - 1.1 (run 13)
     * - banned cells swapped
       - 651 ``buf_16``, 10 ``bufbuf_16``, 6 ``inv_16``, 1,324 ``dlygate4sd3_1``: 1,991 cells, 3,669 nets
       - 607 ``buf_16``, 16 ``bufbuf_16``, 2,589 ``dlygate4sd3_1``: 3,212 cells, 5,896 nets
     * - repair
       - 9 added, 32 resized, 60 moved; 269 nets
       - 25 added, 50 resized, 130 moved; 445 nets
     * - first detailed route (``4_route``)
       - 1,661 s; 84 diodes
       - 2,360 s; 114 diodes
     * - post-route round 0 (the ECO's routed database)
       - skew at ss within 0.55 ns, so no trim
       - skew 0.708 ns at ss (``chip_register[45]`` at 10.171 ns), 28 pins over the slew limit
     * - post-route round 1
       - 6 added, 3 resized, 43 moved; 111 nets; detailed route 689 s
       - trim: 1,481 pads; 1,562 added, 8 resized, 2,085 moved; 6,733 nets; detailed route 5,400 s; 120
         diodes
     * - after round 1
       - within the targets
       - 73 pins over the slew limit; input path -0.328 ns at ``ANTENNA_1515``

  The late register ``chip_register[45]`` is clocked through ``u_slot_gate`` clone 3 on the net of
  ``clkbuf_1_0__f_clock_tap_u_chip_buffer_gate_3_net_split``, the net round ``u_ram_ant1`` (0.83 ns at ss
  with the kit update's wire capacitance). Its lateness set the trim's target, and the trim, which in the ECO
  only adds pads, planned every tap toward it: 1,481 pads, which moved 2,085 cells, and the detailed route of
  6,733 nets took 5,400 s. The round's 73 pins over the limit are the unrepaired clock nets of the first two
  causes (28 of them before the round), their diodes, the new pads on them and the scan-enable nets of the
  gates that the new pads crowded (18 ``SCE`` pins). ``ANTENNA_1515`` sits on a tap bank data net: a pin
  without fanout is an endpoint to the timer wherever a path delay from input ports has no ``-to`` (the SDC's
  ``set_max_delay`` from the test controls and from the reset ports), and the next round's repair took it to
  +0.058 ns.

Changes
-------

- Sinks are clock pins: ``is_clock_sink`` in ``flow/clock_pads.tcl`` counts a register's ``USE CLOCK`` pin,
  an SRAM clock pin, and the clock gates through their own nets, so no pad is placed on a group without a
  clock pin. A chain that ends at a group's own clock pins ends in a ``clkbuf`` that drives the group's
  estimated load at 130 ps at tt (``post_route::sink_drive``). Commit 4044ff0.
- Gate regions by side: ``gate_regions`` in ``flow/cts_trunk.tcl`` cuts a region of clock gates that holds
  gates in the channel under the chip buffers and gates elsewhere, each part under a tap of its own. Commits
  4044ff0 and af849da.
- Clock nets in the post-route stage: a clock driver takes a larger clock cell of drive 8 at most where it
  fits in place; otherwise a twin beside the driver takes the farther of two clusters of loads, or a
  ``clkbuf_8`` repeater halfway takes a single load. Routed-database edits restore each cell's orientation
  with its place, and a mirrored cell counts as moved (``flow/reroute.tcl``). The stage's clock-pin slew and
  skew count register and SRAM clock pins, as sign-off does, and the clock gates' own clock pins are logged
  apart. Commits 4044ff0 and f5b9cfc.
- ECO trim: where pads are only added, a tap or SRAM pin within 0.15 ns of the target keeps its chain.
  Commit 4044ff0.

Trials before the full run
--------------------------

Each trial is a scripted stage on a database of run 13, run in a folder of its own at four threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change, database
     - result
     - kept
   * - a
     - gate regions cut at the channel under the chip buffers and at the channel over the symbol store; the
       tree step on run 13's placement
     - skew 0.516, 0.284, 0.195 ns at ss, tt, ff; latest tap 9.442 ns at ss (9.156 on run 13); trunk to the
       taps over the symbol store up to 0.65 ns later; 1,740 hold buffers inserted (1,518), 2.32% of the
       cell area; 1,431 pads; clock-pin slew 108 ps at tt
     - no
   * - b
     - gate regions cut at the channel under the chip buffers only (commit af849da); the same database
     - skew 0.433, 0.271, 0.199 ns; latest tap 9.144 ns; 1,577 hold buffers, 2.12%; 1,282 pads (1,759);
       clock-pin slew 108 ps at tt, worst tree pin 0.204 ns at tt (0.248); the chip buffers' gate nets leave
       the list of the worst estimated clock slews
     - yes
   * - c
     - clock sinks, sink-sized chain ends, clock drivers sized in place (commit 4044ff0); the post-route
       stage on run 13's routed database
     - round 1: 160 pads added and 539 removed (run 13's own stage: 241 added), 33 early groups delayed (106);
       5 clock nets left, all of one load or two over 430 to 733 um (the nets round the macros and one of
       ``u_updater``'s power clock gate); 4,342 nets routed again; detailed route 3,454 s, 0 router
       violations, no connectivity error. After round 1: skew 0.331, 0.180, 0.168 ns at ss, tt, ff; setup
       +0.303 ns at ss; hold met at ff; register and SRAM clock pins at tt up to 152 ps (3 pins over 130 ps);
       4 pins over the slew limit at ss; clock gates' own clock pins at tt: 36 of 847 over 130 ps, 32 of them
       staging gates at 0.132 to 0.152 ns on staging tap leaf nets whose pads the trim had removed (a pad
       removed in front of a gate raises its parent net's load), the others gates of the chip buffers' gate
       tap 3 up to 0.347 ns. Round 2: skew 0.462 ns at ss, 11 pins over the slew limit, so the stage kept
       round 1 with its two misses
     - yes
   * - d
     - and clock nets split, orientations restored (commit f5b9cfc); the same database
     - round 1: the 5 clock nets each get a ``clkbuf_8`` repeater; the 20 um legalization failed on a cell
       above ``u_ram_ant1`` in each of six attempts and its fallback moved no placed cell; 0 cells mirrored
       or moved against the start database (264 mirrored in the earlier trial); detailed route: see below
     - yes

A unit trial of the twin on run 13's routed database (``clknet_0_clock_tap_u_updater_gate_4_net``, three
buffers and three diodes): the twin on the same input net takes the two buffers of the farther cluster and
their two diodes.

Trial d's detailed route ended with 0 router violations and no connectivity error (3,911 s); its second
round's figures were not read, since the machine that ran it was replaced before they were.

Run 14
------

Run 14 is one clean checkout of commit 56cee1c (the changes above and this record's first part) with an
empty build folder, at eight threads, in a place where the locked files are found: ``make signoff``, to be
followed by ``signoff run --release`` on each database, ``make views``, ``make views-check`` and
``make views-check-fault``.
It stopped in the frozen flow's post-route stage, after 4 h 2 min, with no sign-off verdict.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figures
   * - synthesis to detailed placement
     - 17 min
     -
   * - tree step
     - 16 min
     - as trial b, line for line: latest tap 9.144 ns at ss, 1,282 pads, 1,577 hold buffers
   * - global route and its repairs
     - 33 min
     - no overflow; clock balance 1,130 pads before, 1,605 after; one diode
   * - detailed route and antenna rounds
     - 88 min
     - 0 router violations, 3 diodes, 0 antenna nets
   * - post-route round 0 (the routed database)
     - in round 1's first step
     - skew 1.435, 0.736, 0.439 ns at ss, tt, ff (``u_chip_buffer/u_ram_ant1/port1_address[1]`` latest);
       setup +0.288 ns at ss; hold -0.125, -0.115, -0.085 ns; clock-pin slew 112 ps at tt; 27 pins over the
       slew limit; clock gates' own clock pins 0 of 847 over 130 ps at tt (99 ps at worst)
   * - post-route round 1
     - 393 s for round 0's figures and the changes, 28 s global route, 4,442 s detailed route
     - trim to 9.648 ns at ss: 170 pads added, 537 removed, 496 leaf drivers, taps and gates smaller; one
       clock net split (``clkbuf_0_u_chip_buffer/u_ram_ant1/input1_clock_split_net``, two loads over 447 um,
       0.530 ns at ss), no clock net left; 8 signal drivers sized; 214 hold buffers; 728 cells moved;
       4,688 nets routed again, 0 router violations
   * - after round 1
     -
     - skew 0.571, 0.353, 0.267 ns at ss, tt, ff; setup +0.119 ns at ss (the enable of
       ``u_chip_buffer/u_ram_ant1/u_input1_gate``; registers +0.323, inputs +0.256 ns); hold +0.227, +0.092,
       +0.028 ns; register and SRAM clock pins at tt up to 142 ps (1 over 130 ps); 2 pins over the slew
       limit; clock gates' own clock pins at tt: 65 of 847 over 130 ps, every one a staging gate on the leaf
       nets of the staging taps (up to 0.166 ns)
   * - post-route round 2
     - stopped after 2 min
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fir/_2794_/COUT' and net
       'u_fir/_0017_' ...: found route to 1 pins, expected 2``, in the setup repair after the hold repair
       had added two buffers; ``make signoff`` ended there

Two findings of run 14 stand against the frozen margins even without the stop:

Clock-net split after the trim
  Skew at ss is 0.571 ns against the 0.45 ns margin, between ``u_ram_ant1``'s port 1 input registers
  (0.411 ns before the mean arrival) and the tap bank. The round's trim read their tap at 10.057 ns
  (derated) and shortened its chain to reach 9.712 ns: ``u_cell_pad_1`` and ``u_cell_pad_2`` removed and
  ``u_cell_pad_0`` taken to ``clkbuf_2``, 0.40 ns. The electrical repair then split the gate's own clock
  net, which the trim had counted at 0.537 and 0.374 ns for its two stages; after the split they take 0.250
  and 0.193 ns, another 0.47 ns. The clock path of ``port1_address[2]`` at ss reads 9.25 ns on round 0's
  extraction and 8.33 ns on round 1's (``clkpath.tcl``, a probe outside the repository). The trim plans on
  arrivals that a later repair of the same round changes.

The setup repair on a routed database
  ``repair_timing`` on a routed database builds a net's buffer tree from the routes that it holds, and on
  ``u_fir/_0017_``, whose pins the round's hold repair had just changed, the routes reached one of its two
  loads. Run 13's rounds and run 14's first round needed no such rebuffering, so the stop is a matter of
  which nets the repairs touch, not of this run's settings.

The staging gates' clock pins (65 over 130 ps at tt after round 1, none before it) are the finding of trial
c again; sign-off's clock-pin figure does not count them, and their cause is not read beyond their drivers.

Trials on run 14's databases
----------------------------

Each trial is a scripted stage from a database of run 14, in a folder of its own, with the flow's settings
and the commit that carries the change (1ee9fcc).

.. list-table::
   :header-rows: 1

   * - trial
     - change, database
     - result
     - kept
   * - e
     - clock nets repaired before the trim, the split nets read on the placement estimate; post-route round 1
       on run 14's routed database (``5_2_route_drt.odb``), four threads
     - the trim read ``u_ram_ant1``'s port 1 input gate at 9.752 ns with a spread of 0.232 ns after the split
       (10.057 and 0.432 ns in run 14, where the split came after it) and planned it at 9.644 ns (9.712);
       170 pads added, 536 removed; 702 cells moved, 4,593 nets routed again; detailed route and three
       antenna rounds (29, 7 and 3 nets) 7,670 s, 0 router violations. After the round (extracted): skew
       0.504, 0.247, 0.155 ns at ss, tt, ff (0.571, 0.353, 0.267 in run 14), now from
       ``u_symbol_store/sym_data[0]`` at 8.991 ns to ``u_ram_ant1``'s ``port1_address[1]`` at 9.495 ns, 0.318 ns
       after the mean: the placement estimate of the split nets left that gate's registers late where run 14
       left them early, and skew at ss stays over the 0.45 ns margin; setup +0.224 ns at ss (+0.119),
       registers +0.335, inputs +0.250 ns; hold +0.232, +0.092, +0.029 ns; register and SRAM clock pins at tt
       up to 142 ps (1 over 130 ps); 0 pins over the slew limit, 0 antenna nets; clock gates' own clock pins
       64 of 847 over 130 ps
     - yes
   * - f
     - setup repaired without rebuffering; run 14's second round again on run 14's first round's database,
       two threads for the round, eight for its routes
     - with the guides of the database removed first, and with the wires of changed nets removed before each
       repair (0 such nets), the round stopped on the same RSZ-0074 as run 14; without rebuffering it runs
       through: setup at ss from +0.119 to +0.298 ns on the estimate (4 cells sized, 9 pin swaps; the
       enable of ``u_ram_ant1``'s port 1 input gate stays the worst endpoint), 2 hold buffers, 52 cells
       moved, 285 nets routed again; detailed route and antenna rounds 2,178 s, 0 router violations; after the round (extracted): skew
       0.575, 0.356, 0.269 ns at ss, tt, ff (round 2 does not trim), setup +0.153 ns at ss (registers
       +0.320, inputs +0.296 ns), hold +0.269, +0.132, +0.077 ns, register and SRAM clock pins at tt up to
       142 ps (1 over 130 ps), 0 pins over the slew limit, 1 antenna net, clock gates' own clock pins 65 of
       847 over 130 ps; the stage takes round 2, which misses 3 targets (skew at ss, the clock pin at tt, the
       antenna net)
     - yes

.. figure:: pictures/routed14.png

   Run 14's database after its first post-route round (``round1.odb``), drawn by ``scripts/routed_picture.tcl``:
   cells, macros and signal wires, without the power grid.
