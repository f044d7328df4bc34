module lanus_eq_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [15:1]        code_mask,
  input  logic [31:2]        modulation,
  input  logic signed [15:0] pilot,
  input  logic [11:0]        slicer_scale,
  input  logic               slice_start,
  input  logic               symbol_write,
  input  logic [3:0]         symbol_code,
  input  logic [31:0]        symbol_data,
  input  logic               symbol_period_end,
  input  logic signed [16:0] cpich_i,
  input  logic signed [16:0] cpich_q,
  output logic               symbol_error_valid,
  output logic [3:0]         symbol_error_code,
  output logic signed [15:0] symbol_error_i,
  output logic signed [15:0] symbol_error_q
);

  // {negative, beyond 6A, beyond 4A, beyond 2A}, beyond meaning away from zero. A negative value
  // is compared in one's complement, because v < -T holds exactly when not(v) >= T.
  function automatic logic [3:0] classify(input logic signed [15:0] value, input logic [11:0] scale,
                                          input logic [13:0] scale_x3);
    logic [14:0] magnitude;
    magnitude = value[14:0] ^ {15{value[15]}};
    return {value[15], magnitude >= {scale_x3, 1'b0}, magnitude >= {1'b0, scale, 2'b0},
            magnitude >= {2'b0, scale, 1'b0}};
  endfunction

  // odd level 1, 3, 5 or 7 as 0 to 3
  function automatic logic [1:0] level(input logic [1:0] kind, input logic [2:0] beyond);
    if (kind[1]) begin
      return 2'(beyond[0]) + 2'(beyond[1]) + 2'(beyond[2]);
    end
    if (kind[0]) begin
      return {1'b0, beyond[0]};
    end
    return 2'd0;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] != {3{value[17]}}) begin
      return value[17] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  logic [15:1]        mask_latched;
  logic [31:2]        modulation_latched;
  logic signed [15:0] pilot_latched;
  logic [11:0]        scale;
  logic [13:0]        scale_x3;
  logic [14:0]        scale_x5;
  logic [14:0]        scale_x7;
  logic               code_active;
  logic [1:0]         code_modulation;
  logic               a_valid;
  logic [3:0]         a_code;
  logic               a_slice;
  logic               a_pilot;
  logic [1:0]         a_modulation;
  logic signed [16:0] a_value_i;
  logic signed [16:0] a_value_q;
  logic [3:0]         a_class_i;
  logic [3:0]         a_class_q;
  logic [14:0]        magnitude_i;
  logic [14:0]        magnitude_q;
  logic               b_valid;
  logic [3:0]         b_code;
  logic               b_zero;
  logic signed [16:0] b_value_i;
  logic signed [16:0] b_value_q;
  logic signed [15:0] b_decision_i;
  logic signed [15:0] b_decision_q;
  logic               settings_clock;
  logic               stage_a_clock;
  logic               stage_b_clock;
  logic               stage_c_clock;

  // Settings are taken at each symbol's first chip. The next symbol's first chip comes at least
  // 20 cycles after this symbol's last, when its code 15 has already passed stage b.
  lanus_eq_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (slice_start),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    mask_latched <= code_mask;
    modulation_latched <= modulation;
    pilot_latched <= pilot;
    scale <= slicer_scale;
  end

  always_ff @(posedge settings_clock) begin
    scale_x3 <= {2'd0, slicer_scale} + {1'd0, slicer_scale, 1'b0};
    scale_x5 <= {3'd0, slicer_scale} + {1'd0, slicer_scale, 2'b0};
    scale_x7 <= {slicer_scale, 3'b0} - {3'd0, slicer_scale};
  end

  always_comb begin
    if (symbol_code == 4'd0) begin
      code_active = 1'b0;
      code_modulation = 2'd0;
    end else begin
      code_active = mask_latched[symbol_code];
      code_modulation = modulation_latched[2 * symbol_code +: 2];
    end
  end

  // stage a, compare with the thresholds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= symbol_write;
    end
  end

  lanus_eq_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (symbol_write),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clock)
  );

  always_ff @(posedge stage_a_clock) begin
    a_code <= symbol_code;
    a_slice <= code_active;
    a_pilot <= (symbol_code == 4'd0) && symbol_period_end;
    a_modulation <= code_modulation;
    a_class_i <= classify(symbol_data[31:16], scale, scale_x3);
    a_class_q <= classify(symbol_data[15:0], scale, scale_x3);
    if (symbol_code == 4'd0) begin
      a_value_i <= cpich_i;
      a_value_q <= cpich_q;
    end else begin
      a_value_i <= {symbol_data[31], symbol_data[31:16]};
      a_value_q <= {symbol_data[15], symbol_data[15:0]};
    end
  end

  // stage b, decision
  always_comb begin
    case (level(a_modulation, a_class_i[2:0]))
      2'd0: magnitude_i = {3'd0, scale};
      2'd1: magnitude_i = {1'd0, scale_x3};
      2'd2: magnitude_i = scale_x5;
      default: magnitude_i = scale_x7;
    endcase
    case (level(a_modulation, a_class_q[2:0]))
      2'd0: magnitude_q = {3'd0, scale};
      2'd1: magnitude_q = {1'd0, scale_x3};
      2'd2: magnitude_q = scale_x5;
      default: magnitude_q = scale_x7;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  lanus_eq_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clock)
  );

  always_ff @(posedge stage_b_clock) begin
    b_code <= a_code;
    b_zero <= !a_slice && !a_pilot;
    b_value_i <= a_value_i;
    b_value_q <= a_value_q;
    if (a_pilot) begin
      b_decision_i <= pilot_latched;
      b_decision_q <= pilot_latched;
    end else begin
      b_decision_i <= a_class_i[3] ? -$signed({1'b0, magnitude_i}) : $signed({1'b0, magnitude_i});
      b_decision_q <= a_class_q[3] ? -$signed({1'b0, magnitude_q}) : $signed({1'b0, magnitude_q});
    end
  end

  // stage c, error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_error_valid <= 1'b0;
    end else begin
      symbol_error_valid <= b_valid;
    end
  end

  lanus_eq_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clock)
  );

  always_ff @(posedge stage_c_clock) begin
    symbol_error_code <= b_code;
    if (b_zero) begin
      symbol_error_i <= 16'sd0;
      symbol_error_q <= 16'sd0;
    end else begin
      symbol_error_i <= saturate({{2{b_decision_i[15]}}, b_decision_i} - {b_value_i[16], b_value_i});
      symbol_error_q <= saturate({{2{b_decision_q[15]}}, b_decision_q} - {b_value_q[16], b_value_q});
    end
  end

endmodule
