module lanus_eq_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        code_write,
  input  logic [12:0] code_number,
  input  logic        despread_chip,
  input  logic        despread_frame_start,
  input  logic        despread_symbol_last,
  output logic [1:0]  despread_sign,
  output logic [15:0] respread_sign_i,
  output logic [15:0] respread_sign_q,
  output logic        scrambler_busy
);

  localparam logic [17:0] X_SEED = 18'h00001;
  localparam logic [17:0] Y_SEED = 18'h3ffff;

  // q branch taps, x4 x6 x15 and y5 y6 y8 to y15
  localparam logic [17:0] X_TAPS_Q = 18'h08050;
  localparam logic [17:0] Y_TAPS_Q = 18'h0ff60;

  function automatic logic [17:0] step_x(input logic [17:0] state);
    return {state[0] ^ state[7], state[17:1]};
  endfunction

  function automatic logic [17:0] step_y(input logic [17:0] state);
    return {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
  endfunction

  // {q, i}, a set bit is a code value of -1
  function automatic logic [1:0] code_chip(input logic [17:0] x, input logic [17:0] y);
    logic sign_i;
    logic sign_q;
    sign_i = x[0] ^ y[0];
    sign_q = ^(x & X_TAPS_Q) ^ ^(y & Y_TAPS_Q);
    return {sign_q, sign_i};
  endfunction

  logic [17:0] search_state;
  logic [12:0] search_count;
  logic        search_done;
  logic [17:0] stored_state;
  logic [17:0] frame_state;
  logic [1:0]  start_sign;
  logic [17:0] x_state;
  logic [17:0] y_state;
  logic [17:0] x_next;
  logic [17:0] y_next;
  logic [1:0]  next_sign;
  logic [14:0] collect_i;
  logic [14:0] collect_q;
  logic        search_clock;
  logic        state_clock;
  logic        chip_clock;
  logic        symbol_clock;

  // start state search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_busy <= 1'b0;
      search_done <= 1'b0;
    end else if (code_write) begin
      scrambler_busy <= 1'b1;
      search_done <= 1'b0;
    end else if (scrambler_busy) begin
      if (search_count == 13'd0) begin
        scrambler_busy <= 1'b0;
        search_done <= 1'b1;
      end
    end else if (despread_frame_start) begin
      search_done <= 1'b0;
    end
  end

  lanus_eq_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (code_write || (scrambler_busy && search_count != 13'd0)),
    .test_enable (scan_en),
    .gated_clk   (search_clock)
  );

  always_ff @(posedge search_clock) begin
    if (code_write) begin
      search_state <= X_SEED;
      search_count <= code_number;
    end else begin
      search_state <= step_x(search_state);
      search_count <= search_count - 13'd1;
    end
  end

  // stored start state, replaced at the first frame start after the search
  // the gate is also open during the reset, as in the chip buffer
  lanus_eq_clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((despread_frame_start && search_done) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      stored_state <= X_SEED;
    end else begin
      stored_state <= search_state;
    end
  end

  assign frame_state = search_done ? search_state : stored_state;
  assign start_sign = code_chip(frame_state, Y_SEED);

  // live generator, holding the state of the chip that follows
  assign x_next = despread_frame_start ? step_x(frame_state) : step_x(x_state);
  assign y_next = despread_frame_start ? step_y(Y_SEED) : step_y(y_state);
  assign despread_sign = despread_frame_start ? start_sign : next_sign;

  lanus_eq_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (despread_chip),
    .test_enable (scan_en),
    .gated_clk   (chip_clock)
  );

  always_ff @(posedge chip_clock) begin
    x_state <= x_next;
    y_state <= y_next;
    next_sign <= code_chip(x_next, y_next);
  end

  // code chips of the symbol, kept for the respreader
  always_ff @(posedge chip_clock) begin
    collect_i <= {despread_sign[0], collect_i[14:1]};
    collect_q <= {despread_sign[1], collect_q[14:1]};
  end

  lanus_eq_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (despread_symbol_last),
    .test_enable (scan_en),
    .gated_clk   (symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    respread_sign_i <= {despread_sign[0], collect_i};
    respread_sign_q <= {despread_sign[1], collect_q};
  end

endmodule
