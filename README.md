# Lanus-EQ

Lanus-EQ is the multicode despreader and adaptive chip equalizer of an HSDPA test receiver.
It takes T/2-spaced samples of two antennas, one chip every 20 cycles of a 76.8 MHz core clock, equalizes
them with a 16-tap-per-antenna FIR whose taps the host loads, despreads all 16 SF16 codes and the CPICH,
and refines every tap from the slicer's decision errors with a normalized LMS update.
Symbols leave code-major, one half-slot at a time, on a valid/ready link.
It is built on sky130hd with seven 512 x 32 SRAMs, as one hardened block for a 6:1 channel between the
front end and the demapper.

![routed layout of run 08](runs/pictures/routed08.png)

**Status: not signed off, no release.** Run 08 built the frozen RTL (commit ee63102) from a clean clone with
`make final` and ran `make signoff` on it (runs/08-post-route-stage.rst, flow of commit c68d191):
`SIGNOFF OPEN`, 26 checks pass, and slack, clocks and electrical are open.
Routing, DRC, LVS, antennas, the comparison with the RTL, equivalence, gate-level simulation, crossings, hold
at every corner, IR drop, power, scan shift through all nine chains and the four-state reset pass.
Open, each in `signoff/pending` with its figure, cause and the attempts made: setup at ss on one multiplier
lane (-0.100 ns), clock-pin slew on the tap bank's staging registers (209 ps at tt against 150 ps), 272 pins
over the slew limit at ss (most of them antenna diodes), `core_clk` skew at ss (0.745 ns against 0.6 ns; the
own check) and the 6 ns insertion delay target (9.44 ns).
Run 08 added a post-route stage that extracts the routed database and trims the clock and repairs on the
extracted wires (doc/physical.rst); it cut ss skew from 1.11 to 0.75 ns and met hold, but its repairs do not
move placed cells, which limits what they can fix.
The kit-update ECO (doc/eco.rst) ends with the same stage.
On run 08's database its first two attempts stopped inside that stage on faults that are now fixed, and
the third ran through (2,205 s): every banned cell swapped, routed clean, hold met at every corner, but
setup at ss -0.454 ns, 415 slew pins and ss skew 0.736 ns on the updated rules (runs/08).
`make signoff-eco` gives SIGNOFF FAIL: the pads that the ECO adds change the frozen tree's taps, and slack,
clocks and electrical are open; DRC, LVS, equivalence, hold, IR drop and the views pass.
The ECO column gives its figures from its own log unless it names sign-off.
Release 1.0 is not declared: the frozen design is not signed off, and not every miss has had three
attempts.

## Targets and results

Bench, coverage and mutant figures are from the RTL of commit ee63102 with the bench of commit 7e7787a.
Layout figures are from run 08 (flow of commit c68d191, signed off in its own clone, runs/08) and the third
attempt of its ECO (commit cd18e44).

| target | requirement | frozen, run 08 | ECO of run 08 | source |
|---|---|---|---|---|
| core clock, setup | 13.0208 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | -0.100 ns at ss (func), a miss; +3.537 ns in shift | -0.454 ns at ss, a miss (ECO log) | signoff slack |
| core clock, hold | met at ff with 50 ps | +0.039 ns at ff, +0.062 ns at tt | +0.049 ns at ff, +0.084 ns at tt (ECO log) | signoff slack |
| register port clock | 50 ns, 1.5 ns uncertainty | met | met | signoff slack |
| port budgets | samples 5.2 ns, symbols 6.0 ns, port 22 ns | met, port registers within 0.5 ns of the mean arrival | a port register 0.379 ns from the mean arrival at ss (stage log) | signoff clocks |
| core clock skew | within 0.6 ns (plan 0.45 ns) | 0.745 ns at ss, a miss; 0.393 ns at tt, 0.287 ns at ff | 0.736 ns at ss, a miss; 0.434 ns at tt, 0.346 ns at ff (stage log) | own skew check |
| clock-pin slew | 150 ps at tt (plan 130 ps) | 209 ps on 229 of 9,078 pins, a miss | 236 ps at tt, a miss (stage log) | signoff clocks |
| insertion delay | 6 ns at ss (doc/physical.rst) | 9.44 ns mean arrival, a miss | 10.26 ns mean arrival (stage log) | own skew check |
| hold buffers | under 8% of cell area (plan 5%) | 2.99% | 3.37% (ECO log) | own hold-buffer check |
| static IR drop | within 3% (48 mV) per rail | 9.7 mV (0.61%) | passes | signoff ir |
| routing, DRC, LVS | clean, no overflow | 0 router violations, 0 DRC markers, LVS pass, no overflow | 0 router violations, DRC and LVS pass (ECO log, sign-off) | signoff |
| antennas | none | none | none (stage log) | signoff antenna |
| slew and load | 0.5 ns, pin limits | 272 pins over 0.5 ns at ss (worst a diode pin, 0.72 ns), a miss; no load over its limit | 415 pins over 0.5 ns at ss, a miss (ECO log) | signoff electrical |
| banned cells | none after the ECO | | none among 75,169 instances | own banned-cell check |
| power | | 109.0 mW, 17.7 mW in the clock network | 111.5 mW (sign-off) |
| throughput | 16 symbols every 320 cycles | 320 cycles | | bench, workload |
| loop latency | within 352 cycles | at most 340 cycles (an upper bound) | | bench, every run |
| outline | 6:1 at 46% | 5,895.7 x 982.6 um, 6.000:1, 49.4% final | unchanged, pass | floorplan check |
| pins and layers | samples north-west, symbols south-east, port west, met1 to met4 | all pass | all pass |
| size | about 35,000 placed cells | 62,861 synthesized cells, 74,655 placed cells with the trees and repair buffers | | signoff size |
| coverage | 90% of lines and branches | 99.5% and 99.2% | | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 2 survivors not proved equivalent; 20 of 20 | | signoff mutants |

The design has about 10,000 flops and many small cells, so at 16 taps, the smallest size allowed, it is above
the 35,000 placed cells that the plan expected (runs/01); no cells were added or cut to reach that figure.

Two mutants survive, and no run of the bench fails on either: the SRAM wrapper's port 1 select stuck active
(reads that no output uses) and an inverted start condition in the updater's correlation engine, which
writes taps 12 to 15 of antenna 0 into the staging bank again with the same values ahead of the commit.
Neither is proved equivalent.
Two other mutants that the check proved equivalent were replaced and are not
counted (doc/verification.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lanus_eq` |
| `tb/` | the top-level testbench and a quiet model of the SRAM macro |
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
