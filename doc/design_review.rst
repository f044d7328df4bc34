Lanus-EQ design review
======================

The plan was reviewed against the requirements before design work, and again later from a reading of the
plan alone.
Each row gives the failing case that was shown, its severity, the fix now in the specification, and the
bench run or flow run that covers it.
Runs named ``+case=...`` are the testbench runs of the verification plan, and flow runs are recorded in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A solution centred at lag 5 gives ``y[n] = d[n-5]``, but descrambling started on the FIR output of the
       marked chip, so every chip was descrambled with the wrong code chip and all codes came out as noise.
     - high
     - A decision delay ``D`` is part of the tap set. The FIR reads its window ``DMAX - D`` chips back, so the
       equalized stream always lags the input by ``DMAX`` chips and frame timing is the marker delayed by
       ``DMAX``.
     - ``+case=workload`` (``D`` = 5, multipath, symbols equal to the model)
   * - R2
     - A reload of 48 taps takes about 72 chips of handshakes, so the FIR ran on a mix of old and new taps, and
       a host write between the updater's read and its staging write was lost at the next commit.
     - medium-high
     - The staging bank is the load bank. Tap writes are taken only with adaptation off, an apply bit commits
       the whole set at one slot start, and ``LAST_COMMIT`` reports the commit.
     - ``+case=reload``
   * - R3
     - A figure line keeps its last value, so printing the latency per symbol left the worst case unmeasured.
     - medium
     - Each run keeps the largest latency, fails above 352 cycles and prints it once.
     - every run, and the goal on ``bench_max_tap_update_cycles``
   * - R4
     - Stepping the x register to code ``n`` at every frame took up to 8,176 cycles, so the first chips of each
       frame were descrambled wrongly.
     - low-medium
     - The start state is computed once per code write and stored, and each symbol's code chips are kept for
       the respreader.
     - ``+case=scrambler``
   * - R5
     - Separate writes of mask and modulation left at least one symbol sliced with a mixed setting.
     - low
     - Shadow registers become live together at a subframe boundary (see S4 for the final form).
     - ``+case=shadows``
   * - R6
     - After a core reset the FIR read unwritten rows (unknown in simulation), every tap went unknown, and the
       scrambler restarted inside a running frame.
     - high
     - Chips of negative index read as zero, taps clear, adaptation is off, and everything after the FIR
       waits for the first frame start.
     - ``+case=core_reset``, gate simulation from random starts
   * - R7
     - A host tap write landing between two staging writes of an update was acknowledged and then overwritten
       by the commit.
     - high
     - As R2. Clearing adaptation also drops the update in flight and copies the live bank into the staging
       bank, so no partial update can be applied later.
     - ``+case=reload``
   * - R8
     - After an overrun or a core reset a sink that counted ``sym_last`` pulses stayed one half-slot off.
     - medium
     - ``sym_half_slot`` comes with every word.
     - ``+case=overrun``, ``+case=core_reset``
   * - R9
     - Asynchronous resets changed ``sym_valid`` or ``reg_ack`` between edges, and a port reset could clear the
       held address and data after the core had taken the request.
     - medium
     - Output flops are reset on their clock edge, and the held address and data have no reset.
     - ``+case=port_reset``, ``+case=resets_min``, the bench's edge assertions
   * - R10
     - A zero regularizer with no input made the step divisor zero, and 16 full-scale products wrapped a
       24-bit accumulator.
     - medium-low
     - The divisor has a floor of one, the gradient is 25 bits and exact, and errors, step and taps
       saturate.
     - ``+case=limits``
   * - R11
     - Swapping a drive-16 clock buffer for a drive-8 one in the ECO gave 205 ps of leaf slew and unbalanced
       the tree.
     - high
     - The frozen tree uses clock buffers of drive 8 or less, with skew under 0.45 ns and clock-pin slew under
       130 ps at the typical corner.
     - clock tree run record, measured again after the ECO
   * - R12
     - An SRAM read port facing the edge channel needed about 800 um of wire before its first cell, about
       147 fF against a 27.6 fF limit.
     - medium-high
     - The symbol store is mirrored so that its read port faces the logic, and the chip buffers' port 0 faces
       a channel with cell rows.
     - routed run, electrical check on the SRAM outputs
   * - R13
     - Five symbol store macros did not fit the east half, and two stacked macros need 973 um of a 930 um core.
     - medium
     - The seven macros form one line (5,222 um) in a core at least 5,420 um long.
     - floorplan script and the floorplan check in CI
   * - R14
     - The stage budget was stated as 12 ns of logic.
     - medium
     - Uncertainty, scan-flop setup, clock-to-output, derate and the ECO margin leave 10.4 ns, about nine full
       adders.
     - placed timing at the slow corner within 5% of the period
   * - R15
     - Counting tap cells as placed cells would have doubled the size and forced 16 taps.
     - low-medium
     - Size is ``placed_cells``, without tap, fill and decap cells.
     - first synthesis and placement record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - "Code" meant both the FHT output index and the OVSF code number. A natural-order FHT gives Hadamard rows,
       so enabling codes 1 to 5 would have sliced rows 1 to 5, which are OVSF codes 8, 4, 12, 2 and 10. A
       model built with the same transform would have agreed with the RTL.
     - high
     - Code ``k`` is OVSF C(16, k), which is Hadamard row ``bitrev4(k)``, at the despreader output and at the
       respreader input. The model builds its transmitted signal from the OVSF recursion.
     - ``+case=workload``, the model's own checks
   * - S2
     - A reload that changed ``D`` in mid-frame left the descrambler ``D`` chips off until the next frame, or
       cut the last symbol short when ``D`` fell.
     - high
     - ``D`` is a read offset of the FIR window, so the equalized stream's timing does not depend on ``D``. A new
       ``D`` takes effect with its taps at one slot start and no chip is repeated or skipped. A symbol during
       which ``D`` changed is not used for adaptation.
     - ``+case=reload``
   * - S3
     - Stepping the live x register to a new start state while frames ran let a frame start reload it midway,
       and a wrong start state was stored for good.
     - medium
     - A separate register steps to the new start state, which is copied to the stored state at the first
       frame start after the busy flag falls.
     - ``+case=scrambler``
   * - S4
     - With separate shadow writes, a boundary falling between them made the new mask run with the old
       modulation for a whole subframe.
     - medium
     - An ``ARM`` bit, written after both shadows, makes them live together at the next boundary. Shadow
       writes while armed are rejected and flagged.
     - ``+case=shadows``
   * - S5
     - With ``sym_ready`` through an input flop the link learned of ready one edge late, so a held word was
       taken twice or a word was lost, and a sink that waits for valid could hang.
     - medium
     - ``sym_ready`` enables the output flops and a small buffer beside the pins directly.
     - ``+case=backpressure``

Findings of the first full pass
-------------------------------

These came from reading the flow's own runs once the back end existed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The clock tree's insertion delay was a target nowhere. At 11.7 ns at ss (runs/05), a path whose
       launch and capture clocks part at the root loses about 1.2 ns to the 5% late and early derates, twice
       the skew limit.
     - medium
     - The physical specification sets 6 ns at ss from the derates and the rail's length, beside the skew
       and slew targets.
     - runs/05, the skew script in ``make signoff``
   * - P2
     - The 10 ns bounds on the reset release, and in the flow on the test controls into the other clock,
       counted from the mean clock arrival, about 11 ns at ss once the tree was built. No repair could meet
       them (-10.9 ns at global route), and the repair spent its passes on them.
     - medium
     - These inputs count from the clock's edge at the pin, since their bounds ignore clock latency.
     - runs/05, sign-off timing in both modes
   * - P3
     - With their top edges 0.8 um above a routing cell line, the chip buffers' port 1 read data pins fell
       across two routing cell rows, and global routing overflowed over them (37 in runs/02).
     - medium
     - The chip buffers stand 0.4 um below a line, in the middle of the window in which their pins routed.
     - runs/05, the floorplan check

Review of the rebuilt clock tree
--------------------------------

