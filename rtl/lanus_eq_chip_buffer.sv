module lanus_eq_chip_buffer #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [63:0] smp_data,
  output logic        chip_early,
  output logic [31:0] chip_count,

  output logic [4:0]  slot_phase,
  output logic        slot_chip_valid,
  output logic [8:0]  slot_chip_row,
  output logic        slot_frame_start,
  output logic [31:0] next_chip_index,

  input  logic        fir_read,
  input  logic [8:0]  fir_read_row,
  input  logic [1:0]  update_read0_enable,
  input  logic [8:0]  update_read0_row,
  input  logic [1:0]  update_read1_enable,
  input  logic [8:0]  update_read1_row,
  output logic [31:0] read0_word_ant0,
  output logic [31:0] read0_word_ant1,
  output logic [31:0] read1_word_ant0,
  output logic [31:0] read1_word_ant1
);

  localparam int PAIRS = TAPS / 2;
  localparam int DMAX = PAIRS - 1;
  localparam int SLOT_CYCLES = 20;
  localparam logic [6:0] HISTORY_FULL = 7'd127;

  logic        pin_valid;
  logic        pin_frame;
  logic [63:0] pin_data;
  logic [4:0]  spacing;
  logic        spacing_done;
  logic        accept;
  logic        slot_end;
  logic        chip_pending;
  logic [63:0] accepted_data;
  logic        accepted_frame;
  logic        chip_arriving;
  logic        arriving_frame;
  logic [63:0] chip_register;
  logic [DMAX:0] marker_line;
  logic [8:0]  newest_row;
  logic [6:0]  history;
  logic        write_now;
  logic [8:0]  port1_row;
  logic [8:0]  port1_back;
  logic        port1_row_written;
  logic        fir_substitute;
  logic [1:0]  port1_request;
  logic [1:0]  port1_enable;
  logic [8:0]  port0_back;
  logic        port0_row_written;
  logic [1:0]  port0_enable;
  logic [2:0]  substitute_pipe;
  logic [2:0]  port1_zero_pipe;
  logic [2:0]  port0_zero_pipe;
  logic [31:0] ram_read0_ant0;
  logic [31:0] ram_read0_ant1;
  logic [31:0] ram_read1_ant0;
  logic [31:0] ram_read1_ant1;
  logic        accept_clock;
  logic        slot_clock;

  // pin flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_frame <= smp_frame;
    pin_data <= smp_data;
  end

  // chip acceptance, at least 20 cycles apart
  assign spacing_done = (spacing == 5'(SLOT_CYCLES));
  assign accept = pin_valid && spacing_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 5'(SLOT_CYCLES);
      chip_early <= 1'b0;
    end else begin
      chip_early <= pin_valid && !spacing_done;
      if (accept) begin
        spacing <= 5'd1;
      end else if (!spacing_done) begin
        spacing <= spacing + 5'd1;
      end
    end
  end

  // slot phase
  assign slot_end = (slot_phase == 5'(SLOT_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 5'd0;
    end else if (slot_end) begin
      slot_phase <= 5'd0;
    end else begin
      slot_phase <= slot_phase + 5'd1;
    end
  end

  // accepted chip waiting for its fir slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_pending <= 1'b0;
    end else if (slot_end) begin
      chip_pending <= 1'b0;
    end else if (accept) begin
      chip_pending <= 1'b1;
    end
  end

  // A gate whose flops have a reset is also open during the reset. The reset needs no edge, but a
  // simulation that starts with the synchronized reset already low sees no falling edge, and the flops
  // then reset only at a clock edge.
  lanus_eq_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    accepted_data <= pin_data;
    accepted_frame <= pin_frame;
  end

  // chip count and written history
  always_ff @(posedge accept_clock or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= 32'd0;
      newest_row <= 9'd0;
      history <= 7'd0;
    end else begin
      chip_count <= chip_count + 32'd1;
      newest_row <= chip_count[8:0];
      if (history != HISTORY_FULL) begin
        history <= history + 7'd1;
      end
    end
  end

  // chip register of the fir slot
  assign chip_arriving = accept || chip_pending;
  assign arriving_frame = chip_pending ? accepted_frame : pin_frame;

  lanus_eq_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_chip_valid <= 1'b0;
      slot_chip_row <= 9'd0;
      next_chip_index <= 32'd0;
      marker_line <= '0;
    end else begin
      slot_chip_valid <= chip_arriving;
      if (chip_arriving) begin
        slot_chip_row <= next_chip_index[8:0];
        next_chip_index <= next_chip_index + 32'd1;
        marker_line <= {marker_line[DMAX-1:0], arriving_frame};
      end
    end
  end

  always_ff @(posedge slot_clock) begin
    if (chip_arriving) begin
      chip_register <= chip_pending ? accepted_data : pin_data;
    end
  end

  // the equalized chip of chip n is frame chip 0 when chip n - DMAX carried the marker
  assign slot_frame_start = marker_line[DMAX];

  // port 1: fir window reads, update reads in the other phases
  // A row whose chip index is negative is not read and returns zero. The fir slot's own chip is written in
  // phase 0 of the slot, so the fir takes it from the chip register and never reads its row.
  assign port1_row = fir_read ? fir_read_row : update_read1_row;
  assign port1_back = newest_row - port1_row;
  assign port1_row_written = (port1_back < {2'b00, history});
  assign fir_substitute = fir_read && (fir_read_row == slot_chip_row);
  assign port1_request = fir_read ? 2'b11 : update_read1_enable;
  assign port1_enable = (port1_row_written && !fir_substitute) ? port1_request : 2'b00;

  // port 0: chip write in phase 0 of each fir slot, update reads in the other phases
  assign write_now = slot_chip_valid && (slot_phase == 5'd0);
  assign port0_back = newest_row - update_read0_row;
  assign port0_row_written = (port0_back < {2'b00, history});
  assign port0_enable = (port0_row_written && !write_now) ? update_read0_enable : 2'b00;

  // zero and substitute flags follow the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      substitute_pipe <= 3'b000;
      port1_zero_pipe <= 3'b000;
      port0_zero_pipe <= 3'b000;
    end else begin
      substitute_pipe <= {substitute_pipe[1:0], fir_substitute};
      port1_zero_pipe <= {port1_zero_pipe[1:0], !port1_row_written};
      port0_zero_pipe <= {port0_zero_pipe[1:0], !port0_row_written};
    end
  end

  lanus_eq_sram u_ram_ant0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_now),
    .write_address (slot_chip_row),
    .write_data    (chip_register[31:0]),
    .read0_enable  (port0_enable[0]),
    .read0_address (update_read0_row),
    .read0_data    (ram_read0_ant0),
    .read1_enable  (port1_enable[0]),
    .read1_address (port1_row),
    .read1_data    (ram_read1_ant0),
    .read1_fresh   ()
  );

  lanus_eq_sram u_ram_ant1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_now),
    .write_address (slot_chip_row),
    .write_data    (chip_register[63:32]),
    .read0_enable  (port0_enable[1]),
    .read0_address (update_read0_row),
    .read0_data    (ram_read0_ant1),
    .read1_enable  (port1_enable[1]),
    .read1_address (port1_row),
    .read1_data    (ram_read1_ant1),
    .read1_fresh   ()
  );

  // read words
  assign read1_word_ant0 = substitute_pipe[2] ? chip_register[31:0] : (port1_zero_pipe[2] ? 32'd0 : ram_read1_ant0);
  assign read1_word_ant1 = substitute_pipe[2] ? chip_register[63:32] : (port1_zero_pipe[2] ? 32'd0 : ram_read1_ant1);
  assign read0_word_ant0 = port0_zero_pipe[2] ? 32'd0 : ram_read0_ant0;
  assign read0_word_ant1 = port0_zero_pipe[2] ? 32'd0 : ram_read0_ant1;

endmodule
