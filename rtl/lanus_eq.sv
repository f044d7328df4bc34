module lanus_eq #(
  parameter int TAPS = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [63:0] smp_data,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic        sym_last,
  output logic [4:0]  sym_half_slot,

  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int MULTS = TAPS / 4;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic port_reset_n;
  logic core_reset_port_n;

  lanus_eq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  lanus_eq_reset_sync u_port_reset_sync (
    .clk       (port_clk),
    .rst_n_in  (port_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_reset_n)
  );

  // the core reset as the port side sees it, for the acknowledge synchronizer
  lanus_eq_reset_sync u_core_reset_port_sync (
    .clk       (port_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_port_n)
  );

  // register port
  logic        adapt_enable;
  logic        apply;
  logic        tap_write;
  logic [5:0]  tap_address;
  logic [31:0] tap_data;
  logic        delay_write;
  logic [4:0]  delay_data;
  logic [15:0] step;
  logic [23:0] regularizer;
  logic [5:0]  tap_read_address;
  logic [31:0] tap_read_data;
  logic [4:0]  delay_live;
  logic [31:0] chip_count;
  logic [31:0] last_commit;
  logic [15:0] commit_count;
  logic        chip_early;
  logic [15:0] code_mask;
  logic [31:0] modulation;
  logic [15:0] pilot;
  logic [11:0] slicer_scale;
  logic        code_write;
  logic [12:0] code_number;
  logic        scrambler_busy;
  logic        frame_running;
  logic        shadow_load;
  logic        symbol_overrun;

  lanus_eq_port #(
    .TAPS (TAPS)
  ) u_port (
    .port_clk         (port_clk),
    .port_reset_n     (port_reset_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .core_reset_port_n (core_reset_port_n),
    .scan_en          (scan_en),
    .adapt_enable     (adapt_enable),
    .apply            (apply),
    .tap_write        (tap_write),
    .tap_address      (tap_address),
    .tap_data         (tap_data),
    .delay_write      (delay_write),
    .delay_data       (delay_data),
    .step             (step),
    .regularizer      (regularizer),
    .tap_read_address (tap_read_address),
    .tap_read_data    (tap_read_data),
    .delay_live       (delay_live),
    .chip_count       (chip_count),
    .last_commit      (last_commit),
    .commit_count     (commit_count),
    .chip_early       (chip_early),
    .code_mask        (code_mask),
    .modulation       (modulation),
    .pilot            (pilot),
    .slicer_scale     (slicer_scale),
    .code_write       (code_write),
    .code_number      (code_number),
    .scrambler_busy   (scrambler_busy),
    .frame_running    (frame_running),
    .shadow_load      (shadow_load),
    .symbol_overrun   (symbol_overrun)
  );

  // chip buffer
  logic [4:0]  slot_phase;
  logic        slot_chip_valid;
  logic [8:0]  slot_chip_row;
  logic        slot_frame_start;
  logic [31:0] next_chip_index;
  logic        fir_read;
  logic [8:0]  fir_read_row;
  logic [1:0]  update_read0_enable;
  logic [8:0]  update_read0_row;
  logic [1:0]  update_read1_enable;
  logic [8:0]  update_read1_row;
  logic [31:0] read0_word_ant0;
  logic [31:0] read0_word_ant1;
  logic [31:0] read1_word_ant0;
  logic [31:0] read1_word_ant1;

  lanus_eq_chip_buffer #(
    .TAPS (TAPS)
  ) u_chip_buffer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .smp_valid           (smp_valid),
    .smp_frame           (smp_frame),
    .smp_data            (smp_data),
    .chip_early          (chip_early),
    .chip_count          (chip_count),
    .slot_phase          (slot_phase),
    .slot_chip_valid     (slot_chip_valid),
    .slot_chip_row       (slot_chip_row),
    .slot_frame_start    (slot_frame_start),
    .next_chip_index     (next_chip_index),
    .fir_read            (fir_read),
    .fir_read_row        (fir_read_row),
    .update_read0_enable (update_read0_enable),
    .update_read0_row    (update_read0_row),
    .update_read1_enable (update_read1_enable),
    .update_read1_row    (update_read1_row),
    .read0_word_ant0     (read0_word_ant0),
    .read0_word_ant1     (read0_word_ant1),
    .read1_word_ant0     (read1_word_ant0),
    .read1_word_ant1     (read1_word_ant1)
  );

  // equalizer FIR
  logic [3:0]             fir_pair;
  logic                   fir_operand_valid;
  logic [3:0][15:0]       fir_sample;
  logic [3:0][31:0]       fir_tap;
  logic [MULTS-1:0][24:0] product_re;
  logic [MULTS-1:0][24:0] product_im;
  logic                   eq_valid;
  logic [11:0]            eq_i;
  logic [11:0]            eq_q;
  logic                   eq_frame_start;
  logic [8:0]             eq_window_row;
  logic [3:0]             eq_delay;

  lanus_eq_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .slot_phase        (slot_phase),
    .slot_chip_valid   (slot_chip_valid),
    .slot_chip_row     (slot_chip_row),
    .slot_frame_start  (slot_frame_start),
    .delay_live        (delay_live),
    .fir_read          (fir_read),
    .fir_read_row      (fir_read_row),
    .read1_word_ant0   (read1_word_ant0),
    .read1_word_ant1   (read1_word_ant1),
    .fir_pair          (fir_pair),
    .fir_operand_valid (fir_operand_valid),
    .fir_sample        (fir_sample),
    .fir_product_re    (product_re[3:0]),
    .fir_product_im    (product_im[3:0]),
    .eq_valid          (eq_valid),
    .eq_i              (eq_i),
    .eq_q              (eq_q),
    .eq_frame_start    (eq_frame_start),
    .eq_window_row     (eq_window_row),
    .eq_delay          (eq_delay)
  );

  // multiplier pool
  logic [MULTS-1:0][23:0] update_error;
  logic [MULTS-1:0][15:0] update_sample;

  lanus_eq_mult_pool #(
    .MULTS (MULTS)
  ) u_mult_pool (
    .clk           (core_clk),
    .fir_enable    (fir_operand_valid),
    .fir_tap       (fir_tap),
    .fir_sample    (fir_sample),
    .update_error  (update_error),
    .update_sample (update_sample),
    .product_re    (product_re),
    .product_im    (product_im)
  );

  // tap bank
  logic [5:0]  update_tap_address;
  logic [31:0] update_tap_live;
  logic        update_write;
  logic [5:0]  update_write_address;
  logic [31:0] update_write_data;
  logic        update_commit;

  lanus_eq_tap_bank #(
    .TAPS (TAPS)
  ) u_tap_bank (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .slot_phase           (slot_phase),
    .next_chip_index      (next_chip_index),
    .adapt_enable         (adapt_enable),
    .apply                (apply),
    .tap_write            (tap_write),
    .tap_address          (tap_address),
    .tap_data             (tap_data),
    .delay_write          (delay_write),
    .delay_data           (delay_data),
    .tap_read_address     (tap_read_address),
    .tap_read_data        (tap_read_data),
    .delay_live           (delay_live),
    .last_commit          (last_commit),
    .commit_count         (commit_count),
    .fir_pair             (fir_pair),
    .fir_tap              (fir_tap),
    .update_tap_address   (update_tap_address),
    .update_tap_live      (update_tap_live),
    .update_write         (update_write),
    .update_write_address (update_write_address),
    .update_write_data    (update_write_data),
    .update_commit        (update_commit)
  );

  // despreader path
  logic               symbol_end;
  logic               error_valid;
  logic [3:0]         error_index;
  logic [11:0]        error_i;
  logic [11:0]        error_q;
  logic               despread_chip;
  logic               despread_frame_start;
  logic               despread_symbol_last;
  logic [1:0]         despread_sign;
  logic [15:0]        respread_sign_i;
  logic [15:0]        respread_sign_q;
  logic               slice_start;
  logic               symbol_write;
  logic [3:0]         symbol_code;
  logic [6:0]         symbol_index;
  logic [4:0]         symbol_half_slot;
  logic [31:0]        symbol_data;
  logic               half_slot_drop;
  logic               symbol_period_end;
  logic signed [16:0] cpich_i;
  logic signed [16:0] cpich_q;
  logic               symbol_error_valid;
  logic [3:0]         symbol_error_code;
  logic signed [15:0] symbol_error_i;
  logic signed [15:0] symbol_error_q;

  lanus_eq_scrambler u_scrambler (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .code_write           (code_write),
    .code_number          (code_number),
    .despread_chip        (despread_chip),
    .despread_frame_start (despread_frame_start),
    .despread_symbol_last (despread_symbol_last),
    .despread_sign        (despread_sign),
    .respread_sign_i      (respread_sign_i),
    .respread_sign_q      (respread_sign_q),
    .scrambler_busy       (scrambler_busy)
  );

  lanus_eq_despreader u_despreader (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .eq_valid             (eq_valid),
    .eq_i                 (eq_i),
    .eq_q                 (eq_q),
    .eq_frame_start       (eq_frame_start),
    .despread_sign        (despread_sign),
    .despread_chip        (despread_chip),
    .despread_frame_start (despread_frame_start),
    .despread_symbol_last (despread_symbol_last),
    .slice_start          (slice_start),
    .symbol_end           (symbol_end),
    .shadow_load          (shadow_load),
    .frame_running        (frame_running),
    .half_slot_drop       (half_slot_drop),
    .symbol_write         (symbol_write),
    .symbol_code          (symbol_code),
    .symbol_index         (symbol_index),
    .symbol_half_slot     (symbol_half_slot),
    .symbol_data          (symbol_data),
    .symbol_period_end    (symbol_period_end),
    .cpich_i              (cpich_i),
    .cpich_q              (cpich_q)
  );

  lanus_eq_slicer u_slicer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .code_mask          (code_mask[15:1]),
    .modulation         (modulation[31:2]),
    .pilot              (pilot),
    .slicer_scale       (slicer_scale),
    .slice_start        (slice_start),
    .symbol_write       (symbol_write),
    .symbol_code        (symbol_code),
    .symbol_data        (symbol_data),
    .symbol_period_end  (symbol_period_end),
    .cpich_i            (cpich_i),
    .cpich_q            (cpich_q),
    .symbol_error_valid (symbol_error_valid),
    .symbol_error_code  (symbol_error_code),
    .symbol_error_i     (symbol_error_i),
    .symbol_error_q     (symbol_error_q)
  );

  lanus_eq_respreader u_respreader (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .symbol_error_valid (symbol_error_valid),
    .symbol_error_code  (symbol_error_code),
    .symbol_error_i     (symbol_error_i),
    .symbol_error_q     (symbol_error_q),
    .respread_sign_i    (respread_sign_i),
    .respread_sign_q    (respread_sign_q),
    .error_valid        (error_valid),
    .error_index        (error_index),
    .error_i            (error_i),
    .error_q            (error_q)
  );

  // updater
  lanus_eq_updater #(
    .TAPS (TAPS)
  ) u_updater (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .slot_phase           (slot_phase),
    .eq_valid             (eq_valid),
    .eq_window_row        (eq_window_row),
    .eq_delay             (eq_delay),
    .symbol_end           (symbol_end),
    .error_valid          (error_valid),
    .error_index          (error_index),
    .error_i              (error_i),
    .error_q              (error_q),
    .adapt_enable         (adapt_enable),
    .step                 (step),
    .regularizer          (regularizer),
    .update_read0_enable  (update_read0_enable),
    .update_read0_row     (update_read0_row),
    .update_read1_enable  (update_read1_enable),
    .update_read1_row     (update_read1_row),
    .read0_word_ant0      (read0_word_ant0),
    .read0_word_ant1      (read0_word_ant1),
    .read1_word_ant0      (read1_word_ant0),
    .read1_word_ant1      (read1_word_ant1),
    .update_error         (update_error),
    .update_sample        (update_sample),
    .product_re           (product_re),
    .product_im           (product_im),
    .update_tap_address   (update_tap_address),
    .update_tap_live      (update_tap_live),
    .update_write         (update_write),
    .update_write_address (update_write_address),
    .update_write_data    (update_write_data),
    .update_commit        (update_commit)
  );

  // symbol store and link
  lanus_eq_symbol_store u_symbol_store (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .symbol_write     (symbol_write),
    .symbol_code      (symbol_code),
    .symbol_index     (symbol_index),
    .symbol_half_slot (symbol_half_slot),
    .symbol_data      (symbol_data),
    .half_slot_drop   (half_slot_drop),
    .symbol_overrun   (symbol_overrun),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_data         (sym_data),
    .sym_last         (sym_last),
    .sym_half_slot    (sym_half_slot)
  );

endmodule
