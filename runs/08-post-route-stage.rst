Run 08: post-route stage, tap bank spacing and SRAM-pin registers
=================================================================

Run 07 routed clean and met setup, but its sign-off stayed open on antennas, slack, clocks and electrical,
and the own skew check failed at ss.
Every repair and the clock balancing of run 07 stopped at global routing, on estimated wires.
Run 08 adds a post-route stage on extracted parasitics, places the tap bank apart from the rest of the
block, moves the registers that serve an SRAM pin beside it, and estimates clock wires with RC measured on
run 07's routed clock nets.
It is a clean clone of commit 34dc560 with an empty build folder on 12 threads; global placement stopped at
the SRAM-pin hook (below), and the clone was pulled to commit 33af9a8, which changes that hook, the
post-route stage and documents only.

Clock wire RC
-------------

``flow/clock_rc_measure.tcl`` read run 07's routed clock nets and sign-off's ss extraction
(doc/physical.rst has the table).
The trunk and tap nets extract at 0.172 to 0.190 fF/um against the flow's 0.215, so the mean arrival at ss
on global routes was 0.51 ns later than extracted.
With the measured RC (``flow/clock_rc.tcl``) the estimate on run 07's global routes came to 8.757 ns
against 8.686 ns extracted, but its skew stayed at 0.336 ns against 1.099 ns::

    parasitics                 mean   earliest latest  skew
    extracted                  8.686  8.071    9.169   1.099
    global route, platform RC  9.194  9.004    9.352   0.348
    global route, measured RC  8.757  8.582    8.919   0.336

On the same layer, trunk nets through the dense band extract 5 to 7% heavier than the estimate and those
to the outer taps 9% lighter, which no per-layer value can follow.
The skew is therefore trimmed on extracted parasitics after routing.

Post-route stage on run 07's database
-------------------------------------

The stage was developed on run 07's routed database (``5_2_route.odb``), with extraction at ss, tt and ff as
sign-off makes it (the kit's max, nom and min rules and sign-off's via resistances).
Round 0 below is that database; its figures match sign-off's (setup +0.090 ns at ss, hold -0.045 ns at ff
and -0.034 ns at tt, 106 slew pins, 4 antenna nets).

The first trial split the 149 leaf nets whose register clock pins were over 130 ps at tt, trimmed the pads
of the taps that no split touched, and repaired in the same round.
An extraction in the session that routes afterwards changed the wires that the router read::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4080.43, 0.34) end=(4079.97, 255.3), layer met2 on net sym_data[6]

so each corner is now extracted in a session of its own (``flow/post_route_extract.tcl``).
The split staging registers came out later, not earlier: each new leaf driver loads its parent net.
The repair then read the round's extraction again over the edited clock nets, so hold was repaired against
the old arrivals and missed once routed.
The second trial trimmed every tap and made no split.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 routed (round 0)
     - splits and trim
     - trim only
   * - skew at ss / tt / ff (ns)
     - 1.099 / 0.575 / 0.364
     - 1.170 / 0.601 / 0.364
     - 0.520 / 0.280 / 0.196
   * - mean arrival at ss (ns)
     - 8.686
     - 8.803
     - 8.735
   * - setup WNS at ss (ns)
     - +0.090
     - +0.003
     - +0.021
   * - hold WNS at ss / tt / ff (ns)
     - +0.011 / -0.034 / -0.045
     - -0.095 / -0.118 / -0.115
     - +0.198 / +0.089 / +0.045
   * - register clock pins over 130 ps at tt
     - 610
     - 82
     - 597
   * - pins over the slew limit
     - 106
     - 378
     - 169
   * - antenna nets
     - 4
     - 0
     - 1
   * - round time
     - 
     - 1,512 s
     - 1,239 s

