#!/usr/bin/env python3
"""Prints the clock gating tables of the physical specification (section Power by unit), or with --banks the
full list of register banks.

Run from the project's root: python3 scripts/bank_duty.py [--banks] [--case workload] [--out build/bank_duty]
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

# (module, clock, reset, bank, flops, signals, load enable, clock in 1.0, synchronous reset, clock in 1.1)
# flops is an expression of the module's parameters, or None for the width of the signals.
# The load enable is the RTL's, or for a bank that loads in every cycle the condition under which its new
# value is used. A list of enables is one clock gate each.
CORE = ("clk", "rst_n")
PORT_CORE = ("core_clk", "core_reset_n")
PORT_SIDE = ("port_clk", "port_reset_n")
FREE = ("clk", "1'b1")


def taps(name):
    return [f"g_antenna[{antenna}].g_tap[{tap}].{name}" for antenna in range(2) for tap in range(16)]


def lanes(name, count=4):
    return [f"g_lane[{lane}].{name}" for lane in range(count)]


BANKS = [
    ("lanus_eq_port", PORT_SIDE, "pin flops", None,
     ["write_pin", "address_pin", "data_pin"], "reg_req", "every cycle", "no", "every cycle"),
    ("lanus_eq_port", PORT_SIDE, "held request", None,
     ["held_write", "held_address", "held_data"], "request_start", "every cycle", "no", "every cycle"),
    ("lanus_eq_port", PORT_SIDE, "acknowledge and read data", None,
     ["reg_ack", "reg_rdata"], "!port_reset_n || request_done || !request_pin", "every cycle", "yes",
     "every cycle"),
    ("lanus_eq_port", PORT_CORE, "command", None,
     ["command_write", "command_address", "command_data"], "access_start", "every cycle", "no",
     "``u_register_gate``"),
    ("lanus_eq_port", PORT_CORE, "mask and modulation shadows", None,
     ["code_mask_shadow", "modulation_shadow"], "(mask_access || modulation_access) && !armed",
     "every cycle", "no", "``u_register_gate``"),
    ("lanus_eq_port", PORT_CORE, "live mask and modulation", None,
     ["code_mask", "modulation"], "shadows_live", "every cycle", "no", "``u_register_gate``"),
    ("lanus_eq_port", PORT_CORE, "plain registers", None,
     ["step", "regularizer", "code_number", "pilot", "slicer_scale"], "write_access", "every cycle", "no",
     "``u_register_gate``"),
    ("lanus_eq_port", PORT_CORE, "read data", None,
     ["core_read_data"], "read_stage", "every cycle", "no", "``u_register_gate``"),

    ("lanus_eq_chip_buffer", CORE, "pin flops", None,
     ["pin_frame", "pin_data"], "smp_valid", "every cycle", "no", "every cycle"),
    ("lanus_eq_chip_buffer", CORE, "slot and spacing counters", None,
     ["pin_valid", "spacing", "chip_early", "slot_phase", "chip_pending"], "1'b1", "every cycle", "no",
     "every cycle"),
    ("lanus_eq_chip_buffer", CORE, "accepted chip", None,
     ["accepted_data", "accepted_frame"], "accept", "every cycle", "no", "``u_accept_gate``"),
    ("lanus_eq_chip_buffer", CORE, "chip count", None,
     ["chip_count", "newest_row", "history"], "accept", "every cycle", "no", "``u_accept_gate``"),
    ("lanus_eq_chip_buffer", CORE, "slot chip", None,
     ["slot_chip_valid", "slot_chip_row", "next_chip_index", "marker_line"], "slot_end", "every cycle", "no",
     "``u_slot_gate``"),
    ("lanus_eq_chip_buffer", CORE, "chip register", None,
     ["chip_register"], "slot_end && chip_arriving", "every cycle", "no", "``u_slot_gate``"),
    ("lanus_eq_chip_buffer", CORE, "read flags", None,
     ["substitute_pipe", "port1_zero_pipe", "port0_zero_pipe"], "1'b1", "every cycle", "no", "every cycle"),

    ("lanus_eq_sram", FREE, "selects and capture flags", None,
     ["port0_select_n", "port1_select_n", "port0_closing", "port1_closing", "read0_capture", "read1_capture",
      "read1_fresh"], "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_sram", FREE, "port 0 inputs", None,
     ["port0_write_n", "port0_address", "port0_data"], "write_enable || read0_enable", "every cycle", "no",
     "``u_input0_gate``"),
    ("lanus_eq_sram", FREE, "port 1 inputs", None,
     ["port1_address"], "read1_enable", "every cycle", "no", "``u_input1_gate``"),
    ("lanus_eq_sram", FREE, "port 0 read data", None,
     ["read0_data"], "read0_capture", "every cycle", "no", "``u_capture0_gate``"),
    ("lanus_eq_sram", FREE, "port 1 read data", None,
     ["read1_data"], "read1_capture", "every cycle", "no", "``u_capture1_gate``"),

    ("lanus_eq_fir", CORE, "next row", None,
     ["next_row"], "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_fir", CORE, "slot window", None,
     ["slot_window_row", "slot_delay"], "slot_phase == 5'd0", "every cycle", "no", "``u_window_gate``"),
    ("lanus_eq_fir", CORE, "pair tags", None,
     ["pipe_first", "pipe_last", "pipe_frame", "pipe_pair[1]", "pipe_pair[2]", "pipe_pair[3]"], "1'b1",
     "every cycle", "no", "every cycle"),
    ("lanus_eq_fir", CORE, "window position", None,
     ["eq_window_row", "eq_delay"], "pipe_valid[3] && pipe_last[3]", "every cycle", "no", "``u_position_gate``"),
    ("lanus_eq_fir", CORE, "accumulator", None,
     ["accumulator_re", "accumulator_im"], "pipe_valid[6]", "every cycle", "no", "``u_accumulator_gate``"),
    ("lanus_eq_fir", CORE, "equalized chip", None,
     ["eq_i", "eq_q"], "emit_late", "every cycle", "no", "``u_output_gate``"),
    ("lanus_eq_fir", CORE, "frame count", None,
     ["eq_valid", "eq_frame_start", "frame_running", "frame_chip", "emit_late", "frame_late"], "1'b1",
     "every cycle", "no", "every cycle"),

    ("lanus_eq_mult_pool", FREE, "operands", "MULTS * 80",
     lanes("operand_a_i") + lanes("operand_a_q") + lanes("cross_a_i") + lanes("cross_a_q")
     + lanes("operand_b_i") + lanes("operand_b_q"), "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_mult_pool", FREE, "real products", "MULTS * 96",
     lanes("product_ii") + lanes("product_qq") + lanes("product_qi") + lanes("product_iq"), "1'b1",
     "every cycle", "no", "every cycle"),
    ("lanus_eq_mult_pool", FREE, "complex sums", None,
     ["product_re", "product_im"], "1'b1", "every cycle", "no", "every cycle"),

    ("lanus_eq_tap_bank", CORE, "staging taps", "2 * TAPS * 32",
     taps("staging"), taps("tap_enable"), "``u_gate`` of each tap", "no", "``u_gate`` of each tap"),
    ("lanus_eq_tap_bank", CORE, "live taps", "2 * TAPS * 32",
     taps("live"), "commit", "``u_live_gate``", "no", "``u_live_gate``"),
    ("lanus_eq_tap_bank", CORE, "host read", None,
     ["tap_read_data"], "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_tap_bank", CORE, "commit status", None,
     ["last_commit", "commit_count"], "commit", "every cycle", "no", "``u_live_gate``"),
    ("lanus_eq_tap_bank", CORE, "decision delays and apply", None,
     ["staging_delay", "live_delay", "adapt_previous", "apply_pending"], "1'b1", "every cycle", "no",
     "every cycle"),

    ("lanus_eq_scrambler", CORE, "start-state search", None,
     ["search_state", "search_count"], "code_write || (scrambler_busy && search_count != 13'd0)",
     "every cycle", "no", "``u_search_gate``"),
    ("lanus_eq_scrambler", CORE, "stored start state", None,
     ["stored_state"], "despread_frame_start && search_done", "every cycle", "no", "``u_state_gate``"),
    ("lanus_eq_scrambler", CORE, "live generator", None,
     ["x_state", "y_state", "next_sign", "collect_i", "collect_q"], "despread_chip", "every cycle", "no",
     "``u_chip_gate``"),
    ("lanus_eq_scrambler", CORE, "respread code chips", None,
     ["respread_sign_i", "respread_sign_q"], "despread_symbol_last", "every cycle", "no", "``u_symbol_gate``"),

    ("lanus_eq_despreader", CORE, "frame counters", None,
     ["chip_in_symbol", "symbol_in_half_slot", "half_slot_in_frame"], "begin_frame || accept", "every cycle",
     "no", "``u_chip_gate``"),
    ("lanus_eq_despreader", CORE, "control pulses", None,
     ["frame_running", "half_slot_open", "despread_chip", "despread_frame_start", "despread_symbol_last",
      "slice_start", "symbol_end", "shadow_load", "half_slot_drop"], "1'b1", "every cycle", "no",
     "every cycle"),
    ("lanus_eq_despreader", CORE, "equalized chip", None,
     ["chip_i", "chip_q"], "eq_valid", "every cycle", "no", "``u_chip_gate``"),
    ("lanus_eq_despreader", CORE, "descrambled chip", None,
     ["z_i", "z_q", "z_negate_i", "z_negate_q"], "despread_chip", "every cycle", "no", "``u_descramble_gate``"),
    ("lanus_eq_despreader", CORE, "Hadamard rows", None,
     ["{>>{row_i}}", "{>>{row_q}}"], "transform_busy", "``u_row_gate``", "no", "``u_row_gate``"),
    ("lanus_eq_despreader", CORE, "symbol word", None,
     ["symbol_code", "symbol_index", "symbol_half_slot", "symbol_data", "symbol_period_end"], "head_valid",
     "every cycle", "no", "``u_word_gate``"),
    ("lanus_eq_despreader", CORE, "CPICH sum", None,
     ["cpich_sum_i", "cpich_sum_q"], "head_valid && head_code == 4'd0", "every cycle", "no", "``u_word_gate``"),

    ("lanus_eq_slicer", CORE, "latched settings", None,
     ["mask_latched", "modulation_latched", "pilot_latched", "scale"], "slice_start", "every cycle", "no",
     "``u_settings_gate``"),
    ("lanus_eq_slicer", CORE, "scale multiples", None,
     ["scale_x3", "scale_x5", "scale_x7"], "slice_start", "every cycle", "no", "``u_settings_gate``"),
    ("lanus_eq_slicer", CORE, "stage a", None,
     ["a_code", "a_slice", "a_pilot", "a_modulation", "a_class_i", "a_class_q", "a_value_i", "a_value_q"],
     "symbol_write", "every cycle", "no", "``u_stage_a_gate``"),
    ("lanus_eq_slicer", CORE, "stage b", None,
     ["b_code", "b_zero", "b_value_i", "b_value_q", "b_decision_i", "b_decision_q"], "a_valid",
     "every cycle", "no", "``u_stage_b_gate``"),
    ("lanus_eq_slicer", CORE, "stage c", None,
     ["symbol_error_code", "symbol_error_i", "symbol_error_q"], "b_valid", "every cycle", "no",
     "``u_stage_c_gate``"),

    ("lanus_eq_respreader", CORE, "member sums", None,
     [f"{{>>{{lane_{part}[{lane}]}}}}" for part in "iq" for lane in range(4)], "lane_enable",
     "``u_lane_gate``", "no", "``u_lane_gate``"),
    ("lanus_eq_respreader", CORE, "pair stage", None,
     ["pair_index", "pair_negate", "pair_outer", "pair_low_i", "pair_low_q", "pair_high_i", "pair_high_q"],
     "readout_busy", "every cycle", "no", "``u_pair_gate``"),
    ("lanus_eq_respreader", CORE, "spread stage", None,
     ["spread_index", "spread_outer", "spread_i", "spread_q"], "pair_valid", "every cycle", "no",
     "``u_spread_gate``"),
    ("lanus_eq_respreader", CORE, "scrambled stage", None,
     ["scrambled_index", "scrambled_i", "scrambled_q", "scrambled_negate_i", "scrambled_negate_q"],
     "spread_valid", "every cycle", "no", "``u_scrambled_gate``"),
    ("lanus_eq_respreader", CORE, "chip errors", None,
     ["error_index", "error_i", "error_q"], "scrambled_valid", "every cycle", "no", "``u_error_gate``"),

    ("lanus_eq_updater", CORE, "error inputs", None,
     ["error_index_pin", "error_pin"], "error_valid", "every cycle", "no", "``u_input_gate``"),
    ("lanus_eq_updater", CORE, "error vector", None,
     ["{>>{errors}}"], "error_valid_pin", "every cycle", "no", "``u_vector_gate``"),
    ("lanus_eq_updater", CORE, "window end", None,
     ["chip_window_row"], "eq_valid", "every cycle", "no", "``u_input_gate``"),
    ("lanus_eq_updater", CORE, "symbol timing", None,
     ["chip_delay", "delay_steady", "chip_slot_age", "symbol_row", "symbol_slot", "symbol_active"], "1'b1",
     "every cycle", "no", "every cycle"),
    ("lanus_eq_updater", CORE, "power reads", None,
     ["power_run", "power_count", "power_row", "power_pipe", "word_valid", "square_valid", "energy_valid"],
     "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_updater", CORE, "power words", None,
     ["power_word_ant0", "power_word_ant1"], "power_pipe[2]", "every cycle", "no", "``u_power_gate``"),
    ("lanus_eq_updater", CORE, "squares", None,
     ["{>>{squares}}"], "word_valid", "every cycle", "no", "``u_power_gate``"),
    ("lanus_eq_updater", CORE, "energies", None,
     ["{>>{energy}}"], "square_valid", "every cycle", "no", "``u_power_gate``"),
    ("lanus_eq_updater", CORE, "input power", None,
     ["power"], "at_power_start || energy_valid", "every cycle", "no", "``u_power_gate``"),
    ("lanus_eq_updater", CORE, "divider", None,
     ["divisor", "remainder", "divide_saturate", "quotient"], "at_divide_start || divide_run", "every cycle",
     "no", "``u_divider_gate``"),
    ("lanus_eq_updater", CORE, "normalized step", None,
     ["normalized_step"], "divide_run && divide_count == 5'd1", "every cycle", "no", "``u_divider_gate``"),
    ("lanus_eq_updater", CORE, "shared engine", None,
     ["shared_run", "shared_bundle", "shared_antenna", "shared_first", "shared_step", "shared_row"], "1'b1",
     "every cycle", "no", "every cycle"),
    ("lanus_eq_updater", CORE, "shared tags", None,
     ["{>>{shared_step_pipe}}", "{>>{shared_antenna_pipe}}", "{>>{shared_first_pipe}}"], "1'b1",
     "every cycle", "no", "every cycle"),
    ("lanus_eq_updater", CORE, "shared errors", None,
     ["shared_error", "shared_error_previous"], "shared_valid[2]", "every cycle", "no", "``u_error_gate``"),
    ("lanus_eq_updater", CORE, "lane accumulators", "MULTS * 50",
     lanes("accumulator_re") + lanes("accumulator_im"), "shared_valid[6]", "every cycle", "no",
     "``u_accumulator_gate`` of each lane"),
    ("lanus_eq_updater", CORE, "lane results", None,
     ["{>>{result_re}}", "{>>{result_im}}", "{>>{result_tap}}"], lanes("bundle_done"), "every cycle", "no",
     "``u_result_gate`` of each lane"),
    ("lanus_eq_updater", CORE, "drain", None,
     ["mult_value", "drain_hold", "mult_address"], "drain_pick || drain_second", "every cycle", "no",
     "``u_drain_gate``"),
    ("lanus_eq_updater", CORE, "step products", None,
     ["low_product", "high_product", "product_address", "product_part"], "mult_valid", "every cycle", "no",
     "``u_product_gate``"),
    ("lanus_eq_updater", CORE, "tap deltas", None,
     ["delta", "live_part", "delta_address", "delta_part"], "product_valid", "every cycle", "no",
     "``u_delta_gate``"),
    ("lanus_eq_updater", CORE, "new tap", None,
     ["new_tap_re", "update_write_address", "update_write_data"], "delta_valid", "every cycle", "no",
     "``u_write_gate``"),

    ("lanus_eq_symbol_store", CORE, "bank state", None,
     ["bank_allocated", "bank_full", "bank_half_slot", "fill_active", "fill_bank", "symbol_overrun"], "1'b1",
     "every cycle", "no", "every cycle"),
    ("lanus_eq_symbol_store", CORE, "read issue", None,
     ["read_active", "read_bank", "read_address", "link_count"], "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_symbol_store", CORE, "write request", None,
     ["write_address", "write_data"], "write_accept", "every cycle", "no", "``u_request_gate``"),
    ("lanus_eq_symbol_store", CORE, "macro selects", None,
     ["write_enable_near", "read_enable_near"], "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_symbol_store", CORE, "requests beside each macro", None,
     ["write_row_near", "write_data_near", "read_row_near"],
     [f"(write_valid && write_address[11:9] == 3'd{macro}) || (read_issue && read_address[11:9] == 3'd{macro})"
      for macro in range(5)], "every cycle", "no", "``u_near_gate`` of each macro"),
    ("lanus_eq_symbol_store", CORE, "word tags", None,
     ["tag_valid", "tag_last", "tag_bank", "tag_half_slot", "tag_macro"], "1'b1", "every cycle", "no",
     "every cycle"),
    ("lanus_eq_symbol_store", CORE, "returned words", None,
     ["return_near"], [f"u_ram{macro}.read1_capture" for macro in range(5)], "every cycle", "no",
     "``u_return_gate`` of each macro"),
    ("lanus_eq_symbol_store", CORE, "merged word", None,
     ["return_data"], "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_symbol_store", CORE, "link buffer", None,
     ["{>>{buffer_data}}", "buffer_last", "buffer_bank", "{>>{buffer_half_slot}}"], "arrive", "every cycle",
     "no", "``u_buffer_gate``"),
    ("lanus_eq_symbol_store", CORE, "buffer pointers", None,
     ["buffer_head", "buffer_tail", "buffer_count"], "1'b1", "every cycle", "no", "every cycle"),
    ("lanus_eq_symbol_store", CORE, "output flops", None,
     ["sym_valid", "sym_data", "sym_last", "sym_half_slot", "output_bank"], "!rst_n || advance",
     "every cycle", "yes", "every cycle"),
]

# macro port clocks: the select and the gate's enable, which adds the edge after each access and, on port 1,
# port 0's write edges
MACRO_PORTS = [
    ("port 0", "!port0_select_n", "port0_enable"),
    ("port 1", "!port1_select_n", "port1_enable"),
]

# load enables shown in words
DISPLAY = {
    ("lanus_eq_symbol_store", "returned words"): "the wrapper's ``read1_capture`` a cycle earlier",
    ("lanus_eq_symbol_store", "requests beside each macro"): "a write or read of the macro",
    ("lanus_eq_tap_bank", "staging taps"): "``tap_enable`` of each tap",
    ("lanus_eq_updater", "lane results"): "``bundle_done`` of each lane",
}

INSTANCES = {
    "u_port": "lanus_eq_port",
    "u_chip_buffer": "lanus_eq_chip_buffer",
    "u_fir": "lanus_eq_fir",
    "u_mult_pool": "lanus_eq_mult_pool",
    "u_tap_bank": "lanus_eq_tap_bank",
    "u_scrambler": "lanus_eq_scrambler",
    "u_despreader": "lanus_eq_despreader",
    "u_slicer": "lanus_eq_slicer",
    "u_respreader": "lanus_eq_respreader",
    "u_updater": "lanus_eq_updater",
    "u_symbol_store": "lanus_eq_symbol_store",
}

COUNTER = """\
module bank_duty #(
  parameter string BANK = "",
  parameter int    GATES = 1,
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             reset_n,
  input logic [GATES-1:0] enable,
  input logic [WIDTH-1:0] value
);
  longint cycles = 0;
  longint enabled = 0;
  longint changed = 0;
  logic [WIDTH-1:0] value_previous;

  always @(posedge clock) begin
    if (reset_n) begin
      cycles++;
      enabled += $countones(enable);
      if (value != value_previous)
        changed++;
    end
    value_previous <= value;
  end

  final $display("DUTY|%m|%s|%0d|%0d|%0d|%0d|%0d", BANK, GATES, WIDTH, cycles, enabled, changed);
