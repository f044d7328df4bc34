Run 10: chains ending at their ports, the test controls' bound, and the post-route stage in processes
====================================================================================================

Run 09 signed off OPEN with two small misses, and its database did not rebuild from one commit: its stages
ran from four commits, and its post-route result was taken by hand out of the stage's folder.
Run 10 is one clean checkout of commit b7ed7ea with an empty build folder, ``make signoff`` end to end at
eight threads (``THREADS=8``), then ``signoff run signoff/lanus_eq.toml --release``, the frozen views and
their check, and the kit-update ECO of the same database in the same checkout.
A first start from commit 1df36fc was stopped in detailed routing, when CI showed that its flow SDC left the
9,113 ``SCE`` pins without a constraint (design review, row U8).

.. list-table::
   :header-rows: 1

   * - miss on run 09
     - cause
     - change in run 10
   * - ``scan_out[7]`` -0.003 ns at ss
     - chains cut into slices from west to east, so chain 7 ended in the symbol store 4.7 mm from its port
     - chains in strips from west to east and back, each beginning and ending at the flops nearest its ports
       (``flow/scan_stitch.tcl``)
   * - 17 slew pins and one load pin on ``u_mult_pool/net1172``
     - the stage's incremental global route still counted the wires that the round had just removed, so it
       guided the changed nets around tracks that were free: the net went from 226 to 1,045 um
     - each round's changes, a global route of the whole placement and the detailed route run in processes of
       their own (``flow/post_route_stages.sh``)
   * - 36 router violations in the stage's second round
     - the same stale usage sent 16 nets over ``u_ram_ant1`` on met1 and met2, where they shorted with the
       macro's blockages
     - as above; the global route's log counts nets guided inside an SRAM
   * - worst setup of the flow 0.5 ns below sign-off's
     - ``scan_en`` timed against the 13 ns clock, which no sign-off mode does
     - the test controls' paths bounded by half the shift cycle, and their trees left out of the length repair
   * - hold +0.017 ns at ff
     - the stage repaired hold with 0.05 ns before a reroute that took up to 0.033 ns
     - hold margin 0.08 ns

The cause of the two electrical misses was read from run 09's databases: in round 0 ``net1172`` ran 226 um
with 12 vias and 18 guides, in round 1 1,045 um (met1 172, met2 342, met3 164, met4 367 um) with 38 vias and 72
guides reaching north to y = 800 um, after legalization had moved its driver 8.6 um.
Global routes of the same changes on round 0's database gave the net 82 guides over 1,014 um with the flow's
order (its wires removed before the route) and 10 guides over 228 um with the wires left for the router to
remove; the same pair of routes on round 1's database with round 2's changes sent 17 and no nets over
``u_ram_ant1``.
Round 2's 36 markers were 35 shorts (13 on met1, 22 on met2) and one met2 spacing fault, all between signal
wires and the macro's blockages 20 to 100 um inside ``u_ram_ant1``, on two nets that round 2 routed again.

Before run 10 the new stage ran on run 09's detailed-route database (``5_2_route_drt.odb``) at six threads:

.. code-block:: text

    post-route: round 1: 2 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets, 0 router violations after the last detailed route
    post-route: round 2 ss: skew 0.384 ns, ... setup WNS 0.226 TNS 0.000 ns, hold WNS 0.288 TNS 0.000 ns
    post-route: round 2 ff: skew 0.172 ns, ... setup WNS 4.755 TNS 0.000 ns, hold WNS 0.080 TNS 0.000 ns
    post-route: round 2: 0 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets, 0 router violations after the last detailed route
    post-route: the result is round 2, which misses 0 targets

The first round's released nets started the detailed route at 12,265 violations, against 7,570 in run 09's
incremental route, since the global route of the whole placement does not see the kept wires (design
review, row U3), and ended at none.

Frozen database
---------------

Run 10 started at 15:10 and reached the final database at 17:17 at eight threads.

.. list-table:: Stage times of run 10
   :header-rows: 1

   * - stage
     - time (min)
   * - synthesis and floorplan
     - 1.4
   * - global placement, resize, detailed placement
     - 14.5
   * - clock tree
     - 5.1
   * - global route with its repairs
     - 14.6
   * - detailed route
     - 37.8
   * - post-route stage (two rounds)
     - 50
   * - fill, final report, GDS
     - 3.6