Both trials ran one round with a setup margin of 0.1 ns on 8 threads.
The leaf splits were taken out, each round now reads its extraction over a placement estimate before any
change, so that a changed net is estimated from placement, and the clock is trimmed in the first round only,
so that the second repairs hold on the trimmed tree.
The trim alone left ss skew over the 0.45 ns target (0.520 ns): the latest registers are the tap bank's
staging registers, whose leaf nets are long, and the tree step now lets the staging gates drive their leaf
buffers directly.

Placement and tree
------------------

The first global placement stopped at the new hook::

    Error: global_place.tcl, 78 can't read "macro_boxes": no such variable

``flow/sram_pins.tcl`` had been tried in a top-level session, and the flow sources hooks inside a
procedure; the second stopped on ``variable "block" already exists`` beside the hook's globals.
Both were fixed, and the whole hook was run inside a procedure on run 07's placed database before the third
placement.
That one moved 360 registers, 28 tie cells and 146 read captures beside their SRAM pins and added 11
buffers, with the tap bank's 2,048 registers carrying spacers in global placement at a density of 0.50.
The tree step put the latest tap middle at 9.27 ns at ss on placement estimates with the measured clock RC
(run 07: 9.65 ns), with 281 pads and 242 slew splits.

Global route
------------

Global routing took 752 s on 12 threads with no overflow (17.3% of the routing resources).
Judged on its database with the global-route estimate at ss (``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - setup WNS at ss (ns)
     - +0.133
     - +0.105
   * - hold WNS at ff (ns)
     - +0.042
     - +0.04
   * - endpoints under +0.3 ns at ss
     - 14
     - 11
   * - densest tap bank bin, 40 um (``make check-bins``)
     - 0.755
     - 0.790
   * - overflow
     - none
     - none

The 20 worst endpoints are the updater's multiply (``mult_value`` to ``high_product``, 416 to 463 um apart,
+0.105 ns at worst), one multiplier lane whose operand register sits 880 um from its products, and the
symbol store's read-row registers, 1.8 mm from ``take_seen``.
The updater's multiply was 1,035 to 1,077 um apart on run 07.
Eleven endpoints stay under the +0.3 ns that the ECO needs, so the 20-worst target at global route is missed;
the post-route stage repairs setup with that margin on the extracted wires.

Detailed route
--------------

Detailed routing reached 0 violations in 1,140 s on 12 threads (50,081 at the first iteration, 18 at the
seventh).
Its three antenna rounds went from 77 diodes to 2, then 1 net, and left one net over the rule::

    Net: net2314
      Pin:   u_symbol_store/bank_half_slot\[1\]$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
          Partial area ratio:  563.22
          Required ratio:  400.00 (Side area) (VIOLATED)

The post-route stage's antenna rounds had looked only at the nets that it routed again; they now check every
net and repair with the 30% ratio margin of the rounds after global routing, and stop when a round fixes
nothing.
The first start of the stage on this run was stopped for that change, and the second stopped in its first
repair::

    [ERROR EST-0104] inconsistent parasitics state

after pads had been added over a placement estimate, as run 07's balancing had.
The estimate now follows the trim, and a copy of each corner's extraction without the nets that the trim
changed is read over it.

Post-route stage
----------------

The third start ran both rounds (1,451 s on 12 threads).
Round 1 added 148 pads and removed 3 (tap middles from 1.336 ns early to 0.135 ns late at ss before it),
inserted 462 hold buffers and routed 1,897 nets again; the antenna rounds went from 6 nets to 1 to none.
Round 2 repaired only, and missed one capacitance pin more than round 1, so round 1 is the result::

    post-route: round 1 ss: skew 0.745 ns (9.166 ns at u_respreader/pair_low_q[0]$_DFFE_PP_/CLK to 9.911 ns
      at u_mult_pool/g_lane[3].operand_b_i[6]$_DFF_P_/CLK), mean arrival 9.443 ns, ... setup WNS -0.100
      TNS -0.248 ns, hold WNS 0.133 TNS 0.000 ns
    post-route: round 1: 272 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets,
      0 router violations after the last detailed route
    post-route: the result is round1, which misses 4 targets

