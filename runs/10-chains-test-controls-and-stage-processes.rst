Run 10: chains ending at their ports, the test controls' bound, and the post-route stage in processes
====================================================================================================

Run 09 signed off OPEN with two small misses, and its database did not rebuild from one commit: its stages
ran from four commits, and its post-route result was taken by hand out of the stage's folder.
Run 10 is one clean checkout of commit b7ed7ea with an empty build folder, ``make signoff`` end to end at
eight threads (``THREADS=8``), then ``signoff run signoff/lanus_eq.toml --release``, the frozen views and
their check, and the kit-update ECO of the same database in the same checkout.
A first start from commit 1df36fc was stopped in detailed routing, when CI showed that its flow SDC left the
9,113 ``SCE`` pins without a constraint (design review, row U8).
While the flow ran, the checkout was fast-forwarded to commit 97be9d3, which changed only ``signoff/pending``
and documents, so that the sign-off runs read the pending rows that the stage's figures called for (a row
under which nothing fails must go); no input of the flow or of the ECO changed.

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

and ``signoff run signoff/lanus_eq.toml --release`` on the same database::

    SIGNOFF PASS lanus_eq: 30 passed; not applicable: lock, frozen, rebuilt, levels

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

Kit-update ECO
--------------

The ECO ran on run 10's ``6_final.odb`` in the same checkout, at commit b7ed7ea, started by ``make eco
ECO_THREADS=8`` as soon as the final database was written, beside the frozen sign-off.
Each stage ran in its own process from the database of the stage before:

.. list-table:: ECO stages of run 10
   :header-rows: 1

   * - stage
     - time
     - what it changed
   * - parasitics
     - 1 min
     - the frozen database extracted with the updated rules
   * - swap (``1_swap.odb``)
     - 174 s
     - 651 ``buf_16``, 10 ``bufbuf_16``, 6 ``inv_16`` and 1,324 ``dlygate4sd3_1`` swapped in place, no cell
       moved by the legalization, 3,669 nets released
   * - repair (``2_repair.odb``)
     - 123 s
     - 2,517 clock buffers held; 9 cells added, 32 resized, 60 moved (13.7 um at most), 269 nets released
   * - global route (``3_global.odb``)
     - 12 s
     - no overflow, no net guided inside an SRAM
   * - detailed route (``4_route.odb``)
     - 1,491 s
     - the released nets and 662 kept nets whose met1 pins lay away from their access points, two antenna
       rounds (22 and 3 nets), no router violation
   * - post-route rounds (``5_post_route.odb``)
     - 32 min
     - no trim (skew within 0.55 ns at every corner); round 1: 6 cells added, 3 resized, 43 moved, 111 nets
       routed again; round 2: 1 added, 1 resized, 61 moved, 125 nets; round 2 kept
   * - finish (``eco.odb``)
     - 162 s
     - fill, outputs, extraction and figures; the GDS after it

The ECO's lines, by stage::

    eco: frozen ss setup WNS 0.241 ns TNS 0.000 ns, hold WNS 0.255 ns TNS 0.000 ns
    eco: frozen ff setup WNS 4.737 ns TNS 0.000 ns, hold WNS 0.064 ns TNS 0.000 ns
    eco: frozen: 8 pins over the slew limit, 0 over the capacitance limit
    eco: after swap ff setup WNS 4.734 ns TNS 0.000 ns, hold WNS 0.052 ns TNS 0.000 ns
    eco: after swap: 14 pins over the slew limit, 0 over the capacitance limit
    eco: after repair: 3 pins over the slew limit, 0 over the capacitance limit
    post-route: round 1: no trim, since skew is within 0.55 ns at every corner and clock-pin slew within 1.0 ns at tt
    post-route: round 2 ss: skew 0.454 ns, ... clock-pin slew 0.245 ns at worst; setup WNS 0.232 TNS 0.000 ns, hold WNS 0.138 TNS 0.000 ns
    post-route: round 2 tt: skew 0.230 ns, ... clock-pin slew 0.148 ns at worst, 37 pins over 0.130 ns
    post-route: round 2: 0 pins over the slew limit, 0 over the capacitance limit, 0 antenna nets, 0 router violations after the last detailed route
    eco: after route ss setup WNS 0.232 ns TNS 0.000 ns, hold WNS 0.138 ns TNS 0.000 ns
    eco: after route ff setup WNS 4.737 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
    eco: the clock nets' drivers are those of the frozen database
    eco: eco database: 1341 hold buffers, 13358 um2, 1.74% of 767602 um2 of standard cells
    eco: 0 router violations after the last detailed route

