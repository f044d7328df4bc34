Lanus-EQ runs
=============

Each run that decided something has a record beside this table.
Slack is at the slow corner (setup) and the fast corner (hold) with the parasitics of the stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - 01 first synthesis
     - TAPS 24, stock adders
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 672,886
   * - 02 first trial
     - TAPS 16, kit adders
     - global route (failed)
     - -3.03 at placement, -3.84 after the stock tree
     - -4.40 at placement, -114.1 after the stock tree
     - -0.58 after the stock tree
     - 37
     - not routed
     - 537,626 movable at placement
   * - 03 committed settings
     - TAPS 16, kit adders
     - global placement
     - not read (unbuffered scan enable)
     - not read
     - not read
     - none
     - not routed
     - 592,110 with taps
   * - 04 committed settings, 2df9cae
     - TAPS 16, kit adders
     - detailed placement
     - -2.64
     - -22.82
     - not timed, no clock tree
     - none
     - not routed
     - 620,354 with taps
   * - 04 after the RTL fixes, ca46800
     - TAPS 16, kit adders
     - detailed placement
     - -0.30
     - -0.56
     - not timed, no clock tree
     - none
     - not routed
     - 620,354 with taps at global placement
   * - 05 designed clock trees, before 2248e2d
     - TAPS 16, kit adders
     - detailed route (stopped in its twelfth iteration)
     - -0.35 at global route
     - -1.04 at global route (core_clk)
     - +0.068 at global route
     - 0
     - 192 after 11 iterations
     - 728,571 with taps and diodes
   * - 06 first full pass, 4b243eb
     - TAPS 16, kit adders, RTL of ca46800
     - sign-off (make signoff)
     - setup met, extracted
     - 0 setup, extracted
     - -0.084 at ff, -0.154 at ss (extracted)
     - 0
     - 138 router markers, 18 LVS shorts
     - 725,200 without taps and fill
   * - 07 closure run, a469fd8 (first pass stopped in detailed routing)
     - TAPS 16, kit adders, frozen RTL (ee63102), one flop per array element
     - sign-off (make signoff)
     - +0.090 at ss, extracted
     - 0 setup, extracted
     - -0.045 at ff, one endpoint (extracted)
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 731,005 without taps and fill
   * - 08 post-route stage, c68d191 (tap bank spacers, SRAM-pin registers, measured clock RC)
     - TAPS 16, kit adders, frozen RTL (ee63102), one flop per array element
     - sign-off (make signoff)
     - -0.100 at ss, extracted (one multiplier lane)
     - -0.248 setup, extracted
     - +0.039 at ff (extracted)
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 736,266 without taps and fill
   * - 09 fine trim and staging clusters, ed364d3 (fitted RC, register moves, long-wire repair, bounded legalization)
     - TAPS 16, kit adders, frozen RTL (ee63102), one flop per array element
     - sign-off (make signoff)
     - -0.003 at ss, extracted (scan_out[7]); register paths +0.45 or more
     - -0.003 setup, extracted
     - +0.017 at ff (extracted)
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 775,762 without taps and fill
   * - 10 chains to their ports, test controls' bound, stage in processes, b7ed7ea (one clean checkout, eight threads)
     - TAPS 16, kit adders, frozen RTL (ee63102), one flop per array element
     - sign-off (make signoff), PASS
     - +0.557 at ss, extracted
     - 0 setup, extracted
     - +0.074 at ff (extracted)
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 772,116 without taps and fill
   * - 11 release 1.0.1, 5e4e02c (one clean checkout, one make signoff for both levels, eight threads)
     - TAPS 16, kit adders, frozen RTL (ee63102), one flop per array element
     - sign-off (make signoff, both levels), PASS; ECO PASS
     - +0.557 at ss, extracted; ECO +0.232
     - 0 setup, extracted
     - +0.074 at ff (extracted); ECO +0.054
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 772,116 without taps and fill
   * - 12 release 1.1 to the clock tree, f5d7dcc with 85857ce's tree changes (four threads)
     - TAPS 16, kit adders, release 1.1 RTL (SRAM port and register bank gates)
     - clock tree
     - -2.715 at ss, placement estimate (reset bound into the staging gates' enables); +0.193 after the second tree step
     - not read
     - +0.083 at ff, placement estimate
     - not routed
     - not routed
     - not read
   * - 13 release 1.1 gated sign-off, 540fdbd (one clean checkout, eight threads)
     - TAPS 16, kit adders, release 1.1 RTL (SRAM port and register bank gates)
     - sign-off (make signoff), FAIL on 16 clock-net pins over the slew limit; power 78.76 mW
     - +0.309 at ss, extracted
     - 0 setup, extracted
     - +0.047 at ff (extracted)
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 773,581 without taps and fill
   * - 14 release 1.1 closed, 56cee1c (one clean checkout, eight threads)
     - TAPS 16, kit adders, release 1.1 RTL (SRAM port and register bank gates)
     - frozen flow's post-route stage, round 2 (stopped on RSZ-0074); no sign-off
     - +0.119 at ss after post-route round 1, extracted
     - 0 setup, extracted
     - +0.028 at ff after post-route round 1, extracted
     - 0
     - 0 router violations after round 1; DRC and LVS not run
     - not read
   * - 15 release 1.1 release run, 61737f4 (one clean checkout, eight threads)
     - TAPS 16, kit adders, release 1.1 RTL (SRAM port and register bank gates)
     - frozen sign-off, PASS (30 passed); power 77.69 mW; the ECO still running at the time of this row
     - +0.238 at ss, extracted
     - 0 setup, extracted
     - +0.076 at ff, extracted
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 769,870 without taps and fill
   * - 16 reset and updater repairs, dba4095 and the post-route fix of 8a597bb (one clean checkout, twelve
       threads)
     - TAPS 16, kit adders, release 1.1 RTL with the synchronized reset assertion and the divider start
     - frozen sign-off, FAIL (23 passed; bench, gatesim, coverage, mutants on the checkout's old bench;
       slack, electrical); skew 1.135 ns at ss; the ECO still running at the time of this row
     - +0.014 at ss (inputs), extracted
     - 0 setup, extracted
     - -0.258 at ss, -0.160 at ff, extracted
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - not read
   * - 17 band-parted gate taps, 94dde32 (one clean checkout, twelve threads)
     - TAPS 16, kit adders, release 1.1 RTL with the synchronized reset assertion and the divider start
     - frozen sign-off, PASS (30 passed), skew 0.387 ns at ss, power 86.2 mW; ECO sign-off, PASS (31
       passed), setup +0.007 ns and skew 0.527 ns at ss
     - +0.214 at ss (shift), +0.300 (func), extracted
     - 0 setup, extracted
     - +0.027 at ff, extracted
     - 0
     - 0 router violations, 0 DRC, LVS pass
     - 785,861, sign-off's cell area