.. list-table::
   :header-rows: 1

   * - figure (stage log, extracted as sign-off extracts)
     - run 07 final
     - run 08 after detailed route
     - run 08 after the stage
   * - skew at ss / tt / ff (ns)
     - 1.099 / 0.575 / 0.364
     - 1.114 / 0.594 / 0.353
     - 0.745 / 0.393 / 0.287
   * - mean arrival at ss (ns)
     - 8.686
     - 9.039
     - 9.443
   * - port register furthest from the mean at ss (ns)
     - -0.457
     - -0.534
     - +0.248
   * - setup WNS at ss (ns)
     - +0.090
     - -0.306
     - -0.100
   * - hold WNS at ss / tt / ff (ns)
     - +0.011 / -0.034 / -0.045
     - +0.018 / -0.057 / -0.072
     - +0.133 / +0.062 / +0.039
   * - clock-pin slew at tt, worst (ns) / pins over 130 ps
     - 0.206 / 610
     - 0.209 / 669
     - 0.209 / 680
   * - pins over the slew limit / capacitance limit
     - 106 / 1
     - 263 / 0
     - 272 / 0
   * - antenna nets
     - 4
     - 1
     - 0

After the trim the tap middles at ss spread over 0.38 ns (9.150 to 9.527 ns without derates), against the
0.22 ns step of one pad, and the largest taps hold 0.4 ns inside themselves (``clock_tap_13``, 205 sinks,
8.945 to 9.355 ns), so the trim alone cannot bring ss skew under 0.6 ns.
The setup miss is the stage's own limit: it resizes a cell only where the larger size fits between its
placed neighbours, and 22 of 45 resized cells took back their size in round 1 and 30 of 36 in round 2.
Its slew repair estimates every net from placement and found 40 of the pins that extraction puts over the
limit.
The staging gates' leaf nets keep their slew (0.209 ns at tt), so driving the leaf buffers from the gate
did not change the clock-pin slew.

Sign-off
--------

``make signoff`` in the clone, after ``make final`` (fill, final report and GDS in 3.5 minutes)::

    SIGNOFF OPEN lanus_eq (not signed off): 26 passed; open: slack, clocks, electrical; not applicable:
      lock, frozen, rebuilt, levels, record
    fail setup/func/ss_100C_1v60: -0.10015 ns (at least 0), u_mult_pool/g_lane[2].operand_b_i[3]$_DFF_P_/Q
      to u_mult_pool/g_lane[2].product_qi[16]$_DFF_P_/D; 3 of 18600 endpoints miss, by 0.2475 ns in all
    fail slew/func/tt_025C_1v80: 209.42 ps (at most 150), u_tap_bank/g_antenna[1].g_tap[1].staging[19]$_DFF_PN0_/CLK;
      229 of 9078 pins over
    fail slew/func/ss_100C_1v60: 272 pins over; worst ANTENNA_966/DIODE 0.7227 ns (at most 0.5)

