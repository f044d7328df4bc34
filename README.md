# Lanus-EQ

Lanus-EQ is the multicode despreader and adaptive chip equalizer of an HSDPA test receiver.
It takes T/2-spaced samples of two antennas, one chip every 20 cycles of a 76.8 MHz core clock, equalizes
them with a 16-tap-per-antenna FIR whose taps the host loads, despreads all 16 SF16 codes and the CPICH,
and refines every tap from the slicer's decision errors with a normalized LMS update.
Symbols leave code-major, one half-slot at a time, on a valid/ready link.
It is built on sky130hd with seven 512 x 32 SRAMs, as one hardened block for a 6:1 channel between the
front end and the demapper.

![routed layout of run 10](runs/pictures/routed10.png)

**Status: release 1.0, commit b7ed7ea. The frozen design and its kit-update ECO are signed off (run 10).**
Run 10 built the frozen RTL (commit ee63102) from one clean checkout of commit b7ed7ea with an empty build
folder at eight threads, and `make signoff` on its final database gave `SIGNOFF PASS` (29 passed) with every
own check passing; `signoff run signoff/lanus_eq.toml --release` on the same database gave `SIGNOFF PASS`
(30 passed), and the frozen views were built and checked (runs/10).
Every endpoint has +0.557 ns or more of setup at ss, hold is met at every corner (+0.074 ns at ff), skew is
0.374 ns at ss, and no pin is over its slew or load limit.
The kit-update ECO ran on that database in the same checkout, in stages, and `make signoff-eco` gave
`SIGNOFF PASS` (30 passed) with every own check passing: setup +0.232 ns at ss and hold +0.054 ns at ff on
the updated rules, no banned cell, skew 0.454 ns at ss, clock-pin slew 148 ps at tt, no slew or load pin over
its limit, outline, macros and pins as frozen.
`signoff run signoff/lanus_eq_eco.toml --release` on the ECO database gave `SIGNOFF PASS` (31 passed), and the
ECO's views were built and both view sets checked.
Release 1.0 is declared with commit b7ed7ea, whose one checkout built and signed off both databases; the
sign-off runs read `signoff/pending` as of commit 97be9d3, which changed only that list and documents.
The one item still open is the plan's 6 ns insertion delay (8.69 ns mean arrival at ss, 9.23 ns after the
ECO), a target of the physical specification rather than of the requirements, in `signoff/pending`.

## Targets and results

Bench and coverage figures are from the RTL of commit ee63102 with the bench of commit 7e7787a, and mutant
figures from the RTL of commit 41ad579 with the bench of commit 1bd0cf4, which added the SRAM model's read checks.
Frozen and ECO layout figures are from run 10 (runs/10, one checkout of commit b7ed7ea).

