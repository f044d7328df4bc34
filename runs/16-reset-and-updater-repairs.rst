Run 16: the reset and updater repairs
=====================================

Release 1.1's RTL had three faults that need a new layout: at ``TAPS`` = 32 the updater's divider took the
input power one cycle before the newest chip's energy reached it, the core reset cleared the port side's
acknowledge synchronizer at any time in a ``port_clk`` cycle, and the output flops took the asynchronously
asserted resets as synchronous data.
This record gives the repairs, how they were checked, and run 16, the layout of the repaired RTL.

The repairs
-----------

The divider's start is now derived from the end of the power sum (``rtl/lanus_eq_updater.sv``).
At ``TAPS`` = 32 the 31 power rows are read up to phase 19 of slot ``s0 + 2`` and the last row's energy
reaches the sum 7 cycles later, at phase 6 of slot ``s0 + 3``, one cycle after the fixed start at phase 5.
From ``TAPS`` = 16 to 28 the start stays at phase 5, and the updater at those sizes is proven equal to the
one before (Yosys ``equiv_make``, ``equiv_simple`` and ``equiv_induct``: 3,015 cells proven at 16, 3,515,
3,853 and 4,191 at 20, 24 and 28; at 32 one cell differs, ``at_divide_start``).
Every other fixed slot and phase of the updater was worked through cycle by cycle at ``TAPS`` = 32 and holds:
the power start has no cycle to spare against the 2-cycle bound of ``symbol_end``, the error store 2 cycles
against the dedicated engine's reads, the last tap write 2 cycles against the commit, and the loop latency
is 317 cycles against 352.

Each reset synchronizer (``rtl/lanus_eq_reset_sync.sv``) now takes the pin through both of its flops, so
assertion is synchronous like the release, and a reset takes effect at the third edge of its clock after
the pin falls.
A third synchronizer, ``u_core_reset_port_sync``, takes ``core_rst_n`` into ``port_clk`` and clears the
acknowledge synchronizer there.
The port side decides within two ``port_clk`` edges of the core reset whether it takes an acknowledge
from before it, so ``core_rst_n`` is held for 4 ``port_clk`` cycles: the core then samples the request
again only after that decision (160 ns after the pin falls at the latest, with 10 ns of pin delay and one
missed edge, against 200 ns).
The interface specification (Resets) states the new edges and outcomes, and the crossing entries of both
sign-off configurations describe each reset pin as the input of a two-flop synchronizer.

How they were checked
---------------------

The bench checks the new edges at the pins in every run and adds directed checks to ``resets_min`` and
``resets_alone`` (doc/verification.rst, Assertions); ``make sim-taps32`` runs the bench at ``TAPS`` = 32
with adaptation on against the model.
On the RTL before the repairs, ``core_reset``, ``resets_min`` and ``resets_alone`` fail on the new reset
checks, and ``sim-taps32`` fails at its first tap read (``address 44 reads fc0001ee, expected fc0101ee``).
A ``u_ack_sync`` left without its clear lets ``reg_ack`` rise at the third ``port_clk`` edge of a core reset,
and ``resets_alone`` fails on it.
The repair was also worked against every step of the register handshake, the link and the chip input, and
run in a random bench of its own (about 33,000 requests and 9,800 core resets, each synchronizer allowed to
miss an input edge once, each reset pin given up to 10 ns of delay): no acknowledge without an execution,
no second execution after an acknowledge, and ``reg_ack`` only at the first two ``port_clk`` edges of a core
reset, or the third with a missed edge.

Sign-off's mutant check (30 drawn, 20 in control logic) on the head's RTL and bench caught 30 of 30 and 20 of
20, with mutant 94 proved equivalent and redrawn (``--only lock,design,bench,coverage,mutants -j 3``, 864 s).
Mutant 94 ties the enable of the updater's power-sum clock gate to 1: each flop behind it is read only after
its own valid flag, so no output changes.
In an earlier run of the same RTL at three cores beside the layout run its proof timed out and it counted as
the one survivor (19 of 20), so that figure depends on the proof's time.
A bench check of each gate's duty in the workload run catches it (100% against 8.16%), but it has to look
inside the block, which sign-off's bench rules forbid, so it is not in the bench.

The reset's assertion reaches the flops with an asynchronous clear through the reset tree, and what those
flops feed sees it through their clear arcs, which OpenSTA times only with
``sta_preset_clear_arcs_enabled``; neither the flow nor sign-off sets it.
On run 16's placement such paths from ``u_core_reset_sync`` reach -3.54 ns at ss (ideal clocks), through the
7.3 ns reset tree, into the respreader's pair registers, the despreader's ``z`` registers, the symbol
store's write data and rows, the multiplier operands and three SRAM input gates.

Run 16
------

