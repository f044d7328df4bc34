Run 11: release 1.0.1, both levels from one ``make signoff``
==========================================================

Run 11 is one clean checkout of commit 5e4e02c with an empty build folder, at eight threads (``THREADS=8``,
``ECO_THREADS=8``), in a place where the locked files are found, so that the lock check passes; run 10's
checkout had none beside it and showed the check as not applicable.
Commit 5e4e02c differs from release 1.0 (b7ed7ea) in ``make signoff``, which now builds and signs off both
levels, in the default thread count of eight, and in documents; the RTL, constraints and flow are those of
release 1.0.
Nothing in the checkout changed while it ran: ``make signoff``, then ``signoff run --release`` on each
database.
The views and their check ran afterwards on the same databases from a second checkout, of commit 2eab966,
which adds the comparison of each view SDC with its mode's own SDC and the paths through SRAM pins
(``make sram-paths``) and changes nothing else that the flow, the ECO or sign-off reads.

``make signoff`` ran the frozen flow, then the frozen database's own checks and sign-off beside the kit
update, the ECO's stages and the ECO's own checks and sign-off:

.. list-table::
   :header-rows: 1

   * - part
     - start to end
     - time
   * - frozen flow (synthesis to GDS)
     - 03:51 to 06:10
     - 2 h 20 min
   * - frozen own checks and ``signoff run signoff/lanus_eq.toml --record``
     - 06:10 to 06:45
     - 35 min
   * - kit update and ECO stages (swap, repair, global route, detailed route, post-route rounds, finish)
     - 06:10 to 07:31
     - 1 h 20 min
   * - ECO's own checks and ``signoff run signoff/lanus_eq_eco.toml --record``
     - 07:31 to 08:01
     - 30 min
   * - ``make signoff`` in all
     - 03:51 to 08:01
     - 4 h 10 min
   * - ``signoff run signoff/lanus_eq.toml --release``
     - 06:46 to 07:17
     - 30 min
   * - ``signoff run signoff/lanus_eq_eco.toml --release``
     - 07:31 to 08:02
     - 31 min

The flow's stages took about as long as run 10's (placement 17 min, tree 7 min, global route 20 min,
detailed route 41 min, post-route stage 53 min), a little more because other work shared the machine; the
ECO's stages took 80 minutes against about 67.
Every figure of both databases repeats run 10, and the routed picture is the same file.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, run 10
     - frozen, run 11
     - ECO, run 10
     - ECO, run 11
   * - ``make signoff`` / ``make signoff-eco``
     - PASS, 29 passed
     - PASS, 30 passed
     - PASS, 30 passed
     - PASS, 31 passed
   * - ``--release``
     - PASS, 30 passed
     - PASS, 31 passed
     - PASS, 31 passed
     - PASS, 32 passed
   * - setup at ss, func and shift (ns)
     - +0.557, +2.703
     - +0.557, +2.703
     - +0.232, +2.191
     - +0.232, +2.191
   * - hold at ff and tt (ns)
     - +0.074, +0.142
     - +0.074, +0.142
     - +0.054, +0.070
     - +0.054, +0.070
   * - skew at ss, tt, ff (ns, own check)
     - 0.374, 0.165, 0.124
     - 0.374, 0.165, 0.124
     - 0.454, 0.230, 0.134
     - 0.454, 0.230, 0.134
   * - mean arrival at ss (ns), clock-pin slew at tt (ps)
     - 8.690, 131
     - 8.690, 131
     - 9.231, 148
     - 9.231, 148
   * - power (mW), IR drop (mV)
     - 114.196, 9.92
     - 114.196, 9.92
     - 116.117, 9.97
     - 116.117, 9.97
   * - placed cells, router violations, DRC
     - 75,749, 0, 0
     - 75,749, 0, 0
     - 75,849, 0, 0
     - 75,849, 0, 0
   * - hold buffers
     - 1.73%
     - 1.73%
     - 1.74%
     - 1.74%

