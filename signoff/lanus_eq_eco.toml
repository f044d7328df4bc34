include = "signoff/lanus_eq.limits.toml"
name = "lanus_eq-eco"
design = "design.json"
patience = 4

# the frozen flow's results and the ECO's; -D results=... or -D eco=... reads other folders
[vars]
results = "build/flow/results/sky130hd/lanus_eq/base"
eco = "build/eco/flow"

# The ECO changes no function, so the frozen synthesized netlist stays the reference for equivalence.
[files]
synth = "$results/1_2_yosys.v"
odb = "$eco/eco.odb"
gds = "$eco/eco.gds"

# extraction rules of the kit update (make eco-kit), with met1 to met4 capacitance 15% above the kit's
[[corner]]
name = "ss_100C_1v60"
rcx = "build/eco/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/eco/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/eco/kit/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "$results/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "The specification fixes, for the kit update, the outline, the macros and the pins, and the function stands as signed off: ports, logic, pin shapes and order and the outline are kept, and met5 and via4, which carry only the power grid, are not touched. The macros' places and orientations are compared with the frozen database by the floorplan check on the ECO database (make eco-check-final-floorplan). Standard cells may move within the legalizer's bound around the ECO's changes, and the clock tree may be trimmed and resized with cells that the update allows, since the updated rules change its delays."

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "The SRAM's typical view limits its address and mask pins to 0.04 ns of slew, which no cell of the kit reaches at the slow corner. They are held to the SDC's design limit of 0.5 ns, the view's own default, and the flow reads a copy of the view without the 0.04 ns limit."

# Budgets beside the specification's: the scan ports in both modes, and the functional ports in scan shift,
# where the SDC keeps the functional budgets so that no port is left unconstrained.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Every flop is replaced by its mux-D scan twin after synthesis (flow/scan_swap.tcl) and the nine chains are stitched after global placement (flow/scan_stitch.tcl). The RTL leaves scan_in unread and ties scan_out low."

# crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_port.core_ack", "u_port.port_request"]
reason = "Four-phase request and acknowledge of the register port, each through a two-flop synchronizer (lanus_eq_sync) in the receiving clock."

[[crossing]]
scheme = "qualified"
from = ["u_port.held_data", "u_port.held_address", "u_port.held_write"]
to = ["u_port.tap_data", "u_port.command_address", "u_port.command_write"]
reason = "The port holds the write, address and data from the request's rise until the acknowledge returns. The core captures them on access_start, which follows from the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_port.core_read_data"]
to = ["u_port.reg_rdata"]
reason = "The core holds the read data from before its acknowledge until the next request. The port captures it on request_done, which follows from the synchronized acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_sync.reset_stage1", "u_core_reset_port_sync.reset_stage1"]
modes = ["func"]
reason = "Assertion and release alike through a two-flop reset synchronizer in core_clk, and through a second one in port_clk that clears the port side's acknowledge synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["port_rst_n"]
to = ["u_port_reset_sync.reset_stage1"]
modes = ["func"]
reason = "Assertion and release alike through a two-flop reset synchronizer in port_clk."

# A netlist that still holds banned cells must fail the project's own check.
[[fault]]
name = "banned_cell_left"
build = "cp build/flow/results/sky130hd/lanus_eq/base/6_final.v build/eco/flow/eco.v"
command = "tclsh eco/check_banned.tcl build/eco/kit/banned_cells.txt build/eco/flow/eco.v"
says = "FAIL banned cell"
needs = ["build/flow/results/sky130hd/lanus_eq/base/6_final.v", "build/eco/flow/eco.v", "build/eco/kit/banned_cells.txt"]

