`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 6.5104;
  localparam real PORT_HALF_PERIOD = 25.0;
  localparam int RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 500;
  localparam int NOT_READY_CYCLES = 250;

  logic        core_clk = 1'b0;
  logic        port_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        port_rst_n = 1'b1;
  logic        sym_ready = 1'b0;
  wire         sym_valid;
  wire  [31:0] sym_data;
  wire         sym_last;
  wire  [4:0]  sym_half_slot;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [8:0]  scan_out;

  lanus_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_valid     (1'b0),
    .smp_frame     (1'b0),
    .smp_data      (64'd0),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_last      (sym_last),
    .sym_half_slot (sym_half_slot),
    .port_clk      (port_clk),
    .port_rst_n    (port_rst_n),
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // functional clocks, asynchronous
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #39.5;
    forever #(PORT_HALF_PERIOD) port_clk = ~port_clk;
  end

  // Both resets fall together a few core cycles after the unknown start. Each is held for its minimum of
  // four port_clk periods, with both clocks running, and released at the next falling edge of its own clock.
  bit core_released = 1'b0;
  bit port_released = 1'b0;
  realtime reset_start;

  initial begin
    #39.0;
    reset_start = $realtime;
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    fork
      begin
        #(2.0 * PORT_HALF_PERIOD * RESET_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
        $display("core_rst_n low for %.1f ns (%0d port cycles)", $realtime - reset_start, RESET_CYCLES);
      end
      begin
        #(2.0 * PORT_HALF_PERIOD * RESET_CYCLES);
        @(negedge port_clk);
        port_rst_n = 1'b1;
        port_released = 1'b1;
        $display("port_rst_n low for %.1f ns (%0d port cycles)", $realtime - reset_start, RESET_CYCLES);
      end
    join
  end

  int core_cycle = 0;
  int port_cycle = 0;
  int failures = 0;
  bit reported [4];

  // the first unknown sample of each output is printed
  task automatic report_unknown(int index, string name, string clock, int cycle);
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("FAIL %s unknown %0d %s cycles after release", name, cycle, clock);
    end
    failures++;
  endtask

  // Control outputs are read at the falling edge of their clock from the release of their reset on. The
  // sink is not ready at first, so that the link's output flops hold whatever they start with and only
  // their reset can make them known. It is ready for the rest of the run.
  always @(negedge core_clk) begin
    if (core_released) begin
      if ((^sym_valid) === 1'bx) report_unknown(0, "sym_valid", "core", core_cycle);
      if ((^sym_last) === 1'bx) report_unknown(1, "sym_last", "core", core_cycle);
      if ((^sym_half_slot) === 1'bx) report_unknown(2, "sym_half_slot", "core", core_cycle);
      core_cycle++;
      sym_ready = core_cycle >= NOT_READY_CYCLES;
    end
  end

  always @(negedge port_clk) begin
    if (port_released) begin
      if ((^reg_ack) === 1'bx) report_unknown(3, "reg_ack", "port", port_cycle);
      port_cycle++;
    end
  end

  function automatic int unknown_bits(logic [31:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 32; index++) begin
      count += (value[index] !== 1'b0 && value[index] !== 1'b1);
    end
    return count;
  endfunction

  initial begin
    wait (core_cycle == CORE_CYCLES);
    $display("after %0d core and %0d port cycles: sym_valid %b, sym_last %b, sym_half_slot %b, reg_ack %b",
      core_cycle, port_cycle, sym_valid, sym_last, sym_half_slot, reg_ack);
    $display("data outputs unknown: sym_data %0d of 32 bits, reg_rdata %0d of 32 bits, scan_out %0d of 9 bits",
      unknown_bits(sym_data), unknown_bits(reg_rdata), unknown_bits({23'd0, scan_out}));
    if (failures == 0 && port_cycle > 0) begin
      $display("PASS reset: sym_valid, sym_last, sym_half_slot and reg_ack known from the release of their reset");
    end else begin
      $display("FAIL reset: %0d unknown samples of control outputs", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0 * CORE_HALF_PERIOD * (CORE_CYCLES + 100));
    $display("FAIL reset: timeout at %0t", $time);
    $finish;
  end

endmodule
