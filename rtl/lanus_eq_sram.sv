module lanus_eq_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read0_enable,
  input  logic [8:0]  read0_address,
  output logic [31:0] read0_data,
  input  logic        read1_enable,
  input  logic [8:0]  read1_address,
  output logic [31:0] read1_data,
  output logic        read1_fresh
);

  logic        port0_select_n;
  logic        port0_write_n;
  logic [8:0]  port0_address;
  logic [31:0] port0_data;
  logic        port1_select_n;
  logic [8:0]  port1_address;
  logic        port0_request;
  logic        port0_write;
  logic        port0_enable;
  logic        port1_enable;
  logic        port0_closing;
  logic        port1_closing;
  logic        input0_clock;
  logic        input1_clock;
  logic        port0_clock;
  logic        port1_clock;
  logic        read0_capture;
  logic        read1_capture;
  logic        capture0_clock;
  logic        capture1_clock;
  logic [31:0] macro_read0_data;
  logic [31:0] macro_read1_data;

  // select flops beside the macro
  assign port0_request = write_enable || read0_enable;

  always_ff @(posedge clk) begin
    port0_select_n <= !port0_request;
    port1_select_n <= !read1_enable;
  end

  // input flops beside the macro, loaded with a request
  lanus_eq_clock_gate u_input0_gate (
    .clk         (clk),
    .enable      (port0_request),
    .test_enable (scan_en),
    .gated_clk   (input0_clock)
  );

  lanus_eq_clock_gate u_input1_gate (
    .clk         (clk),
    .enable      (read1_enable),
    .test_enable (scan_en),
    .gated_clk   (input1_clock)
  );

  always_ff @(posedge input0_clock) begin
    port0_write_n <= !write_enable;
    port0_address <= write_enable ? write_address : read0_address;
    port0_data <= write_data;
  end

  always_ff @(posedge input1_clock) begin
    port1_address <= read1_address;
  end

  // macro port clocks
  // The macro registers its inputs at its own rising edge, so a port's gate takes the select flop's
  // output, never its input. It also passes the edge after each access, at which the macro registers
  // the deselect: a macro left on a registered select keeps its word line on. Port 1 also gets port 0's
  // write edges, since the SRAM model notes port 0's writes at port 1's falling edge.
  assign port0_write = !port0_select_n && !port0_write_n;
  assign port0_enable = !port0_select_n || port0_closing;
  assign port1_enable = !port1_select_n || port0_write || port1_closing;

  always_ff @(posedge clk) begin
    port0_closing <= !port0_select_n;
    port1_closing <= !port1_select_n || port0_write;
  end

  lanus_eq_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
    .gated_clk   (port0_clock)
  );

  lanus_eq_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_enable),
    .test_enable (scan_en),
    .gated_clk   (port1_clock)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_data),
    .dout0  (macro_read0_data),
    .clk1   (port1_clock),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  (macro_read1_data)
  );

  // read data capture
  // The macro drives its outputs after the falling edge, so the data of a read that the macro took at one
  // rising edge is captured at the next one.
  always_ff @(posedge clk) begin
    read0_capture <= !port0_select_n && port0_write_n;
    read1_capture <= !port1_select_n;
    read1_fresh <= read1_capture;
  end

  lanus_eq_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (read0_capture),
    .test_enable (scan_en),
    .gated_clk   (capture0_clock)
  );

  lanus_eq_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (read1_capture),
    .test_enable (scan_en),
    .gated_clk   (capture1_clock)
  );

  always_ff @(posedge capture0_clock) begin
    read0_data <= macro_read0_data;
  end

  always_ff @(posedge capture1_clock) begin
    read1_data <= macro_read1_data;
  end

endmodule