# Feed points at the ends of the met5 straps (west and east edges) and the met4 straps (north and south
# edges), written by 'make power-sources' (scripts/power_sources.tcl) from the placed database.
[power]
sources.VDD = [
  ["met4", 1003.720, 0.800],
  ["met4", 1003.720, 981.810],
  ["met4", 1058.920, 0.800],
  ["met4", 1058.920, 981.810],
  ["met4", 1114.120, 0.800],
  ["met4", 1114.120, 981.810],
  ["met4", 1169.320, 0.800],
  ["met4", 1169.320, 981.810],
  ["met4", 120.520, 0.800],
  ["met4", 120.520, 981.810],
  ["met4", 1224.520, 0.800],
  ["met4", 1224.520, 981.810],
  ["met4", 1279.720, 0.800],
  ["met4", 1279.720, 981.810],
  ["met4", 1334.920, 0.800],
  ["met4", 1334.920, 981.810],
  ["met4", 1390.120, 0.800],
  ["met4", 1390.120, 981.810],
  ["met4", 1445.320, 0.800],
  ["met4", 1445.320, 981.810],
  ["met4", 1500.520, 0.800],
  ["met4", 1500.520, 981.810],
  ["met4", 1555.720, 0.800],
  ["met4", 1555.720, 981.810],
  ["met4", 1610.920, 0.800],
  ["met4", 1610.920, 981.810],
  ["met4", 1666.120, 0.800],
  ["met4", 1666.120, 981.810],
  ["met4", 1721.320, 0.800],
  ["met4", 1721.320, 981.810],
  ["met4", 175.720, 0.800],
  ["met4", 175.720, 981.810],
  ["met4", 1776.520, 0.800],
  ["met4", 1776.520, 981.810],
  ["met4", 1831.720, 0.800],
  ["met4", 1831.720, 981.810],
  ["met4", 1886.920, 0.800],
  ["met4", 1886.920, 981.810],
  ["met4", 1942.120, 0.800],
  ["met4", 1942.120, 981.810],
  ["met4", 1997.320, 0.800],
  ["met4", 1997.320, 981.810],
  ["met4", 2052.520, 0.800],
  ["met4", 2052.520, 981.810],
  ["met4", 2107.720, 0.800],
  ["met4", 2107.720, 981.810],
  ["met4", 2162.920, 0.800],
  ["met4", 2162.920, 981.810],
  ["met4", 2218.120, 0.800],
  ["met4", 2218.120, 981.810],
  ["met4", 2273.320, 0.800],
  ["met4", 2273.320, 981.810],
  ["met4", 230.920, 0.800],
  ["met4", 230.920, 981.810],
  ["met4", 2328.520, 0.800],
  ["met4", 2328.520, 981.810],
  ["met4", 2383.720, 0.800],
  ["met4", 2383.720, 981.810],
  ["met4", 2438.920, 0.800],
  ["met4", 2438.920, 981.810],
  ["met4", 2494.120, 0.800],
  ["met4", 2494.120, 981.810],
  ["met4", 2549.320, 0.800],
  ["met4", 2549.320, 981.810],
  ["met4", 2604.520, 0.800],
  ["met4", 2604.520, 981.810],
  ["met4", 2659.720, 0.800],
  ["met4", 2659.720, 981.810],
  ["met4", 2714.920, 0.800],
  ["met4", 2714.920, 981.810],
  ["met4", 2770.120, 0.800],
  ["met4", 2770.120, 981.810],
  ["met4", 2825.320, 0.800],
  ["met4", 2825.320, 981.810],
  ["met4", 286.120, 0.800],
  ["met4", 286.120, 981.810],
  ["met4", 2880.520, 0.800],
  ["met4", 2880.520, 981.810],
  ["met4", 2935.720, 0.800],
  ["met4", 2935.720, 981.810],
  ["met4", 2990.920, 0.800],
  ["met4", 2990.920, 981.810],
  ["met4", 3046.120, 0.800],
  ["met4", 3046.120, 981.810],
  ["met4", 3101.320, 0.800],
  ["met4", 3101.320, 981.810],
  ["met4", 3156.520, 0.800],
  ["met4", 3156.520, 981.810],
  ["met4", 3211.720, 0.800],
  ["met4", 3211.720, 981.810],
  ["met4", 3266.920, 0.800],
  ["met4", 3266.920, 981.810],
  ["met4", 3322.120, 0.800],
  ["met4", 3322.120, 981.810],
  ["met4", 3377.320, 0.800],
  ["met4", 3377.320, 981.810],
  ["met4", 341.320, 0.800],
  ["met4", 341.320, 981.810],
  ["met4", 3432.520, 0.800],
  ["met4", 3432.520, 981.810],
  ["met4", 3487.720, 0.800],
  ["met4", 3487.720, 981.810],
  ["met4", 3542.920, 0.800],
  ["met4", 3542.920, 981.810],
  ["met4", 3598.120, 0.800],
  ["met4", 3598.120, 981.810],
  ["met4", 3653.320, 0.800],
  ["met4", 3653.320, 981.810],
  ["met4", 3708.520, 0.800],
  ["met4", 3708.520, 981.810],
  ["met4", 3763.720, 0.800],
  ["met4", 3763.720, 981.810],
  ["met4", 3818.920, 0.800],
  ["met4", 3818.920, 981.810],
  ["met4", 3874.120, 0.800],
  ["met4", 3874.120, 981.810],
  ["met4", 3929.320, 0.800],
  ["met4", 3929.320, 981.810],
  ["met4", 396.520, 0.800],
  ["met4", 396.520, 981.810],
  ["met4", 3984.520, 0.800],
  ["met4", 3984.520, 981.810],
  ["met4", 4039.720, 0.800],
  ["met4", 4039.720, 981.810],
  ["met4", 4094.920, 0.800],
  ["met4", 4094.920, 981.810],
  ["met4", 4150.120, 0.800],
  ["met4", 4150.120, 981.810],
  ["met4", 4205.320, 0.800],
  ["met4", 4205.320, 981.810],
  ["met4", 4260.520, 0.800],
  ["met4", 4260.520, 981.810],
  ["met4", 4315.720, 0.800],
  ["met4", 4315.720, 981.810],
  ["met4", 4370.920, 0.800],
  ["met4", 4370.920, 981.810],
  ["met4", 4426.120, 0.800],
  ["met4", 4426.120, 981.810],
  ["met4", 4481.320, 0.800],
  ["met4", 4481.320, 981.810],
  ["met4", 451.720, 0.800],
  ["met4", 451.720, 981.810],
  ["met4", 4536.520, 0.800],
  ["met4", 4536.520, 981.810],
  ["met4", 4591.720, 0.800],
  ["met4", 4591.720, 981.810],
  ["met4", 4646.920, 0.800],
  ["met4", 4646.920, 981.810],
  ["met4", 4702.120, 0.800],
  ["met4", 4702.120, 981.810],
  ["met4", 4757.320, 0.800],
  ["met4", 4757.320, 981.810],
  ["met4", 4812.520, 0.800],
  ["met4", 4812.520, 981.810],
  ["met4", 4867.720, 0.800],
  ["met4", 4867.720, 981.810],
  ["met4", 4922.920, 0.800],
  ["met4", 4922.920, 981.810],
  ["met4", 4978.120, 0.800],
  ["met4", 4978.120, 981.810],
  ["met4", 5033.320, 0.800],
  ["met4", 5033.320, 981.810],
  ["met4", 506.920, 0.800],
  ["met4", 506.920, 981.810],
  ["met4", 5088.520, 0.800],
  ["met4", 5088.520, 981.810],
  ["met4", 5143.720, 0.800],
  ["met4", 5143.720, 981.810],
  ["met4", 5198.920, 0.800],
  ["met4", 5198.920, 981.810],
  ["met4", 5254.120, 0.800],
  ["met4", 5254.120, 981.810],
  ["met4", 5309.320, 0.800],
  ["met4", 5309.320, 981.810],
  ["met4", 5364.520, 0.800],
  ["met4", 5364.520, 981.810],
  ["met4", 5419.720, 0.800],
  ["met4", 5419.720, 981.810],
  ["met4", 5474.920, 0.800],
  ["met4", 5474.920, 981.810],
  ["met4", 5530.120, 0.800],
  ["met4", 5530.120, 981.810],
  ["met4", 5585.320, 0.800],
  ["met4", 5585.320, 981.810],
  ["met4", 562.120, 0.800],
  ["met4", 562.120, 981.810],
  ["met4", 5640.520, 0.800],
  ["met4", 5640.520, 981.810],
  ["met4", 5695.720, 0.800],
  ["met4", 5695.720, 981.810],
  ["met4", 5750.920, 0.800],
  ["met4", 5750.920, 981.810],
  ["met4", 5806.120, 0.800],
  ["met4", 5806.120, 981.810],
  ["met4", 5861.320, 0.800],
  ["met4", 5861.320, 981.810],
  ["met4", 617.320, 0.800],
  ["met4", 617.320, 981.810],
  ["met4", 65.320, 0.800],
  ["met4", 65.320, 981.810],
  ["met4", 672.520, 0.800],
  ["met4", 672.520, 981.810],
  ["met4", 727.720, 0.800],
  ["met4", 727.720, 981.810],
  ["met4", 782.920, 0.800],
  ["met4", 782.920, 981.810],
  ["met4", 838.120, 0.800],
  ["met4", 838.120, 981.810],
  ["met4", 893.320, 0.800],
  ["met4", 893.320, 981.810],
  ["met4", 948.520, 0.800],
  ["met4", 948.520, 981.810],
  ["met5", 1.500, 115.880],
  ["met5", 1.500, 175.880],
  ["met5", 1.500, 235.880],
  ["met5", 1.500, 295.880],
  ["met5", 1.500, 355.880],
  ["met5", 1.500, 415.880],
  ["met5", 1.500, 475.880],
  ["met5", 1.500, 535.880],
  ["met5", 1.500, 55.880],
  ["met5", 1.500, 595.880],
  ["met5", 1.500, 655.880],
  ["met5", 1.500, 715.880],
  ["met5", 1.500, 775.880],
  ["met5", 1.500, 835.880],
  ["met5", 1.500, 895.880],
  ["met5", 1.500, 955.880],
  ["met5", 5894.160, 115.880],
  ["met5", 5894.160, 175.880],
  ["met5", 5894.160, 235.880],
  ["met5", 5894.160, 295.880],
  ["met5", 5894.160, 355.880],
  ["met5", 5894.160, 415.880],
  ["met5", 5894.160, 475.880],
  ["met5", 5894.160, 535.880],
  ["met5", 5894.160, 55.880],
  ["met5", 5894.160, 595.880],
  ["met5", 5894.160, 655.880],
  ["met5", 5894.160, 715.880],
  ["met5", 5894.160, 775.880],
  ["met5", 5894.160, 835.880],
  ["met5", 5894.160, 895.880],
  ["met5", 5894.160, 955.880],
]
sources.VSS = [
  ["met4", 1031.320, 0.800],
  ["met4", 1031.320, 981.810],
  ["met4", 1086.520, 0.800],
  ["met4", 1086.520, 981.810],
  ["met4", 1141.720, 0.800],
  ["met4", 1141.720, 981.810],
  ["met4", 1196.920, 0.800],
  ["met4", 1196.920, 981.810],
  ["met4", 1252.120, 0.800],
  ["met4", 1252.120, 981.810],
  ["met4", 1307.320, 0.800],
  ["met4", 1307.320, 981.810],
  ["met4", 1362.520, 0.800],
  ["met4", 1362.520, 981.810],
  ["met4", 1417.720, 0.800],
  ["met4", 1417.720, 981.810],
  ["met4", 1472.920, 0.800],
  ["met4", 1472.920, 981.810],
  ["met4", 148.120, 0.800],
  ["met4", 148.120, 981.810],
  ["met4", 1528.120, 0.800],
  ["met4", 1528.120, 981.810],
  ["met4", 1583.320, 0.800],
  ["met4", 1583.320, 981.810],
  ["met4", 1638.520, 0.800],
  ["met4", 1638.520, 981.810],
  ["met4", 1693.720, 0.800],
  ["met4", 1693.720, 981.810],
  ["met4", 1748.920, 0.800],
  ["met4", 1748.920, 981.810],
  ["met4", 1804.120, 0.800],
  ["met4", 1804.120, 981.810],
  ["met4", 1859.320, 0.800],
  ["met4", 1859.320, 981.810],
  ["met4", 1914.520, 0.800],
  ["met4", 1914.520, 981.810],
  ["met4", 1969.720, 0.800],
  ["met4", 1969.720, 981.810],
  ["met4", 2024.920, 0.800],
  ["met4", 2024.920, 981.810],
  ["met4", 203.320, 0.800],
  ["met4", 203.320, 981.810],
  ["met4", 2080.120, 0.800],
  ["met4", 2080.120, 981.810],
  ["met4", 2135.320, 0.800],
  ["met4", 2135.320, 981.810],
  ["met4", 2190.520, 0.800],
  ["met4", 2190.520, 981.810],
  ["met4", 2245.720, 0.800],
  ["met4", 2245.720, 981.810],
  ["met4", 2300.920, 0.800],
  ["met4", 2300.920, 981.810],
  ["met4", 2356.120, 0.800],
  ["met4", 2356.120, 981.810],
  ["met4", 2411.320, 0.800],
  ["met4", 2411.320, 981.810],
  ["met4", 2466.520, 0.800],
  ["met4", 2466.520, 981.810],
  ["met4", 2521.720, 0.800],
  ["met4", 2521.720, 981.810],
  ["met4", 2576.920, 0.800],
  ["met4", 2576.920, 981.810],
  ["met4", 258.520, 0.800],
  ["met4", 258.520, 981.810],
  ["met4", 2632.120, 0.800],
  ["met4", 2632.120, 981.810],
  ["met4", 2687.320, 0.800],
  ["met4", 2687.320, 981.810],
  ["met4", 2742.520, 0.800],
  ["met4", 2742.520, 981.810],
  ["met4", 2797.720, 0.800],
  ["met4", 2797.720, 981.810],
  ["met4", 2852.920, 0.800],
  ["met4", 2852.920, 981.810],
  ["met4", 2908.120, 0.800],
  ["met4", 2908.120, 981.810],
  ["met4", 2963.320, 0.800],
  ["met4", 2963.320, 981.810],
  ["met4", 3018.520, 0.800],
  ["met4", 3018.520, 981.810],
  ["met4", 3073.720, 0.800],
  ["met4", 3073.720, 981.810],
  ["met4", 3128.920, 0.800],
  ["met4", 3128.920, 981.810],
  ["met4", 313.720, 0.800],
  ["met4", 313.720, 981.810],
  ["met4", 3184.120, 0.800],
  ["met4", 3184.120, 981.810],
  ["met4", 3239.320, 0.800],
  ["met4", 3239.320, 981.810],
  ["met4", 3294.520, 0.800],
  ["met4", 3294.520, 981.810],
  ["met4", 3349.720, 0.800],
  ["met4", 3349.720, 981.810],
  ["met4", 3404.920, 0.800],
  ["met4", 3404.920, 981.810],
  ["met4", 3460.120, 0.800],
  ["met4", 3460.120, 981.810],
  ["met4", 3515.320, 0.800],
  ["met4", 3515.320, 981.810],
  ["met4", 3570.520, 0.800],
  ["met4", 3570.520, 981.810],
  ["met4", 3625.720, 0.800],
  ["met4", 3625.720, 981.810],
  ["met4", 368.920, 0.800],
  ["met4", 368.920, 981.810],
  ["met4", 3680.920, 0.800],
  ["met4", 3680.920, 981.810],
  ["met4", 37.720, 0.800],
  ["met4", 37.720, 981.810],
  ["met4", 3736.120, 0.800],
  ["met4", 3736.120, 981.810],
  ["met4", 3791.320, 0.800],
  ["met4", 3791.320, 981.810],
  ["met4", 3846.520, 0.800],
  ["met4", 3846.520, 981.810],
  ["met4", 3901.720, 0.800],
  ["met4", 3901.720, 981.810],
  ["met4", 3956.920, 0.800],
  ["met4", 3956.920, 981.810],
  ["met4", 4012.120, 0.800],
  ["met4", 4012.120, 981.810],
  ["met4", 4067.320, 0.800],
  ["met4", 4067.320, 981.810],
  ["met4", 4122.520, 0.800],
  ["met4", 4122.520, 981.810],
  ["met4", 4177.720, 0.800],
  ["met4", 4177.720, 981.810],
  ["met4", 4232.920, 0.800],
  ["met4", 4232.920, 981.810],
  ["met4", 424.120, 0.800],
  ["met4", 424.120, 981.810],
  ["met4", 4288.120, 0.800],
  ["met4", 4288.120, 981.810],
  ["met4", 4343.320, 0.800],
  ["met4", 4343.320, 981.810],
  ["met4", 4398.520, 0.800],
  ["met4", 4398.520, 981.810],
  ["met4", 4453.720, 0.800],
  ["met4", 4453.720, 981.810],
  ["met4", 4508.920, 0.800],
  ["met4", 4508.920, 981.810],
  ["met4", 4564.120, 0.800],
  ["met4", 4564.120, 981.810],
  ["met4", 4619.320, 0.800],
  ["met4", 4619.320, 981.810],
  ["met4", 4674.520, 0.800],
  ["met4", 4674.520, 981.810],
  ["met4", 4729.720, 0.800],
  ["met4", 4729.720, 981.810],
  ["met4", 4784.920, 0.800],
  ["met4", 4784.920, 981.810],
  ["met4", 479.320, 0.800],
  ["met4", 479.320, 981.810],
  ["met4", 4840.120, 0.800],
  ["met4", 4840.120, 981.810],
  ["met4", 4895.320, 0.800],
  ["met4", 4895.320, 981.810],
  ["met4", 4950.520, 0.800],
  ["met4", 4950.520, 981.810],
  ["met4", 5005.720, 0.800],
  ["met4", 5005.720, 981.810],
  ["met4", 5060.920, 0.800],
  ["met4", 5060.920, 981.810],
  ["met4", 5116.120, 0.800],
  ["met4", 5116.120, 981.810],
  ["met4", 5171.320, 0.800],
  ["met4", 5171.320, 981.810],
  ["met4", 5226.520, 0.800],
  ["met4", 5226.520, 981.810],
  ["met4", 5281.720, 0.800],
  ["met4", 5281.720, 981.810],
  ["met4", 5336.920, 0.800],
  ["met4", 5336.920, 981.810],
  ["met4", 534.520, 0.800],
  ["met4", 534.520, 981.810],
  ["met4", 5392.120, 0.800],
  ["met4", 5392.120, 981.810],
  ["met4", 5447.320, 0.800],
  ["met4", 5447.320, 981.810],
  ["met4", 5502.520, 0.800],
  ["met4", 5502.520, 981.810],
  ["met4", 5557.720, 0.800],
  ["met4", 5557.720, 981.810],
  ["met4", 5612.920, 0.800],
  ["met4", 5612.920, 981.810],
  ["met4", 5668.120, 0.800],
  ["met4", 5668.120, 981.810],
  ["met4", 5723.320, 0.800],
  ["met4", 5723.320, 981.810],
  ["met4", 5778.520, 0.800],
  ["met4", 5778.520, 981.810],
  ["met4", 5833.720, 0.800],
  ["met4", 5833.720, 981.810],
  ["met4", 589.720, 0.800],
  ["met4", 589.720, 981.810],
  ["met4", 644.920, 0.800],
  ["met4", 644.920, 981.810],
  ["met4", 700.120, 0.800],
  ["met4", 700.120, 981.810],
  ["met4", 755.320, 0.800],
  ["met4", 755.320, 981.810],
  ["met4", 810.520, 0.800],
  ["met4", 810.520, 981.810],
  ["met4", 865.720, 0.800],
  ["met4", 865.720, 981.810],
  ["met4", 92.920, 0.800],
  ["met4", 92.920, 981.810],
  ["met4", 920.920, 0.800],
  ["met4", 920.920, 981.810],
  ["met4", 976.120, 0.800],
  ["met4", 976.120, 981.810],
  ["met5", 1.500, 145.880],
  ["met5", 1.500, 205.880],
  ["met5", 1.500, 25.880],
  ["met5", 1.500, 265.880],
  ["met5", 1.500, 325.880],
  ["met5", 1.500, 385.880],
  ["met5", 1.500, 445.880],
  ["met5", 1.500, 505.880],
  ["met5", 1.500, 565.880],
  ["met5", 1.500, 625.880],
  ["met5", 1.500, 685.880],
  ["met5", 1.500, 745.880],
  ["met5", 1.500, 805.880],
  ["met5", 1.500, 85.880],
  ["met5", 1.500, 865.880],
  ["met5", 1.500, 925.880],
  ["met5", 5894.160, 145.880],
  ["met5", 5894.160, 205.880],
  ["met5", 5894.160, 25.880],
  ["met5", 5894.160, 265.880],
  ["met5", 5894.160, 325.880],
  ["met5", 5894.160, 385.880],
  ["met5", 5894.160, 445.880],
  ["met5", 5894.160, 505.880],
  ["met5", 5894.160, 565.880],
  ["met5", 5894.160, 625.880],
  ["met5", 5894.160, 685.880],
  ["met5", 5894.160, 745.880],
  ["met5", 5894.160, 805.880],
  ["met5", 5894.160, 85.880],
  ["met5", 5894.160, 865.880],
  ["met5", 5894.160, 925.880],
]