endmodule

module gate_duty (
  input logic clock,
  input logic enable
);
  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clock) begin
    cycles++;
    if (enable)
      enabled++;
  end

  final $display("GATE|%m|%0d|%0d", cycles, enabled);
endmodule

module closing_duty #(
  parameter string PORT = ""
) (
  input logic clock,
  input logic enable,
  input logic select
);
  longint cycles = 0;
  longint beyond = 0;
  logic select_previous = 1'b0;

  // edges that the gate passes beyond the select and the edge after it
  always @(posedge clock) begin
    cycles++;
    if (enable && !select && !select_previous)
      beyond++;
    select_previous <= select;
  end

  final $display("BEYOND|%m|%s|%0d|%0d", PORT, cycles, beyond);
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE || SCE;
  assign GCLK = CLK && enable_latched;
endmodule
"""


def concat(items):
    return "{" + ", ".join(items) + "}" if len(items) > 1 else items[0]


def value_of(signals):
    if any(signal.startswith("{>>") for signal in signals):
        names = [re.sub(r"^{>>{(.*)}}$", r"\1", signal) for signal in signals]
        return "{>>{" + ", ".join(names) + "}}"
    return concat(signals)


def width_of(signals, flops):
    if flops:
        return flops
    names = [re.sub(r"^{>>{(.*)}}$", r"\1", signal) for signal in signals]
    return " + ".join(f"$bits({name})" for name in names)


def probe(banks, ports):
    lines = [COUNTER]
    for index, (module, (clock, reset), bank, flops, signals, enable, *_rest) in enumerate(banks):
        enables = enable if isinstance(enable, list) else [enable]
        lines.append(
            f"bind {module} bank_duty #(.BANK(\"{bank}\"), .GATES({len(enables)}), "
            f".WIDTH({width_of(signals, flops)})) bank_duty_{index} (.clock({clock}), .reset_n({reset}), "
            f".enable({concat(['(' + item + ')' for item in enables])}), .value({value_of(signals)}));")
    for index, (port, selected, enable) in enumerate(ports):
        for kind, condition in (("selected", selected), ("clock", enable)):
            lines.append(
                f"bind lanus_eq_sram bank_duty #(.BANK(\"{port} {kind}\")) macro_{kind}_{index} (.clock(clk), "
                f".reset_n(1'b1), .enable({condition}), .value(1'b0));")
        lines.append(
            f"bind lanus_eq_sram closing_duty #(.PORT(\"{port}\")) macro_beyond_{index} (.clock(clk), "
            f".enable({enable}), .select({selected}));")
    lines.append("bind lanus_eq_clock_gate gate_duty gate_duty_0 (.clock(clk), .enable(enable || test_enable));")
    return "\n".join(lines) + "\n"


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"bank_duty: {' '.join(command[:2])} failed, see {log}")


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", action="store_true", help="print every bank")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--out", default="build/bank_duty")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    design = json.loads(pathlib.Path("design.json").read_text())
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "probe.sv").write_text(probe(BANKS, MACRO_PORTS))

    bench = design["bench"]
    sram_model = [str(path) for path in sorted(pathlib.Path("tb/models").glob("*.v"))]
    build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", bench["timescale"],
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-Wwarn-WIDTHEXPAND",
             "-Wwarn-WIDTHTRUNC", "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench",
             *sram_model, *design["files"], *bench["files"], str(out / "probe.sv")]
    run(build, out / "build.log")
    width_faults = [line for line in (out / "build.log").read_text().splitlines()
                    if "WIDTH" in line and "probe.sv" in line]
    if width_faults:
        sys.exit("bank_duty: a bank's width differs from its signals:\n" + "\n".join(width_faults))

    period = design["clocks"][0]["period_ns"]
    run([str(out / "obj" / "bench"), f"+case={args.case}", f"+period_ns={period}"], out / "run.log")
    log = (out / "run.log").read_text()
    if "BENCH PASS" not in log:
        sys.exit(f"bank_duty: the {args.case} case did not pass, see {out / 'run.log'}")

    # one row per bank, the SRAM wrappers of a unit summed
    rows = {}
    gates = {}
    beyond = {}
    for line in log.splitlines():
        kind, _, rest = line.partition("|")
        if kind not in ("DUTY", "GATE", "BEYOND"):
            continue
        path, *fields = rest.split("|")
        parts = path.split(".")
        unit = parts[parts.index("dut") + 1]
        wrapper = any(part.startswith("u_ram") for part in parts)
        if kind == "GATE":
            gate = gates.setdefault((unit, wrapper, parts[-2]), [0, 0])
            gate[0] += int(fields[0])
            gate[1] += int(fields[1])
            continue
        if kind == "BEYOND":
            port = beyond.setdefault((unit, fields[0]), [0, 0])
            port[0] += int(fields[1])
            port[1] += int(fields[2])
            continue
        bank, *counts = fields
        row = rows.setdefault((unit, bank, wrapper), [0] * 6)
        for position, value in enumerate(counts):
            row[position] += int(value)
        row[5] += 1

    attributes = {(module, bank): (enable, today, sync, release)
                  for module, _clock, bank, _flops, _signals, enable, today, sync, release in BANKS}

    banks = []
    for (unit, bank, wrapper), (gate_count, width, cycles, enabled, changed, count) in rows.items():
        if bank.endswith((" selected", " clock")):
            continue
        module = "lanus_eq_sram" if wrapper else INSTANCES[unit]
        enable, today, sync, release = attributes[(module, bank)]
        gate_duty = None
        if release != "every cycle":
            name = re.match(r"``(\w+)``", release).group(1)
            gate_cycles, gate_enabled = gates.get((unit, wrapper, name), (0, 0))
            if not gate_cycles:
                sys.exit(f"bank_duty: no gate {name} for the bank {bank} of {unit}")
            gate_duty = gate_enabled / gate_cycles
        banks.append(dict(unit=unit, bank=bank, wrapper=wrapper, module=module, width=width, count=count,
                          enable=enable, today=today, sync=sync, release=release, gate_duty=gate_duty,
                          load_duty=None if enable == "1'b1" else enabled / (cycles * gate_count // count),
                          changed=changed / cycles if cycles else 0.0))

    print(f".. generated by python3 scripts/bank_duty.py {'--banks ' if args.banks else ''}--case {args.case}")
    print()
    if args.banks:
        print_banks(banks)
    else:
        print_units(banks)
        print()
        print_ports(rows, beyond)


def table(headings, lines):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [headings] + lines:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")


def print_units(banks):
    lines = []
    totals = [0, 0, 0, 0.0]
    for unit in INSTANCES:
        own = [bank for bank in banks if bank["unit"] == unit]
        gated = [bank for bank in own if bank["gate_duty"] is not None]
        gated_flops = sum(bank["width"] for bank in gated)
        free_flops = sum(bank["width"] for bank in own if bank["gate_duty"] is None)
        clocked = sum(bank["width"] * bank["gate_duty"] for bank in gated)
        totals = [totals[0] + len(gated), totals[1] + gated_flops, totals[2] + free_flops, totals[3] + clocked]
        lines.append([f"``{unit}``", str(len(gated)), f"{gated_flops:,}", f"{free_flops:,}",
                      percent(clocked, gated_flops)])
    lines.append(["block", str(totals[0]), f"{totals[1]:,}", f"{totals[2]:,}", percent(totals[3], totals[1])])
    table(("unit", "banks gated", "flops gated", "flops clocked in every cycle", "mean enable duty of the gated flops"),
          lines)


def print_ports(rows, beyond):
    lines = []
    for (unit, bank, wrapper), (_gates, _width, cycles, enabled, _changed, count) in rows.items():
        if bank.endswith(" selected"):
            port = bank.removesuffix(" selected")
            clocked = rows[(unit, port + " clock", wrapper)]
            extra_cycles, extra = beyond[(unit, port)]
            lines.append([f"``{unit}`` ({count})", port, percent(enabled, cycles), percent(clocked[3], clocked[2]),
                          percent(extra, extra_cycles)])
    table(("macros", "port", "selected", "clocked", "clocked for port 0's writes alone"), lines)


def print_banks(banks):
    lines = []
    total = 0
    for bank in banks:
        total += bank["width"]
        name = f"SRAM wrappers ({bank['count']}), {bank['bank']}" if bank["wrapper"] else bank["bank"]
        enable = bank["enable"]
        enable_text = DISPLAY.get((bank["module"], bank["bank"]),
                                  "several" if isinstance(enable, list) else f"``{enable}``")
        load_duty = "every cycle" if bank["load_duty"] is None else percent(bank["load_duty"], 1.0)
        gate_duty = "every cycle" if bank["gate_duty"] is None else percent(bank["gate_duty"], 1.0)
        lines.append([f"``{bank['unit']}``", name, f"{bank['width']:,}", bank["today"], bank["sync"], enable_text,
                      load_duty, percent(bank["changed"], 1.0), bank["release"], gate_duty])
    table(("unit", "bank", "flops", "clock in 1.0", "synchronous reset", "load enable", "enable duty", "new value",
           "clock in 1.1", "gate enabled"), lines)
    print()
    print(f"The list holds {total:,} flops.")


if __name__ == "__main__":
    main()
