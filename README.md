# Lanus-EQ

Lanus-EQ is the multicode despreader and adaptive chip equalizer of an HSDPA test receiver.
It takes T/2-spaced samples of two antennas, one chip every 20 cycles of a 76.8 MHz core clock, equalizes
them with a 16-tap-per-antenna FIR whose taps the host loads, despreads all 16 SF16 codes and the CPICH,
and refines every tap from the slicer's decision errors with a normalized LMS update.
Symbols leave code-major, one half-slot at a time, on a valid/ready link.
It is built on sky130hd with seven 512 x 32 SRAMs, as one hardened block for a 6:1 channel between the
front end and the demapper.

![routed layout of run 09](runs/pictures/routed09.png)

**Status: not signed off; release 1.0 is not declared.**
Run 09 built the frozen RTL (commit ee63102) from a clean clone with `make final`, and `make signoff` on it
left two small misses open: setup at ss on one scan output (`scan_out[7]`, -0.003 ns against its 4 ns
budget) and 17 pins over the 0.5 ns slew limit, with one over its load, all on one buffer chain of the
multiplier pool.
Every register-to-register path has +0.45 ns or more at ss, hold is met at every corner, and the clock-pin
slew (116 ps at tt), the port registers, routing, DRC, LVS, antennas, the comparison with the RTL,
equivalence, gate-level simulation, crossings, IR drop, power, the scan shift through all nine chains, the
four-state reset and the own skew check (0.378 ns at ss) pass.
`make signoff` gives `SIGNOFF OPEN` (27 passed; open: slack, electrical), every own check passes, and
`signoff run --release` on the same database gives `SIGNOFF FAIL` on those two.
The kit-update ECO of run 09 has no database: its first attempt stopped on a held pad in the post-route
stage (ODB-0368, fixed), its second in the detailed router's pin access (a segmentation fault), and its
third, with pads only added, in the detailed route of the stage's first round (DRT-0206, 68 nets whose
guides miss a pin after the legalization's fallback) (runs/09).
The ECO column therefore gives run 08's ECO, the last that ran through, and release 1.0 waits for an ECO
database of run 09.
Each miss is in `signoff/pending` with its figure, cause and the attempts of runs 07, 08 and 09.

## Targets and results

Bench and coverage figures are from the RTL of commit ee63102 with the bench of commit 7e7787a, and mutant
figures from the RTL of commit 41ad579 with the bench of commit 1bd0cf4, which added the SRAM model's read checks.
Frozen layout figures are from run 09 (runs/09, signed off in its own clone), ECO figures from the third
attempt of run 08's ECO (commit cd18e44, runs/08).

| target | requirement | frozen, run 09 | ECO (run 08, the last that ran through) | source |
|---|---|---|---|---|
| core clock, setup | 13.0208 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | -0.003 ns at ss (func) on `scan_out[7]`, a miss; register paths +0.45 ns or more; +2.684 ns in shift | run 08: -0.454 ns at ss, a miss (ECO log) | signoff slack |
| core clock, hold | met at ff with 50 ps | +0.017 ns at ff, +0.079 ns at tt | run 08: +0.049 ns at ff, +0.084 ns at tt (ECO log) | signoff slack |
| register port clock | 50 ns, 1.5 ns uncertainty | met | run 08: met | signoff slack |
| port budgets | samples 5.2 ns, symbols 6.0 ns, port 22 ns | met, port registers within 0.19 ns of the mean arrival | run 08: a port register 0.379 ns from the mean arrival at ss (stage log) | signoff clocks |
| core clock skew | within 0.6 ns (plan 0.45 ns) | 0.378 ns at ss, 0.236 ns at tt, 0.165 ns at ff | run 08: 0.736 ns at ss, a miss; 0.434 ns at tt, 0.346 ns at ff (stage log) | own skew check |
| clock-pin slew | 150 ps at tt (plan 130 ps) | 116 ps, no pin over 130 ps | run 08: 236 ps at tt, a miss (stage log) | signoff clocks |
| insertion delay | 6 ns at ss (doc/physical.rst) | 9.08 ns mean arrival, a miss | run 08: 10.26 ns mean arrival (stage log) | signoff clocks |
| hold buffers | under 8% of cell area (plan 5%) | 1.30% | run 08: 3.37% (ECO log) | own hold-buffer check |
| static IR drop | within 3% (48 mV) per rail | 10.0 mV (0.62%) | run 08: passes | signoff ir |
| routing, DRC, LVS | clean, no overflow | 0 router violations, 0 DRC markers, LVS pass, no overflow | run 08: 0 router violations, DRC and LVS pass | signoff |
| antennas | none | none | run 08: none (stage log) | signoff antenna |
| slew and load | 0.5 ns, pin limits | 17 pins over 0.5 ns at ss on one net (worst 1.53 ns), one pin 2 fF over its load, a miss | run 08: 415 pins over 0.5 ns at ss, a miss (ECO log) | signoff electrical |
| banned cells | none after the ECO | | run 08: none among 75,169 instances | own banned-cell check |
| power | | 115.5 mW, 23.1 mW in the clock network | run 08: 111.5 mW (sign-off) | signoff power |
| throughput | 16 symbols every 320 cycles | 320 cycles | | bench, workload |
| loop latency | within 352 cycles | at most 340 cycles (an upper bound) | | bench, every run |
| outline | 6:1 at 46% | 5,895.7 x 982.6 um, 6.000:1, 50.1% final | run 08: unchanged, pass | floorplan check |
| pins and layers | samples north-west, symbols south-east, port west, met1 to met4 | all pass | run 08: all pass | floorplan check |
| size | about 35,000 placed cells | 62,861 synthesized cells, 75,797 placed cells with the trees and repair buffers | | signoff size |
| coverage | 90% of lines and branches | 99.5% and 99.2% | | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30; 20 of 20 | | signoff mutants |

