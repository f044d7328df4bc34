Lanus-EQ physical specification
===============================

Lanus-EQ is hardened as one flat block on sky130hd with OpenROAD-flow-scripts.
The flow's settings are in ``flow/config.mk`` and its hooks in ``flow/``, and each step below names the
script that does it.

Outline
-------

The outline is 6:1 at 46% utilization, counting the seven macros.
The seven macros take 7 x 683.1 x 416.54 um, 1.99 mm2.
The flow derives the outline from one figure, the standard-cell area, so that the core area is
(cells + macros) / 0.46 and the die, with a 10 um margin round the core, is six times as wide as it is high.
With the 0.61 mm2 of cells and taps measured at placement at 16 taps the die is 5,895.7 x 982.6 um (the
plan's 0.45 mm2 would have given 5,713.8 x 952.3 um).
Two macros with their channels (2 x 416.54 + 140 um) do not fit in that height, so the macros form one line
along the length, 40 + 7 x 683.1 + 6 x 60 + 40 = 5,222 um, and the 200 um column for the port and test logic
makes the outline at least 5,420 um long.
That holds while the cell area is above about 0.26 mm2.

Floorplan
---------

``flow/macro_line.tcl`` computes the line and ``flow/macros.tcl`` places it, finding each macro by its
instance name.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - place
     - orientation
   * - C0, C1
     - ``u_chip_buffer/u_ram_ant0``, ``u_ram_ant1``
     - south, from 240 um east of the core's west edge, above 40 um of cell rows
     - R0
   * - S0 to S4
     - ``u_symbol_store/u_ram0`` to ``u_ram4``
     - north, from 40 um west of the core's east edge westward
     - MX

No two macros share an x range, so every macro has cell rows along one long side.
In R0 a macro has port 1's read data on its north edge and port 0's data on its south edge.
The chip buffers therefore face the equalizer band above with their FIR reads, and their port 0 faces the
south rows, where the capture flops of the chip writes and update reads sit beside the pins.
The symbol store is mirrored, so its read data faces the despreader and link band below and its port 0,
which takes writes only, faces the north channel.
Every read data pin thus sees cells within a few tens of microns, well inside its 27.6 fF limit.
The global router's cells are 6.9 um high.
The symbol store's top edges lie 0.8 um above a multiple of 6.9 um, and the chip buffers' lie 0.4 um below
one, so that each macro's row of port 1 read data pins falls inside one row of routing cells with room for
its escapes.
With the chip buffers at 0.8 um above a line, as the symbol store is, global routing overflowed in the
routing cell row over their read data pins (37 overflows in runs/02).
Moved in steps of 0.3 um on the built tree of runs/05, their read data pins were free of overflow with the top edge
from 1.0 um below a line to 0.5 um above it, and 0.4 um below lies in the middle of that window.
Channels are 60 um between macros and at least 40 um to the core edge, and soft blockages keep the placer
out of the channels between neighbouring macros.

Global placement weighs wire length only, so a register between a far source and a macro pin can land
anywhere on the way (run 07 had the chip buffers' write-data registers 450 to 530 um from their pins, and
read data captured up to 1.4 mm away).
After global placement ``flow/sram_pins.tcl`` moves each register or tie cell that serves only one SRAM input
pin beside that pin, outside the rows' 5 um keep-out, and the capture chain of each read data net whose
first load is over 20 um out beside its pin; other drivers get a ``buf_2`` at the pin.
Detailed placement legalizes them, and the scan chains are stitched afterwards on the new places.
Global placement also leaves a register anywhere between its select and its loads, since a register with
one load on its D net adds the same wire length wherever it sits on the way (run 08 had lane 2's operand
registers 876 um from their products, and the symbol store's read rows 1.8 mm from ``take_seen``).
``flow/place_registers.tcl`` moves the multiplier operands (the pool's lanes, the updater's ``mult_value``
and ``normalized_step``) with their hold gates to the centre of their partial-product gates, and each read
row, with its hold gates and decoder, halfway from ``take_seen`` to its macro's address registers.
On run 08's placement this took lane 2's operand-to-product distance from 879 to 315 um, and the global-route
WNS at ss from +0.105 to +0.170 ns (platform layer RC), for 141 more repair buffers.

Placement
---------

Cells are placed at a density of 0.50, except the tap bank.
The clock tree's leaf buffers and pads, the hold buffers and the diodes come after placement and land
beside the registers that they serve, most of them in the tap bank's rows over ``u_ram_ant1``; at 0.50
over the whole block they raised those rows to 0.85 to 0.96 (40 um bins) and detailed routing stalled
(run 07).
During global placement each of the tap bank's 2,048 live and staging registers carries a 20 um2 spacer
(``nand2_8``) on its data nets (``flow/place_spacers.tcl``), which ``flow/place_post.tcl`` removes before
anything else, so the tap bank places near 0.35 while the rest of the block stays compact.
The placer of this release ignores padding set by instance, and a partial blockage over the tap bank's
band moved part of it into the gap below.
``make check-bins`` measures the tap bank's 40 um bins on the global-route database against 0.8.

The estimates of placement, the tree step, global routing and their repairs use the signal layer RC that
``flow/signal_rc.tcl`` sets (``LAYER_PARASITICS_FILE``), in place of the platform's.
``flow/signal_rc_measure.tcl`` wrote it from run 08: each routed signal net's extracted capacitance and
resistance at ss, and its global-route estimate, are fitted to its routed length on each layer.
The values set correct the global route's own lengths, which are longer than the routed wires, so on met1
and met2 they lie under the per-micron figures of the routed wires.
The cuts take sign-off's resistances, and a fit of the extracted resistance gives them back within 7%.

.. list-table::
   :header-rows: 1

   * - layer
     - routed (um, or cuts)
     - extracted (fF/um, ohm/um)
     - set (fF/um, ohm/um)
   * - met1
     - 1,447,738
     - 0.189, 1.684
     - 0.177, 1.261
   * - met2
     - 1,000,815
     - 0.169, 1.702
     - 0.146, 1.091
   * - met3
     - 691,451
     - 0.217, 0.236
     - 0.216, 0.191
   * - met4
     - 60,047
     - 0.195, 0.235
     - 0.190, 0.207
   * - placement wire (all layers)
     - 3,200,051
     - 0.191, 1.364
     - 0.199, 1.423
   * - mcon, via, via2, via3 (ohm a cut)
     - 224,415, 236,749, 26,692, 2,343
     - 9.50, 4.80, 3.64, 3.47
     - 9.30, 4.50, 3.41, 3.41

On run 08's global-route database the setup WNS at ss was +0.105 ns with the platform's layers and is
-0.191 ns with these, against -0.306 ns extracted after detailed routing.
Most of what is left is the clock: the estimate puts the capture branch of the worst path 0.44 ns earlier
relative to its launch than extraction does, which the post-route stage's trim corrects.
Signal nets under 10 um are estimated at about 2.5 times their extraction, because the global route prices
a net inside one routing cell by the cell's size, and nets over 300 um about 6% light.

The repair after global routing buffers every signal net longer than 400 um (``MAX_WIRE_LENGTH``).
Run 08's 1,893 routed two-pin signal nets over 150 um extract at 0.193 fF/um and 1.24 ohm/um at ss with
their vias, 0.222 fF/um with the kit update's 15%.
In a chain of equal repeaters with that RC at ss, the slew at a repeater's input reaches 0.5 ns after 280 um
from a ``buf_2``, 500 um from a ``buf_4`` and 820 um from a ``buf_8``.
The repair measures Steiner length, and routed nets run up to 1.17 times their pin box (90th percentile), so
a ``buf_4`` holds 427 um, and about ten diodes of 1 fF take another 45 um of wire off that.
On run 08, 16 of the 19 nets over the slew limit at ss ran 460 to 510 um from a ``buf_6`` or ``buf_8`` with
11 to 22 diodes.

Pins
----

``flow/pins.tcl`` places the pins by side, from the macro line.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``smp_data[31:0]``, ``smp_valid``, ``smp_frame``, ``smp_data[63:32]``
     - north, met2
     - over C0 and C1, in the west third
   * - ``core_clk``, ``core_rst_n``
     - south, met2
     - below the gap between C1 and S0
   * - ``sym_*``
     - south, met2
     - under S2, moved into the east third, 10 um apart
   * - ``port_clk``, ``port_rst_n``, ``reg_*``
     - west, met3
     - upper part, 6.8 um apart
   * - ``scan_*``
     - west, met3
     - below the register port

Power grid
----------

``flow/pdn.tcl`` builds the grid.
Rails are on met1, straps on met4 (vertical, 1.6 um wide, 55.2 um pitch) and met5 (horizontal, 3 um wide,
60 um pitch).
The met5 straps cross every macro and join its met4 ``vccd1`` and ``vssd1`` columns.
Signals use met1 to met4 only.
The straps run to the die edge, where the chip's grid feeds the block: met5 on the west and east edges and
met4 on the north and south edges.
``scripts/power_sources.tcl`` lists those feed points for sign-off's static drop analysis.

On the workload at ss the block draws 114.2 mW (run 11), 71 mA at 1.60 V, along its 5.9 mm length, an
estimate since 57.9 mW of it is the SRAMs' view and the specification's 4 mW a macro.
Each net has 16 met5 straps that run the full 5,895.7 um width of the die.
Each is about 56 ohm end to end (3 um of met5 at 28.5 mohm per square), so a strap carrying 4.5 mA and fed at
both ends drops I x R / 8, about 31 mV at its middle, against the 48 mV (3%) allowed; the met4 straps share
the current, and sign-off's static analysis gave 9.9 mV on run 11, an estimate at that power.
Each net also has one shorter met5 strap that does not reach the die edge, ``VDD`` in the south channel under
the chip buffers and ``VSS`` in the north channel over the symbol store.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``port_clk``
     - case analysis
   * - ``func``
     - 13.0208 ns
     - 50 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

The two clocks are asynchronous in both modes.
Every crossing ends in a two-flop synchronizer or is held data captured after a synchronized handshake, and
is bounded by ``set_max_delay`` of 10 ns with hold not checked.
The flow times one SDC, ``constraints/flow.sdc``, with ``scan_en`` and ``scan_mode`` left free, so that the
scan inputs of the flops are timed and shift paths get hold repair too; sign-off reads ``constraints/func.sdc``
and ``constraints/shift.sdc``.
Both sign-off modes hold the two pins constant, so neither times a path from them, and the tester sets them
with the clocks stopped (see the interface specification, section Test mode).
The flow therefore bounds their own paths by half the 40 ns shift cycle (``set_max_delay 20``), counted from
the core clock's mean arrival like the other core ports, and keeps their hold checks.
Timed against the 13 ns core clock, as up to run 09, the 6.3 mm tree of ``scan_en`` read -0.5 ns at its
``SCE`` pins, took the repairs' moves and 34 length buffers, and hid the worst path that sign-off reads; on
run 09's final database the bound leaves it +8.5 ns.
A false path would have done the same for the repairs, but it leaves the 9,113 ``SCE`` pins without a
constraint, which the placed-design check rejects.
The length repair after global routing leaves the two trees out and only holds them to the slew and
capacitance limits.
The post-route stage logs its worst setup path at ss between registers, from the inputs and to the outputs
apart, so that its figures compare with sign-off's ``func`` mode.

A core stage has 13.02 ns, less 0.4 ns of uncertainty, about 0.6 ns of scan-flop setup, 0.74 ns of
clock-to-output and the 0.3 ns kept for the ECO, which leaves 10.98 ns.
The 5% late derate takes that to about 10.4 ns of logic and wire at the slow corner, nine full adders at most.
Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``): 5.2 ns before the edge
on the samples, 6.0 ns on the symbols and ``sym_ready``, 22 ns each way on the register port, and the tester's
4 ns at each end of the scan chains.

The frozen database keeps +0.3 ns of setup at ss on every endpoint, ports included, and +0.03 ns of hold at
ff, both on extracted wires, for the kit-update ECO, whose 15% more wire capacitance cost run 08 about
0.35 ns at ss.
The post-route stage repairs with 0.3 ns of setup margin and 0.08 ns of hold margin, since a round's
reroute after its repairs took up to 0.033 ns of hold on run 09.

The SRAMs have a typical view only, so their cells take a 10% derate at every corner, and their 0.04 ns input
slew limit, which no cell meets, is dropped in the flow's run-time copy of the view and held by the SDC's
limit instead.
Every slack on a path that starts or ends at an SRAM pin is therefore an estimate.
The derate covers the SRAM's cell delays only: on run 11's frozen database its read data had +3.844 ns of setup
at ss, of which 0.045 ns came from the derate, while the setup and hold times of its inputs take none, so the
+0.095 ns of hold into its pins at ff rests on the typical view alone.
The register-to-register paths set the block's figures (+0.557 ns of setup at ss, +0.074 ns of hold at ff),
and ``make sram-paths`` gives each kind of path apart for both databases (runs/11).

Clock trees
-----------

``flow/cts_trunk.tcl`` builds the upper trees from placed ``clkbuf_8`` before the tree builder runs.
Each clock has a root buffer beside its pin.
``core_clk`` then runs along a rail through the bands that the macro line leaves (east along the north-west
band, down the gap and east along the south-east band), with side paths into the channels under the chip
buffers and over the symbol store.
The rail is a zero-skew tree by deferred-merge embedding, repeated at most every 500 um, and ends in tap
buffers.
The segment is set by the slew: a ``clkbuf_8`` drives about 110 fF at 0.20 ns of slew at tt, and the flow
estimates clock wires at 0.215 fF/um, so a 500 um segment reaches about 0.32 ns at ss, under the 0.5 ns
limit with room for extraction and the ECO's 15% of extra capacitance.
Each tap drives the registers and SRAM clock pins of one region of at most 300 sinks within 500 um, or the
clock gates of one region.
The channel under the chip buffers, the channel over the symbol store and the rest of the core are the three
bands of the tree step.
A region of gates that holds gates of more than one band is cut by band, each part under a tap of its own,
since a net between two bands may run round a macro, which blocks met1 to met4, while the tree builder's
estimate takes it straight across:
on run 13 the chip buffers' gate tap 3 held port 0's capture gate under ``u_ram_ant1`` and five gates above
and east of it, and two of its leaf nets ran round the macro, 0.335 and 0.234 ns of slew at ss on the tree
step's estimate, 0.532 and 0.564 ns on the global routes, 0.631 and 0.543 ns on sign-off's extraction
(runs/14); on run 16 two of the symbol store's gate taps held ``u_ram1``'s and ``u_ram3``'s port 0 input
gate clones over the macros and their port 1 capture gates under them, and the registers behind them came up
to 1.0 ns late, for 1.135 ns of skew at ss (runs/17).
The gate taps over the symbol store hang from the rail through the columns between the macros, as its
register taps do; with them every tap came about 0.9 ns later at ss on the tree step's estimate, since each
is padded to the latest (latest tap middle 10.245 ns on run 17's tree step against 9.322 ns on run 16), and
the insertion delay rose by as much.
A clock gate's registers are parted by band first and then cut into regions in the same way; a gate whose
registers lie in more than one part gets a clone for each further part, on the same enable and test enable,
so that a gated register sits below a tap, its gate and a local leaf tree, as a free register sits below a
tap and a local leaf tree: on run 16 one clone of the updater's power-sum gate held 63 registers under
``u_ram_ant0`` and 7 above it, was legalized into the column beside the macro and drove its leaf buffers
over 433 um, eight clock pins over the 0.5 ns slew limit at ss (runs/17).
The tree builder builds the leaf trees below the taps and the gates from ``clkbuf_8`` in clusters of at most
16 registers within 50 um.
The tap bank's 32 staging gates are the exception: each clocks 32 registers spread over about 780 x 290 um,
and the leaf nets that the tree builder made below them ran 285 um on average (run 08, 209 ps of clock-pin
slew at tt).
Their registers are grouped by k-means into clusters within 120 um (half-perimeter) and under 36 fF with the
kit update's 15% of wire capacitance (2.44 fF a clock pin, 0.21 fF/um over 1.2 times the half-perimeter),
which an ``sdlclkp_4`` drives at about 0.125 ns at tt, and each cluster gets a clone of its gate at its
middle, on the same enable and test enable, that drives it with no leaf tree.
On run 08's placement that gave 724 gates whose leaf nets span at most 119 um, and no staging register over
130 ps at tt on the placement or the global-route estimate (0.209 ns before).
Each staging tap is padded as a whole until its latest gate meets the latest other tap, and only its earlier
gates get chains of their own.
The SRAM ports' input and capture gates are cut the same way, each cluster under a clone with a leaf tree of
its own: a port's registers stand at the macro's pins of that port, which line up to three of its edges, and
on run 14 the nine address registers of ``u_ram_ant1``'s port 1 spread over 440 um under one gate, whose
routed leaf net set the skew; on run 14's placement the clones' registers lie within 77 um (runs/15).
``flow/cts_post.tcl`` first puts the leaf buffers at their registers.
The tree builder's leaf clusters are not always compact, registers that it hung on branch nets join the
nearest leaf, and legalization moves buffers away from their loads: on run 12's tree step one leaf buffer
below ``u_ram_ant0``'s port 0 input gate drove 8 registers on both sides of the macro, 440 um apart, another
stood 300 um west of its 7 registers, and the worst clock pin had 303 ps of slew at tt (51 pins over 130 ps).
A clock gate whose registers all fit one cluster that an ``sdlclkp_4`` drives (36 fF, as for the staging
gates) now drives them directly, without the tree builder's buffers.
Every other leaf net whose registers spread over more than 120 um or load its buffer with more than 55 fF (a
``clkbuf_8`` drives 55 fF at about 0.19 ns of slew at ss and 0.11 ns at tt) is cut by k-means into clusters
that fit, each under a twin of its buffer on the same input net; every leaf buffer then moves to the median
of its registers, and the database is legalized.
The step then pads each tap and gate with chains of ``clkbuf_8``, the trunk's own stage, until the middles
of their arrival ranges at the slow corner meet the latest one, splits drivers whose slew at ss is over
0.18 ns on leaf nets, 0.25 ns on the tree builder's branches or 0.36 ns on the trunk (a leaf buffer's twin
and the buffer each go to the median of their registers; a branch buffer's twin stays beside it, since
branch buffers moved to their loads lengthened their input nets and doubled the pads, 3,198 against 1,610,
on a trial of run 13's tree step), gives early leaves of wide taps pads of their own, pads the taps again,
and pads the SRAM clock pins to the same latency.
The split reads the slews after a full timing update in each round: after ``estimate_parasitics`` alone the
second round read 0.168 ns at ss on both halves of a split net whose twin drove 13 buffers at 0.568 ns, and
stopped there.
In a tap or gate whose sinks spread over more than 0.2 ns at ss, a leaf buffer whose registers all arrive
more than 0.2 ns before the tap's latest sink gets as many ``clkbuf_8`` pads as bring the middle of its
registers nearest to 0.1 ns before that sink without passing it, as the post-route trim does on extracted
wires; on run 13's tree step ten leaves took one pad each, and the skew at ss went from 0.455 to 0.426 ns.
The figures of the tree step for 1.0 and 1.1 stand side by side in runs/13.
It then repairs slew and capacitance on the signal nets before timing, because the gate clones join their
enable and test enable nets after placement's repair (a staging gate's enable reached 24 to 29 enable pins
unbuffered, at 6.9 ns of slew at ss).
After global routing ``flow/route_balance.tcl`` sets the chains again from the arrivals on the global-route
parasitics, and after detailed routing the post-route stage trims them on extracted parasitics (below).
Every clock cell is of drive 8 or less, because the kit update bans drive-16 cells and the ECO cannot rebuild
the tree.

The clock wires are estimated with the RC measured on run 07's routed clock nets (``flow/clock_rc.tcl``,
written by ``flow/clock_rc_measure.tcl`` from the routed database and sign-off's ss extraction): the tree
step takes 0.184 fF/um and 0.213 ohm/um for every clock wire, and the balancing on global routes the layer
values below, in place of the platform's met3 at 0.215 fF/um and 0.157 ohm/um.
With the platform's values the mean arrival at ss on global routes was 0.51 ns later than extracted; with
the measured ones it is 0.07 ns later.
The skew does not follow: on the same layer, trunk nets through the dense band extract 5 to 7% heavier than
the estimate and those to the outer taps 9% lighter, so the estimate gave 0.34 ns where extraction gave
1.10 ns.

.. table:: Clock wires of ``core_clk`` on run 07, extracted at ss (rc max), against the placement and the
   global-route estimate (placement / global route), from ``flow/clock_rc_measure.tcl``

   ============ ==== ====== ===== ====== ============== =============== =========== ===========
   Class        Nets um     fF/um ohm/um Estimate fF/um Estimate ohm/um C ratio     R ratio
   ============ ==== ====== ===== ====== ============== =============== =========== ===========
   Trunk        306  40917  0.172 0.600  0.213 / 0.199  0.440 / 0.632   0.81 / 0.86 1.37 / 0.95
   Tap and tree 544  62702  0.190 1.063  0.214 / 0.207  0.785 / 1.191   0.89 / 0.92 1.35 / 0.89
   Leaf         969  103447 0.169 2.993  0.166 / 0.201  1.654 / 2.912   1.02 / 0.84 1.81 / 1.03
   Staging leaf 256  90888  0.192 1.538  0.170 / 0.171  1.016 / 1.106   1.13 / 1.13 1.51 / 1.39
   All          2075 297954 0.181 1.814  0.184 / 0.193  1.110 / 1.686   0.98 / 0.94 1.63 / 1.08
   ============ ==== ====== ===== ====== ============== =============== =========== ===========

The layer values for the global-route estimate are fitted on the clock nets: met1 0.135 fF/um and
0.892 ohm/um, met2 0.189 and 1.615, met3 0.188 and 0.157, met4 0.144 and 0.159.
The met1 and met2 fit rests on the leaf nets and is the less certain; it is used for the balancing only, and
the platform's values are set again after it.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - limit
   * - ``core_clk`` skew over its registers and SRAM clock pins, every corner
     - 0.45 ns
     - 0.6 ns
   * - clock-pin slew at tt
     - 130 ps
     - 150 ps
   * - ``core_clk`` insertion delay at ss (mean arrival)
     - 6 ns
     -

The skew and slew targets keep the ECO's margin, since 15% more wire capacitance slows every stage.
The insertion delay target follows from the derates.
A path between registers whose clocks part at the root loses 10% of the insertion delay to the 5% late and
early derates, so at 6 ns such a path loses 0.6 ns, as much as the skew limit allows.
The target is not met, and stands in ``signoff/pending``.
The farthest registers lie about 3.6 mm from the top of the rail's tree, and the binary tree over about
50 taps adds a buffer at each of about six merge levels, most of them closer together than a segment.
With ``clkbuf_8`` at about 0.45 ns a stage at ss, the trunk alone takes about 6 ns, and the tap, the leaf
tree and a gate add about 2.5 ns.
Segments of 350, 500, 600 and 650 um, fewer and smaller taps and the tree builder alone were built on the
placed database of the frozen RTL (runs/07): the latest tap stayed between 8.2 and 9.4 ns at ss, and the
tree builder alone gave 7.2 ns with 4 ns of skew.
Paths whose clocks part near the root are few, since each unit hangs from nearby taps; the setup repair
holds 0.3 ns of margin at ss for the ECO.

Clock gating
------------

The power target is 86 mW at ss on the workload case, as sign-off's power check measures it.
Without clock gates beyond those of the tap bank, the despreader and the respreader, the block drew
114.2 mW there (sign-off power of the 1.0 database).
Of this, 28.0 mW is the 4 mW per SRAM that the limits add, 29.9 mW the SRAM view's own power, 21.9 mW the
clock network (17.7 mW of it in 1,881 ``clkbuf_8``), 17.8 mW the flops and 16.5 mW the other cells.
The SRAM view charges 13.8 pJ on every edge of ``clk0`` and ``clk1`` whether the port is selected or not,
2.12 mW a port at 76.8 MHz, so a macro clocked in every cycle costs 4.24 mW although a symbol store port is
selected in about 1% of the cycles.
The macro ports are gated first, then the register banks.
The clock tree is built as before and is changed only if the measured power misses the target with both.
In that case its pads become the cells with the least power for their delay (small clock buffers or
``clkdlybuf4s`` cells, none of them banned by the kit update), with every leaf driver sized to the frozen
margins below.

One rule decides which flops are gated.
A bank gets a gate where its load enable is true in under half of the workload's cycles, with three
exceptions:

* The flops that catch input pins stay clocked in every cycle (``pin_frame`` and ``pin_data`` in the chip
  buffer, the register port's pin flops), so that every input is caught by a flop beside its pin as the
  interface specification states.
  Gated by ``smp_valid``, the sample pin flops would save about 0.23 mW.
* The flops with a synchronous reset stay clocked in every cycle (below).
* Each macro port is gated whatever its duty, with the registered select as its enable (below).

SRAM ports
^^^^^^^^^^

Each macro port is clocked through a ``lanus_eq_clock_gate`` of its own (``u_port0_gate`` and
``u_port1_gate`` in ``lanus_eq_sram``), placed beside the macro.
The gate must have a drive of 2 or more, since an ``sdlclkp_1`` gives 126 to 177 ps of slew at tt on the
12 to 17 fF of a macro clock pin and its wire, against the 130 ps target, and ``lanus_eq_clock_gate`` is an
``sdlclkp_4``.
The post-route stage and the ECO keep that floor.
The clock trim (``flow/clock_trim.tcl``) may give a gate a smaller size, but never takes an SRAM port gate or
one of its clones below ``sdlclkp_2``.
Setup repair may size a gate down as a load of its enable net, so after each repair ``flow/reroute.tcl``
sets any SRAM port gate left at ``sdlclkp_1`` back to ``sdlclkp_2``.

The macro registers ``csb`` at its own rising edge.
The gate's enable is therefore the output of the select flop that drives ``csb``, which is the value that the
next edge registers, and never that flop's next value.
Enabled by the next value, an isolated access would pass the edge before it, at which the macro registers the
old deselect, and stop the edge that registers the access, so an isolated write would be lost and an isolated
read would capture the previous word.
The gate passes the whole selected cycle, whose falling edge delivers the read data, and the wrapper captures
the data at the edge after it, as with a free clock.

The gate also passes the edge after the last cycle of an access, at which the macro registers the deselect.
With its clock stopped low on a registered select, the macro keeps its word line on, and after a write its
write drivers too, so a read of that row on the other port returns undefined data.
The SRAM model of the testbench does the same, and without these edges every case fails at the link's first
read of the last row written into ``u_ram0``.
Each port has a flop for this edge, loaded in every cycle:

* ``port0_closing`` takes the registered select of port 0 alone, and port 0's gate is enabled by the
  registered select or ``port0_closing``.
  It adds one edge after each run of port 0 accesses, in 4.7% of the cycles on each chip buffer macro and
  0.2% on each symbol store macro, about 0.22 mW in all.
* ``port1_closing`` takes the registered select of port 1, or a port 0 write registered in that cycle (select
  and write flops of port 0 both asserted), and port 1's gate is enabled by the registered select of port 1,
  a registered port 0 write, or ``port1_closing``.
  Its select term adds one edge after each run of port 1 reads, in 3.2% of the cycles on each chip buffer
  macro and almost none on the symbol store, whose link reads come in runs, about 0.14 mW in all.

The port 0 write term on port 1 serves the testbench's SRAM model alone.
That model notes port 0's writes at port 1's falling edge, for its checks that a symbol store row is written
before it is read and that a chip buffer is read only while its last write is recent, so without these edges
it misses writes and flags the reads that follow.
The kit's own model writes at port 0's falling edge whatever ``clk1`` does.
The testbench and its SRAM model are locked with release 1.0, so the term stays.
On the workload it adds 1.1% of the cycles to each symbol store macro's port 1 and nothing to the chip
buffers', whose writes fall in cycles in which port 1 is clocked for the FIR, about 0.12 mW.
The symbol store takes 16 writes a symbol of 320 cycles, each of which adds at most two edges, so the term
costs at most about 0.2 mW.
Scan shift opens every gate through ``scan_en``.

The select flops that drive ``csb0`` and ``csb1``, and the two closing flops, are clocked in every cycle.
The wrapper's other input flops (``port0_write_n``, both addresses and the write data) load only with a
request, through ``u_input0_gate`` and ``u_input1_gate``, whose enables are the requests, one cycle ahead of
the select.
Each read data capture flop loads only after a read of its port, through ``u_capture0_gate`` and
``u_capture1_gate``.
The symbol store never reads its port 0, so the floorplan step removes the capture flops of that port and
their gates (``u_capture0_gate``) from the five symbol store wrappers as logic without a load.

On the workload the gates leave each chip buffer macro clocked in 16.0% (port 0) and 60.4% (port 1) of the
cycles, and each symbol store macro in 1.1% and 2.0% (section Power by unit).
At 2.12 mW a port at full rate this gives 3.2 mW for the chip buffers and 0.3 mW for the symbol store, against
8.5 and 21.2 mW clocked in every cycle, so the macro ports save about 26 mW.
These are estimates on the kit's typical SRAM view.

An ``sdlclkp_4`` adds about 0.34 ns at ss between the tree and a macro clock pin, most of the 0.45 ns skew
target if the tree counted the gate's clock pin as the sink.
The gate's clock pin is therefore tapped one gate delay earlier than the flops' leaves, so that the macro
clock pins arrive with the flops, and ``scripts/check_skew.tcl`` counts the SRAM clock pins behind their gates
among the sinks of ``core_clk``.

Register banks
^^^^^^^^^^^^^^

A bank is a group of flops of one unit that load under one condition.
Its load enable is the condition as written in the RTL, or, for a bank that loads in every cycle but whose
value is read only in the cycle after a valid flag (the updater's error inputs, power words, squares,
energies and tap update stages, and the symbol store's returned words), that flag.
Most gated banks load once a chip or once a symbol, and their enables are true in about 5% of the cycles or
less.
``scripts/bank_duty.py`` measures the enables on the workload (section Power by unit).
Banks of one unit whose enables overlap share a gate, and a bank whose own condition is narrower than the
gate's keeps it as a mux.
The slicer's scale multiples are loaded with the other settings, from ``SLICER_SCALE`` itself, rather than
from the latched scale a cycle later.
The synthesized netlist has 93 new gates beside the 35 of the tap bank, the despreader and the respreader:
six in each of the seven SRAM wrappers, 17 in the updater, 12 in the symbol store, four each in the FIR, the
scrambler, the slicer and the respreader, three in the despreader, two in the chip buffer and one in the
register port.
The placed database has 88 of them, since five go with the symbol store's port 0 capture flops.

The flops with a synchronous reset stay ungated: the link's output flops (``sym_*`` and ``output_bank``) and
the port's ``reg_ack`` and ``reg_rdata``.
Gated by ``advance``, the link's flops would see no edge while ``sym_ready`` is low, and a core reset would
leave ``sym_valid`` high across the reset, so that the sink later took a word of a discarded half-slot.
A gate whose flops have an asynchronous reset is also open while the core reset is asserted.
The reset itself needs no edge.
A simulation that starts with the synchronized reset already low sees no falling edge, though, and resets such
flops only at a clock edge, which a closed gate never gives.
The scrambler's stored start state, for one, would then keep its random start value and spoil every symbol.

The multiplier pool (904 flops, a new value in 78% of the cycles) and the pipeline tags and counters that
change in most cycles stay ungated.
So does the tap bank's host read register (32 flops), whose load condition lies in the register port.
Three banks stand apart from the rule:

* The SRAM wrapper is one module for the seven macros, and its port 1 input and capture gates are enabled in
  0.9% of the cycles on the symbol store but in 57% on the chip buffers, whose 82 flops on those gates stay
  gated.
* The register port's held request (41 flops in ``port_clk``, whose load enable is true in 12% of the
  ``port_clk`` cycles) is clocked in every cycle.
* The Hadamard rows keep their gate of 1.0, which is enabled in 75% of the cycles.

The respreader's member sums and the tap bank's live and staging taps keep their gates of 1.0 too.

With these gates 4,263 flops of the placed netlist that were clocked in every cycle are clocked in 8.6% of the
cycles on average.
From the 1.0 figures above a flop clocked in every cycle costs about 4 uW at ss in its clock pin, its share of
the leaf buffers and its own internal power, so the register gates should save about 15 mW, an estimate until
sign-off measures it.
With the macro ports the block should then draw about 73 mW, under the target with the tree of 1.0.

Run 13's frozen database measured them (sign-off's power at ss on the workload, section Power by unit):

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - measured, 1.0 (run 11) to 1.1 (run 13)
   * - macro ports
     - about 26 mW saved
     - 26.13 mW saved: the SRAM views from 29.85 to 3.72 mW
   * - register banks
     - about 15 mW saved
     - 9.07 mW saved in the flops and latches (17.80 to 8.73 mW); the clock gates and buffers stay at
       20.45 mW against 20.53 mW, since the leaves that the gates stop are offset by the tree of 1.1
       (1,759 pads at the tree step against 1,374, and 540 leaf twins and splits)
   * - other cells
     - unchanged
     - buffers and inverters 10.29 mW against 10.16 mW, other logic 7.57 mW against 7.85 mW
   * - block
     - about 73 mW
     - 78.76 mW (114.20 mW on 1.0), of which 28.0 mW is the specification's 4 mW for each SRAM

The block meets the 86 mW target by 7.2 mW with the tree as it is, so the tree's pads and leaf drivers were
not changed for power.
These figures are estimates in the sense of section Sign-off of the README: they rest on the SRAM's typical
power view and the specification's figure, and sign-off counts no glitch power.

Frozen margins
^^^^^^^^^^^^^^

The gated database is the base of the kit-update ECO, which cannot rebuild the tree, so the frozen margins hold
for it as for the 1.0 database: 0.3 ns of setup slack at ss, hold buffers under 5% of the cell area, core clock
skew under 0.45 ns over the registers and the SRAM clock pins, and clock-pin slew under 130 ps at tt.
The ECO runs on it as before (Lanus-EQ kit update and ECO).

Post-route stage
----------------

Every repair before detailed routing works on estimated wires, and on run 07 the extracted wires raised
``core_clk`` skew at ss from 0.348 to 1.10 ns, left clock-pin slew of 206 ps at tt on the tap bank's staging
registers, one hold miss, 106 slew misses (76 of them on diode pins) and an SRAM read-data pin over its load.
``flow/post_route.tcl`` works on the routed database after detailed routing and its antenna rounds, before
fill (``make post-route``, run by ``make route``), and the kit-update ECO ends with the same stage.
In two rounds (``POST_ROUTE_ROUNDS``) it:

#. extracts ss, tt and ff with the kit's OpenRCX rules (max, nom, min) and sign-off's via resistances, each
   corner in a session of its own (``flow/post_route_extract.tcl``), and logs for each corner the skew, the
   mean arrival, the port register furthest from it, the clock-pin slew, setup and hold WNS and TNS, and the
   slew, capacitance, antenna and router violations;
#. lists the nets of the pins over the slew or capacitance limit at any corner on the extracted wires, and
   gives each the smallest larger driver that meets the limit with 10% to spare on its extracted wire; where
   none does, a ``buf_8`` halfway to the far half of its loads takes them and the diodes beside them;
   a clock net gets the smallest larger clock cell of its kind, of drive 8 at most (what the kit update
   keeps), that meets the limit and fits where its driver stands, and where none does it is split: with two
   loads or more a twin of its driver beside it, on the same input net, takes the farther of two clusters of
   loads, so that no sink gains a stage; with one load a ``clkbuf_8`` repeater halfway takes it, halfway
   along the way round where the straight line crosses a macro, in the channel beside the macro; each clock
   net is logged with its driver, load count, extent and slew before and after; in the first round the
   clock nets are repaired before the trim and the other nets after it, and the trim reads the nets that a
   split changed on the placement estimate and every other net on its extraction, so that it balances the
   tree as repaired: on run 14, whose stage split after the trim, the split took 0.47 ns at ss from a tap
   whose chain the trim had already shortened by 0.40 ns, so that its registers came 0.41 ns before the
   mean arrival and skew at ss to 0.571 ns;
#. in the first round only, trims the clock on the extracted arrivals at ss (``flow/clock_trim.tcl``): each
   chain of a tap, clock gate or SRAM clock pin gains or loses ``clkbuf_8`` pads, and its last cell is chosen
   among ``clkbuf_1`` to ``clkbuf_8`` and ``clkdlybuf4s15`` to ``clkdlybuf4s50``, or the tap or gate takes a
   smaller size, so that the middle of its arrivals comes to the latest middle that no removal can make
   earlier, in steps of a few tens of picoseconds against the 0.22 ns of a ``clkbuf_8``; inside a tap whose
   sinks spread over 0.2 ns, early leaf drivers are made smaller or padded, and early registers on a branch
   net get pads of their own; each cell's delay is measured in place at ss, and every tap is logged before
   and as planned; only the clock pins of registers, SRAMs and clock gates count as sinks, never an antenna
   diode (run 13's stage padded 73 groups of diodes alone, two of them with a ``clkbuf_1`` at up to 0.769 ns
   of slew at ss), and a chain that ends at a group's own clock pins ends in a ``clkbuf`` that drives the
   group's estimated load (2.5 fF a pin and 0.21 fF/um over 1.2 times the half-perimeter) at 130 ps at tt;
   a tap or SRAM pin within 0.1 ns of the target (``POST_ROUTE_TRIM_TOLERANCE``) keeps its chain, and the
   target is the one that leaves the most of them there, since planning every chain anew made run 14's first
   round change over 1,200 cells and route 4,688 nets again; in the ECO, where pads are only added, a tap or
   SRAM pin within 0.15 ns of the target keeps its chain;
#. repairs slew and capacitance, hold at every corner with 0.08 ns of margin and setup with the flow's
   0.3 ns, on the extracted wires (nets that change are estimated from placement); setup by sizing, pin
   swaps, cloning and load splitting, without rebuffering, since ``repair_timing`` on a routed database
   builds a net's buffer tree from its routes and stopped run 14's second round on one (RSZ-0074 on
   ``u_fir/_0017_``, a net that the round had not changed);
#. places new and resized cells, moving placed cells by at most 20 um (``POST_ROUTE_MAX_DISPLACEMENT``)
   while the clock tree's buffers, gates and pads stay, and removes the wires of every net whose cells
   changed or moved; where no legal place lies within the bound, no placed cell moves and a resized cell
   without room takes back its size; a cell set back to its origin takes back its orientation as well, and
   a mirrored cell counts as moved (a trial on run 13's routed database left 264 cells mirrored at their
   origins, whose kept wires missed their pins: DRT-0206 on 26 nets in the detailed route);
#. routes the whole placement globally, so that every net's guides follow its pins as they now are, and
   routes the nets without wires in detail, with antenna rounds on them (``flow/reroute.tcl``, shared with
   the ECO).

Each round's changes, its global route and its detailed route run in processes of their own
(``flow/post_route_stages.sh``), each reading the database that the one before wrote.
Up to run 09 a round ran in one process and routed incrementally: its global route still counted the wires
that the round had removed from the changed nets, so it guided them around tracks that were in fact free.
On run 09 that took ``u_mult_pool/net1172`` from 226 to 1,045 um in the first round (17 slew pins and one load
pin at sign-off), and in the second round sent 16 nets over ``u_ram_ant1`` on met1 and met2, whose 35 shorts
with the macro's blockages were the round's 36 router violations.
The global route now sees no removed wire, and its log counts the nets that are guided on met1 or met2 more
than a routing cell inside an SRAM.

On run 08's routed database the trim took ss skew from 0.745 to 0.480 ns (0.237 ns at tt, 0.158 ns at ff)
and setup at ss to +0.263 ns, with the earlier repairs; the moves kept every resize (run 08's stage undid 22
of 45) and took setup at ss to +0.228 ns in one round without the new trim, and the electrical repair took
the slew misses at ss from 272 to 113 pins, all of them on nets that the reroute lengthened.

Splitting leaf nets whose clock pins see over 130 ps at tt, with a second ``clkbuf_8`` on the same input
that takes the far half of the registers, was tried on run 07's database in this stage and is left off here:
the 132 split staging leaves came out later, not earlier (ss skew 1.17 against 1.10 ns), because each new
driver loads its parent net, and hold then missed by 0.1 ns after the trim.
The tree step's split of release 1.1 differs in that the twins stand at their registers' median and the taps
are padded after it, on placement estimates rather than extracted wires.

The result is the database of the round that misses the fewest targets (skew 0.45 ns at each corner, hold
and setup at each corner, 130 ps of clock-pin slew at tt, slew, capacitance, antennas and router
violations), the later one of equals.
The skew and the clock-pin slew are taken over the register and SRAM clock pins, as sign-off takes them; the
clock gates' own clock pins, which the timer also returns as register clock pins (run 13's stage counted 152
ps among them against sign-off's 126 ps), are logged apart, each over 130 ps at tt with its driver and
fanout.
On run 09 the second round ended with 36 router violations, which the count did not include then, so the
stage kept it over the first; the first round's database was taken instead (runs/09).
The stage now counts them, and its log names the round that it takes.
The ECO runs the same stage on the updated extraction rules (Lanus-EQ kit update and ECO, section Stages).

Stage records
-------------

Each stage of the flow and of the ECO writes a record when it ends (``build/stages/NAME.digest``, written by
``scripts/stages.py``).
The record lists the sha256 of each committed file that the stage is the first to read, of the database
before it, and of the record of the stage before, with the thread count (``THREADS``) or the route options
that the stage runs with, and closes with a digest of these lines.

Left to itself, make judges a stage by file dates, and a new checkout dates every file anew.
``make resume`` therefore walks the stages in order and keeps each leading stage whose digest still matches
and whose outputs are all present.
It dates the outputs of the kept stages after the checkout's newest file, in the order in which they were
built, so that make takes them as up to date.
The first stage that does not match loses its outputs and its record, as does every stage after it, and make
builds them again.
It prints one line for each stage, ``kept``, or ``redone`` with the input that changed.
Every flow and ECO target runs it first (``make synth`` to ``make final``, ``make post-route``, ``make eco``),
so a new checkout of the same sources reuses a kept build folder, and a file that is touched but not changed
redoes nothing.
From an empty build folder every stage is built as before, and the records take a few seconds.

.. list-table::
   :header-rows: 1

   * - stage
     - built by
     - database read
     - committed files read first
   * - ``kit``
     - ``make synth``
     - none
     - ``Makefile``, ``flow/kit.tcl``
   * - ``synth``
     - ``make synth``
     - none
     - ``flow/config.mk``, ``rtl/*.sv``, ``constraints/flow.sdc``, ``constraints/lanus_eq.sdc``,
       ``flow/synth_canonicalize.tcl``
   * - ``floorplan``
     - ``make floorplan``
     - ``1_synth.odb``
     - ``flow/signal_rc.tcl``, ``flow/pins.tcl``, ``flow/macro_line.tcl``, ``flow/scan_swap.tcl``,
       ``flow/macros.tcl``, ``flow/tapcell.tcl``, ``flow/pdn.tcl``
   * - ``place``
     - ``make place``
     - ``2_floorplan.odb``
     - ``flow/place_spacers.tcl``, ``flow/place_post.tcl``, ``flow/sram_pins.tcl``,
       ``flow/place_registers.tcl``, ``flow/scan_stitch.tcl``, ``flow/fanout_trees.tcl``
   * - ``cts`` (resize, detailed placement and clock tree)
     - ``make cts``
     - ``3_3_place_gp.odb``
     - ``flow/tie_padding.tcl``, ``flow/cts_trunk.tcl``, ``flow/clock_rc.tcl``, ``flow/clock_clusters.tcl``,
       ``flow/cts_post.tcl``, ``flow/clock_pads.tcl``
   * - ``grt``
     - ``make grt``
     - ``4_cts.odb``
     - ``flow/route_global.tcl``, ``flow/route_post.tcl``, ``flow/route_balance.tcl``,
       ``flow/route_antennas.tcl``
   * - ``drt``
     - ``make route``
     - ``5_1_grt.odb``
     - none
   * - ``post-route``
     - ``make post-route``
     - ``5_2_route_drt.odb`` and its DRC report
     - ``flow/post_route_stages.sh``, ``flow/post_route.tcl``, ``flow/post_route_run.tcl``,
       ``flow/post_route_extract.tcl``, ``flow/reroute.tcl``, ``flow/reroute_run.tcl``,
       ``flow/clock_trim.tcl``
   * - ``fill``
     - ``make route``
     - ``5_2_route.odb``
     - none
   * - ``finish``
     - ``make final``
     - ``5_route.odb``
     - none
   * - ``eco-kit`` to ``eco-gds``
     - ``make eco``
     - ``6_final.odb``, then each ECO stage's database (Lanus-EQ kit update and ECO, section Stages)
     - ``eco/eco.mk`` and the scripts of ``eco/``

A file is hashed by the first stage that reads it, so that a change to it redoes that stage and every one
after it.
A change to the ``Makefile`` or to ``flow/config.mk``, or a run at another ``THREADS``, therefore redoes the
whole flow.
The tools, the platform and the kit are not in the records, so a build folder is cleared (``make clean``) when
one of them changes.
A stage that stopped has no record and is built again from its start.
Resuming was checked through the clock-tree stage at four threads, in new checkouts of the same commit and
with one comment added to ``flow/cts_post.tcl``.
The routing, finish and ECO stages have not yet been resumed by a run.

Scan
----

``flow/scan_swap.tcl`` turns every flop into its mux-D scan twin after the floorplan, and
``flow/scan_stitch.tcl`` stitches eight chains in ``core_clk`` and one in ``port_clk`` by location after global
placement, balanced in length.
The scan ports lie on the west edge, so each chain takes a strip of the block from west to east: the flops of a
clock are sorted from north to south and cut into strips of equal counts.
A chain begins at the flop nearest its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin, and
between them runs east and back west in an even number of passes, the even number nearest to
sqrt(flops x height / (3 x width)), which weighs the length of the passes against the zigzag inside each.
Up to run 09 the block was cut into slices from west to east, so chain 7's last flop lay 4.7 mm from
``scan_out[7]`` behind 23 length buffers, and that output missed setup at ss by 3 ps.

The wire is the Manhattan length from ``scan_in`` through every flop to ``scan_out``; ``flow/scan_stitch.tcl``
logs it at global placement and ``tb/scan_chains.tcl`` on the final database.
On run 10 the scan outputs have +4.62 ns of setup at ss in ``func`` (``scan_out[4]``) and +31.6 ns in
``shift``, and the scan inputs +31.1 ns in ``shift``; in ``func`` no path starts at a scan input.
Chains 0 and 4 end furthest from their ports: chain 4's strip lies at the height of the chip buffer's two
macros, which fill the south half from x = 250 to 1,677 um, so its nearest flops lie east of them, and chain
0's strip, the northmost, has no ``core_clk`` flop west of x = 1,035 um.

.. list-table:: Scan chains on the final database of run 10 (``make sim-chains``)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - wire, port to port (mm)
     - first flop from ``scan_in`` (um)
     - last flop from ``scan_out`` (um)
   * - 0
     - ``core_clk``
     - 1120
     - 35.1
     - 1431
     - 1620
   * - 1
     - ``core_clk``
     - 1119
     - 28.5
     - 397
     - 512
   * - 2
     - ``core_clk``
     - 1120
     - 20.3
     - 331
     - 410
   * - 3
     - ``core_clk``
     - 1120
     - 23.7
     - 523
     - 591
   * - 4
     - ``core_clk``
     - 1119
     - 24.2
     - 1726
     - 1804
   * - 5
     - ``core_clk``
     - 1120
     - 23.4
     - 304
     - 253
   * - 6
     - ``core_clk``
     - 1119
     - 21.9
     - 333
     - 282
   * - 7
     - ``core_clk``
     - 1120
     - 21.7
     - 349
     - 298
   * - 8
     - ``port_clk``
     - 121
     - 3.1
     - 286
     - 352

No chain crosses clocks or ends on a synchronizer's first stage, and the SRAMs are not in the chains.

Power by unit
-------------

Sign-off's power check gives each instance's power on the workload case at ss (``power/instances.tsv`` of
its report), and ``python3 scripts/power_by_unit.py`` sums it by unit and by group of cells.
Each unit's figure holds its SRAMs and clock gates but not the trees above them, which are counted at the top
level with the port buffers and the repair cells placed there.
The 1.0 figures are those of run 11's frozen database, whose sign-off gave 114.20 mW: the 86.20 mW below and
the specification's 4 mW for each of the seven SRAMs (28.0 mW), which is not in the file.
The SRAM views' figures, and so the block's, are estimates on the kit's typical view.
The 1.1 column is run 13's frozen database, whose sign-off gave 78.76 mW: the 50.76 mW of the column and the
specification's 28.0 mW for the SRAMs.

.. generated by python3 scripts/power_by_unit.py build/signoff/lanus_eq/power/instances.tsv on run 11 (1.0)
   and on run 13 (1.1)

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - SRAM views
     - clock gates and buffers
     - flip-flops
     - buffers and inverters
     - other logic
     - 1.0 (mW)
     - 1.1 (mW)
   * - register port
     - ``u_port``
     - 0.00
     - 0.00
     - 0.82
     - 0.02
     - 0.01
     - 0.85
     - 0.26
   * - chip buffer, with C0 and C1
     - ``u_chip_buffer``
     - 8.55
     - 0.00
     - 1.59
     - 0.28
     - 0.18
     - 10.60
     - 4.54
   * - equalizer FIR
     - ``u_fir``
     - 0.00
     - 0.00
     - 0.49
     - 0.10
     - 0.65
     - 1.24
     - 1.08
   * - multiplier pool
     - ``u_mult_pool``
     - 0.00
     - 0.01
     - 3.53
     - 2.83
     - 4.40
     - 10.77
     - 10.77
   * - tap bank
     - ``u_tap_bank``
     - 0.00
     - 3.07
     - 0.32
     - 1.40
     - 0.93
     - 5.72
     - 5.94
   * - scrambling code
     - ``u_scrambler``
     - 0.00
     - 0.00
     - 0.37
     - 0.01
     - 0.01
     - 0.39
     - 0.16
   * - despreader
     - ``u_despreader``
     - 0.00
     - 0.01
     - 1.81
     - 0.09
     - 0.24
     - 2.15
     - 1.91
   * - slicer
     - ``u_slicer``
     - 0.00
     - 0.00
     - 0.66
     - 0.03
     - 0.03
     - 0.72
     - 0.19
   * - respreader
     - ``u_respreader``
     - 0.00
     - 0.02
     - 0.73
     - 0.06
     - 0.19
     - 0.99
     - 0.63
   * - updater
     - ``u_updater``
     - 0.00
     - 0.00
     - 4.10
     - 0.54
     - 1.19
     - 5.84
     - 3.09
   * - symbol store, with S0 to S4
     - ``u_symbol_store``
     - 21.30
     - 0.00
     - 3.25
     - 0.15
     - 0.03
     - 24.73
     - 2.41
   * - clock trees, port buffers, repair cells and reset synchronizers
     - top level
     - 0.00
     - 17.43
     - 0.13
     - 4.64
     - 0.00
     - 22.20
     - 19.77
   * - block
     -
     - 29.85
     - 20.53
     - 17.80
     - 10.16
     - 7.85
     - 86.20
     - 50.76

The gates of each unit on the workload case follow, with the clocks of 1.1.
A unit's flops are counted by bank as the RTL declares them, so the symbol store still counts the 160 port 0
capture flops that the floorplan step removes.
About 60 single control flops and the synchronizers are in no bank and are clocked in every cycle, and the
placed netlist's gated flops differ from the table by at most 20 a unit, which synthesis removes.
The mean enable duty is the fraction of core cycles in which a flop's gate is enabled, averaged over the
gated flops of the unit, and the register port's gate is counted in core cycles.
The second table gives the fraction of core cycles in which each macro port is selected, in which its gate
passes an edge, and in which it passes one only for a port 0 write.
Both tables are printed by ``python3 scripts/bank_duty.py``, which binds counters into the units and runs the
testbench's workload case with Verilator.
``python3 scripts/bank_duty.py --banks`` prints every bank, with its load enable, its duty, the fraction of
cycles in which it takes a new value, and its clocks in 1.0 and 1.1.

.. generated by python3 scripts/bank_duty.py --case workload

.. list-table::
   :header-rows: 1

   * - unit
     - banks gated
     - flops gated
     - flops clocked in every cycle
     - mean enable duty of the gated flops
   * - ``u_port``
     - 5
     - 250
     - 115
     - 9.6%
   * - ``u_chip_buffer``
     - 8
     - 457
     - 101
     - 15.7%
   * - ``u_fir``
     - 4
     - 112
     - 60
     - 22.8%
   * - ``u_mult_pool``
     - 0
     - 0
     - 904
     - -
   * - ``u_tap_bank``
     - 3
     - 2,096
     - 42
     - 0.3%
   * - ``u_scrambler``
     - 4
     - 149
     - 0
     - 2.2%
   * - ``u_despreader``
     - 6
     - 737
     - 9
     - 59.4%
   * - ``u_slicer``
     - 5
     - 274
     - 0
     - 2.8%
   * - ``u_respreader``
     - 5
     - 779
     - 0
     - 8.1%
   * - ``u_updater``
     - 16
     - 1,467
     - 138
     - 13.1%
   * - ``u_symbol_store``
     - 8
     - 1,302
     - 224
     - 1.9%
   * - block
     - 64
     - 7,623
     - 1,593
     - 11.2%

.. list-table::
   :header-rows: 1

   * - macros
     - port
     - selected
     - clocked
     - clocked for port 0's writes alone
   * - ``u_chip_buffer`` (2)
     - port 0
     - 11.4%
     - 16.0%
     - 0.0%
   * - ``u_chip_buffer`` (2)
     - port 1
     - 57.1%
     - 60.4%
     - 0.0%
   * - ``u_symbol_store`` (5)
     - port 0
     - 0.9%
     - 1.1%
     - 0.0%
   * - ``u_symbol_store`` (5)
     - port 1
     - 0.9%
     - 2.0%
     - 1.1%