The tree with 600 um trunk segments, clock gate clones, clusters of 16 and ``clkbuf_8`` pads was reviewed
from its scripts and from trial builds of the tree step on placement estimates. Stage delays are read from
the kit's Liberty tables for a ``clkbuf_8`` chain at a fixed load. Status is open unless a script already
answers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P4
     - The 6 ns insertion target cannot be met from the pin below the gap. The farthest registers (the
       address flops over S4) are about 4.5 mm from the pin along the rail, not 3.4 mm. A ``clkbuf_8``
       driving 600 um of clock wire (133 fF at the flow's 0.215 fF/um) takes 0.59 ns at ss, so at least 8
       wire stages, the tap and one leaf buffer give about 5.4 ns before any merge level, gate or pad.
       The trunk's binary tree over 83 taps adds at least 7 merge levels, each with a buffer within 300 um
       of its merge point. Trial builds reached 8.2 ns at ss at the latest tap middle with 51 taps, and
       9.4 ns with the present 83 taps. At 8 ns, paths whose clocks part at the top lose about 0.8 ns
       to the derates at ss, which the 10.4 ns stage budget does not hold.
     - high
     - Restate the target from this bound and put the derate loss into the setup stage budget and the
       hold margin at ff. Cut merge levels where branches are short (one trunk buffer drives up to four
       taps within its 110 fF), and keep taps large enough that the tree is no deeper than the wire needs.
       A clock pin near the middle of the length would save about two stages but changes the plan.
     - open: insertion delay from ``scripts/check_skew.tcl`` on the final database of the next full run
   * - P5
     - A 600 um trunk segment is over its own design point. The flow estimates every clock wire on
       met3 (``set_wire_rc -clock``), so a segment is 133 fF, not 110 fF, and its slew is 0.37 ns at ss
       and 0.24 ns at tt. The split step skips every net with one load, so no trunk segment or pad is ever
       split, whatever its slew. With the sign-off maximum extraction (about 11% more) the slew is about
       0.41 ns, and with the kit update's 15% more about 0.46 ns, against the SDC's 0.5 ns, on a tree
       that the ECO may not change. The trunk also has no spacing rule, so its coupling to data wires in
       the dense bands is neither limited nor analysed, and no check covers electromigration on it.
     - medium-high
     - Size segments for 110 fF on met3 (about 490 um), or repeat a segment whose load exceeds that in
       the split step. Give the trunk and tap nets a double-spacing rule. Work out the peak and RMS current
       of the root and trunk buffers once against the kit's current density rules and record it.
     - open: trunk slew at ss from ``flow/cts_measure.tcl`` on the extracted final database, and again
       with the kit update's extraction rules
   * - P6
     - Balancing leaves most of the skew target used before routing. Pads only delay, and the second pad
       call in ``flow/cts_post.tcl`` keeps the latest tap chosen before the split, so taps that the split
       made later than it cannot be met. In trial builds the tap middles still spanned 0.30 to 0.41 ns at
       ss after the last round, before the spread inside each tap's leaf tree (up to four levels) is added,
       and the skew over all registers was 0.51 ns at ss on estimates. A pad is one 0.19 to 0.21 ns step, so each
       tap keeps up to 0.1 ns of rounding error, and SRAM clock pins ended up to 0.22 ns early. After
       detailed routing, detours, the router's antenna repair and the wires that differ from the guides
       change the tree, and nothing balances it again (run 06 saw twice the estimated skew once routed).
     - medium-high
     - Choose the target again in every round as the latest middle that no chain can reduce. Add a
       finer last step (one ``clkbuf_2`` or ``clkbuf_4``, both allowed after the ECO). Measure the skew
       after detailed routing in the flow and re-pad once by incremental ECO where it is over 0.45 ns.
     - partly answered: ``flow/route_balance.tcl`` re-pads on global-route parasitics; open after
       detailed routing, ``scripts/check_skew.tcl`` at every corner
   * - P7
     - The leaf slew limit leaves no room for routing. 0.20 ns at ss is the slew of about 63 fF, which is
       0.128 ns at tt, 2 ps under the 130 ps target, on placement estimates. After global routing nothing
       splits a clock driver again, since ``flow/route_balance.tcl`` only re-pads and the flow's
       ``repair_design`` does not buffer clock nets. Run 06 reached 201 ps at tt on the staging taps.
     - medium
     - Set the leaf limit to 0.18 ns at ss (about 0.115 ns at tt) and run the split step again on the
       global-route parasitics before the pads are set there.
     - open: clock-pin slew at tt from ``flow/cts_measure.tcl`` and sign-off's clocks check on the final
       database
   * - P8
     - Pads and the trunk do not scale alike. A lightly loaded ``clkbuf_8`` pad is 0.203 ns at ss,
       0.110 ns at tt and 0.074 ns at ff, and a trunk stage at 133 fF is 0.59, 0.34 and 0.23 ns. So 1 ns
       of pads set at ss is about 0.03 ns short at tt and 0.02 ns at ff of the delay it replaces, and
       pads do not slow with the kit update's wire capacitance, which adds about 0.06 ns to each trunk
       stage. Trial builds padded taps by up to 1.9 ns. Gated taps hang 400 um higher than free taps
       (``length_um_per_gate``), so free and gated paths differ in wire share as well.
     - medium
     - Balance at ss as now, then time the tree at tt and ff and with the kit update's extraction rules
       before the frozen database is signed off, and keep the sum within the 0.15 ns that R11 keeps for
       the ECO.
     - open: ``scripts/check_skew.tcl`` at three corners, and on the ECO database
   * - P9
     - A gate clone copies the gate's ``CLK``, ``GATE`` and ``SCE`` nets (``flow/cts_trunk.tcl``), so
       its function and scan behaviour are those of the gate. Sign-off proves clock gates as enables,
       counts gated clocks with their master clock, and its frozen logic check allows cloned gates.
       Each enable now reaches up to eight gates spread over the regions, and each gate is clocked
       earlier than its registers by one leaf tree, so the gating setup path is longer. Scan paths
       between registers of one gate now cross between clones, with the skew of different taps.
     - medium
     - Report gating setup slack at ss and shift-mode hold between clones in the next run. Run the
       equivalence, RTL, crossing and gate-level checks and the scan shift simulation on a netlist with
       clones before the clones are taken as settled.
     - partly answered: ``flow/cts_trunk.tcl`` (clone nets); open: ``signoff run --only
       equiv,rtl,crossings,gatesim`` and the scan shift simulation on the next final netlist
   * - P10
     - The clock tree section of the physical specification still describes the previous tree: 200 um
       segments, taps of 300 registers within 500 um, clusters of 10 within 40 um and pads of
       ``clkbuf_1`` and ``clkbuf_4``. Its 6 ns derivation uses 3.4 mm and 0.25 ns per segment.
     - low-medium
     - Rewrite the section from the scripts, with the segment, tap, cluster and slew limits and the
       insertion target of P4.
     - open: the physical specification

Review of the post-route stage
------------------------------

The post-route stage (``flow/post_route.tcl``, ``flow/post_route_run.tcl``, ``flow/post_route_extract.tcl``,
``flow/reroute.tcl``, the ``route`` and ``post-route`` rules, the ECO's use of the stage, ``flow/clock_rc.tcl``
and the per-corner skew check) was reviewed from its scripts and from a trial of the stage on run 07's routed
database with one round, a setup margin of 0.1 ns and 8 threads (runs/08). Its round took 1,512 s.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The repairs of each round time the edited clock on stale parasitics. The leaf splits and pad changes
       are made first, and ``post_route::repair`` then reads the round's SPEF again, which annotates every
       edited net with its wires from before the edit. In the trial this gave 2,129 timer warnings
       (STA-1648, 1650, 1651). The leaf net ``clknet_1_0__leaf_u_tap_bank/g_antenna[0].g_tap[0].tap_clock``
       keeps the wire to ``staging[22]`` and ``staging[23]``, which moved to the clone, so the registers
       left on it are timed as late and as slow as before the split. ``clock_tap_7`` is no longer on
       ``clock_tap_7_r0_net``, and the taps whose last pad was removed see no wire from their new driver.
       Hold at ff is then repaired against launch clocks that come earlier once the round is routed. The
       tap bank's staging registers are such launch points, and their scan inputs held run 07's hold miss.
       In the trial the hold repair ended at +0.051 ns, and the extraction after the round gave hold WNS
       -0.115 ns at ff (TNS -3.160 ns), -0.118 ns at tt and -0.095 ns at ss, against -0.045, -0.034 and
       +0.011 ns before it.
     - high
     - Make the clock edits a pass of their own: split, trim, legalize, route and extract, then repair on
       that extraction. Otherwise keep the placement estimate on every net whose pins changed, and read the
       SPEF only for the others.
     - answered: each round reads its extraction over a placement estimate before any edit, and the repair
       does not read it again, so an edited net is estimated from placement (``flow/post_route.tcl``); hold
       at every corner in the stage's log of run 08
   * - Q2
     - The stop rule ends the stage at the first round that does not count as better, and the ECO keeps
       that round anyway. A round is judged by the number of targets missed, each target counting once
       whatever its size, and the stage returns the round before. In the trial, round 1 cut the pins over
       the clock-pin slew target at tt from 610 to 82 and the antenna nets from 4 to 0, but added a hold
       miss at ss, so it missed 8 targets as before, and skew at ss (1.099 to 1.170 ns) and setup WNS at ss
       (0.090 to 0.003 ns) were worse. The flow would take round 0, the database it started from, after
       25 minutes, and try no further round. The ECO does not use the value that ``post_route::run``
       returns and writes the database it holds, the last round, whether it was taken or not. Neither the
       flow nor the ECO fails when the kept database still misses hold or setup.
     - high
     - After a round that is not better, go on from the best database with a round of repairs only (hold,
       slew, setup, no clock edits) instead of ending. Compare rounds by the size of each miss (hold and
       setup TNS, slew pins, skew), not by their number. Have the ECO read back the returned round's
       database. Fail the stage when the kept database misses hold or setup at any corner or has router
       violations.
     - partly answered: the rounds go on, and the result is the round that misses the fewest targets, the
       later of equals; open: the ECO keeps its last round, and neither stage fails on a miss, which
       sign-off judges
   * - Q3
     - A round that splits leaves defers the balance of their taps, which the round limit and the stop
       rule may never reach. The trim leaves out every tap behind a leaf that was over the slew target,
       and ``splits`` holds every such leaf (149 in the trial), not only the 132 that were split, so 60 of
       115 taps were not trimmed in round 1. Their balance needs a later round with no new split. A round
       that splits again defers them again, and a round that is not better ends the stage (Q2). A split
       can also make its tap later: the clone adds a ``clkbuf_8`` and up to 104.5 um of wire (Q5) to the
       net above the leaf. In the trial the latest register went from 9.169 to 9.619 ns at ss, a staging
       register of ``u_tap_bank/g_antenna[1].g_tap[5]``, and the mean arrival from 8.686 to 8.803 ns.
     - medium-high
     - Split and trim in one round, with the split routed and extracted before the trim (Q1). Record only
       the nets that were split, and trim every tap whose leaves are not split in that round.
     - answered: leaf splits are taken out of the stage; the staging gates drive their leaf buffers directly
       in the tree step (``flow/cts_post.tcl``)
   * - Q4
     - The ECO cannot meet its clock targets unless the frozen stage ends well inside them, and the stage
       has no target. On run 07 the kit update added 0.18 ns of skew at ss (1.033 to 1.213 ns), 25 ps of
       clock-pin slew at tt (206 to 231 ps) and 0.046 ns to the worst port register (0.509 to 0.555 ns).
       With the frozen targets of 0.45 ns and 130 ps the ECO would reach about 0.63 ns against 0.6 ns and
       about 146 ps against 150 ps, and the ECO may not change the tree (``clock_tree`` in its
       ``[frozen]`` table, so ``clock_edits`` is 0). Pads are cell delay and do not slow with the update's
       wire capacitance, so a tree balanced with more pads gains more skew in the ECO (P8). The stage
       counts skew over 0.45 ns as a miss, but it does not fail on one, does not split a leaf net that a
       clock gate drives or that has fewer than four registers, and does not look at the port registers.
     - medium-high
     - Extract the stage's result once more with the kit update's rules and report the skew, slew and port
       register figures that the ECO will see. Set the frozen targets from them (about 0.40 ns of skew at
       ss by run 07's figures) and have the stage fail, or list the miss in ``signoff/pending``, when they
       are not met.
     - answered in part: the ECO's stage adds pads only, named ``*_eco_pad_*``, which the ECO's ``[frozen]``
       rule lists as its exception; open: ``eco-check-skew`` and sign-off's clocks check of run 08's ECO
   * - Q5
     - New cells can land far from the pin that they serve. The flow keeps the ECO's rule that no placed
       cell moves, although no ``[frozen]`` table binds the frozen flow, and pads are created on top of
       the tap's or the SRAM's clock pin in rows that are already full. In the trial the largest move
       was 104.5 um, about 19 fF of extra clock wire at 0.184 fF/um, which the pad count did not allow
       for. The pads of ``u_chip_buffer/u_ram_ant1`` clk1 were changed in that round, so its one free
       entry into the routing cell (runs/06) is routed again in every round that changes them.
     - medium
     - In the frozen flow let the legalizer move neighbours a few sites and route their nets again. Report
       every pad or clone that moved more than 10 um from its point and count its wire in the next trim.
     - partly answered: a new pad is placed beside the last pad of its chain; open: the legalization lines
       and router violations in the stage's log
   * - Q6
     - A repair that does not fit is undone without a new repair. ``reroute::place`` sets a resized cell
       that has no room back to its reference size, and between passes the stage runs only a hold repair
       with buffers. In the trial 7 of 19 resized cells went back, after a setup repair that had taken
       ``u_slicer/a_modulation[1]`` from -0.272 to +0.136 ns by resizing two cells and a slew repair that
       had resized 17. A fix that is undone shows only on the next extraction, and not at all after the
       last round.
     - medium
     - Run ``repair_design`` and a setup repair by buffers between passes, as the ECO does, and list the
       cells that went back to their reference size with their endpoints.
     - open: the stage's log per round
   * - Q7
     - Antenna diodes and new routes come after the round's last slew repair. The antenna rounds of
       ``reroute::route`` run ``repair_antennas`` without the 30% ratio margin of
       ``flow/route_antennas.tcl``, after ``repair_design``. In the trial the rounds found 29, then 2, then
       1 rerouted nets over the rule, round 1 inserted 88 diodes, and the round ended with 378 pins over the
       slew limit against 106 at its start (76 of run 07's 106 were diode pins). Nothing repairs slew
       between the route and the extraction that judges the round.
     - medium
     - Use the ratio margin of ``flow/route_antennas.tcl``. Repair slew and capacitance on the estimated
       parasitics of the rerouted nets before the round's extraction, or end with a repair-only round (Q2).
     - open: sign-off's antenna and electrical checks on the next full run
   * - Q8
     - The stage's port register figure is not the one that sign-off judges. It takes the registers at the
       end of the first 5,000 paths from every input under ``constraints/flow.sdc``, where ``scan_en``,
       ``scan_mode`` and the resets are timed, so it counted 7,099 registers in the trial and its worst
       one was simply the earliest register (``u_symbol_store/read_row_near[42]``, -0.615 ns at ss).
       Sign-off counts about 130 in ``func`` and ``shift``. The trim balances tap middles only and does not
       act on the worst port register (``write_data_near[139]``, 0.509 ns on run 07 against 0.5 ns).
     - low-medium
     - Measure port registers in the functional mode, without the test controls and resets, and hold them
       within 0.45 ns of the mean at ss (the ECO adds about 0.05 ns), padding their tap where they are
       early.
     - answered: test controls, scan ports and resets are left out (117 port registers on run 07's
       database); open: padding the tap of an early port register
   * - Q9
     - Margins and lists are copied instead of shared. The stage repairs hold with 0.05 ns, while the
       flow found 0.1 ns necessary for the change from estimated to extracted parasitics at ff
       (``HOLD_SLACK_MARGIN``), and the stage's changed nets are estimated the same way. The setup margin,
       the don't-use list and sign-off's via resistances are typed again in the ``Makefile``,
       ``flow/post_route_run.tcl``, ``eco/eco.tcl`` and ``scripts/check_skew.tcl``, so a change in one place
       leaves the others behind.
     - low-medium
     - Take the margins and the don't-use list from ``flow/config.mk``, and set the via resistances once in
       a file that the four scripts source.
     - open
   * - Q10
     - The extraction does not keep to the pinned thread count. ``post_route::extract`` starts three
       ``openroad`` sessions at once beside the main one at any ``THREADS``, so a run pinned to one thread
       keeps three cores busy while the main session waits.
     - low-medium
     - Run the three corners in turn when ``THREADS`` is under four, or give each session its share of
       ``THREADS``.
     - open: a run of ``make post-route THREADS=1``
   * - Q11
     - A clean ``make`` works, but later runs can leave stale results. The ``post-route`` rule does not
       depend on ``flow/post_route_extract.tcl``, ``flow/tie_padding.tcl`` or its ``POST_ROUTE_*`` settings,
       and the ECO's rule does not depend on ``flow/post_route_extract.tcl``, so a change there rebuilds
       nothing. The flow's ``5_route_drc.rpt`` describes the route before the stage, and the stage's own
       report is under ``build/flow/post_route``. ``moved_cells.txt`` is now appended to in every round,
       and the ECO never clears it, so a second ECO in the same build folder lists the first one's cells.
       The ECO also leaves a copy of the database (about 120 MB) for every round in ``build/eco/flow``.
     - low-medium
     - Add the missing prerequisites and a file of the settings. Copy the stage's last router report over
       the flow's. Clear ``moved_cells.txt`` at the start of the ECO and delete the round copies at its end.
     - partly answered: ``flow/post_route_extract.tcl`` is a prerequisite of both rules, and the ECO clears
       ``moved_cells.txt`` at its start; open: a settings file, the flow's router report, the round copies
   * - Q12
     - The pad step is too coarse for the skew target. The trial measured a ``clkbuf_8`` pad at 0.229 ns
       at ss, so each tap keeps up to 0.115 ns of rounding error and two neighbouring taps up to 0.23 ns,
       half of the 0.45 ns target before the spread inside each tap. The earliest register of the trial,
       ``u_symbol_store/read_row_near[42]``, was 0.615 ns before the mean, and a pad at its tap moves
       every register of the tap alike.
     - low-medium
     - Add a finer last stage (``clkbuf_2`` or ``clkbuf_4``, both allowed after the kit update), as P6
       proposed, and report each tap's spread beside its middle.
     - open: ``scripts/check_skew.tcl`` at three corners
   * - Q13
     - The trial does not represent the flow's settings. It ran one round with a setup margin of 0.1 ns,
       while the flow runs three rounds at 0.3 ns. At round 0 the worst setup slack at ss was 0.090 ns, so
       under the flow's margin the setup repair works on every endpoint under 0.3 ns, and the number of
       changed cells, rerouted nets and router violations is unknown. So is the run time: each antenna
       round finds pin access for the whole block, 430 to 500 s in the ECO of run 07, and the flow and the
       ECO now run up to three rounds each. Each round also routes again the kept nets that reach a met1
       pin away from its access points (725 in the trial). Clock nets can be among them, and their new
       wires change arrivals after the trim has set the pads.
     - low-medium
     - Run ``make post-route`` once with the flow's settings on run 07's database before the next full run,
       and report how many clock nets each round routes again without an edit.
     - open: run 08's stage log, with the flow's settings
   * - Q14
     - The documents do not follow the change. The clock tree section of the physical specification does
       not describe the post-route stage and still states that clock wires are estimated at 0.215 fF/um,
       which ``flow/clock_rc.tcl`` now sets to 0.184 fF/um. The comment above ``post_route::append_pad``
       says the target is the latest middle less the taps' spread, and the code takes the latest middle.
       ``flow/post_route.tcl``, ``flow/post_route_run.tcl``, ``flow/post_route_extract.tcl`` and
       ``flow/reroute.tcl`` begin by summarizing their steps, inputs or use, which the team's style avoids.
       The ECO chapter still describes one repair and one route, and says that no repair follows the route.
     - low
     - Describe the stage in the physical specification, with its targets, rounds and stop rule, and the
       ECO's rounds in the ECO chapter. Correct the comment. Move the inputs next to their first use and
       drop the summaries.
     - answered: the physical specification and the ECO chapter describe the stage and the measured clock
       RC, the comment is corrected, and the scripts' opening comments are cut to the hazard they guard

Review of the placement change
------------------------------

The placement change (the tap bank spacers in global placement at a density of 0.50, the registers and
capture cells moved beside the SRAM pins, the staging clock gates without the tree builder's root and their
taps 200 um lower, and the tap bank bin check) was reviewed from its scripts, from the global-route trial of
the spacers and the gate change, and from the SRAM-pin trial on run 07's placement, with a few figures
measured again on those databases with placement parasitics.
The review was made while run 08 was running and had not passed global placement, so no figure of run 08 is
used, and every row except S1 stays open until run 08 or the named check covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``flow/sram_pins.tcl`` shares its settings (``macro_boxes``, ``core``, ``keep_out`` and others) with
       its procedures without declaring them global. The flow sources a hook inside a procedure, so run 08's
       placement stopped at the hook (can't read ``macro_boxes``). The SRAM-pin trial had sourced the script
       at the top level of a session, where the error cannot occur.
     - high
     - Fixed in the following change, which declares the shared variables global. A hook is tried through
       the flow's own step before it lands.
     - CI's flow through global placement, which runs the hook, and the ``sram pins:`` line of run 08's
       global placement log
   * - S2
     - The staging gates do not drive two leaf buffers. The tree step's slew split adds a ``clkbuf_8`` on
       the same net for each slow leaf, so in the global-route trial 63 ``sdlclkp_4`` gates drive four
       ``clkbuf_8`` and one drives eight. A gate cannot be split, and its output reaches 0.363 ns at ss
       (median 0.279 ns), over the 0.25 ns that the tree step allows on the tree builder's branches. At tt
       the leaf buffer inputs below the staging gates have a median of 170 ps and a maximum of 224 ps, with
       184 of 260 over 150 ps, against 111 ps at most on run 07's tree. These are placement estimates with
       the measured clock RC. Run 07 extracted the staging leaf wires 1.13 times heavier than the estimate,
       and the kit update adds 15% of capacitance to a tree that the ECO may not change, which brings the gate
       outputs close to the SDC's 0.5 ns at ss.
     - medium-high
     - Keep the root under a staging gate whose output would exceed 0.25 ns at ss, or let the slew split
       below a gate take the far registers onto a buffer driven by the slow leaf instead of a second one on
       the gate's net. Correct the comment in ``flow/cts_post.tcl``.
     - run 08's tree log (loads per staging gate, slew at each gate output at ss) and the skew and slew
       check on run 08's final database and on its ECO, with every pin of the tree read at each corner
   * - S3
     - The scan links of the moved registers are not known. The SRAM-pin trial moved the cells on run 07's
       placed database, whose chains had been stitched at the old places, so 52 of its 399 input nets carry a
       scan branch of 224 to 308 um (``u_chip_buffer/u_ram_ant1`` ``addr0[3]``: register 10 um from the pin,
       next ``SCD`` 288 um away), and its pin distances do not show what the flow builds. In the flow the
       stitch follows the move and orders flops in bands of 25 um. A register beside a west or east macro
       edge, such as ``u_chip_buffer/u_ram_ant1/port0_address[2]`` at (978.4, 198.6) um in the channel
       between C0 and C1, lies in a band that has no flop over the next macro, so its link can run across
       the 683 um macro. Such a branch sits on the SRAM pin's net, the wire that broke the antenna rule at
       the pins on run 07.
     - medium
     - Stitch the registers beside one macro edge as one unit in pin order, as the synchronizer stages are
       kept together, and measure every SRAM input net after stitching (longest branch and load).
     - SRAM pin measurement on run 08's global placement database, which is stitched (no branch over
       40 um), and sign-off's antenna check of run 08
   * - S4
     - The global-route trial ends with setup at ss at -0.093 ns (TNS -0.23 ns), and three endpoints miss in
       ``u_mult_pool`` lane 2, from ``operand_b_i[3]`` to ``product_qi[14]`` 876 um apart. Run 07 had no
       miss at the same stage (worst register path +0.133 ns) with the same lane 914 um apart, so the loss
       does not come from the spread alone. 15 register endpoints are under the flow's
       0.3 ns margin, against 14 on run 07. The trial also took the new clock wire RC, so the cause is not
       separated from the spacers and the density.
     - medium
     - Run the spacers alone with run 07's clock wire RC to find the cause. Keep each multiplier lane's
       operand and product registers within a few hundred microns of each other, for example by moving the
       lane's operand registers after global placement as is done for the SRAM pins.
     - setup at ss on run 08's global routes and after its post-route stage, with the 0.3 ns margin
   * - S5
     - The bin check is not run by any target. ``check-bins`` is not in ``OWN_CHECKS`` and no rule depends
       on it. It also reads the global-route database, where the densest tap bank bin was 0.798 against 0.8
       in the trial. The route balancing pads, the router's diodes and the post-route repairs land in the
       same rows later, and those are what stalled detailed routing on run 07. The trial had no SRAM-pin
       moves, so run 08 is the first placement with both changes.
     - medium
     - Add ``check-bins`` to ``OWN_CHECKS`` and run it on the final database as well, with a limit set from
       the bins that routed cleanly on run 07, or report the added cells by bin after the post-route stage.
     - ``check-bins`` and ``check-bins-fault`` on run 08's global-route and final databases
   * - S6
     - Registers of pins on a macro's west or east edge (``addr0`` and ``addr1`` bits, ``csb0``, ``web0``,
       ``csb1``) are placed in the 60 um channels between neighbouring macros. Only the 5.5 um keep-out is
       checked, and detailed placement does not see the soft blockages that keep the placer out of those
       channels because global routing overflowed at their mouths. In the SRAM-pin trial the channels hold
       68 scan flops of the SRAM wrappers against 9 on run 07 (1,357 cells against 1,267), for example
       ``u_chip_buffer/u_ram_ant0/port1_address[2]`` at (939.8, 152.3) um between C0 and C1.
     - low-medium
     - Either keep these registers out of the channels, in the rows by the channel mouth, or state in the
       physical specification that the channels take the edge registers and count the global-route overflow
       there.
     - global-route overflow in the channels between macros on run 08
   * - S7
     - Hold at ff at the SRAM inputs gets no help from the wire any more. With ideal clocks at ff the worst
       SRAM input pin has 0.192 ns in the trial against 0.195 ns on run 07, so little is lost there. With
       propagated clocks the SRAM clock pins end from 0.178 ns early to 0.084 ns late of the tap middles on
       global routes and the taps spread by about 0.16 ns, so a register on an early tap beside a late SRAM
       pin can use up that margin. The SRAM model is typical only, so the figure is an estimate.
     - low
     - None needed unless run 08 shows a miss. Hold buffers for these pins then go in the rows beside the
       pin, where the moved cells already are.
     - hold at ff on run 08's final database in sign-off
   * - S8
     - When ``place_beside`` finds no free spot within 40 steps, it only warns (FLW-901). A register then
       stays where global placement put it, but a buffer from ``buffer_at_pin`` stays unplaced. The SRAM-pin
       trial had no such case with 11 buffers.
     - low
     - Place the buffer in the nearest row at the pin's position and let detailed placement legalize it, or
       stop with an error.
     - the FLW-901 count in run 08's global placement log
   * - S9
     - The spacers are removed in the step after ``report_metrics``, so the global placement metrics and the
       log's design area (2,633,875 um2, 47%) count the 2,048 spacers, about 41,000 um2. A failed global
       placement writes its database with them. Scan stitching, fanout trees, repair and the netlist that
       sign-off's equivalence check reads come after the removal and never see them.
     - low
     - Take placement area and cell counts from the resized placement, not from global placement.
     - the run table entry of run 08
   * - S10
     - The physical specification does not describe the change. It gives no placement density, spacers or
       SRAM-pin moves, and its Clock trees section still has the tree builder build the leaf trees below every
       gate.
     - low-medium
     - Add a placement section (density, spacers, moves beside the SRAM pins and their keep-outs) and state
       that the staging gates drive their leaf buffers, with the offset of their taps.
     - reading of the physical specification against run 08
   * - S11
     - Several comments do not follow the requirements' Style paragraph. ``flow/place_spacers.tcl``,
       ``flow/sram_pins.tcl`` and the density setting in ``flow/config.mk`` open with run history and trial
       figures over six to eight lines, including what the placer of this release ignores and what a partial
       blockage did. ``flow/clock_rc_measure.tcl`` begins with a 15-line summary of its steps, outputs and
       usage. The comment in ``flow/cts_post.tcl`` gives two leaf buffers and 16 to 18 registers per gate,
       where the trial has four buffers and 16 registers.
     - low
     - Cut each to a short label and, where the step is unexpected, one or two sentences with the action and
       its reason. Keep the history in the run records.
     - reading of the change

Review of the clock, placement and ECO changes of run 09
--------------------------------------------------------

The staging gate clusters (``flow/cts_trunk.tcl``, ``flow/cts_post.tcl``), the post-route clock trim in fine
steps (``flow/clock_trim.tcl``), the register moves after global placement (``flow/place_registers.tcl``),
the repair of long wires after global routing (``MAX_WIRE_LENGTH``), the fitted signal RC
(``flow/signal_rc.tcl``, ``eco/kit_update.tcl``), the ECO's ``[frozen]`` table with the macro comparison of
the floorplan check, and the post-route stage's electrical repair with bounded legalization were reviewed
from their scripts, from run 09's tree step and global-route database and logs, and from the trials of the
trim and of the bounded legalization on run 08's routed database.
Run 09 had not passed detailed routing when the review was made, and its tree and global routes were built before it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The staging clusters multiply the gates and their pads in the tap bank's rows. A staging gate's 32
       registers spread over about 780 x 290 um, about 84 um apart, so most clusters within 120 um and under 36
       fF hold one or two registers. Run 09's global-route database has 720 staging gates and 1,142 ``clkbuf_8``
       pads on their chains (15,718 um2), where run 08's had 64 gates and 45 pads (619 um2). With the 656 added
       ``sdlclkp_4`` (14,774 um2) that is about 29,900 um2 more in 218 tap bank bins of 1,600 um2. The bin check
       on that database fails: 1 of 218 bins over 0.8, densest 0.817 at x 2090 y 491 um, mean 0.583, against
       0.790 and 0.501 on run 08. Padding each staging tap as a whole added only 4 pads, because its gates still
       spread under the tree builder's tree of 178 to 182 gates and each early gate got a chain of its own.
     - medium-high
     - Not changed for run 09, whose tree was built before the review. The fix for the next tree: one gate for
       each region, as for the other gates, with each k-means cluster driven by a ``clkbuf_4`` (7.5 um2 against
       22.5 um2 for an ``sdlclkp_4``) at its middle below that gate, so that the clusters of one gate share its
       chain, and pads on a gate only where it is early inside its staging tap by more than one step (T2).
     - ``make check-bins`` on run 09's global-route database (fails now), the pad counts in run 09's tree log,
       detailed routing of run 09
   * - T2
     - Only the tree step sees the staging taps. ``collect_tap_sinks`` takes a clock buffer as a tap only by the
       name ``clock_tap_N``, so ``clock_tap_staging_gates_0`` to ``_3`` are not taps in
       ``flow/route_balance.tcl`` or in the post-route trim, which pad and trim each of the 720 staging gates on
       its own. On run 09 the route balancing took the pads on staging gate chains from 716 (tree step database)
       to 1,142 (global-route database). The trim also measures the smaller sizes of every single-member tap in
       place before it plans, so its run time grows with 720 gates, where the trial on run 08's database had 115
       taps, 64 of them staging gates, and ended its first round after 2,436 s.
     - medium
     - Not changed for run 09. The fix for the next tree: the staging taps become taps whose sinks are their
       gates' registers in ``collect_tap_sinks``, their chains are set as a whole in the route balancing and the
       trim, and a gate is padded only for its offset inside its staging tap.
     - pad counts by kind after the tree step, the route balancing and the post-route stage of run 09, and the
       stage's round time
   * - T3
     - The trim misses its own plan and the plan's ECO margin. In the trial on run 08's routed database it
       planned tap middles within 0.189 ns and at most 0.211 ns inside a tap, so at most 0.40 ns of skew, and
       extraction gave 0.480 ns at ss, over the 0.45 ns that the frozen design keeps for the ECO. The earliest
       and latest registers were staging registers (``g_antenna[0].g_tap[10].staging[5]`` at 9.248 ns,
       ``g_antenna[1].g_tap[2].staging[23]`` at 9.728 ns), on the tree that T1 replaces, so the commit's figures
       do not describe run 09. The ECO added 0.156 ns at ss on run 08 (0.745 to 0.901 ns at the first extraction
       of its ECO), so an ECO from 0.480 ns starts at about 0.64 ns, over the 0.6 ns limit. The trim runs once,
       in the first round, and the stage does not compare the extracted middles with the plan.
     - medium
     - The trim logs each tap's plan; the comparison with the extracted middles and a second trim of the taps
       that are off by more than one fine step, before the second round's hold repair, are not written yet.
       The ECO now trims with the full trim, not with pads only, so it starts again from the updated
       extraction rather than from the frozen skew.
     - ``make own-checks`` skew at ss on run 09, ``eco-check-skew`` on the ECO of run 09
   * - T4
     - The measuring scripts do not follow the trim's delay cells. ``flow/clock_rc_measure.tcl`` walks the clock
       through ``*__clkbuf_*`` and ``*__sdlclkp_*`` only and counts any other cell as a register sink, and
       ``flow/signal_rc_measure.tcl`` leaves out only the nets below those patterns. In the trial on run 08's
       database 51 trim pads are ``clkdlybuf4s*`` cells driving taps or gates, so a new fit on a trimmed
       database would count each such pad as a register and put the tap's leaf and register clock nets in the
       signal fit.
     - low
     - Not changed: both scripts are generators that were run once, on run 07's and run 08's databases, which
       have no delay cells in the tree. Before a new fit on a trimmed database they must walk the clock with
       ``is_clock_buffer`` of ``flow/clock_pads.tcl`` and fail where a sink is not a register or SRAM pin.
     - the clock nets left out by ``flow/signal_rc_measure.tcl`` on run 09's routed database against the clock
       nets of ``walk_core_clock``
   * - T5
     - The long-wire repair buffers the trees of ``flow/fanout_trees.tcl``, and ``scan_en`` then misses in the
       flow's SDC, which sign-off never sees. On run 09 the repair after global routing ended at +0.183 ns at ss
       before the hook. The hook's ``repair_design`` inserted 765 buffers in 731 nets, and the repair after it
       started at -1.881 ns on 314 endpoints and stopped at -0.431 ns with 94, the worst
       ``u_symbol_store/u_ram4/port1_address[5]`` ``SCE``. On the global-route database that path from
       ``scan_en`` crosses 34 buffers (18 ``buf_16``, 16 ``buf_12``), 26 of them long-wire repeaters. The
       post-route stage and the ECO judge setup with ``constraints/flow.sdc``, so every round counts a setup
       miss at ss that sign-off does not have, the stop rule cannot tell rounds apart on setup, the repair
       spends its moves there, and the ECO's swap of the 18 ``buf_16`` makes the path slower. The core reset
       tree is built the same way: its release bound in shift mode went from +3.14 to +2.34 ns on the
       global-route databases of runs 08 and 09 (placement estimate, ss), still met.
     - medium
     - Not changed for run 09. A multicycle on ``scan_en`` needs a proof or a bench assertion, which the
       project does not have, so the fix for the next run is to hold the nets of the fanout trees out of the
       length repair (``dont_touch`` around it) and to report the flow's setup without the test controls.
     - run 09's global-route and post-route logs, the ECO of run 09, sign-off's shift mode on run 09
   * - T6
     - The length limit is set above its own derivation. The physical specification gives 427 um of Steiner
       length for a ``buf_4`` and takes about 45 um off for ten diodes, which leaves 382 um, and sets 400 um.
     - low
     - Not changed for run 09: the 45 um allowance is for ten diodes, and the nets that missed on run 08 had 11
       to 22, so neither figure holds for every net; sign-off's electrical check on run 09 judges the value.
     - sign-off's electrical check at ss on run 09 and its ECO
   * - T7
     - The macro comparison and sign-off's ``[frozen]`` start can name different databases. The floorplan check
       compares the ECO's macros with ``ECO_START``, while ``signoff/lanus_eq_eco.toml`` starts from
       ``$results/6_final.odb``, so ``make eco ECO_START=...`` judges the macros against another database than
       the one sign-off compares. The check also skips the comparison without a line when
       ``FLOORPLAN_REFERENCE`` is empty, and nothing checks the legalizer's bound that the ``[frozen]`` reason
       states.
     - low
     - ``eco-check-final-floorplan`` now compares with ``6_final.odb`` of the frozen results folder, the start
       that sign-off reads, and always has a reference. The ECO log gives the largest move of each
       legalization (``flow/reroute.tcl``).
     - ``make check-final-floorplan-fault`` and ``eco-check-final-floorplan`` on the ECO of run 09

Review of the scan, constraint and post-route changes of run 10
---------------------------------------------------------------

The chains in strips (``flow/scan_stitch.tcl``), the flow's view of the test controls
(``constraints/lanus_eq.sdc``, ``flow/route_post.tcl``; row U8 was found by CI afterwards), and the post-route stage and ECO in processes of their
own (``flow/post_route_stages.sh``, ``flow/reroute.tcl``, ``flow/reroute_run.tcl``, ``eco/``) were reviewed
from their scripts and the physical and ECO specifications, before run 10, with one dry run of ``make -n``
on the ECO targets.
Chain balance, chain ends on synchronizers, the ``scan_out`` budget at the new end distances, shift hold,
what the test controls' exception hides, a restart of the stage, the choice of round 0 and the held clock
cells across the ECO's processes were worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The commit that stitches the chains in strips also removes the ECO's single script, which
       ``eco/eco.mk`` still runs until the ECO's stages land two commits later, so ``make eco`` stops with
       "No rule to make target 'eco/eco.tcl'" at the three commits between.
     - medium
     - The ECO's stages landed with the same landing, and no landed state carries the break; row Q9 describes
       the ECO before its stages.
     - ``make -n eco`` on the landed commit
   * - U2
     - The post-route stage counted round 0 as free of router violations, so where the routed database that
       it starts from has shorts (the ECO's ``4_route.odb``), a round 0 that misses two other targets is kept
       over later rounds that miss three, router violations included, and its shorts reach ``eco.odb``.
     - medium
     - Round 0 is judged with the router's report of its own route (``POST_ROUTE_START_DRC``): the flow's
       ``5_route_drc.rpt``, or the ECO's ``4_route.drc.rpt``.
     - the stage's round lines on run 10 and its ECO
   * - U3
     - The global route of the whole placement detaches every kept wire, so its usage holds none of the
       real tracks, and the released nets are guided through cells that kept wires fill. The kept nets'
       guides no longer describe their wires either, so nets that lose their wires later in the step (met1
       pins away from their access points, DRT-1231, antenna rounds) are routed on guides that ignored them.
     - medium
     - Not changed. An incremental route in a process of its own routes nothing (tried on run 09's first
       round: the 520 new nets got no guides), and an incremental route in the process of the changes would
       put the global route back with the changes. On run 09's database the first round's 4,236 released
       nets started the detailed route at 12,265 violations (7,570 in the incremental route of run 09) and
       ended at none. Guides from the kept wires, or capacity reduced by their tracks, are the fix should the
       routes lengthen.
     - the first round on run 09's database, the router violations and slew pins of each round of run 10
   * - U4
     - The ECO's finish wrote its outputs before its checks, so after a failure on a banned cell or in the
       extraction a second ``make eco`` found them newer than their input and passed.
     - low-medium
     - The banned cells are counted before anything is written, and the target removes the outputs when the
       finish fails.
     - a finish on a database with a banned cell put back
   * - U5
     - The ECO's trim also started on clock-pin slew over 140 ps at tt, which added pads cannot lower, so an
       ECO with skew inside 0.55 ns would have padded every tap to the latest middle for nothing, adding
       insertion delay and changing hold.
     - low
     - The trim starts on skew over 0.55 ns at a corner only; clock-pin slew stays a target of the ECO's
       figures and sign-off.
     - the first round's log of the ECO of run 10
   * - U6
     - ``ECO_THREADS`` set the threads of the own checks beside the ECO's sign-off too, so raising it to 8
       for the ECO's stages gave the checks 8 cores next to ``signoff run``.
     - low
     - The checks have their own count, ``ECO_CHECK_THREADS`` of 3, and the ECO's stages run at 8, which the
       run record names.
     - ``make -n signoff-eco``
   * - U7
     - The reason given for the post-route hold margin of 0.08 ns cited a hold target that the physical
       specification did not state, and the ECO repairs hold with 0.05 ns, which after a reroute that costs
       0.033 ns leaves about +0.017 ns at ff.
     - low
     - The physical specification states the frozen database's targets for the ECO, +0.3 ns of setup at ss and
       +0.03 ns of hold at ff, and the stage's margins. The ECO's own target is hold met, which its margin
       covers.
     - hold at ff in the sign-off of run 10 and of its ECO
   * - U8
     - The flow's first form of the test controls' exception, a false path from ``scan_en`` and ``scan_mode``,
       left the 9,113 ``SCE`` pins without any constraint, and the placed-design check of CI failed on
       ``check_setup`` with ``constraints/flow.sdc``.
     - medium
     - Their paths are bounded by half the 40 ns shift cycle (``set_max_delay 20``) from the core clock's mean
       arrival, with hold kept; on run 09's final database that leaves +8.5 ns on the ``scan_en`` tree.
     - CI's ``check_placed.tcl``, the stage's worst port path on run 10

Review of the power recovery of release 1.1
-------------------------------------------

The plan for release 1.1, which gates the SRAM port clocks and the register banks that load rarely, was
reviewed from the requirements and the plan alone, with the kit's SRAM and cell views.
Rows V1 to V5 came from a first reading of the plan's outline, V6 to V8 from the RTL and the testbench, and
V9 to V13 from the review of the written plan.
The figures of V3, V4, V5 and V9 come from run 13, the first routed and signed-off layout of the gated design;
run 12 took it to the clock tree only.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With the gate enabled by the next value of the select flop, an isolated read in cycle n passes edge n,
       where the macro still registers the old ``csb``, and stops edge n+1, where it would register the
       access, so the capture flop takes the last word read and an isolated write is lost.
     - high
     - The enable is the select flop's output, the value that the next edge registers.
     - ``+case=isolated_access`` (single reads and pairs on the symbol store's port 1, single writes on the
       chip buffers' port 0), every other run; a copy with each port's gate one cycle early fails it
   * - V2
     - Gated by ``advance``, the link's output flops see no edge while ``sym_ready`` is low, so a core reset
       with the sink stalled leaves ``sym_valid`` high and the sink later takes a word of a discarded
       half-slot.
     - high
     - Flops with a synchronous reset (``sym_*``, ``output_bank``, ``reg_ack``, ``reg_rdata``) stay ungated.
     - ``+cases=tests/cases/resets_alone +case=resets_min +seed=2``; a copy whose ``sym_*`` reset acts only when
       the link advances fails it
   * - V3
     - Gated, the symbol store draws about 0.3 mW and the chip buffers about 3.6 mW, so SRAM gating alone
       takes 114.2 mW to about 89 mW, and a target of 92 mW would have called for no further change.
     - medium
     - The target is 86 mW at ss on the workload, the SRAM gates come first, and the tree of 1.0 stays
       unless the measured power calls for more.
     - run 13's frozen sign-off: 78.76 mW at ss on the workload, of which the SRAM views draw 3.72 mW
       against 29.85 mW on 1.0, so the SRAM gates saved 26.1 mW; the register gates saved 9.1 mW more in the
       flops (physical specification, sections Clock gating and Power by unit).
       The row's 89 mW for SRAM gating alone is not measured apart.
   * - V4
     - An ``sdlclkp`` in front of a macro clock pin adds about 0.34 ns at ss, most of the 0.45 ns frozen skew
       margin if the tree takes the gate's clock pin as the sink, and an ``sdlclkp_1`` gives 126 ps of slew at
       tt against 130 ps.
     - medium
     - The gates are ``sdlclkp_4``, the gate's clock pin is tapped one gate delay early, and the skew check
       counts the SRAM clock pins.
     - run 12's tree step: the 14 SRAM clock pins within the flops' spread at every corner, 46 to 67 ps of
       slew at tt, the early tap reached by pads in front of each gate; run 13's tree step: the SRAM pins at
       8.652 to 8.828 ns at ss within the flops' 8.485 to 8.911 ns; run 13's frozen database: skew 0.359 ns
       at ss over the flops and the 14 SRAM clock pins (own check), clock-pin slew 126 ps at tt (sign-off);
       the ECO's figures are in runs/13
   * - V5
     - The gated database is the ECO's base, and leaf drivers cut for power could leave it without the margins
       that let the ECO absorb 15% more wire capacitance (a ``clkbuf_2`` on 30 fF goes from 69 to 170 ps at
       tt).
     - medium-low
     - The frozen margins of 1.0 hold: 0.3 ns of setup at ss, hold buffers under 5%, skew under 0.45 ns and
       clock-pin slew under 130 ps at tt.
     - run 13's frozen database holds all four: setup +0.309 ns at ss, hold buffers 3.36%, skew 0.359 ns at
       ss, clock-pin slew 126 ps at tt; its sign-off failed on the slew of 16 clock pins at ss (runs/13), and
       the ECO's figures are in runs/13
   * - V6
     - With only the selected cycle passed, a macro keeps the last access registered while its clock is
       stopped, so a port 0 write stays registered and a later port 1 read of that row meets it.
       Every locked case failed, the workload at word 479, the last row written into ``u_ram0``.
     - high
     - Each port's gate also passes the edge after an access (``port0_closing``, ``port1_closing``), at which
       the macro registers the deselect.
     - every run of the testbench
   * - V7
     - The testbench's SRAM model notes port 0's writes at port 1's falling edge, so with port 1 gated it
       missed writes and reported reads of rows not written since their last read.
     - low
     - Port 1's gate also passes the edges at which port 0 registers a write.
       This serves only the model, which is fixed with the release 1.0 testbench, and costs about 0.12 mW
       on the workload.
     - every run of the testbench
   * - V8
     - A flop with an asynchronous reset behind a closed gate sees no falling reset edge in a two-state
       simulation that starts with the synchronized reset low, and resets only at a clock edge, so the
       scrambler's stored start state was never cleared and every case failed.
     - medium
     - A gate whose flops have a reset is also open while the reset is asserted.
     - every run of the testbench, ``make sim-reset``
   * - V9
     - The post-route trim may give a tap or gate a smaller size, and ``repair_timing`` sizes down, so an SRAM
       port gate could become an ``sdlclkp_1``, which gives 126 to 177 ps of slew at tt on 12 to 17 fF, over
       130 ps and up to the 150 ps limit, in a stage that the ECO repeats.
     - medium
     - The trim offers the SRAM port gates no size below 2, and after every repair of the post-route stage and
       the ECO an ``sdlclkp_1`` among them is set back to ``sdlclkp_2``.
     - a forced ``sdlclkp_1`` restored on the placed database; run 13's frozen database: the 14 SRAM port
       gates are 13 ``sdlclkp_4`` and one ``sdlclkp_2``, clock-pin slew 126 ps at tt; the ECO's in runs/13
   * - V10
     - The sample pin flops were gated by ``smp_valid`` straight from the pin, a path from the port to a gate's
       latch that the port budgets do not cover, for about 0.23 mW.
     - low-medium
     - The pin flops at the ports stay ungated, and one rule (a gate where the load enable is true in under
       half of the workload's cycles) with its exceptions stands in both documents.
     - the placed-design check of each SDC in CI
   * - V11
     - The closing flop was described as holding the last cycle's enable, which read as a flop that never
       falls once set, so the ports would be clocked in every cycle.
     - low
     - The specification defines each closing flop by its input, as the RTL has it.
     - the macro port duty table of ``scripts/bank_duty.py``
   * - V12
     - The power table by unit was empty for the 1.0 database, so no change could be traced to the group that
       it lowers.
     - low
     - The 1.0 column is filled from sign-off's power by instance on run 11's frozen database.
     - physical specification, section Power by unit
   * - V13
     - Port 1's edges at port 0's writes (V7) have no purpose in silicon, since the kit's model writes at port
       0's falling edge whatever ``clk1`` does.
     - low
     - Kept and stated, because the testbench's model is fixed; the cost is given with V7.
     - ``scripts/bank_duty.py`` counts those edges apart

Findings of run 13
------------------

Run 13's frozen sign-off failed on 16 clock-net pins over the slew limit, and its ECO reached one post-route
round after a detailed route of 5,400 s.
The rows below are its four findings, read on run 13's databases; the trials and the run that shows each fix
are in runs/14.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V14
     - The clock pad procedures counted every input on a clock net as a sink, so on a routed database an
       antenna diode was a register: 111 of run 13's clock nets carried 145 diodes and no clock pin beside
       their buffers, the post-route trim padded such groups (73 pads driving diodes only), and two pads
       sized to ``clkbuf_1`` reached 0.769 and 0.616 ns of slew at ss.
     - high
     - Only the clock pins of registers (``USE CLOCK``), SRAMs and clock gates are sinks, so no pad is placed
       on a group without one; a chain that ends at a group's own clock pins ends in a ``clkbuf`` sized for
       the group's estimated load at 130 ps at tt.
     - run 13's routed database read by both rules (runs/14); open at sign-off: run 14 stopped in its
       post-route stage, before either sign-off
   * - V15
     - A clock-gate region of the chip buffers held gates in the channel under ``u_ram_ant1`` and gates above
       and east of it, so two leaf nets ran round the macro: 0.335 and 0.234 ns of slew at ss on the tree
       step's estimate, 0.631 and 0.543 ns on the extraction; in the ECO the late branch set skew at ss to
       0.708 ns, the trim padded every tap toward it, and the round routed 6,733 nets again.
     - high
     - A gate region with gates in that channel and elsewhere is cut by side, each part under a tap of its
       own; other regions are kept.
     - the tree step on run 13's placement (trials a and b, runs/14), repeated line for line by run 14's
       tree step; open at sign-off: run 14 stopped before it
   * - V16
     - The post-route stage's electrical repair skipped clock nets (``5 clock or driverless nets left``), and
       a first repair with repeaters broke the detailed route on 26 signal nets (DRT-0206), because a failed
       legalization set 264 cells back to their origins without their orientation, so their kept wires
       missed the mirrored pins.
     - high
     - A clock driver takes a larger clock cell of drive 8 at most where it fits in place; otherwise the net
       is split by a twin beside the driver (two loads or more) or a ``clkbuf_8`` repeater halfway (one
       load); a cell set back takes back its orientation, and a mirrored cell counts as moved.
     - trials c and d on run 13's routed database (runs/14); run 14's first post-route round split one clock
       net and left none (run 13's stage left 5)
   * - V17
     - The ECO's trim, which only adds pads, planned every tap to the latest middle, so one late branch
       (V15) gave 1,481 pads, 2,085 moved cells and a detailed route of 5,400 s, and the round ended with 73
       pins over the slew limit (28 before) on the unrepaired clock nets and the new pads; an input path was
       reported at -0.328 ns on the diode ``ANTENNA_1515`` of a tap bank data net: a pin without fanout is
       an endpoint to the timer wherever a path delay from input ports has no ``-to`` (the SDC's
       ``set_max_delay`` from the test controls and from the reset ports), and the next round's repair took
       it to +0.058 ns.
     - medium
     - V14 to V16 remove the late branch and the diode pads; a tap within 0.15 ns of the ECO's target keeps
       its chain.
     - open: run 14 stopped before the ECO

Findings of run 14
------------------

Run 14 stopped in the frozen flow's post-route stage, in its second round, with no sign-off verdict.
The rows below are read on its databases; the trials are in runs/14.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V18
     - The post-route stage's first round trimmed the clock on the extracted arrivals and then repaired the
       clock nets: the trim shortened the chain of ``u_ram_ant1``'s port 1 input gate by 0.40 ns, the split
       of the gate's own clock net took another 0.47 ns, its registers came 0.41 ns before the mean arrival,
       and skew at ss was 0.571 ns after the round (the enable of that gate at +0.119 ns of setup).
     - high
     - In the first round the clock nets are repaired before the trim, which reads the nets that a split
       changed on the placement estimate and every other net on its extraction; the other nets are repaired
       after it.
     - trial e on run 14's routed database (runs/14): skew at ss 0.504 ns after the round (0.571), setup
       +0.224 ns (+0.119); run 15 (runs/15): 0.591 ns at ss after its rounds, that gate's registers the
       latest, within the 0.6 ns limit and signed off; open against the 0.45 ns margin (V21, V23)
   * - V19
     - The setup repair of the post-route stage on a routed database stopped the flow (RSZ-0074 on
       ``u_fir/_0017_``: a route to 1 of 2 loads) when it tried to rebuffer a net; neither the round's own
       changes nor the database's guides were the cause (0 changed nets, and the same stop with the guides
       removed).
     - high
     - The post-route stage repairs setup by sizing, pin swaps, cloning and load splitting, without
       rebuffering; the ECO's own repair before its first detailed route still rebuffers.
     - trial f, run 14's second round again on its first round's database (runs/14); run 15's second round
       ran through (runs/15)
   * - V20
     - After run 14's first post-route round, 65 of 847 clock gates' own clock pins were over 130 ps at tt
       (up to 0.166 ns), all staging gates on the leaf nets of the two staging taps; none was before the
       round. Trial c showed the same on run 13 (36 of 847).
     - low
     - None: the cause is read (runs/15). Each such gate had one pad in front of it, which the trim removed,
       and its clock pin joined its parent leaf net, now 9 to 12 gates and 71 to 92 fF on a ``clkbuf_8``,
       the largest clock buffer the flow uses, so the driver cannot be sized. Sign-off's clock-pin figure
       does not count these pins.
     - open, listed with their cause; the trim tolerance of V22 removes fewer pads

Findings of release 1.1's closing runs
--------------------------------------

The rows below are read on run 14's databases and judged by trials on them; the trials and run 15 are in
runs/15.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V21
     - The routed clock tree parts from both of its estimates: on run 14, 818 of 873 taps, gates and SRAM
       clock pins differ by more than 0.1 ns at ss between the global-route estimate and extraction, and
       skew at ss is 1.435 ns routed against 0.605 ns estimated. The clock nets' extracted capacitance is
       0.78 to 1.34 times the estimate, set by coupling (a fifth of the light nets' capacitance, half of the
       heavy nets').
     - high
     - None yet. A rule of twice the minimum spacing on the inner clock nets (trial h) stopped the repair
       after global routing (GRT-0183) when set before it, and kept the detailed route from converging
       (three shorts after 32 iterations and 4 h 28 min) when set after it; it is not in the flow.
     - open (runs/15)
   * - V22
     - A post-route round redoes the clock tree: run 14's first round changed over 1,200 cells, moved 728 and
       routed 4,688 nets again in 4,442 s (release 1.0.1's rounds: 52 cells, 111 nets, 689 s).
     - medium
     - The first round's trim keeps each tap and SRAM clock pin within 0.1 ns of its target as it is; with
       V21 fewer taps fall outside that.
     - trial g on run 14's routed database (runs/15): 562 of 873 taps kept, 540 cells changed, 3,721 nets;
       open for a full run
   * - V23
     - An SRAM port's input and capture registers stand at the macro's pins of that port, which line up to
       three of its edges, under one gate: the nine address registers of ``u_ram_ant1``'s port 1 spread over
       440 um, and that gate's leaf net set the skew after run 14's first round.
     - medium
     - The tree step gives each SRAM port gate a clone for each cluster of its registers within 120 um and
       36 fF, each with its own leaf tree.
     - trial h's tree step (runs/15): every port gate's registers within 77 um
   * - V24
     - The ECO's repair before its first detailed route rebuffered on a routed database, the repair that
       stopped run 14's post-route stage (RSZ-0074, V19).
     - medium
     - Setup is repaired by sizing, pin swaps, cloning and load splitting, as in the post-route stage.
     - run 15's ECO repair stage ran through, setup +0.028 ns at ss after it (runs/15); the ECO's sign-off
       is open

Review of the reset and updater repairs
---------------------------------------

Three faults were shown against release 1.1's RTL, each with a case, and the repair was reviewed again from
the requirements, the plan and its RTL by working each reset against each step of the register handshake,
the link and the chip input, with a random bench of its own that let each synchronizer miss an input edge
once and gave each reset pin up to 10 ns of delay (about 33,000 requests and 9,800 core resets).
The updater's divider start was checked at every allowed ``TAPS`` by working the schedule cycle by cycle and
by an equivalence check of the updater before and after at ``TAPS`` = 16 to 28.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - At ``TAPS`` = 32 the divider took the denominator at phase 5 of slot ``s0 + 3``, one cycle before the
       energy of the window's newest chip reached the sum: with ``STEP`` = 2,891 and ``REGULARIZER`` = 512
       the taps fit ``nu`` = 142 where the specification gives 136.
     - high
     - The divider's start is derived from the end of the power sum: phase 5 of slot ``s0 + 3`` from
       ``TAPS`` = 16 to 28, unchanged, and phase 6 at 32. Every other fixed slot and phase of the updater holds
       at 32 (the power start with no cycle to spare against ``symbol_end``'s 2-cycle bound, the rest with 1
       to 35 cycles).
     - the ``TAPS`` = 32 run of the bench (doc/verification.rst); equivalence at 16 to 28
   * - W2
     - The core reset cleared the port side's acknowledge synchronizer at any time in a ``port_clk`` cycle,
       and its output enables ``port_request``, ``reg_ack`` and ``reg_rdata``, which the core reset keeps, so
       they could take one edge differently: an acknowledge with mixed read data and a later request lost, or
       a request carried out twice.
     - high
     - A third reset synchronizer takes ``core_rst_n`` into ``port_clk`` and clears the acknowledge
       synchronizer in its own clock. ``core_rst_n`` is held for 4 ``port_clk`` cycles, so the port side has
       settled the request before the core leaves reset (the last decision comes 160 ns after the pin falls
       at most, counting 10 ns of pin delay and a missed edge; the core samples the request again 26 ns after
       the pin rises at the earliest).
     - the bench's reset checks at the pins; sign-off's crossing check; the random bench above
   * - W3
     - The reset synchronizers asserted their outputs at once, so the output flops (``sym_*``, ``reg_ack``,
       ``reg_rdata``) took the reset as synchronous data at any point of a cycle while the flops feeding them
       were already cleared: a torn word or a metastable output.
     - high
     - Both synchronizer flops take the pin, so assertion and release are synchronous and every flop sees a
       reset in step with its clock; a reset takes effect at the third edge after the pin falls.
     - the bench's reset checks at the pins; sign-off's crossing check
   * - W4
     - A flop without reset that is fed from a flop with an asynchronous clear sees the reset's assertion
       through the clear pin's arc, which neither the flow nor sign-off times (OpenSTA's default). On run
       17's signed-off frozen database, with its ss view SPEF and the ``func`` SDC, such paths from
       ``u_core_reset_sync`` reach -5.023 ns at ss at 363 endpoints (``u_respreader``'s pair registers the
       worst), against +3.867 ns with the clear arcs left out (``make reset-clear-arcs``).
     - low
     - None in the design. The flops at their ends hold nothing that is read after the reset: datapath
       registers that are loaded again before use, SRAM rows that are never read after a core reset, and clock
       gates whose flops are held in reset; the core reset lasts at least 15 core cycles, so every such path
       has settled before the release.
     - listed (README); the endpoints read on run 17's frozen database (runs/17); not read on its ECO
