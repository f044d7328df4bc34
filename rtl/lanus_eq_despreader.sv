module lanus_eq_despreader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               eq_valid,
  input  logic signed [11:0] eq_i,
  input  logic signed [11:0] eq_q,
  input  logic               eq_frame_start,
  input  logic [1:0]         despread_sign,
  output logic               despread_chip,
  output logic               despread_frame_start,
  output logic               despread_symbol_last,
  output logic               slice_start,
  output logic               symbol_end,
  output logic               shadow_load,
  output logic               frame_running,
  output logic               half_slot_drop,
  output logic               symbol_write,
  output logic [3:0]         symbol_code,
  output logic [6:0]         symbol_index,
  output logic [4:0]         symbol_half_slot,
  output logic [31:0]        symbol_data,
  output logic               symbol_period_end,
  output logic signed [16:0] cpich_i,
  output logic signed [16:0] cpich_q
);

  function automatic logic [3:0] bit_reverse(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic signed [15:0] saturate_symbol(input logic signed [16:0] half);
    if (half[16] != half[15]) begin
      return half[16] ? 16'sh8000 : 16'sh7fff;
    end
    return half[15:0];
  endfunction

  logic [3:0]         chip_in_symbol;
  logic [6:0]         symbol_in_half_slot;
  logic [4:0]         half_slot_in_frame;
  logic               half_slot_open;
  logic               frame_end;
  logic               accept;
  logic               begin_frame;
  logic               close_symbol;
  logic               subframe_end;
  logic signed [11:0] chip_i;
  logic signed [11:0] chip_q;
  logic signed [12:0] chip_sum;
  logic signed [12:0] chip_difference;
  logic signed [12:0] z_i;
  logic signed [12:0] z_q;
  logic               z_negate_i;
  logic               z_negate_q;
  logic               transform_busy;
  logic               row_clock;
  logic [3:0]         transform_step;
  logic               flip;
  logic               negate_i;
  logic               negate_q;
  logic signed [17:0] base_i;
  logic signed [17:0] base_q;
  logic signed [17:0] next_row_i;
  logic signed [17:0] next_row_q;
  logic signed [17:0] term_i;
  logic signed [17:0] term_q;
  logic signed [17:0] row_i [16];
  logic signed [17:0] row_q [16];
  logic               head_valid;
  logic [3:0]         head_code;
  logic signed [21:0] cpich_sum_i;
  logic signed [21:0] cpich_sum_q;
  logic signed [21:0] head_i;
  logic signed [21:0] head_q;
  logic               chip_clock;
  logic               descramble_clock;
  logic               word_clock;

  // frame timing of the arriving chip
  assign frame_end = (chip_in_symbol == 4'd15) && (symbol_in_half_slot == 7'd79)
                     && (half_slot_in_frame == 5'd29);
  assign accept = eq_valid && (eq_frame_start || frame_running);
  assign begin_frame = eq_valid && (eq_frame_start || frame_end);
  assign close_symbol = accept && !begin_frame && (chip_in_symbol == 4'd14);

  always_comb begin
    case (half_slot_in_frame)
      5'd3, 5'd9, 5'd15, 5'd21, 5'd27: subframe_end = close_symbol && (symbol_in_half_slot == 7'd79);
      default: subframe_end = 1'b0;
    endcase
  end

  // the gate is also open during the reset, as in the chip buffer
  lanus_eq_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (eq_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chip_clock)
  );

  always_ff @(posedge chip_clock or negedge rst_n) begin
    if (!rst_n) begin
      chip_in_symbol <= 4'd0;
      symbol_in_half_slot <= 7'd0;
      half_slot_in_frame <= 5'd0;
    end else if (begin_frame) begin
      chip_in_symbol <= 4'd0;
      symbol_in_half_slot <= 7'd0;
      half_slot_in_frame <= 5'd0;
    end else if (accept) begin
      chip_in_symbol <= chip_in_symbol + 4'd1;
      if (chip_in_symbol == 4'd15) begin
        if (symbol_in_half_slot == 7'd79) begin
          symbol_in_half_slot <= 7'd0;
          half_slot_in_frame <= half_slot_in_frame + 5'd1;
        end else begin
          symbol_in_half_slot <= symbol_in_half_slot + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
      half_slot_open <= 1'b0;
      despread_chip <= 1'b0;
      despread_frame_start <= 1'b0;
      despread_symbol_last <= 1'b0;
      slice_start <= 1'b0;
      symbol_end <= 1'b0;
      shadow_load <= 1'b0;
      half_slot_drop <= 1'b0;
    end else begin
      frame_running <= frame_running || (eq_valid && eq_frame_start);
      if (eq_valid && eq_frame_start) begin
        half_slot_open <= 1'b0;
      end else if (close_symbol) begin
        half_slot_open <= symbol_in_half_slot != 7'd79;
      end
      despread_chip <= accept;
      despread_frame_start <= begin_frame;
      despread_symbol_last <= close_symbol;
      slice_start <= accept && (begin_frame || chip_in_symbol == 4'd15);
      symbol_end <= close_symbol;
      shadow_load <= subframe_end;
      half_slot_drop <= eq_valid && eq_frame_start && half_slot_open;
    end
  end

  always_ff @(posedge chip_clock) begin
    chip_i <= eq_i;
    chip_q <= eq_q;
  end

  // descramble, z = y conj(c) is plus or minus (yI + yQ) or (yI - yQ)
  assign chip_sum = {chip_i[11], chip_i} + {chip_q[11], chip_q};
  assign chip_difference = {chip_i[11], chip_i} - {chip_q[11], chip_q};

  lanus_eq_clock_gate u_descramble_gate (
    .clk         (clk),
    .enable      (despread_chip),
    .test_enable (scan_en),
    .gated_clk   (descramble_clock)
  );

  always_ff @(posedge descramble_clock) begin
    z_i <= (despread_sign[0] ^ despread_sign[1]) ? chip_difference : chip_sum;
    z_q <= (despread_sign[0] ^ despread_sign[1]) ? chip_sum : chip_difference;
    z_negate_i <= despread_sign[0];
    z_negate_q <= !despread_sign[1];
  end

  // hadamard rows, one per cycle in 16 of the chip's 20 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_busy <= 1'b0;
      transform_step <= 4'd0;
    end else if (despread_chip) begin
      transform_busy <= 1'b1;
      transform_step <= 4'd0;
    end else if (transform_busy) begin
      transform_busy <= transform_step != 4'd15;
      transform_step <= transform_step + 4'd1;
    end
  end

  // The rows circulate so that row_i[15] always holds the sum of code transform_step. Each
  // symbol's sums start at 1, which gives the half-up rounding of the symbol and, over the 16
  // symbols of an SF256 period, the +16 of the CPICH rounding.
  assign flip = ^(bit_reverse(transform_step) & chip_in_symbol);
  assign negate_i = flip ^ z_negate_i;
  assign negate_q = flip ^ z_negate_q;
  assign base_i = (chip_in_symbol == 4'd0) ? 18'sd1 : row_i[15];
  assign base_q = (chip_in_symbol == 4'd0) ? 18'sd1 : row_q[15];
  assign term_i = {{5{z_i[12]}}, z_i};
  assign term_q = {{5{z_q[12]}}, z_q};
  assign next_row_i = base_i + (term_i ^ {18{negate_i}}) + 18'(negate_i);
  assign next_row_q = base_q + (term_q ^ {18{negate_q}}) + 18'(negate_q);

  lanus_eq_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (transform_busy),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_i[0] <= next_row_i;
    row_q[0] <= next_row_q;
    for (int index = 1; index < 16; index++) begin
      row_i[index] <= row_i[index - 1];
      row_q[index] <= row_q[index - 1];
    end
  end

  // symbol words in code order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      symbol_write <= 1'b0;
    end else begin
      head_valid <= transform_busy && (chip_in_symbol == 4'd15);
      symbol_write <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_code <= transform_step;
  end

  lanus_eq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    symbol_code <= head_code;
    symbol_index <= symbol_in_half_slot;
    symbol_half_slot <= half_slot_in_frame;
    symbol_data <= {saturate_symbol(row_i[0][17:1]), saturate_symbol(row_q[0][17:1])};
    symbol_period_end <= symbol_in_half_slot[3:0] == 4'd15;
  end

  // cpich sum of the SF256 period, plus 16
  assign head_i = {{4{row_i[0][17]}}, row_i[0]};
  assign head_q = {{4{row_q[0][17]}}, row_q[0]};

  always_ff @(posedge word_clock) begin
    if (head_code == 4'd0) begin
      if (symbol_in_half_slot[3:0] == 4'd0) begin
        cpich_sum_i <= head_i;
        cpich_sum_q <= head_q;
      end else begin
        cpich_sum_i <= cpich_sum_i + head_i;
        cpich_sum_q <= cpich_sum_q + head_q;
      end
    end
  end

  assign cpich_i = cpich_sum_i[21:5];
  assign cpich_q = cpich_sum_q[21:5];

endmodule