The stage's rounds, from its log::

    post-route: round 0 (routed) ss: skew 1.024 ns, ... setup WNS 0.309 TNS 0.000 ns, hold WNS -0.006 TNS -0.006 ns
    post-route: round 0 (routed): 9 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets, 0 router violations after the last detailed route
    post-route: trim: 70 pads added (...), 628 removed, 391 leaf drivers, taps and gates smaller
    post-route: round 1 ss: skew 0.367 ns, ... setup WNS 0.553 TNS 0.000 ns, hold WNS 0.237 TNS 0.000 ns
    post-route: round 1 ff: skew 0.121 ns, ... setup WNS 4.817 TNS 0.000 ns, hold WNS 0.028 TNS 0.000 ns
    post-route: round 1: 0 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets, 0 router violations after the last detailed route
    post-route: round 2 ss worst setup: register 0.557 ns at u_updater/high_product[26]$_DFF_P_/D, input 0.899 ns at u_symbol_store/buffer_count[2]$_DFFE_PN0P_/D, output 4.619 ns at scan_out[4]
    post-route: round 2 ff: skew 0.124 ns, ... setup WNS 4.815 TNS 0.000 ns, hold WNS 0.074 TNS 0.000 ns
    post-route: round 2: 0 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets, 0 router violations after the last detailed route
    post-route: the result is round 2, which misses 1 targets

The one target that round 2 misses is the stage's own clock-pin slew of 130 ps at tt: five pins read 131 ps,
within the specification's 150 ps.
The first round's detailed route took 1,656 s, most of it in three antenna rounds, each a full route.

``make signoff`` on the final database::

    SIGNOFF PASS lanus_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

and every own check passed: ``core_clk`` skew 0.374, 0.165 and 0.124 ns at ss, tt and ff, hold buffers 1.73% of
the cell area, the floorplan and scan targets, the scan shift through all nine chains and the four-state
reset.
The flow's worst setup at ss, +0.557 ns on a register path of the updater, is the one that sign-off reads in
``func``.

.. list-table:: Run 09 against run 10, frozen database
   :header-rows: 1

   * - figure
     - run 09
     - run 10
     - source
   * - setup WNS at ss, ``func``
     - -0.003 ns (``scan_out[7]``); register paths +0.45 ns or more
     - +0.557 ns (register path); inputs +0.90 ns, outputs +4.62 ns
     - signoff slack, stage log
   * - setup WNS at ss, ``shift``
     - +2.684 ns
     - +2.703 ns
     - signoff slack
   * - hold WNS at ff
     - +0.017 ns
     - +0.074 ns
     - signoff slack
   * - flow's worst setup at ss against sign-off's
     - -0.51 ns (``scan_en`` tree) against -0.003 ns
     - +0.557 ns against +0.557 ns
     - stage log, signoff slack
   * - ``core_clk`` skew at ss / tt / ff
     - 0.378 / 0.236 / 0.165 ns
     - 0.374 / 0.165 / 0.124 ns
     - own skew check
   * - clock-pin slew at tt
     - 116 ps
     - 131 ps
     - signoff clocks
   * - mean ``core_clk`` arrival at ss
     - 9.08 ns
     - 8.69 ns
     - signoff clocks
   * - slew and load pins
     - 17 slew pins, one load pin
     - none
     - signoff electrical
   * - router violations of the kept round
     - 0 (round 1 taken by hand; round 2 had 36)
     - 0 (round 2, chosen by the stage)
     - stage log
   * - farthest chain end from its port
     - 5,845 um (chain 7)
     - 1,804 um (chain 4)
     - chain trace
   * - hold buffers
     - 1.30%
     - 1.73%
     - own hold-buffer check
   * - cell area, placed cells
     - 775,762 um2, 75,797
     - 772,116 um2, 75,749
     - signoff size
   * - power, clock network
     - 115.5 mW, 23.1 mW
     - 114.2 mW, 21.9 mW
     - signoff power
   * - IR drop
     - 10.0 mV (0.62%)
     - 9.9 mV (0.62%)
     - signoff ir
   * - sign-off verdict
     - OPEN (27 passed; slack, electrical)
     - PASS (29 passed)
     - ``make signoff``

Hold buffers grew from 1.30 to 1.73% of the cell area with the stage's hold margin of 0.08 ns, against the
specification's 8%.
Clock-pin slew at tt rose from 116 to 131 ps; the trim made 391 leaf drivers, taps and gates smaller, and
which of those raised the five pins over 130 ps was not investigated.
The mean arrival stays above the plan's 6 ns (``signoff/pending``).
