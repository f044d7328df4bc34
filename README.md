# Lanus-EQ

Lanus-EQ is the multicode despreader and adaptive chip equalizer of an HSDPA test receiver.
It takes T/2-spaced samples of two antennas, one chip every 20 cycles of a 76.8 MHz core clock, equalizes
them with a 16-tap-per-antenna FIR whose taps the host loads, despreads all 16 SF16 codes and the CPICH,
and refines every tap from the slicer's decision errors with a normalized LMS update.
Symbols leave code-major, one half-slot at a time, on a valid/ready link.
It is built on sky130hd with seven 512 x 32 SRAMs, as one hardened block for a 6:1 channel between the
front end and the demapper.

![routed layout of run 17](runs/pictures/routed17.png)

**Status: the head's RTL is signed off at both levels: its frozen layout and its kit-update ECO (run 17).**
Run 17 is one clean checkout of commit 94dde32 with an empty build folder, at twelve threads, where the
locked files are found.
`make signoff THREADS=12` built the frozen database and its ECO and signed off both:
`SIGNOFF PASS lanus_eq` (30 passed) and `SIGNOFF PASS lanus_eq-eco` (31 passed), with every own check
passing at both levels.
The views of both databases were built and checked in the same checkout, each view SDC timing its database
as its mode's own SDC does (runs/17).
The RTL, constraints and flow of later commits are those of commit 94dde32; later commits change documents,
run records and `signoff/pending` only.

The head's RTL is release 1.1, a power recovery by clock gating on the same footprint (physical
specification, section Clock gating), with every reset synchronized on assertion as on release, so a reset
takes effect at the third edge of its clock after the pin falls and `core_rst_n` must be held for 4
`port_clk` cycles, the port side's acknowledge synchronizer cleared by a copy of the core reset synchronized
in `port_clk`, and the updater's divider waiting for the whole input power at `TAPS` = 32 (interface
specification, Resets; specification, Commit rule).
`signoff run --release` was not run on run 17's databases, and release 1.1 is not declared.
Release 1.0.1, commit 5e4e02c, is signed off at both levels with its views (run 11), and stays buildable from
that commit.
The one item still open is the plan's 6 ns insertion delay (10.38 ns mean arrival at ss on run 17), a target
of the physical specification rather than of the requirements, in `signoff/pending`.

## Targets and results

The head's columns are run 17's frozen and ECO databases (runs/17, one checkout of commit 94dde32); the
release 1.0.1 columns are run 11's (runs/11, one checkout of commit 5e4e02c), whose bench, coverage and
mutant figures are from that run's sign-off of the release 1.0 RTL and bench.
Figures marked as estimates rest on the SRAM's typical-only timing view or on its power view with the
specification's 4 mW for each macro (section Sign-off below).