A run of the four timing and antenna classes alone (``--only antenna,slack,clocks,electrical``) had come
first, so that the pending rows matched; it found the antenna row stale, and the row was removed.
``lock`` is not applicable because the clone has no locked copy beside it; the checkout's own run compares it.
The own checks beside it::

    FAIL core_clk skew ss_100C_1v60: 0.745 ns (limit 0.60 ns), over the plan's ECO margin of 0.45 ns
    PASS core_clk skew tt_025C_1v80: 0.393 ns (limit 0.60 ns), within the plan's ECO margin of 0.45 ns
    PASS core_clk skew ff_n40C_1v95: 0.287 ns (limit 0.60 ns), within the plan's ECO margin of 0.45 ns
    PASS hold buffer area: 2.99% of standard-cell area (limit 8%), within the plan's ECO margin of 5%
    PASS scan chains: 9078 of 9078 scan flops in the nine chains
    PASS scan shift: 9 chains, 2344 core and 346 port shift cycles
    PASS reset: sym_valid, sym_last, sym_half_slot and reg_ack known from the release of their reset

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 07
     - run 08
   * - verdict
     - OPEN: antenna, slack, clocks, electrical
     - OPEN: slack, clocks, electrical
   * - setup at ss, func / shift (ns)
     - +0.090 / +0.205
     - -0.100 / +3.537
   * - hold at ff (ns)
     - -0.045
     - +0.039
   * - clock-pin slew at tt (ps) / pins over 150 ps
     - 206 / 266
     - 209 / 229
   * - port register furthest from the mean arrival at ss (ns)
     - 0.509
     - within 0.5
   * - pins over the slew limit at ss
     - 106
     - 272
   * - SRAM read-data load over its limit
     - ``u_ram0/dout1[6]`` 28.85 fF
     - none
   * - antenna nets
     - 4
     - 0
   * - own skew check at ss / tt / ff (ns)
     - 1.033 / 0.586 / 0.405
     - 0.745 / 0.393 / 0.287
   * - mean core_clk arrival at ss (ns)
     - 8.58
     - 9.44
   * - hold buffers
     - 0.98%
     - 2.99%
   * - cell area (um2) / placed cells
     - 731,005 / 74,414
     - 736,266 / 74,655
   * - power / clock power (mW)
     - 109.3 / 16.7
     - 109.0 / 17.7
   * - static IR drop
     - 0.61%
     - 0.61% (9.7 mV)

The ss skew check run on the extraction with the kit's max rules and sign-off's via resistances, where run
07's used the platform's pattern rules; on run 07's database the same extraction gave 1.099 ns.
The shift-mode setup slack at ss, which ``core_rst_n`` to ``u_symbol_store/sym_data[7]`` bound at +0.205 ns on
run 07 under the 10 ns release bound, is +3.537 ns.

The release bars on the same database (``signoff run signoff/lanus_eq.toml --release``, in the clone at
commit 3907a98)::

    SIGNOFF FAIL lanus_eq (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable:
      lock, frozen, rebuilt, levels

The three classes fail on the items above; ``record`` passes against the figures that ``make signoff``
recorded.
``make views-frozen`` and ``make views-check VIEWS_SETS=frozen`` built and checked the frozen views in 312 s
(``PASS views in build/views/frozen``).

ECO
---

``make eco`` ran on run 08's final database in the same clone, on 12 threads from its second attempt.
The frozen database has 2,193 ``dlygate4sd3_1`` hold cells, so the swap and repair changed 2,684 cells and
4,895 nets were routed again (607 s)::

    eco: frozen ss setup WNS -0.554 ns TNS -4.510 ns, hold WNS 0.154 ns TNS 0.000 ns
    eco: after swap ss setup WNS -0.554 ns TNS -4.517 ns, hold WNS -0.067 ns TNS -0.158 ns
    eco: after repair ss setup WNS 0.061 ns TNS 0.000 ns, hold WNS 0.156 ns TNS 0.000 ns
    eco: after repair: 2228 hold buffers, 22256 um2, 3.03% of 734265 um2 of standard cells
    post-route: round 0 (routed) ss: skew 0.901 ns ... setup WNS -0.421 TNS -2.7 ns

The first attempt stopped at the stage's first pad (``ODB-0370``: attempt to disconnect term A of dont_touch
instance ``clock_tap_0``), since the ECO holds its clock buffers against the repairs; the trim now releases a
held input for its reconnection.
The second added 108 pads in round 1 (every tap up to the latest, since the ECO removes none) and stopped in
round 2's legalization (``DPL-0033``, two held cells overlapping after a second resize that the fit check
skipped); that check is fixed.
Round 1 of that attempt, extracted with the updated rules::

    post-route: round 1 ss: skew 0.736 ns (10.018 ns at u_mult_pool/g_lane[2].product_iq[22]$_DFF_P_/CLK to
      10.754 ns at u_symbol_store/read_address[0]$_DFFE_PN0P_/CLK), mean arrival 10.256 ns, ... setup WNS
      -0.463 TNS -3.497 ns, hold WNS 0.161 TNS 0.000 ns
    post-route: round 1: 413 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets,
      0 router violations after the last detailed route