Run 16 is one clean checkout of commit dba4095 with an empty build folder, at twelve threads; its RTL,
constraints and flow differ from those of the later commits on ``main`` only in comments, apart from the
post-route fix below.
Synthesis to detailed placement took 19 min, the tree step 18 min 42 s, the global-route stage 32 min 51 s
and the route stage 1 h 49 min (detailed route 3,795 s, then two antenna rounds).

.. list-table::
   :header-rows: 1

   * - stage
     - run 15
     - run 16
   * - pads after the tree step
     - 1,130
     - 2,217
   * - hold buffers of the tree step
     - 1,577
     - 1,965
   * - latest tap middle after the tree step (ns, estimate)
     - 9.144
     - 9.322
   * - global route overflow
     - 0
     - 0
   * - skew at ss on the routed tree, before the post-route stage (ns)
     - 1.435
     - 1.376

The tree step's figures follow from the SRAM port gates' clones (runs/15, trial h's tree step: 1,684 pads,
1,767 hold buffers, latest tap 9.238 ns).

The post-route stage's first round stopped after its trim:

.. code-block:: text

   post-route: round1: 10 nets with pins over the slew or capacitance limit (clock nets repaired): ... 5 clock nets split
   post-route: trim: 414 pads added (12 clkbuf_4, 215 clkbuf_8, ...), 94 re...
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   [ERROR EST-0104] inconsistent parasitics state
   Error: post_route_run.tcl, 87 EST-0104

The round splits clock nets on the extraction, reads the placement estimate for the nets they changed, trims
the tree and then repairs the signal nets.
A signal net that sizing could not mend took a buffer over the estimate, which ``insert_buffer`` refuses
once edits have been made over it; run 15's round had buffered no signal net.
Commit 8a597bb repairs the signal nets in the clock nets' pass, on the extraction alone, as the later rounds
already do.
The same change was committed in run 16's checkout on top of dba4095, and ``make signoff THREADS=12`` resumed
from the stage records: kit to detailed route were kept by their digests and the post-route stage and
everything after it were built again.

After the fix, round 1 moved 818 placed cells and routed 3,590 nets again (detailed route about 35 min, 0
violations); its trim kept 529 of 930 taps and added 414 pads.
The stage took round 2's database as its result, which misses 6 of its targets:

.. code-block:: text

   post-route: round 2 ss: skew 1.135 ns (9.184 ns at u_tap_bank/g_antenna[0].g_tap[1].live[2]$_DFF_PN0_/CLK
     to 10.318 ns at u_symbol_store/u_ram1/port0_data[27]$_DFF_P_/CLK), mean arrival 9.349 ns, ...
     setup WNS 0.014 TNS 0.000 ns, hold WNS -0.258 TNS -0.726 ns
   post-route: the result is round 2, which misses 6 targets

The frozen sign-off ran in run 16's own checkout, whose bench is the one before the reset repairs:

.. code-block:: text

   FAIL  bench        12 of 16 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  electrical   17 of 19 items passed   (8 clock pins over 0.5 ns at ss, worst 0.5426 ns at
                                               clkbuf_0_u_updater/power_clock_clone_1_split..._split/A)
   FAIL  slack        39 of 45 items passed   (hold at ss -0.2579 ns, 3 of 19,474 endpoints, into
                                               u_symbol_store/u_ram1/port0_data SCD pins)
   PASS  equiv, rtl, crossings, routing, antenna, drc, lvs, power, ir, clocks and the rest
   SIGNOFF FAIL lanus_eq (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack, electrical
   FAIL core_clk skew ss_100C_1v60: 1.135 ns (limit 0.60 ns)
   FAIL core_clk skew tt_025C_1v80: 0.676 ns (limit 0.60 ns)
   PASS hold buffer area: 3.26% of standard-cell area

The bench, gatesim, coverage and mutant failures come from that checkout's old bench, which expects the
outputs to clear at the first edge of a reset (``reg_ack or reg_rdata is not cleared after a port_clk edge
in port reset``); the head's bench passes on the RTL.
The crossing check passed with the new entries: each reset pin enters only the first stage of a two-flop
synchronizer.
The layout misses are real: skew at ss 1.135 ns against 0.6, three hold misses into the SRAM port 0 data
registers of ``u_ram1``, and eight clock pins over the slew limit on the split power-sum gate clone's net.
The routed tree started 1.376 ns out of balance at ss, and two rounds ended at 1.135 ns, with the latest
sinks the SRAM port registers of ``u_ram1``; the cause was not read further before the session's end.
Run 16's ECO was in its detailed route when this was written; neither its sign-off nor the views ran.

.. image:: pictures/routed16.png
   :alt: run 16's frozen database, routed (scripts/routed_picture.tcl)
