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