The repair's estimate of the changed nets is 0.48 ns short of their extraction at ss (+0.061 against
-0.421 ns), and frozen cells cannot grow in place (90 of 92 resizes in round 2 had no room), so setup at ss
is the ECO's main miss.
A third attempt with both fixes was started; ``make signoff-eco`` has not been run on run 08's ECO.

The two fixes (commits 796a1f8 and cd18e44) came after the frozen flow's stage ran at commit c68d191.
The first changes nothing where no clock buffer is held, as in the frozen flow; the second can change which
resized cells keep their size there too, so a ``make final`` from a later checkout can differ from run 08's
database in the post-route stage.

The third attempt, with both fixes, ran through in 2,205 s on 12 threads::

    post-route: round 2 ss: skew 0.736 ns ... mean arrival 10.256 ns, ... setup WNS -0.454 TNS -3.277 ns,
      hold WNS 0.161 TNS 0.000 ns
    post-route: the result is round2, which misses 4 targets
    eco: after route ff setup WNS 4.642 ns TNS 0.000 ns, hold WNS 0.049 ns TNS 0.000 ns
    eco: after route: 415 pins over the slew limit, 0 over the capacitance limit
    eco: eco database: 2490 hold buffers, 24879 um2, 3.37% of 738852 um2 of standard cells
    eco: 0 router violations after the last detailed route

The second round gained 0.009 ns of setup at ss, since the frozen cells cannot grow in place.

``make signoff-eco`` on the third attempt's database, in the clone::

    SIGNOFF FAIL lanus_eq-eco (not signed off): 26 passed; failed: frozen; open: slack, clocks, electrical;
      not applicable: lock, rebuilt, levels, record
    fail clock_tree: 85 changes: clock_tap_0 (was sky130_fd_sc_hd__clkbuf_8 on clock_tap_0_pad_4.X ..., is
      sky130_fd_sc_hd__clkbuf_8 on clock_tap_0_eco_pad_6.X ...), ...
    note: clock_tree: frozen.except allows 108 changes
    fail setup/func/ss_100C_1v60: -0.45411 ns (at least 0), u_mult_pool/g_lane[2].operand_b_i[1]$_DFF_P_/Q
      to u_mult_pool/g_lane[2].product_qi[16]$_DFF_P_/D; 14 of 18600 endpoints miss, by 3.277 ns in all
    fail slew/func/tt_025C_1v80: 236.18 ps (at most 150), ...; 513 of 9078 pins over
    fail slew/func/ss_100C_1v60: 415 pins over; worst u_updater/shared_first_pipe[2][2]$_DFF_P_/D 0.8517 ns

The pads themselves are allowed by the ``[frozen]`` exception, but the taps, clock gates and SRAM clock pins
that they now drive count as changed frozen cells; that item is now in ``signoff/pending``.
DRC, LVS, routing, antennas, equivalence, the comparison with the RTL, gate-level simulation, hold, IR drop
and power (111.5 mW) pass.
The ECO's own checks: no banned cell among 75,169 instances, skew 0.736 ns at ss (a miss), 0.434 ns at tt and
0.346 ns at ff, hold buffers 3.37%, outline, pins, macros and all nine chains (9,078 of 9,078 flops, so the
trace fault on the ECO database is gone), scan shift and the four-state reset pass.
``make views-eco`` and ``make views-check VIEWS_SETS=eco`` passed in 335 s.
The ECO's release run was not started.
