module lanus_eq_updater #(
  parameter int TAPS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [4:0]              slot_phase,

  input  logic                    eq_valid,
  input  logic [8:0]              eq_window_row,
  input  logic [3:0]              eq_delay,

  input  logic                    symbol_end,
  input  logic                    error_valid,
  input  logic [3:0]              error_index,
  input  logic [11:0]             error_i,
  input  logic [11:0]             error_q,

  input  logic                    adapt_enable,
  input  logic [15:0]             step,
  input  logic [23:0]             regularizer,

  output logic [1:0]              update_read0_enable,
  output logic [8:0]              update_read0_row,
  output logic [1:0]              update_read1_enable,
  output logic [8:0]              update_read1_row,
  input  logic [31:0]             read0_word_ant0,
  input  logic [31:0]             read0_word_ant1,
  input  logic [31:0]             read1_word_ant0,
  input  logic [31:0]             read1_word_ant1,

  output logic [TAPS/4-1:0][23:0] update_error,
  output logic [TAPS/4-1:0][15:0] update_sample,
  input  logic [TAPS/4-1:0][24:0] product_re,
  input  logic [TAPS/4-1:0][24:0] product_im,

  output logic [5:0]              update_tap_address,
  input  logic [31:0]             update_tap_live,
  output logic                    update_write,
  output logic [5:0]              update_write_address,
  output logic [31:0]             update_write_data,
  output logic                    update_commit
);

  localparam int PAIRS = TAPS / 2;
  localparam int MULTS = TAPS / 4;
  localparam int SHARED_LANES = 4;
  localparam int DEDICATED_LANES = MULTS - SHARED_LANES;
  localparam int SLOT_CYCLES = 20;
  localparam int LAST_STEP = 16;

  // Correlation schedule. Lanes 0 to 3 (the shared engine) read port 1 in the phases that the fir leaves
  // free and work only then; the other lanes (the dedicated engine) read port 0 in every phase but the chip
  // write. Each engine takes bundles of adjacent taps of one antenna, 17 steps each: step t reads row
  // o_15 - 15 - jmax + t, and the lane of tap k takes chip t - (jmax - k/2) of that row. The shared engine
  // takes as many bundles as 13 slots of its phases hold, from the top of antenna 1 down, and the dedicated
  // engine the rest, from tap 0 of antenna 0 up.
  localparam int BUNDLE_STEPS = LAST_STEP + 1;
  localparam int SHARED_FIT = 13 * (SLOT_CYCLES - PAIRS) / BUNDLE_STEPS;
  localparam int SHARED_BUNDLES = SHARED_FIT < PAIRS ? SHARED_FIT : PAIRS;
  localparam int DEDICATED_TAPS = 2 * TAPS - SHARED_LANES * SHARED_BUNDLES;
  localparam int DEDICATED_LIMIT0 = DEDICATED_TAPS < TAPS ? DEDICATED_TAPS : TAPS;
  localparam int DEDICATED_LIMIT1 = DEDICATED_TAPS - DEDICATED_LIMIT0;
  localparam int POWER_ROWS = PAIRS + 15;

  // Slots after s0, the fir slot of the symbol's last chip, and phases. The fir gives a chip PAIRS + 6
  // cycles after phase 0 of its slot, and symbol_end follows within 2 cycles. The dedicated engine starts
  // late enough that chip error i, due at most 56 cycles after that chip, is stored before it is read.
  localparam int OUTPUT_SLOT = (PAIRS + 6) / SLOT_CYCLES;
  localparam int POWER_SLOT = 1;
  localparam int POWER_PHASE = 7;
  localparam int CORRELATE_SLOT = 3;
  localparam int DEDICATED_PHASE = 5;
  localparam int DECIDE_SLOT = 4;
  localparam int ARM_SLOT = 16;

  // Divider start, in cycles after phase 0 of s0. The power rows are read one a phase from phase
  // POWER_PHASE + 1 of POWER_SLOT, phase 0 of each slot left out, and the last row's energy reaches power
  // 7 cycles after its read. The divider starts at phase 5 of CORRELATE_SLOT, or once power is complete
  // where the window is longer (phase 6 at TAPS = 32).
  localparam int POWER_FIRST_READS = SLOT_CYCLES - 1 - POWER_PHASE;
  localparam int POWER_LATER_READS = POWER_ROWS - POWER_FIRST_READS;
  localparam int POWER_LAST_READ = POWER_LATER_READS <= 0
                                   ? POWER_SLOT * SLOT_CYCLES + POWER_PHASE + POWER_ROWS
                                   : (POWER_SLOT + 1 + (POWER_LATER_READS - 1) / (SLOT_CYCLES - 1)) * SLOT_CYCLES
                                     + 1 + (POWER_LATER_READS - 1) % (SLOT_CYCLES - 1);
  localparam int POWER_DONE = POWER_LAST_READ + 7;
  localparam int DIVIDE_EARLIEST = CORRELATE_SLOT * SLOT_CYCLES + 5;
  localparam int DIVIDE_START = POWER_DONE > DIVIDE_EARLIEST ? POWER_DONE : DIVIDE_EARLIEST;
  localparam int DIVIDE_SLOT = DIVIDE_START / SLOT_CYCLES;
  localparam int DIVIDE_PHASE = DIVIDE_START % SLOT_CYCLES;

  logic                   slot_end;
  logic                   symbol_end_pin;
  logic                   error_valid_pin;
  logic [3:0]             error_index_pin;
  logic [23:0]            error_pin;
  logic [23:0]            errors [16];
  logic [8:0]             chip_window_row;
  logic [3:0]             chip_delay;
  logic [3:0]             delay_steady;
  logic [1:0]             chip_slot_age;
  logic [8:0]             symbol_row;
  logic [4:0]             symbol_slot;
  logic                   symbol_active;
  logic                   use_symbol;
  logic                   commit_armed;
  logic                   halt;
  logic                   at_power_start;
  logic                   at_divide_start;
  logic                   at_shared_start;
  logic                   at_dedicated_start;
  logic                   at_decide;
  logic                   at_arm;

  logic                   power_run;
  logic                   power_go;
  logic [4:0]             power_count;
  logic [8:0]             power_row;
  logic [2:0]             power_pipe;
  logic                   word_valid;
  logic [31:0]            power_word_ant0;
  logic [31:0]            power_word_ant1;
  logic                   square_valid;
  logic                   energy_valid;
  logic [14:0]            squares [8];
  logic [15:0]            energy [4];
  logic [21:0]            power;

  logic [24:0]            divisor;
  logic [24:0]            remainder;
  logic [25:0]            remainder_shifted;
  logic                   quotient_bit;
  logic [14:0]            quotient;
  logic [4:0]             divide_count;
  logic                   divide_run;
  logic                   divide_saturate;
  logic [24:0]            denominator;
  logic [24:0]            divisor_next;
  logic [15:0]            normalized_step;
  logic                   step_ready;

  logic                   shared_run;
  logic                   shared_go;
  logic [4:0]             shared_bundle;
  logic                   shared_antenna;
  logic [4:0]             shared_first;
  logic [4:0]             shared_step;
  logic [8:0]             shared_row;
  logic [4:0]             shared_next_first;
  logic [6:1]             shared_valid;
  logic [4:0]             shared_step_pipe [1:6];
  logic                   shared_antenna_pipe [1:6];
  logic [4:0]             shared_first_pipe [1:6];
  logic [23:0]            shared_error;
  logic [23:0]            shared_error_previous;
  logic [31:0]            shared_word;

  logic                   dedicated_read;
  logic                   dedicated_antenna;
  logic [8:0]             dedicated_row;
  logic                   dedicated_operand_valid;
  logic [4:0]             dedicated_operand_step;
  logic [4:0]             dedicated_operand_first;
  logic [2:0]             dedicated_operand_count;
  logic [23:0]            dedicated_error;
  logic [23:0]            dedicated_error_previous;
  logic [31:0]            dedicated_word;
  logic                   dedicated_accumulate;
  logic [4:0]             dedicated_accumulate_step;
  logic                   dedicated_accumulate_antenna;
  logic [4:0]             dedicated_accumulate_first;
  logic [2:0]             dedicated_accumulate_count;

  logic [MULTS-1:0]       result_valid;
  logic [MULTS-1:0][24:0] result_re;
  logic [MULTS-1:0][24:0] result_im;
  logic [MULTS-1:0][5:0]  result_tap;
  logic [MULTS-1:0]       drain_take;
  logic                   drain_pick;
  logic                   drain_second;
  logic [24:0]            drain_hold;
  logic [24:0]            mult_value;
  logic [5:0]             mult_address;
  logic                   mult_valid;
  logic                   mult_part;
  logic [27:0]            low_product;
  logic signed [29:0]     high_product;
  logic [5:0]             product_address;
  logic                   product_valid;
  logic                   product_part;
  logic signed [41:0]     rounded_product;
  logic signed [23:0]     delta;
  logic signed [15:0]     live_part;
  logic [5:0]             delta_address;
  logic                   delta_valid;
  logic                   delta_part;
  logic signed [24:0]     new_sum;
  logic [15:0]            new_tap;
  logic [15:0]            new_tap_re;
  logic                   input_clock;
  logic                   vector_clock;
  logic                   power_clock;
  logic                   divider_clock;
  logic                   error_clock;
  logic                   drain_clock;
  logic                   product_clock;
  logic                   delta_clock;
  logic                   write_clock;

  function automatic logic [14:0] part_square(input logic [7:0] part);
    logic signed [7:0]  value;
    logic signed [15:0] square;
    value = part;
    square = value * value;
    return square[14:0];
  endfunction

  function automatic logic [15:0] saturate_tap(input logic signed [24:0] sum);
    if (sum > 25'sd32767) begin
      return 16'h7fff;
    end
    if (sum < -25'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  assign slot_end = (slot_phase == 5'(SLOT_CYCLES - 1));

  // error and symbol inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_end_pin <= 1'b0;
      error_valid_pin <= 1'b0;
    end else begin
      symbol_end_pin <= symbol_end;
      error_valid_pin <= error_valid;
    end
  end

  // The error inputs are read only with error_valid_pin and the window end only after eq_valid, so one gate
  // open in the cycles of error_valid and eq_valid serves both.
  lanus_eq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (error_valid || eq_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    error_index_pin <= error_index;
    error_pin <= {error_q, error_i};
  end

  lanus_eq_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (error_valid_pin),
    .test_enable (scan_en),
    .gated_clk   (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    errors[error_index_pin] <= error_pin;
  end

  // window end, decision delay and fir slot of each equalized chip
  always_ff @(posedge input_clock) begin
    if (eq_valid) begin
      chip_window_row <= eq_window_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_delay <= 4'd0;
      delay_steady <= 4'd0;
      chip_slot_age <= 2'd0;
    end else if (eq_valid) begin
      chip_delay <= eq_delay;
      chip_slot_age <= 2'(OUTPUT_SLOT) + (slot_end ? 2'd1 : 2'd0);
      if (eq_delay != chip_delay) begin
        delay_steady <= 4'd0;
      end else if (delay_steady != 4'd15) begin
        delay_steady <= delay_steady + 4'd1;
      end
    end else if (slot_end && chip_slot_age != 2'd3) begin
      chip_slot_age <= chip_slot_age + 2'd1;
    end
  end

  // symbol schedule, counted in slots after s0
  assign at_power_start = symbol_active && symbol_slot == 5'(POWER_SLOT) && slot_phase == 5'(POWER_PHASE);
  assign at_divide_start = symbol_active && symbol_slot == 5'(DIVIDE_SLOT) && slot_phase == 5'(DIVIDE_PHASE);
  assign at_shared_start = symbol_active && symbol_slot == 5'(CORRELATE_SLOT) && slot_phase == 5'd0;
  assign at_dedicated_start = symbol_active && symbol_slot == 5'(CORRELATE_SLOT)
                              && slot_phase == 5'(DEDICATED_PHASE);
  assign at_decide = symbol_active && symbol_slot == 5'(DECIDE_SLOT) && slot_phase == 5'd0;
  assign at_arm = symbol_active && symbol_slot == 5'(ARM_SLOT) && slot_phase == 5'd0;

  // Turning adaptation off stops the work of the symbol in use. A symbol captured meanwhile is kept, since
  // its own decision comes later.
  assign halt = (at_decide || use_symbol) && !adapt_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_row <= 9'd0;
      symbol_slot <= 5'd0;
      symbol_active <= 1'b0;
    end else if (symbol_end_pin) begin
      symbol_row <= chip_window_row;
      symbol_slot <= 5'(chip_slot_age) + (slot_end ? 5'd1 : 5'd0);
      symbol_active <= (delay_steady == 4'd15);
    end else begin
      if (slot_end && symbol_slot != 5'd31) begin
        symbol_slot <= symbol_slot + 5'd1;
      end
      if ((at_decide && !adapt_enable) || at_arm) begin
        symbol_active <= 1'b0;
      end
    end
  end

  // use rule and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_symbol <= 1'b0;
      commit_armed <= 1'b0;
      update_commit <= 1'b0;
    end else begin
      update_commit <= commit_armed && adapt_enable && slot_phase == 5'(SLOT_CYCLES - 2);
      if (!adapt_enable || update_commit) begin
        use_symbol <= 1'b0;
        commit_armed <= 1'b0;
      end else if (at_decide) begin
        use_symbol <= 1'b1;
      end else if (at_arm) begin
        commit_armed <= use_symbol;
      end
    end
  end

  // input power over rows o_15 - 15 - DMAX to o_15 of both antennas
  assign power_go = power_run && slot_phase != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_run <= 1'b0;
      power_count <= 5'd0;
      power_row <= 9'd0;
      power_pipe <= 3'b000;
      word_valid <= 1'b0;
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      power_pipe <= {power_pipe[1:0], power_go};
      word_valid <= power_pipe[2];
      square_valid <= word_valid;
      energy_valid <= square_valid;
      if (at_power_start) begin
        power_run <= 1'b1;
        power_count <= 5'd0;
        power_row <= symbol_row - 9'(POWER_ROWS - 1);
      end else if (power_go) begin
        power_row <= power_row + 9'd1;
        power_count <= power_count + 5'd1;
        if (power_count == 5'(POWER_ROWS - 1)) begin
          power_run <= 1'b0;
        end
      end
    end
  end

  // Each stage of the power sum is read only in the cycle after its own valid flag, so one gate that is
  // open while any of the flags is high serves them all.
  lanus_eq_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (at_power_start || power_pipe[2] || word_valid || square_valid || energy_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  // the words are registered here, so that the squares start from a local flop
  always_ff @(posedge power_clock) begin
    power_word_ant0 <= read0_word_ant0;
    power_word_ant1 <= read0_word_ant1;
  end

  // The squares and their sums take a stage each: one stage held a square's adder tree and the sum
  // behind it, 2.6 ns over the period at the slow corner after placement (runs/04).
  always_ff @(posedge power_clock) begin
    for (int part = 0; part < 4; part++) begin
      squares[part] <= part_square(power_word_ant0[8 * part +: 8]);
      squares[4 + part] <= part_square(power_word_ant1[8 * part +: 8]);
    end
  end

  always_ff @(posedge power_clock) begin
    for (int sample = 0; sample < 4; sample++) begin
      energy[sample] <= 16'(squares[2 * sample]) + 16'(squares[2 * sample + 1]);
    end
  end

  always_ff @(posedge power_clock) begin
    if (at_power_start) begin
      power <= 22'd0;
    end else if (energy_valid) begin
      power <= power + 22'(energy[0]) + 22'(energy[1]) + 22'(energy[2]) + 22'(energy[3]);
    end
  end

  // normalized step: STEP * 2^16 / max(REGULARIZER + Pw, 1), limited to 65535, one quotient bit a cycle
  // The quotient reaches 2^16 exactly when STEP is not below the divisor, which the start checks.
  assign denominator = 25'(regularizer) + 25'(power);
  assign divisor_next = (denominator == 25'd0) ? 25'd1 : denominator;
  assign remainder_shifted = {remainder, 1'b0};
  assign quotient_bit = (remainder_shifted >= {1'b0, divisor});

  lanus_eq_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (at_divide_start || divide_run),
    .test_enable (scan_en),
    .gated_clk   (divider_clock)
  );

  always_ff @(posedge divider_clock) begin
    if (at_divide_start) begin
      divisor <= divisor_next;
      remainder <= 25'(step);
      divide_saturate <= (25'(step) >= divisor_next);
    end else begin
      remainder <= 25'(quotient_bit ? remainder_shifted - {1'b0, divisor} : remainder_shifted);
      quotient <= {quotient[13:0], quotient_bit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_run <= 1'b0;
      divide_count <= 5'd0;
      step_ready <= 1'b0;
    end else if (at_divide_start) begin
      divide_run <= 1'b1;
      divide_count <= 5'd16;
      step_ready <= 1'b0;
    end else if (divide_run) begin
      divide_count <= divide_count - 5'd1;
      if (divide_count == 5'd1) begin
        divide_run <= 1'b0;
        step_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge divider_clock) begin
    if (divide_run && divide_count == 5'd1) begin
      normalized_step <= divide_saturate ? 16'hffff : {quotient, quotient_bit};
    end
  end

  // shared engine: lanes 0 to 3, port 1, bundles of 4 taps from the top of antenna 1 down
  assign shared_go = shared_run && slot_phase >= 5'(PAIRS);
  assign shared_next_first = (shared_first == 5'd0) ? 5'(TAPS - 4) : shared_first - 5'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_run <= 1'b0;
      shared_bundle <= 5'd0;
      shared_antenna <= 1'b0;
      shared_first <= 5'd0;
      shared_step <= 5'd0;
      shared_row <= 9'd0;
    end else if (halt) begin
      shared_run <= 1'b0;
    end else if (at_shared_start) begin
      shared_run <= 1'b1;
      shared_bundle <= 5'd0;
      shared_antenna <= 1'b1;
      shared_first <= 5'(TAPS - 4);
      shared_step <= 5'd0;
      shared_row <= symbol_row - 9'(16 + (TAPS - 4) / 2);
    end else if (shared_go) begin
      if (shared_step == 5'(LAST_STEP)) begin
        shared_step <= 5'd0;
        shared_bundle <= shared_bundle + 5'd1;
        shared_first <= shared_next_first;
        shared_row <= symbol_row - 9'd16 - 9'(shared_next_first[4:1]);
        if (shared_first == 5'd0) begin
          shared_antenna <= 1'b0;
        end
        if (shared_bundle == 5'(SHARED_BUNDLES - 1)) begin
          shared_run <= 1'b0;
        end
      end else begin
        shared_step <= shared_step + 5'd1;
        shared_row <= shared_row + 9'd1;
      end
    end
  end

  assign update_read1_enable = shared_go ? (shared_antenna ? 2'b10 : 2'b01) : 2'b00;
  assign update_read1_row = shared_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_valid <= '0;
    end else begin
      shared_valid <= {shared_valid[5:1], shared_go};
    end
  end

  always_ff @(posedge clk) begin
    shared_step_pipe[1] <= shared_step;
    shared_antenna_pipe[1] <= shared_antenna;
    shared_first_pipe[1] <= shared_first;
    for (int stage = 2; stage <= 6; stage++) begin
      shared_step_pipe[stage] <= shared_step_pipe[stage - 1];
      shared_antenna_pipe[stage] <= shared_antenna_pipe[stage - 1];
      shared_first_pipe[stage] <= shared_first_pipe[stage - 1];
    end
  end

  // errors for the step in the operand stage next cycle, and for the step before it
  lanus_eq_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (shared_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    shared_error <= errors[shared_step_pipe[2][3:0]];
    shared_error_previous <= shared_error;
  end

  assign shared_word = shared_antenna_pipe[3] ? read1_word_ant1 : read1_word_ant0;

  // dedicated engine: lanes 4 and up, port 0, bundles from tap 0 of antenna 0 up
  if (DEDICATED_LANES > 0) begin : g_dedicated
    localparam int FIRST_COUNT = DEDICATED_LIMIT0 < DEDICATED_LANES ? DEDICATED_LIMIT0 : DEDICATED_LANES;
    localparam int FIRST_TOP_PAIR = (FIRST_COUNT - 1) / 2;

    logic       run;
    logic       go;
    logic       antenna;
    logic [4:0] first;
    logic [4:0] step_count;
    logic [8:0] row;
    logic [2:0] count;
    logic [3:0] top_pair;
    logic       last_bundle;
    logic       next_antenna;
    logic [4:0] next_first;
    logic [2:0] next_count;
    logic [3:0] next_top_pair;
    logic [6:1] valid_pipe;
    logic [4:0] step_pipe [1:6];
    logic       antenna_pipe [1:6];
    logic [4:0] first_pipe [1:6];
    logic [2:0] count_pipe [1:6];

    function automatic logic [2:0] bundle_count(input logic bundle_antenna, input logic [4:0] bundle_first);
      int limit;
      limit = bundle_antenna ? DEDICATED_LIMIT1 : DEDICATED_LIMIT0;
      if (limit - int'(bundle_first) < DEDICATED_LANES) begin
        return 3'(limit - int'(bundle_first));
      end
      return 3'(DEDICATED_LANES);
    endfunction

    assign count = bundle_count(antenna, first);
    assign top_pair = 4'((6'(first) + 6'(count) - 6'd1) >> 1);
    assign last_bundle = (6'(first) + 6'(DEDICATED_LANES) >= 6'(antenna ? DEDICATED_LIMIT1 : DEDICATED_LIMIT0));
    assign next_antenna = last_bundle ? 1'b1 : antenna;
    assign next_first = last_bundle ? 5'd0 : first + 5'(DEDICATED_LANES);
    assign next_count = bundle_count(next_antenna, next_first);
    assign next_top_pair = 4'((6'(next_first) + 6'(next_count) - 6'd1) >> 1);
    assign go = run && slot_phase != 5'd0;

    // a bundle within one pair has no chip in its last step
    assign dedicated_read = go && (step_count != 5'(LAST_STEP) || top_pair != first[4:1]);
    assign dedicated_antenna = antenna;
    assign dedicated_row = row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run <= 1'b0;
        antenna <= 1'b0;
        first <= 5'd0;
        step_count <= 5'd0;
        row <= 9'd0;
      end else if (halt) begin
        run <= 1'b0;
      end else if (at_dedicated_start) begin
        run <= 1'b1;
        antenna <= 1'b0;
        first <= 5'd0;
        step_count <= 5'd0;
        row <= symbol_row - 9'(15 + FIRST_TOP_PAIR);
      end else if (go) begin
        if (step_count == 5'(LAST_STEP)) begin
          step_count <= 5'd0;
          antenna <= next_antenna;
          first <= next_first;
          row <= symbol_row - 9'd15 - 9'(next_top_pair);
          if (last_bundle && (antenna || DEDICATED_LIMIT1 == 0)) begin
            run <= 1'b0;
          end
        end else begin
          step_count <= step_count + 5'd1;
          row <= row + 9'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[5:1], go};
      end
    end

    always_ff @(posedge clk) begin
      step_pipe[1] <= step_count;
      antenna_pipe[1] <= antenna;
      first_pipe[1] <= first;
      count_pipe[1] <= count;
      for (int stage = 2; stage <= 6; stage++) begin
        step_pipe[stage] <= step_pipe[stage - 1];
        antenna_pipe[stage] <= antenna_pipe[stage - 1];
        first_pipe[stage] <= first_pipe[stage - 1];
        count_pipe[stage] <= count_pipe[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (valid_pipe[2]) begin
        dedicated_error <= errors[step_pipe[2][3:0]];
        dedicated_error_previous <= dedicated_error;
      end
    end

    assign dedicated_operand_valid = valid_pipe[3];
    assign dedicated_operand_step = step_pipe[3];
    assign dedicated_operand_first = first_pipe[3];
    assign dedicated_operand_count = count_pipe[3];
    assign dedicated_word = antenna_pipe[3] ? read0_word_ant1 : read0_word_ant0;
    assign dedicated_accumulate = valid_pipe[6];
    assign dedicated_accumulate_step = step_pipe[6];
    assign dedicated_accumulate_antenna = antenna_pipe[6];
    assign dedicated_accumulate_first = first_pipe[6];
    assign dedicated_accumulate_count = count_pipe[6];
  end else begin : g_no_dedicated
    assign dedicated_read = 1'b0;
    assign dedicated_antenna = 1'b0;
    assign dedicated_row = 9'd0;
    assign dedicated_operand_valid = 1'b0;
    assign dedicated_operand_step = 5'd0;
    assign dedicated_operand_first = 5'd0;
    assign dedicated_operand_count = 3'd0;
    assign dedicated_error = 24'd0;
    assign dedicated_error_previous = 24'd0;
    assign dedicated_word = 32'd0;
    assign dedicated_accumulate = 1'b0;
    assign dedicated_accumulate_step = 5'd0;
    assign dedicated_accumulate_antenna = 1'b0;
    assign dedicated_accumulate_first = 5'd0;
    assign dedicated_accumulate_count = 3'd0;
  end

  // port 0: power rows of both antennas, then the dedicated engine
  assign update_read0_enable = power_go ? 2'b11 : (dedicated_read ? (dedicated_antenna ? 2'b10 : 2'b01) : 2'b00);
  assign update_read0_row = power_go ? power_row : dedicated_row;

  // lanes
  for (genvar lane = 0; lane < MULTS; lane++) begin : g_lane
    localparam int OFFSET = lane < SHARED_LANES ? lane : lane - SHARED_LANES;

    logic               step_valid;
    logic [4:0]         step_index;
    logic [4:0]         first;
    logic [2:0]         count;
    logic [23:0]        error_now;
    logic [23:0]        error_before;
    logic [31:0]        word;
    logic               accumulate;
    logic [4:0]         accumulate_step;
    logic               accumulate_antenna;
    logic [4:0]         accumulate_first;
    logic [2:0]         accumulate_count;
    logic [4:0]         tap;
    logic [3:0]         top_pair;
    logic               behind;
    logic               chip_in_symbol;
    logic               lane_used;
    logic               bundle_done;
    logic signed [24:0] accumulator_re;
    logic signed [24:0] accumulator_im;
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;
    logic               accumulator_clock;
    logic               result_clock;

    if (lane < SHARED_LANES) begin : g_shared
      assign step_valid = shared_valid[3];
      assign step_index = shared_step_pipe[3];
      assign first = shared_first_pipe[3];
      assign count = 3'd4;
      assign error_now = shared_error;
      assign error_before = shared_error_previous;
      assign word = shared_word;
      assign accumulate = shared_valid[6];
      assign accumulate_step = shared_step_pipe[6];
      assign accumulate_antenna = shared_antenna_pipe[6];
      assign accumulate_first = shared_first_pipe[6];
      assign accumulate_count = 3'd4;
    end else begin : g_dedicated_lane
      assign step_valid = dedicated_operand_valid;
      assign step_index = dedicated_operand_step;
      assign first = dedicated_operand_first;
      assign count = dedicated_operand_count;
      assign error_now = dedicated_error;
      assign error_before = dedicated_error_previous;
      assign word = dedicated_word;
      assign accumulate = dedicated_accumulate;
      assign accumulate_step = dedicated_accumulate_step;
      assign accumulate_antenna = dedicated_accumulate_antenna;
      assign accumulate_first = dedicated_accumulate_first;
      assign accumulate_count = dedicated_accumulate_count;
    end

    // operands: tap 2j takes the odd sample, tap 2j+1 the even one
    // A lane whose pair is below the bundle's top pair works one chip behind on the same row.
    assign tap = first + 5'(OFFSET);
    assign top_pair = 4'((6'(first) + 6'(count) - 6'd1) >> 1);
    assign behind = (top_pair != tap[4:1]);
    assign chip_in_symbol = behind ? (step_index != 5'd0) : (step_index != 5'(LAST_STEP));
    assign lane_used = step_valid && (3'(OFFSET) < count) && chip_in_symbol;
    assign update_error[lane] = lane_used ? (behind ? error_before : error_now) : 24'd0;
    assign update_sample[lane] = tap[0] ? word[15:0] : word[31:16];

    // gradient over the 16 chips of the bundle
    assign bundle_done = accumulate && (accumulate_step == 5'(LAST_STEP));

    assign sum_re = (accumulate_step == 5'd0 ? 25'sd0 : accumulator_re) + product_re[lane];
    assign sum_im = (accumulate_step == 5'd0 ? 25'sd0 : accumulator_im) + product_im[lane];

    lanus_eq_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (accumulate),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
      accumulator_re <= sum_re;
      accumulator_im <= sum_im;
    end

    lanus_eq_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (bundle_done),
      .test_enable (scan_en),
      .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
      result_re[lane] <= sum_re;
      result_im[lane] <= sum_im;
      result_tap[lane] <= {accumulate_antenna, accumulate_first + 5'(OFFSET)};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid[lane] <= 1'b0;
      end else if (!use_symbol || drain_take[lane]) begin
        result_valid[lane] <= 1'b0;
      end else if (bundle_done && 3'(OFFSET) < accumulate_count) begin
        result_valid[lane] <= 1'b1;
      end
    end
  end

  // drain: one tap every two cycles, I then Q, lowest lane first
  assign drain_pick = use_symbol && step_ready && !drain_second && (result_valid != '0);

  always_comb begin
    drain_take = '0;
    for (int lane = MULTS - 1; lane >= 0; lane--) begin
      if (drain_pick && result_valid[lane]) begin
        drain_take = '0;
        drain_take[lane] = 1'b1;
      end
    end
  end

  lanus_eq_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_pick || drain_second),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    for (int lane = 0; lane < MULTS; lane++) begin
      if (drain_take[lane]) begin
        mult_value <= result_re[lane];
        drain_hold <= result_im[lane];
        mult_address <= result_tap[lane];
      end
    end
    if (drain_second) begin
      mult_value <= drain_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_second <= 1'b0;
      mult_valid <= 1'b0;
      mult_part <= 1'b0;
      product_valid <= 1'b0;
      delta_valid <= 1'b0;
      update_write <= 1'b0;
    end else begin
      drain_second <= drain_pick;
      mult_valid <= drain_pick || drain_second;
      mult_part <= drain_second;
      product_valid <= mult_valid;
      delta_valid <= product_valid;
      update_write <= delta_valid && delta_part && use_symbol && adapt_enable;
    end
  end

  // nu * g in two halves of g, used only in the cycle after mult_valid
  lanus_eq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (mult_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    low_product <= normalized_step * mult_value[11:0];
    high_product <= $signed({1'b0, normalized_step}) * $signed(mult_value[24:12]);
    product_address <= mult_address;
    product_part <= mult_part;
  end

  // rounded step of the tap, and the live tap
  assign rounded_product = (42'(high_product) <<< 12) + 42'(low_product) + 42'sd131072;
  assign update_tap_address = product_address;

  lanus_eq_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (delta_clock)
  );

  always_ff @(posedge delta_clock) begin
    delta <= 24'(rounded_product >>> 18);
    live_part <= product_part ? update_tap_live[31:16] : update_tap_live[15:0];
    delta_address <= product_address;
    delta_part <= product_part;
  end

  // new tap into the staging bank, both parts together
  // The staging bank reads the write address and data only with update_write.
  assign new_sum = 25'(live_part) + 25'(delta);
  assign new_tap = saturate_tap(new_sum);

  lanus_eq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!delta_part) begin
      new_tap_re <= new_tap;
    end
    update_write_address <= delta_address;
    update_write_data <= {new_tap, new_tap_re};
  end

endmodule
