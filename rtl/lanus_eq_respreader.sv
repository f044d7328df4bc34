module lanus_eq_respreader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               symbol_error_valid,
  input  logic [3:0]         symbol_error_code,
  input  logic signed [15:0] symbol_error_i,
  input  logic signed [15:0] symbol_error_q,
  input  logic [15:0]        respread_sign_i,
  input  logic [15:0]        respread_sign_q,
  output logic               error_valid,
  output logic [3:0]         error_index,
  output logic signed [11:0] error_i,
  output logic signed [11:0] error_q
);

  // Chip i takes the error of code k with the sign (-1)^popcount(k and bitrev(i)). With
  // k = 4 group + member and bitrev(i) = 4 lane + column, that sign is a group sign times
  // a member sign. Each lane holds four member sums over the groups, and each chip error
  // adds the four member sums of its own lane.
  //
  // The lanes rotate in every cycle of the codes and of the readout. Member n mod 4 is at
  // the tail in cycle n after the first code, and position p holds member (n + 3 - p) mod 4.

  function automatic logic signed [17:0] add_group(input logic signed [17:0] tail, input logic first,
                                                   input logic negate, input logic signed [15:0] error);
    logic signed [17:0] base;
    logic signed [17:0] term;
    base = first ? 18'sd0 : tail;
    term = {{2{error[15]}}, error};
    return base + (term ^ {18{negate}}) + 18'(negate);
  endfunction

  // member sign of position p for chip i
  function automatic logic position_sign(input logic [3:0] chip, input logic [1:0] position);
    logic [1:0] member;
    logic [1:0] column;
    member = chip[1:0] + 2'd3 - position;
    column = {chip[2], chip[3]};
    return ^(member & column);
  endfunction

  function automatic logic signed [18:0] pair(input logic negate, input logic signed [17:0] first,
                                              input logic signed [17:0] second);
    logic signed [18:0] wide_first;
    logic signed [18:0] wide_second;
    wide_first = {first[17], first};
    wide_second = {second[17], second};
    return wide_first + (wide_second ^ {19{negate}}) + 19'(negate);
  endfunction

  // sat_12((v + 16) >> 5) of v = value, or of v = -value = not(value) + 1
  function automatic logic signed [11:0] round_error(input logic signed [20:0] value, input logic negate);
    logic signed [21:0] wide;
    logic signed [16:0] rounded;
    wide = {value[20], value} ^ {22{negate}};
    rounded = 17'((wide + {17'd0, 1'b1, 3'd0, negate}) >>> 5);
    if (rounded[16:11] != {6{rounded[16]}}) begin
      return rounded[16] ? 12'sh800 : 12'sh7ff;
    end
    return rounded[11:0];
  endfunction

  logic               lane_enable;
  logic               lane_clock;
  logic signed [17:0] lane_i [4][4];
  logic signed [17:0] lane_q [4][4];
  logic               readout_busy;
  logic [3:0]         readout_index;
  logic [1:0]         lane;
  logic [3:0]         sign;
  logic               pair_valid;
  logic [3:0]         pair_index;
  logic               pair_negate;
  logic               pair_outer;
  logic signed [18:0] pair_low_i;
  logic signed [18:0] pair_low_q;
  logic signed [18:0] pair_high_i;
  logic signed [18:0] pair_high_q;
  logic signed [19:0] wide_low_i;
  logic signed [19:0] wide_low_q;
  logic signed [19:0] wide_high_i;
  logic signed [19:0] wide_high_q;
  logic               spread_valid;
  logic [3:0]         spread_index;
  logic               spread_outer;
  logic signed [19:0] spread_i;
  logic signed [19:0] spread_q;
  logic signed [20:0] spread_sum;
  logic signed [20:0] spread_difference;
  logic               code_i;
  logic               code_q;
  logic               scrambled_valid;
  logic [3:0]         scrambled_index;
  logic signed [20:0] scrambled_i;
  logic signed [20:0] scrambled_q;
  logic               scrambled_negate_i;
  logic               scrambled_negate_q;
  logic               pair_clock;
  logic               spread_clock;
  logic               scrambled_clock;
  logic               error_clock;

  // member sums
  assign lane_enable = symbol_error_valid || readout_busy;

  lanus_eq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    for (int index = 0; index < 4; index++) begin
      for (int position = 1; position < 4; position++) begin
        lane_i[index][position] <= lane_i[index][position - 1];
        lane_q[index][position] <= lane_q[index][position - 1];
      end
      if (symbol_error_valid) begin
        lane_i[index][0] <= add_group(lane_i[index][3], symbol_error_code[3:2] == 2'd0,
                                      ^(symbol_error_code[3:2] & 2'(index)), symbol_error_i);
        lane_q[index][0] <= add_group(lane_q[index][3], symbol_error_code[3:2] == 2'd0,
                                      ^(symbol_error_code[3:2] & 2'(index)), symbol_error_q);
      end else begin
        lane_i[index][0] <= lane_i[index][3];
        lane_q[index][0] <= lane_q[index][3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
      readout_index <= 4'd0;
    end else if (symbol_error_valid && symbol_error_code == 4'd15) begin
      readout_busy <= 1'b1;
      readout_index <= 4'd0;
    end else if (readout_busy) begin
      readout_busy <= readout_index != 4'd15;
      readout_index <= readout_index + 4'd1;
    end
  end

  // chip sums in chip order
  assign lane = {readout_index[0], readout_index[1]};

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      sign[position] = position_sign(readout_index, 2'(position));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      spread_valid <= 1'b0;
      scrambled_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      pair_valid <= readout_busy;
      spread_valid <= pair_valid;
      scrambled_valid <= spread_valid;
      error_valid <= scrambled_valid;
    end
  end

  lanus_eq_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (readout_busy),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_index <= readout_index;
    pair_negate <= sign[0] ^ sign[2];
    pair_outer <= sign[0];
    pair_low_i <= pair(sign[0] ^ sign[1], lane_i[lane][0], lane_i[lane][1]);
    pair_low_q <= pair(sign[0] ^ sign[1], lane_q[lane][0], lane_q[lane][1]);
    pair_high_i <= pair(sign[2] ^ sign[3], lane_i[lane][2], lane_i[lane][3]);
    pair_high_q <= pair(sign[2] ^ sign[3], lane_q[lane][2], lane_q[lane][3]);
  end

  assign wide_low_i = {pair_low_i[18], pair_low_i};
  assign wide_low_q = {pair_low_q[18], pair_low_q};
  assign wide_high_i = {pair_high_i[18], pair_high_i};
  assign wide_high_q = {pair_high_q[18], pair_high_q};

  lanus_eq_clock_gate u_spread_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (spread_clock)
  );

  always_ff @(posedge spread_clock) begin
    spread_index <= pair_index;
    spread_outer <= pair_outer;
    spread_i <= wide_low_i + (wide_high_i ^ {20{pair_negate}}) + 20'(pair_negate);
    spread_q <= wide_low_q + (wide_high_q ^ {20{pair_negate}}) + 20'(pair_negate);
  end

  // scramble, v = u c is plus or minus (uI + uQ) or (uI - uQ)
  assign code_i = respread_sign_i[spread_index];
  assign code_q = respread_sign_q[spread_index];
  assign spread_sum = {spread_i[19], spread_i} + {spread_q[19], spread_q};
  assign spread_difference = {spread_i[19], spread_i} - {spread_q[19], spread_q};

  lanus_eq_clock_gate u_scrambled_gate (
    .clk         (clk),
    .enable      (spread_valid),
    .test_enable (scan_en),
    .gated_clk   (scrambled_clock)
  );

  always_ff @(posedge scrambled_clock) begin
    scrambled_index <= spread_index;
    scrambled_i <= (code_i ^ code_q) ? spread_sum : spread_difference;
    scrambled_q <= (code_i ^ code_q) ? spread_difference : spread_sum;
    scrambled_negate_i <= code_i ^ spread_outer;
    scrambled_negate_q <= code_q ^ spread_outer;
  end

  // chip errors to the updater
  lanus_eq_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (scrambled_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_index <= scrambled_index;
    error_i <= round_error(scrambled_i, scrambled_negate_i);
    error_q <= round_error(scrambled_q, scrambled_negate_q);
  end

endmodule
