module lanus_eq_fir #(
  parameter int TAPS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [4:0]       slot_phase,
  input  logic             slot_chip_valid,
  input  logic [8:0]       slot_chip_row,
  input  logic             slot_frame_start,
  input  logic [4:0]       delay_live,

  output logic             fir_read,
  output logic [8:0]       fir_read_row,
  input  logic [31:0]      read1_word_ant0,
  input  logic [31:0]      read1_word_ant1,

  output logic [3:0]       fir_pair,
  output logic             fir_operand_valid,
  output logic [3:0][15:0] fir_sample,
  input  logic [3:0][24:0] fir_product_re,
  input  logic [3:0][24:0] fir_product_im,

  output logic             eq_valid,
  output logic [11:0]      eq_i,
  output logic [11:0]      eq_q,
  output logic             eq_frame_start,
  output logic [8:0]       eq_window_row,
  output logic [3:0]       eq_delay
);

  localparam int PAIRS = TAPS / 2;
  localparam int DMAX = PAIRS - 1;
  localparam logic [15:0] FRAME_LAST_CHIP = 16'd38399;
  localparam logic signed [30:0] ROUNDING = 31'sd512;

  logic              read_active;
  logic [8:0]        first_row;
  logic [8:0]        next_row;
  logic [8:0]        slot_window_row;
  logic [3:0]        slot_delay;
  logic [6:1]        pipe_valid;
  logic [6:1]        pipe_first;
  logic [6:1]        pipe_last;
  logic [6:1]        pipe_frame;
  logic [3:0]        pipe_pair [1:3];
  logic signed [30:0] lane_sum_re;
  logic signed [30:0] lane_sum_im;
  logic signed [30:0] base_re;
  logic signed [30:0] base_im;
  logic signed [30:0] total_re;
  logic signed [30:0] total_im;
  logic signed [30:0] accumulator_re;
  logic signed [30:0] accumulator_im;
  logic              emit;
  logic              emit_late;
  logic              frame_late;
  logic              frame_running;
  logic [15:0]       frame_chip;
  logic              window_clock;
  logic              position_clock;
  logic              accumulator_clock;
  logic              output_clock;

  function automatic logic [11:0] saturate_chip(input logic signed [30:0] total);
    logic signed [20:0] scaled;
    scaled = 21'(total >>> 10);
    if (scaled > 21'sd2047) begin
      return 12'h7ff;
    end
    if (scaled < -21'sd2047) begin
      return 12'h801;
    end
    return scaled[11:0];
  endfunction

  // window reads, one word per antenna per cycle from phase 0
  // The window of chip n ends at chip n - (DMAX - D), so D acts as a read offset.
  assign read_active = slot_chip_valid && (slot_phase < 5'(PAIRS));
  assign first_row = slot_chip_row - 9'(DMAX) + 9'(delay_live);
  assign fir_read = read_active;
  assign fir_read_row = (slot_phase == 5'd0) ? first_row : next_row;

  always_ff @(posedge clk) begin
    next_row <= fir_read_row - 9'd1;
  end

  lanus_eq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_phase == 5'd0),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    slot_window_row <= first_row;
    slot_delay <= delay_live[3:0];
  end

  // pair pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[5:1], read_active};
    end
  end

  always_ff @(posedge clk) begin
    pipe_first <= {pipe_first[5:1], slot_phase == 5'd0};
    pipe_last <= {pipe_last[5:1], slot_phase == 5'(PAIRS - 1)};
    pipe_frame <= {pipe_frame[5:1], slot_frame_start};
    pipe_pair[1] <= slot_phase[3:0];
    pipe_pair[2] <= pipe_pair[1];
    pipe_pair[3] <= pipe_pair[2];
  end

  // operands: w[2j] takes the odd sample of the word, w[2j+1] the even one
  assign fir_operand_valid = pipe_valid[3];
  assign fir_pair = pipe_pair[3];
  assign fir_sample[0] = read1_word_ant0[31:16];
  assign fir_sample[1] = read1_word_ant0[15:0];
  assign fir_sample[2] = read1_word_ant1[31:16];
  assign fir_sample[3] = read1_word_ant1[15:0];

  // window position of the chip in the output stage
  lanus_eq_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (pipe_valid[3] && pipe_last[3]),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    eq_window_row <= slot_window_row;
    eq_delay <= slot_delay;
  end

  // sum of the four products and accumulation
  always_comb begin
    lane_sum_re = '0;
    lane_sum_im = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_sum_re = lane_sum_re + 31'(signed'(fir_product_re[lane]));
      lane_sum_im = lane_sum_im + 31'(signed'(fir_product_im[lane]));
    end
  end

  assign base_re = pipe_first[6] ? ROUNDING : accumulator_re;
  assign base_im = pipe_first[6] ? ROUNDING : accumulator_im;
  assign total_re = base_re + lane_sum_re;
  assign total_im = base_im + lane_sum_im;
  assign emit = pipe_valid[6] && pipe_last[6];

  lanus_eq_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (pipe_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator_re <= total_re;
    accumulator_im <= total_im;
  end

  // rounding and saturation
  // These take the accumulator one cycle after the last sum: with the sum in the same stage the path
  // missed by 1.1 ns at the slow corner after placement (runs/04).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_late <= 1'b0;
    end else begin
      emit_late <= emit;
    end
  end

  always_ff @(posedge clk) begin
    frame_late <= pipe_frame[6];
  end

  lanus_eq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (emit_late),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    eq_i <= saturate_chip(accumulator_re);
    eq_q <= saturate_chip(accumulator_im);
  end

  // frame chip count, restarted by a marker or by the wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_frame_start <= 1'b0;
      frame_running <= 1'b0;
      frame_chip <= 16'd0;
    end else begin
      eq_valid <= emit_late;
      eq_frame_start <= 1'b0;
      if (emit_late) begin
        if (frame_late) begin
          frame_running <= 1'b1;
          frame_chip <= 16'd0;
          eq_frame_start <= 1'b1;
        end else if (frame_running && frame_chip == FRAME_LAST_CHIP) begin
          frame_chip <= 16'd0;
          eq_frame_start <= 1'b1;
        end else if (frame_running) begin
          frame_chip <= frame_chip + 16'd1;
        end
      end
    end
  end

endmodule