| target | requirement | frozen, run 10 | ECO, run 10 | source |
|---|---|---|---|---|
| core clock, setup | 13.0208 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | +0.557 ns at ss (func), +2.703 ns in shift | +0.232 ns at ss (func), +2.191 ns in shift | signoff slack |
| core clock, hold | met at ff with 50 ps | +0.074 ns at ff, +0.142 ns at tt | +0.054 ns at ff, +0.070 ns at tt | signoff slack |
| register port clock | 50 ns, 1.5 ns uncertainty | met | met | signoff slack |
| port budgets | samples 5.2 ns, symbols 6.0 ns, port 22 ns | met, port registers within 0.144 ns of the mean arrival | met, port registers within 0.172 ns of the mean arrival | signoff clocks |
| core clock skew | within 0.6 ns (plan 0.45 ns) | 0.374 ns at ss, 0.165 ns at tt, 0.124 ns at ff | 0.454 ns at ss, 0.230 ns at tt, 0.134 ns at ff | own skew check |
| clock-pin slew | 150 ps at tt (plan 130 ps) | 131 ps | 148 ps | signoff clocks |
| insertion delay | 6 ns at ss (doc/physical.rst) | 8.69 ns mean arrival, a miss | 9.23 ns mean arrival, a miss | signoff clocks |
| hold buffers | under 8% of cell area (plan 5%) | 1.73% | 1.74% | own hold-buffer check |
| static IR drop | within 3% (48 mV) per rail | 9.9 mV (0.62%) | 10.0 mV (0.62%) | signoff ir |
| routing, DRC, LVS | clean, no overflow | 0 router violations, 0 DRC markers, LVS pass, no overflow | 0 router violations, 0 DRC markers, LVS pass | signoff |
| antennas | none | none | none | signoff antenna |
| slew and load | 0.5 ns, pin limits | none over | none over | signoff electrical |
| banned cells | none after the ECO | | none: 651 `buf_16`, 10 `bufbuf_16`, 6 `inv_16` and 1,324 `dlygate4sd3_1` swapped | own banned-cell check |
| power | | 114.2 mW, 21.9 mW in the clock network | 116.1 mW | signoff power |
| throughput | 16 symbols every 320 cycles | 320 cycles | | bench, workload |
| loop latency | within 352 cycles | at most 340 cycles (an upper bound) | | bench, every run |
| outline | 6:1 at 46% | 5,895.7 x 982.6 um, 6.000:1, 50.1% final | unchanged, macros at their frozen places | floorplan check |
| pins and layers | samples north-west, symbols south-east, port west, met1 to met4 | all pass | pins and pin order as frozen | floorplan check, signoff frozen |
| size | about 35,000 placed cells | 62,861 synthesized cells, 75,749 placed cells with the trees and repair buffers | | signoff size |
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
| `eco/` | the kit update, the ECO's stages on the frozen routed database, and the banned-cell check |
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
| `make post-route` | the post-route stage on the routed database: extraction, clock trim and repairs, and the routes of each round, each step in a process of its own |
| `make final` | the whole flow: clock trees, routing, the post-route stage, fill and the GDS with the SRAMs merged |
| `make own-checks` | the project's own checks on the final database: skew by corner, hold buffer area, floorplan and layers, scan shift and four-state reset simulations |
| `make signoff` | both levels from a clean checkout: `make final`, then `make signoff-frozen-db` beside `make signoff-eco`; it fails when any part fails, and a failed flow stops it; at eight threads about 4 h (run 10's machine) to 5 h 25 min (a rebuild of commit 4e09f90 on another machine) |
| `make signoff-frozen` | `make final`, then the frozen database's own checks beside `signoff run signoff/lanus_eq.toml --record`; the flow about 2 h 07 min at eight threads on run 10's machine and 3 h 20 min on another, the sign-off 30 to 41 min |
| `make signoff-frozen-db` | the frozen database's own checks and sign-off alone, on a database that is already built |
| `make eco-kit`, `make eco`, `make signoff-eco` | the kit update, the ECO's stages on the frozen database (about 67 min at eight threads on run 10's machine, 1 h 45 min on another), and the ECO's own checks beside `signoff run signoff/lanus_eq_eco.toml --record` (about 40 min) |
| `make views-frozen`, `make views` | the hand-off views of the frozen database, and of both databases: GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner (doc/integration.rst) |
| `make views-check` | checks the views, and compares each view SDC with its mode's own SDC on the same database (worst setup and hold within 1 ps, equal constrained endpoints); `views-check-fault` must see it reject a bad LEF, Liberty and view SDC |
| `make sram-paths` | worst setup at ss and hold at ff of both databases by kind of path, with the paths through SRAM pins apart and once at the SRAM view's own delays |
| `bash .ci/run` | what CI runs |

Each own check has a fault target (`check-skew-fault`, `check-hold-buffers-fault`,
`check-final-floorplan-fault`, `sim-scan-fault`, `sim-reset-fault`, `check-floorplan-fault`, `check-banned-fault`, `views-check-fault`) that passes only
when the check rejects a faulty copy.
The SDC sets no clock-path transition limit, so no own clock slew check is needed; sign-off's clocks check
judges the clock-pin slew.