The one difference is the count of passed checks: the lock check passed, where run 10's records show it not
applicable.
The frozen sign-off gave ``SIGNOFF PASS lanus_eq: 30 passed; not applicable: frozen, rebuilt, levels,
record``, and its ``--record`` wrote 15 figures to ``runs/signoff.csv``.

Paths through SRAM pins
-----------------------

The SRAM has a typical-only timing view, so every slack on a path that starts or ends at one of its pins is
an estimate.
``make sram-paths`` gives the worst slack by kind of path, at ss for setup and ff for hold, with the SDC's 10%
derate of the SRAM's cell delays and once with the SRAM's arcs at the view's own delays (underated).
Functional mode:

.. list-table::
   :header-rows: 1

   * - path
     - frozen setup at ss
     - frozen hold at ff
     - ECO setup at ss
     - ECO hold at ff
   * - every path
     - +0.557
     - +0.074
     - +0.232
     - +0.054
   * - register to register
     - +0.557
     - +0.074
     - +0.232
     - +0.055
   * - SRAM read data
     - +3.844 (+3.889 underated)
     - +6.550
     - +3.871 (+3.916 underated)
     - +6.471
   * - SRAM inputs
     - +9.571
     - +0.095
     - +9.404
     - +0.101
   * - input ports
     - +0.901
     - +0.091
     - +0.697
     - +0.054
   * - output ports
     - +4.618
     - +0.236
     - +4.230
     - +0.243

The derate covers 0.045 ns of the SRAM's read data at ss on both databases.
The SDC derates cell delays only, so the SRAM's input setup and hold times are the view's own, and the
+0.095 ns and +0.101 ns of hold into its pins at ff rest on the typical view alone.
In shift mode the SRAM paths have 17 ns and more of setup and the same hold as in functional mode.

Power
-----

The frozen database draws 114.196 mW at ss on the workload, of which 28.0 mW is the specification's 4 mW for
each SRAM and 86.20 mW comes from the instances (``scripts/power_by_unit.py`` on sign-off's
``power/instances.tsv``): 29.85 mW the SRAM views, 20.53 mW clock gates and clock buffers (17.70 mW in 1,881
``clkbuf_8``), 17.80 mW flops and latches, 10.16 mW buffers and inverters, 7.85 mW other logic.
By unit, the symbol store with its five SRAMs draws 24.73 mW, the top level's trees and repair cells 22.20 mW,
the multiplier pool 10.77 mW and the chip buffer with its two SRAMs 10.60 mW (physical specification, section
Power by unit).
The power and the IR drop are estimates, since they rest on the SRAM's view and the specification's figure,
and sign-off counts no glitch power.

Views
-----

From the checkout of commit 2eab966, ``make views`` built both sets and ``make views-check`` passed on both,
with every view SDC timing its database as its mode's own SDC does: worst setup and hold equal to 0.1 ps and
the same constrained endpoints (22,028 for setup and 22,018 for hold in functional mode on the frozen
database) in both modes at every corner.
``make views-check-fault`` passed: the check rejected the LEF without ``sym_valid`` and the fast Liberty as the
slow one, and the comparison rejected the functional view SDC at ss without the maximum output delay of
``sym_valid`` (22,027 setup endpoints against 22,028).
Its first run failed on the fault target itself: the count of planted failures did not match corner names
with capitals, which commit 2eab966 corrected.
The comparison's first form counted endpoints by the timer's slack property on each pin, which after a
``read_sdc`` leaves out the two reset synchronizers' bypass gate inputs (internal endpoints of the resets'
path delay behind the constant ``scan_mode``); it now counts the timer's path ends, which agree.

Not run or open
---------------

The insertion delay target of the physical specification (8.69 ns at ss against 6 ns) stays in
``signoff/pending``.
The frozen sign-off ran beside the ECO's stages, so its own checks and tools shared the machine with them; no
figure depends on it.
