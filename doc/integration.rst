Lanus-EQ integration notes
==========================

Lanus-EQ is delivered as one hardened block, ``lanus_eq``, with GDS, LEF, Liberty views at the slow, typical
and fast corners, the final netlist, SPEF and the SDC of each mode.
It is meant for the long channel between the front end's decimator to the north and the HS-DSCH demapper
to the south, and its pins are placed for that channel.

Views
-----

``make views`` builds the views of the frozen database into ``build/views/frozen/`` and those of the ECO
database into ``build/views/eco/``.
The frozen database is the flow's final database (``build/flow/results/sky130hd/lanus_eq/base/6_final.odb``,
from ``make final``) and the ECO database is ``build/eco/flow/eco.odb`` (from ``make eco``).
``VIEWS_DB`` and ``VIEWS_ECO_DB`` name other databases, and ``views-frozen`` and ``views-eco`` build one set
each.
The rules are in ``views/views.mk`` and the scripts beside it.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``lanus_eq.gds``
     - layout with the SRAMs merged
     - a copy of the GDS beside the database, from the flow's finish stage or from ``make eco-gds``
   * - ``lanus_eq.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``lanus_eq.v``
     - final netlist, without fill, tap and decap cells
     - a copy of the netlist beside the database
   * - ``lanus_eq_CORNER.spef``
     - parasitics
     - OpenRCX with the kit's rules of the corner (``max`` at ss, ``nom`` at tt, ``min`` at ff), and for the
       ECO the updated rules of ``make eco-kit``
   * - ``lanus_eq_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift``
     - the mode's SDC read on the built tree with the corner's SPEF, written out with the port delays as
       numbers
   * - ``lanus_eq_CORNER.lib``
     - timing model of the ``func`` mode
     - ``write_timing_model`` with the corner's SPEF, from the ``func`` view SDC without its driving cells

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
Extraction takes the cut resistances from the kit's nominal technology LEF at every corner, as sign-off does,
because the platform's technology LEF has none.

In the LEF the signal pins lie on the die edge, on met2 on the north and south edges and on met3 on the west
edge.
``VDD`` and ``VSS`` are the met4 and met5 straps of the power grid.
Every layer that the block uses, from the wells to met5, is obstructed over the whole outline.
The LEF carries no antenna areas, so the chip's antenna check does not see the gates behind the block's
input pins.
Give those pins a gate area in a run-time copy of the LEF, as is done for the SRAMs.

Each corner's Liberty is written in an openroad session of its own.
With several corners loaded, the fast model gets the slow corner's clock-to-output, which hides hold misses
at the top.
The model is written without driving cells, because the timer counts the clock port's driving cell into every
arc.
``write_timing_model`` sets the SDC's derates aside, so the arcs carry no derate and the chip's own derates
apply to them.
The SRAMs inside have a typical view only, and the block's sign-off derates their cells by 10%, which the
model does not.
Every arc and slack that passes an SRAM pin is therefore an estimate, and so are the block's power and IR
drop (README, section Sign-off).
The scan ports have no arcs, since the model is of the ``func`` mode with ``scan_en`` and ``scan_mode`` at 0.
Scan timing at the top needs the netlist, the SPEF and the ``shift`` SDC.

``make views-check`` checks each set.
Every file must be present and not empty, and the GDS must hold the structure ``lanus_eq``.
The LEF's signal pins must match the netlist's ports by name and number and lie on the die edge, and its
supply pins and its obstructions on met1 to met4 must be there.
Each Liberty must be named for its corner, with that corner's voltage and temperature and both clock pins.
Each SPEF must name the design, and the total capacitance must fall from ss to ff.
Each SDC must name both clocks and read no other file.
Each view SDC, read back with its view SPEF on the database it was written from, must time the block as its
mode's own SDC does at that corner: the worst setup and hold slack within 1 ps, and the same number of
endpoints constrained for setup and for hold (``views/compare_sdc.tcl`` for the figures of each SDC, in a
session of its own, and ``views/compare_check.tcl``).
The endpoints are counted from the timer's path ends, one for each endpoint, because its slack property on a
pin leaves out the inputs of the reset synchronizers' bypass gates, which end the reset's path delay behind
the constant ``scan_mode``, after a ``read_sdc`` but not after the mode's own SDC.
``make views-check-fault`` passes only when the check rejects a LEF without ``sym_valid`` and the fast
Liberty in place of the slow one, and when the comparison rejects the functional view SDC at ss without the
maximum output delay of ``sym_valid`` (one setup endpoint fewer).