The update took setup at ss from +0.557 to +0.241 ns on the frozen wires, 0.32 ns, within the 0.3 ns margin
that the frozen database kept with its port paths and the repairs' 0.05 ns, and the ECO ended at +0.232 ns.
The stage's round 2 misses two of its own targets, skew at ss over 0.45 ns (0.454 ns) and clock-pin slew at
tt over 130 ps (148 ps); both are within the specification's 0.6 ns and 150 ps.
The legalization within 20 um placed every cell in every stage, so the retry of a failed cell (DPL-0035) did
not come into play; on run 09's ECO attempts the cells that found no place (``read1_data[24]``, ``[25]`` and
``[28]`` of ``u_ram_ant1``, and the long-wire buffer ``wire4430``) all lay in the strip above ``u_ram_ant1``,
whose 40 um bins the trim's gate clones and pads had filled to 66 to 86% with held cells.

``make signoff-eco`` on the ECO database, in the same checkout::

    SIGNOFF PASS lanus_eq-eco: 30 passed; not applicable: lock, rebuilt, levels, record

and every own check on the ECO passed: no banned cell among 75,856 instances, skew 0.454, 0.230 and 0.134 ns
at ss, tt and ff, 1.74% hold buffers, the seven macros at their frozen places, the chains, the scan shift and
the four-state reset on the ECO netlist.

.. list-table:: Frozen database against its ECO, run 10 (sign-off)
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - setup WNS at ss, ``func`` / ``shift``
     - +0.557 / +2.703 ns
     - +0.232 / +2.191 ns
   * - hold WNS at ff / tt
     - +0.074 / +0.142 ns
     - +0.054 / +0.070 ns
   * - ``core_clk`` skew at ss / tt / ff (own check)
     - 0.374 / 0.165 / 0.124 ns
     - 0.454 / 0.230 / 0.134 ns
   * - clock-pin slew at tt
     - 131 ps
     - 148 ps
   * - mean ``core_clk`` arrival at ss
     - 8.69 ns
     - 9.23 ns
   * - port registers from the mean arrival
     - 0.144 ns
     - 0.172 ns
   * - slew, load, antenna, router and DRC misses
     - none
     - none
   * - banned cells
     - 651 ``buf_16``, 10 ``bufbuf_16``, 6 ``inv_16``, 1,324 ``dlygate4sd3_1``
     - none
   * - hold buffers (own check)
     - 1.73%
     - 1.74%
   * - placed cells, cell area
     - 75,749, 772,116 um2
     - 75,849, 767,602 um2
   * - power, IR drop
     - 114.2 mW, 9.9 mV
     - 116.1 mW, 10.0 mV

Clock-pin slew at tt rose to 148 ps with the updated wire capacitance, 2 ps inside the specification's 150 ps.
It is the closest margin of the ECO; the ECO adds pads only and cannot lower it.

``signoff run signoff/lanus_eq_eco.toml --release`` on the ECO database gave
``SIGNOFF PASS lanus_eq-eco: 31 passed; not applicable: lock, rebuilt, levels``.
The ECO's release run and views were started a second time, because the build disk had filled during the
first start and their logs were empty; ``make views-eco`` then built the ECO's views and ``make views-check``
passed on both sets.
The comparison of the view SDCs with the modes' own SDCs was not repeated on run 10.