| target | requirement | head frozen, run 17 | head ECO, run 17 | 1.0.1 frozen, run 11 | 1.0.1 ECO, run 11 | source |
|---|---|---|---|---|---|---|
| core clock, setup | 13.0208 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | +0.300 ns at ss (func), +0.214 ns in shift; paths through SRAM pins +4.657 ns, an estimate | +0.007 ns at ss (func), +0.029 ns in shift; paths through SRAM pins +4.742 ns, an estimate | +0.557 ns at ss (func), +2.703 ns in shift; paths through SRAM pins +3.844 ns, an estimate | +0.232 ns at ss (func), +2.191 ns in shift; paths through SRAM pins +3.871 ns, an estimate | signoff slack, `make sram-paths` |
| core clock, hold | met at every corner with 50 ps | +0.027 ns at ff, +0.101 ns at tt, +0.249 ns at ss; paths into SRAM pins +0.081 ns at ff, an estimate | +0.057 ns at ff, +0.085 ns at tt, +0.149 ns at ss; paths into SRAM pins +0.089 ns at ff, an estimate | +0.074 ns at ff, +0.142 ns at tt; paths into SRAM pins +0.095 ns at ff, an estimate | +0.054 ns at ff, +0.070 ns at tt; paths into SRAM pins +0.101 ns at ff, an estimate | signoff slack, `make sram-paths` |
| register port clock | 50 ns, 1.5 ns uncertainty | met | met | met | met | signoff slack |
| port budgets | samples 5.2 ns, symbols 6.0 ns, port 22 ns | met, port registers within 0.143 ns of the mean arrival | met, port registers within 0.190 ns of the mean arrival | met, port registers within 0.144 ns of the mean arrival | met, port registers within 0.172 ns of the mean arrival | signoff clocks |
| core clock skew | within 0.6 ns (plan 0.45 ns) | 0.387 ns at ss, 0.224 ns at tt, 0.166 ns at ff | 0.527 ns at ss (over the plan's 0.45 ns), 0.264 ns at tt, 0.153 ns at ff | 0.374 ns at ss, 0.165 ns at tt, 0.124 ns at ff | 0.454 ns at ss, 0.230 ns at tt, 0.134 ns at ff | own skew check |
| clock-pin slew | 150 ps at tt (plan 130 ps); 0.5 ns at every corner | 116 ps | 125 ps | 131 ps | 148 ps | signoff clocks, electrical |
| insertion delay | 6 ns at ss (doc/physical.rst) | 10.38 ns mean arrival, a miss | 10.98 ns mean arrival, a miss | 8.69 ns mean arrival, a miss | 9.23 ns mean arrival, a miss | signoff clocks |
| hold buffers | under 8% of cell area (plan 5%) | 3.05% | 3.08% | 1.73% | 1.74% | own hold-buffer check |
| static IR drop | within 3% (48 mV) per rail | 5.7 mV (0.36%), an estimate | 5.8 mV (0.36%), an estimate | 9.9 mV (0.62%), an estimate | 10.0 mV (0.62%), an estimate | signoff ir |
| routing, DRC, LVS | clean, no overflow | 0 router violations, 0 DRC markers, LVS pass, no overflow | 0 router violations, 0 DRC markers, LVS pass | 0 router violations, 0 DRC markers, LVS pass, no overflow | 0 router violations, 0 DRC markers, LVS pass | signoff |
| antennas | none | none | none | none | none | signoff antenna |
| slew and load | 0.5 ns, pin limits | none over | none over | none over | none over | signoff electrical |
| banned cells | none after the ECO | | none: 630 `buf_16`, 11 `bufbuf_16`, 1 `inv_16` and 2,379 `dlygate4sd3_1` swapped | | none: 651 `buf_16`, 10 `bufbuf_16`, 6 `inv_16` and 1,324 `dlygate4sd3_1` swapped | own banned-cell check |
| power | | 86.2 mW, an estimate: 28.0 mW the specification's 4 mW for each SRAM, 3.7 mW the SRAM views, 27.8 mW clock gates and buffers, 8.7 mW flops, 10.3 mW buffers and inverters, 7.6 mW other logic | 88.2 mW, an estimate: 28.0 mW the specification's, 3.7 mW the SRAM views, 28.8 mW clock gates and buffers, 8.6 mW flops, 11.2 mW buffers and inverters, 7.9 mW other logic | 114.2 mW, an estimate: 28.0 mW the specification's 4 mW for each SRAM, 29.9 mW the SRAM views, 20.5 mW clock gates and buffers, 17.8 mW flops, 10.2 mW buffers and inverters, 7.9 mW other logic | 116.1 mW, an estimate, 22.8 mW in the clock network | signoff power, `scripts/power_by_unit.py` |
| throughput | 16 symbols every 320 cycles | 320 cycles | | 320 cycles | | bench, workload |
| loop latency | within 352 cycles | at most 340 cycles (an upper bound) | | at most 340 cycles (an upper bound) | | bench, every run |
| outline | 6:1 at 46% | 5,895.7 x 982.6 um, 6.000:1, 50.3% final | unchanged, macros at their frozen places | 5,895.7 x 982.6 um, 6.000:1, 50.1% final | unchanged, macros at their frozen places | floorplan check |
| pins and layers | samples north-west, symbols south-east, port west, met1 to met4 | all pass | pins and pin order as frozen | all pass | pins and pin order as frozen | floorplan check, signoff frozen |
| size | about 35,000 placed cells | 57,784 synthesized cells, 74,091 placed cells with the trees and repair buffers | 74,252 placed cells: 29 added and 56 resized in the repair, 3,021 swapped, 113 moved | 62,861 synthesized cells, 75,749 placed cells with the trees and repair buffers | 75,849 placed cells: 16 added, 2,027 resized or swapped, 124 moved | signoff size |
| coverage | 90% of lines and branches | 99.8% and 99.3% | | 99.5% and 99.2% | | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30; 19 of 20 | | 30 of 30; 20 of 20 | | signoff mutants |

## Sign-off

`make signoff` is the project's sign-off of both levels, and only `SIGNOFF PASS` from the `signoff` command
counts as signed off.
These figures are estimates, because the SRAM has a typical-only timing view and a power view whose own figure
the specification raises by 4 mW a macro:

- setup at ss and hold at ff on paths that start or end at an SRAM pin; the SDC derates the SRAM's cell delays
  by 10% at every corner, which covers 0.040 ns of the +4.657 ns on its read data at ss on run 17, while its
  input setup and hold times take no derate, so the +0.081 ns of hold into its pins at ff rests on the
  typical view alone (`make sram-paths`, physical specification, section Clocks and timing budgets);
- power (28.0 mW of run 17's 86.2 mW is the specification's, and 3.7 mW the views'), and the IR drop at that
  power.

Sign-off leaves these out, and the hand-off carries them:

- glitch power: the workload's activity comes from a simulation without cell delays;
- the RTL-to-netlist comparison is not a full proof for 81 of its 27,895 compare points on run 17's frozen
  database and 80 on its ECO (the FIR's accumulators), which rest on 20,000 random cycles, and it compares only functional mode (`scan_en` and
  `scan_mode` at 0), without the scan outputs, which the scan shift simulation covers;
- metal density is not checked, since the block carries no fill shapes of its own: the chip's fill must
  cover the block;
- the SRAMs are black boxes in DRC and LVS: their pins are checked, not their contents;
- the router's checker skips some of the LEF's `LEF58_ENCLOSURE` rules, which the kit's DRC deck covers;
- the static IR drop feeds the grid at its 244 edge points with ideal supplies, so the chip's own drop adds
  to the block's (doc/integration.rst, section Power);
- the crossings check searches functional mode only and judges structure, not pulse widths or data
  stability, which the bench covers.

The design has about 10,000 flops and many small cells, so at 16 taps, the smallest size allowed, it is above
the 35,000 placed cells that the plan expected (runs/01); no cells were added or cut to reach that figure.

Sign-off's mutant check on the head's RTL and bench (30 drawn, 20 of them in control logic) caught 30 of 30
and 19 of 20 in both of run 17's sign-offs.
The survivor is control mutant 94, the enable of the updater's power-sum clock gate stuck at 1, which changes
no output, since every flop behind that gate is read only after its own valid flag: no test at the pins can
catch it.
Where the check's equivalence proof of it ends within its time the mutant is redrawn and the figure is 20 of
20; in run 17 and in an earlier run beside a layout run it did not, so the figure depends on the proof's time
(verification plan, Mutants).

The reset's assertion reaches what the flops with an asynchronous clear feed through their clear arcs, which
neither the flow nor sign-off times (OpenSTA's default); on run 17's frozen database with its ss view SPEF
such paths reach -5.023 ns at ss at 363 endpoints (-5.588 ns at 390 on its ECO), into registers, SRAM inputs and clock gates that hold
nothing read after the reset (`make reset-clear-arcs`, design review, W4).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lanus_eq` |
| `tb/` | the top-level testbench and a model of the SRAM macro that checks the block's reads |
| `model/` | the bit-exact reference model, the transmitter and channel, and the case generator |
| `tests/cases/` | the test cases, generated by `model/gen_cases.py` |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis, scan, floorplan, pins, power grid, placement, clock trees, routing |
| `scripts/` | the project's own checks (floorplan and scan targets, placed constraints, power feed points, pictures) and the stage records |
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
| `make resume` | keeps the leading stages of the build folder whose records match the checkout, and removes the outputs of the first stage that differs and of every later one (run first by every flow and ECO target) |
| `make place` | synthesis, floorplan, power grid, scan and global placement |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make grt` | through global routing, with the repairs and the clock balancing after it |
| `make check-bins` | the tap bank's 40 um bins on the global-route database against 0.8 (`check-bins-fault` must see it fail) |
| `make post-route` | the post-route stage on the routed database: extraction, clock trim and repairs, and the routes of each round, each step in a process of its own |
| `make final` | the whole flow: clock trees, routing, the post-route stage, fill and the GDS with the SRAMs merged |
| `make own-checks` | the project's own checks on the final database: skew by corner, hold buffer area, floorplan and layers, scan shift and four-state reset simulations |
| `make signoff` | both levels from a clean checkout: `make final`, then `make signoff-frozen-db` beside `make signoff-eco`; it fails when any part fails, and a failed flow stops it; at eight threads 4 h 10 min on run 11; a rebuild on another machine took 6 h 25 min as the two targets in sequence |
| `make signoff-frozen` | `make final`, then the frozen database's own checks beside `signoff run signoff/lanus_eq.toml --record`; the flow 2 h 07 min to 2 h 20 min at eight threads on runs 10 and 11, 3 h 20 min on another machine, the sign-off 30 to 41 min |
| `make signoff-frozen-db` | the frozen database's own checks and sign-off alone, on a database that is already built |
| `make eco-kit`, `make eco`, `make signoff-eco` | the kit update, the ECO's stages on the frozen database (67 to 80 min at eight threads on runs 10 and 11, 1 h 45 min on another machine), and the ECO's own checks beside `signoff run signoff/lanus_eq_eco.toml --record` (30 to 40 min) |
| `make views-frozen`, `make views` | the hand-off views of the frozen database, and of both databases: GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner (doc/integration.rst) |
| `make views-check` | checks the views, and compares each view SDC with its mode's own SDC on the same database (worst setup and hold within 1 ps, equal constrained endpoints); `views-check-fault` must see it reject a bad LEF, Liberty and view SDC |
| `make sram-paths` | worst setup at ss and hold at ff of both databases by kind of path, with the paths through SRAM pins apart and once at the SRAM view's own delays |
| `make sim-taps32` | the bench at `TAPS` = 32 on the RTL, on `tests/cases/taps32/adapt` after the model has written that case again unchanged |
| `bash .ci/run` | what CI runs |

Each stage of the flow and of the ECO records a digest of what it read under `build/stages`, and every flow and
ECO target first keeps the stages whose digests still match, so a new checkout of the same sources reuses a
kept build folder and rebuilds only from the first stage whose inputs changed (`make resume`, physical
specification, section Stage records).

Each own check has a fault target (`check-skew-fault`, `check-hold-buffers-fault`,
`check-final-floorplan-fault`, `sim-scan-fault`, `sim-reset-fault`, `check-floorplan-fault`, `check-banned-fault`, `views-check-fault`) that passes only
when the check rejects a faulty copy.
`sim-taps32` has none; it fails on the RTL before the updater's repair (runs/16).
The SDC sets no clock-path transition limit, so no own clock slew check is needed; sign-off's clocks check
judges the clock-pin slew.