The head's views were built from the frozen database of run 17 and from its ECO (runs/17), in that run's
checkout of commit 94dde32, which signed both databases off: every view check passed, and every view SDC
timed its database as its mode's own SDC does, to 0.1 ps in worst setup and hold and with the same number of
constrained endpoints, in both modes at every corner.
Release 1.0.1's two sets were built from run 11's databases (runs/11), one checkout of commit 5e4e02c, with
the scripts of commit 2eab966.
A whole set takes about 5.5 minutes on 2 threads, one file at a time.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``core_clk``
     - south edge, met2, x = 1,927.6 um
     - 13.0208 ns
     - 40 ns
   * - ``port_clk``
     - west edge, met3, y = 922.4 um
     - 50 ns
     - 40 ns

``core_clk`` must be 76.8 MHz, 20 times the chip rate, because the schedule gives every chip exactly 20
cycles.
``port_clk`` is 20 MHz and may have any phase or frequency relation to ``core_clk`` up to that rate.
Every crossing between the two clocks is synchronized inside the block.

The block's trees start at its clock pins, so the chip sees their insertion delay.
The table gives it for the head's frozen views, from run 17's frozen database; on its ECO the mean
``core_clk`` arrival is 10.98 ns at ss, 6.07 ns at tt and 3.93 ns at ff (each view's SDC header gives its
arrivals).
The earliest and latest arrivals are the clock tree paths of the Liberty (rising edge, no derate, no
driving cell).
The mean arrival is the one that the port budgets count from, taken by sign-off over the registers with the
5% derates and the ``buf_4`` driving cell at the pin.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` earliest to latest (ns)
     - ``core_clk`` mean (ns)
     - ``port_clk`` earliest to latest (ns)
     - ``port_clk`` mean (ns)
   * - ss
     - 10.13 to 10.52
     - 10.38
     - 1.82 to 2.04
     - 1.95
   * - tt
     - 5.59 to 5.81
     - 5.74
     - 1.01 to 1.14
     - 1.09
   * - ff
     - 3.61 to 3.78
     - 3.72
     - 0.67 to 0.75
     - 0.72

The port budgets of the specification count from the mean arrival of the clock at the block's registers.
The samples must arrive at most 5.2 ns after it and ``sym_ready`` at most 6.0 ns after it, and the demapper
gets 6.0 ns of each cycle from the symbol pins to its registers.
The register port has 22 ns in each direction, and the scan chains have the tester's 4 ns at each end.
Every minimum delay is 0, so data may change at the mean arrival itself.
The chip's registers at the other end of each interface must therefore be clocked at about the block's mean
arrival, or the chip's budget must allow for the difference.
The view SDCs count every port delay from the clock's edge at its pin instead, with the arrival at the
register nearest the mean added (late for the maximum, early for the minimum).
At ss in run 17 that register is ``u_updater/g_lane[3].accumulator_im[13]`` for ``core_clk``, at 10.90 ns
late and 9.86 ns early, so a sample must arrive within 16.10 ns of the ``core_clk`` edge at the pin.
Each SDC's header gives the arrivals of its corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - synchronizer
     - minimum length
   * - ``core_rst_n``
     - ``core_clk``, and ``port_clk`` for the port side's copy
     - ``u_core_reset_sync``, ``u_core_reset_port_sync``
     - 4 ``port_clk`` cycles
   * - ``port_rst_n``
     - ``port_clk``
     - ``u_port_reset_sync``
     - 4 ``port_clk`` cycles

Both resets are active low and may be asserted and released at any time, alone or together.
The chip must hold each one low for at least 4 cycles of ``port_clk`` (200 ns) and must drive it without
glitches.
Both clocks must run during a core reset, and ``port_clk`` during a port reset.
The block synchronizes the assertion and the release of each reset by two flops in its clock, so neither needs
a timing relation to the clock at the pin, and a reset takes effect at the third edge after the pin falls.
Inside the block the path from each reset pin to its synchronizers is held within 10 ns.
Hold is not timed from the reset pins, so the block's Liberty view gives them no hold check.

After ``core_rst_n`` rises, chips at the first and second ``core_clk`` edges are dropped and one at the third
edge is accepted as chip 0.
A register request waits while the core is in reset.
A port reset in mid-transfer ends the handshake, and a request raised in the first ``port_clk`` cycle after
``port_rst_n`` rises is taken at the third edge.
What each reset clears, and what it does in mid-traffic, is in the interface specification, section Resets.

In scan test ``scan_mode`` bypasses the reset synchronizers, so the reset pins act directly on every flop of their
domain.
They must then come from the tester and be held still around the shift edges.

Front end
---------

The front end offers one chip every 20 core cycles and marks the first chip of each radio frame with
``smp_frame``.
Chips closer than 20 cycles are dropped and flagged, so the decimator's output register must not bunch
chips.
The equalized output lags the input by ``TAPS/2 - 1`` chips plus the pipeline, whatever decision delay the
host programs.

Demapper
--------

The demapper takes symbols on a valid/ready link in ``core_clk``.
``sym_ready`` goes straight to the enables of the output flops, so it must come from a flop of the demapper
and arrive within the 6.0 ns input budget.
A half-slot leaves as 1,280 words in about 1,300 cycles when ready is always high, and the block holds two
half-slots, so the demapper may stall for up to 24,500 cycles at a time without loss.
Longer stalls discard whole half-slots, which ``sym_half_slot`` and ``FLAGS.SYM_OVERRUN`` make visible.

Host
----

The register port is a four-phase handshake in ``port_clk``, described with the register map in the
interface specification.
Tap reloads, code changes and cell changes each have a fixed host sequence there.

Power
-----

The block's grid has rails on met1, vertical straps on met4 (1.6 um wide, 55.2 um pitch for each net) and
horizontal straps on met5 (3 um wide, 60 um pitch for each net, ``VDD`` and ``VSS`` alternating every 30 um).
``flow/pdn.tcl`` runs the straps to the die edge, and their ends are the block's supply pins.
The chip's grid must feed the block where it meets those ends.

.. list-table::
   :header-rows: 1

   * - edges
     - layer
     - feed points for each net
     - position
   * - west and east
     - met5
     - 16 on each edge
     - ``VDD`` at y = 55.88 + 60k um, ``VSS`` at y = 25.88 + 60k um
   * - north and south
     - met4
     - 106 on each edge
     - ``VDD`` from x = 65.32 um, ``VSS`` from x = 37.72 um, every 55.2 um

The chip's met5 straps must therefore run in the block's met5 tracks up to its west and east edges, and
its met4 must reach the ends of the block's met4 straps on the north and south edges.
The LEF obstructs met5 over the block, so the chip does not cross it on met5.
``scripts/power_sources.tcl`` (``make power-sources``) lists the same points from the placed database, and
sign-off's static drop analysis feeds the block there.
The drops of the block and the chip add, so the chip must hold the feed points within what the block's own
drop leaves of the 48 mV (3%) limit.
The block's own drop is given in the README, section Targets and results.
The SRAMs' supply pins are ``vccd1`` and ``vssd1`` and are joined to the block's grid inside it.

Test
----

Scan uses nine chains, eight in ``core_clk`` and one in ``port_clk``, with ``scan_en`` and ``scan_mode`` held
at 0 in functional use.

Misses carried by the block
---------------------------

The head's frozen block and its ECO are signed off (run 17), and their views carry the one item that
stands in ``signoff/pending``, a target of the physical specification rather than of the requirements:

- a ``core_clk`` insertion delay of 10.38 ns mean arrival at ss on the frozen block and 10.98 ns on its ECO,
  over the 6 ns that the physical specification aims at (``core_clock_insertion_delay``); the chip's clock
  tree must allow for it.

The ECO keeps the frozen clock tree on the updated kit's slower wires, so its ``core_clk`` skew at ss is
0.527 ns, within the 0.6 ns requirement but over the plan's 0.45 ns, and its setup at ss +0.007 ns.
