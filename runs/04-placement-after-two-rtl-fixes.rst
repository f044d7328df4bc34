Run 04: placement with the committed settings, before and after two RTL fixes
=============================================================================

The flow as committed (kit full-adder cells, fanout trees after stitching, global placement without timing
drive, outline from 0.61 mm2) was run from a clean clone through detailed placement, and timing was read at
the slow corner with placement parasitics and ideal clocks (``openroad``, ``estimate_parasitics -placement``,
``constraints/flow.sdc``).

On commit 2df9cae the worst paths were two single stages that the earlier timing-driven placement of run 02
had hidden::

    worst slack max -2.64
    tns max -22.82
    u_updater/energy[0][15]$_DFF_P_/D   12.16   14.79   -2.64 (VIOLATED)
    u_fir/eq_q[0]$_SDFFCE_PP1P_/D       12.16   13.29   -1.12 (VIOLATED)

The power path held an 8-bit square's full-adder tree (six sum outputs in series, 7.2 ns) and the sum of two
squares in one stage.
The FIR's last stage held the sum of four products, the accumulation, the rounding and the saturation.
The squares are now registered before they are added, and the FIR rounds from the accumulator a cycle later.
Both change only latency, and the ten bench runs still pass bit-exactly with the same commit slots.

On commit ca46800::

    worst slack max -0.30
    tns max -0.56
    u_updater/high_product[19]$_DFF_P_/D   12.11   12.41   -0.30 (VIOLATED)
    u_updater/high_product[20]$_DFF_P_/D   12.14   12.35   -0.21 (VIOLATED)

That is within 5% of the period (0.65 ns).
The worst path is now the normalized step times the gradient's upper part, which timing repair after the
clock tree is expected to take.
The resize step took 10 minutes and detailed placement 2.