The design has about 10,000 flops and many small cells, so at 16 taps, the smallest size allowed, it is above
the 35,000 placed cells that the plan expected (runs/01); no cells were added or cut to reach that figure.

Two mutants change no output of the block: the SRAM wrapper's port 1 select stuck active, and an inverted
start condition in the updater's correlation engine, which goes on reading chip buffer 0 after its last
bundle.
The SRAM model of the bench catches both, since it checks every read of the symbol store and the chip buffers
against the specification.
Two other mutants that the check proved equivalent were replaced and are not counted (doc/verification.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lanus_eq` |
| `tb/` | the top-level testbench and a model of the SRAM macro that checks the block's reads |
| `model/` | the bit-exact reference model, the transmitter and channel, and the case generator |
| `tests/cases/` | the test cases, generated by `model/gen_cases.py` |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis, scan, floorplan, pins, power grid, placement, clock trees, routing |
| `scripts/` | the project's own checks (floorplan and scan targets, placed constraints, power feed points, pictures) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`pending`) |
| `doc/` | specification, interface, physical specification, verification plan, design review, integration notes |
| `eco/` | the kit update, the ECO on the frozen routed database, and the banned-cell check |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, Magic and Netgen, Python 3 with NumPy, the sky130A kit with `sky130_fd_sc_hd` and the
`sky130_sram_macros`, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `python3 model/gen_cases.py` | regenerates the test cases |
| `python3 model/test_model.py` | the reference model's own checks |
| `signoff run signoff/lanus_eq.toml --only lock,design,bench` | the testbench on the RTL, as in CI |
| `make place` | synthesis, floorplan, power grid, scan and global placement |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make grt` | through global routing, with the repairs and the clock balancing after it |
| `make check-bins` | the tap bank's 40 um bins on the global-route database against 0.8 (`check-bins-fault` must see it fail) |
| `make post-route` | the post-route stage on the routed database: extraction, clock trim and repairs, incremental routing |
| `make final` | the whole flow: clock trees, routing, the post-route stage, fill and the GDS with the SRAMs merged |
| `make own-checks` | the project's own checks on the final database: skew by corner, hold buffer area, floorplan and layers, scan shift and four-state reset simulations |
| `make signoff` | `make final`, then the own checks beside `signoff run signoff/lanus_eq.toml --record` |
| `make eco-kit`, `make eco`, `make signoff-eco` | the kit update, the ECO, and its sign-off (`signoff/lanus_eq_eco.toml`) |
| `make views-frozen`, `make views` | the hand-off views of the frozen database, and of both databases: GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner (doc/integration.rst) |
| `make views-check` | checks the views; `views-check-fault` must see it reject a bad LEF and Liberty |
| `bash .ci/run` | what CI runs |

Each own check has a fault target (`check-skew-fault`, `check-hold-buffers-fault`,
`check-final-floorplan-fault`, `sim-scan-fault`, `sim-reset-fault`, `check-floorplan-fault`, `check-banned-fault`, `views-check-fault`) that passes only
when the check rejects a faulty copy.
The SDC sets no clock-path transition limit, so no own clock slew check is needed; sign-off's clocks check
judges the clock-pin slew.
