module lanus_eq_tap_bank #(
  parameter int TAPS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [4:0]       slot_phase,
  input  logic [31:0]      next_chip_index,

  input  logic             adapt_enable,
  input  logic             apply,
  input  logic             tap_write,
  input  logic [5:0]       tap_address,
  input  logic [31:0]      tap_data,
  input  logic             delay_write,
  input  logic [4:0]       delay_data,
  input  logic [5:0]       tap_read_address,
  output logic [31:0]      tap_read_data,
  output logic [4:0]       delay_live,
  output logic [31:0]      last_commit,
  output logic [15:0]      commit_count,

  input  logic [3:0]       fir_pair,
  output logic [3:0][31:0] fir_tap,

  input  logic [5:0]       update_tap_address,
  output logic [31:0]      update_tap_live,
  input  logic             update_write,
  input  logic [5:0]       update_write_address,
  input  logic [31:0]      update_write_data,
  input  logic             update_commit
);

  localparam int PAIRS = TAPS / 2;
  localparam int DMAX = PAIRS - 1;
  localparam int INDEX_BITS = $clog2(TAPS);

  logic [31:0]            live_taps [2][TAPS];
  logic [3:0]             staging_delay;
  logic [3:0]             live_delay;
  logic                   slot_end;
  logic                   adapt_previous;
  logic                   adapt_off;
  logic                   apply_pending;
  logic                   apply_commit;
  logic                   commit;
  logic                   live_clock;
  logic [31:0]            staging_source;
  logic [INDEX_BITS-1:0]  fir_even;
  logic [INDEX_BITS-1:0]  fir_odd;
  logic [INDEX_BITS-1:0]  update_index;
  logic [INDEX_BITS-1:0]  host_index;
  logic                   host_in_range;

  // commit at the slot start
  // An update is committed only while adaptation is still on. Turning it off drops the update, and the
  // staging bank then takes the live bank.
  assign slot_end = (slot_phase == 5'd19);
  assign adapt_off = adapt_previous && !adapt_enable;
  assign apply_commit = slot_end && (apply || apply_pending);
  assign commit = apply_commit || (slot_end && update_commit && adapt_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_previous <= 1'b0;
      apply_pending <= 1'b0;
    end else begin
      adapt_previous <= adapt_enable;
      if (apply_commit) begin
        apply_pending <= 1'b0;
      end else if (apply) begin
        apply_pending <= 1'b1;
      end
    end
  end

  // live decision delay and the live bank's clock gate
  // The tap gates are also open during the reset. The reset needs no edge, but a simulation that starts
  // with the synchronized reset already low sees no falling edge, and the flops then reset only at a clock
  // edge.
  lanus_eq_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (live_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_delay <= 4'd0;
    end else if (apply_commit) begin
      live_delay <= staging_delay;
    end
  end

  assign delay_live = {1'b0, live_delay};

  // taps, the staging ones with a clock gate each
  assign staging_source = tap_write ? tap_data : update_write_data;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam logic [5:0] CODE = 6'((antenna << 5) | tap);

      logic        tap_enable;
      logic        tap_clock;
      logic [31:0] staging;
      logic [31:0] live;

      // staging tap
      assign tap_enable = adapt_off || (tap_write && tap_address == CODE) || (update_write && update_write_address == CODE);

      lanus_eq_clock_gate u_gate (
        .clk         (clk),
        .enable      (tap_enable || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tap_clock)
      );

      always_ff @(posedge tap_clock or negedge rst_n) begin
        if (!rst_n) begin
          staging <= 32'd0;
        end else begin
          staging <= adapt_off ? live : staging_source;
        end
      end

      // live tap
      always_ff @(posedge live_clock or negedge rst_n) begin
        if (!rst_n) begin
          live <= 32'd0;
        end else begin
          live <= staging;
        end
      end

      assign live_taps[antenna][tap] = live;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_delay <= 4'd0;
    end else if (adapt_off) begin
      staging_delay <= live_delay;
    end else if (delay_write) begin
      staging_delay <= (delay_data > 5'(DMAX)) ? 4'(DMAX) : delay_data[3:0];
    end
  end

  // commit status
  always_ff @(posedge live_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_commit <= 32'd0;
      commit_count <= 16'd0;
    end else begin
      last_commit <= next_chip_index;
      commit_count <= commit_count + 16'd1;
    end
  end

  // fir read: taps 2j and 2j+1 of both antennas
  assign fir_even = INDEX_BITS'({fir_pair, 1'b0});
  assign fir_odd = INDEX_BITS'({fir_pair, 1'b1});
  assign fir_tap[0] = live_taps[0][fir_even];
  assign fir_tap[1] = live_taps[0][fir_odd];
  assign fir_tap[2] = live_taps[1][fir_even];
  assign fir_tap[3] = live_taps[1][fir_odd];

  // updater read of the live tap
  assign update_index = INDEX_BITS'(update_tap_address[4:0]);
  assign update_tap_live = live_taps[update_tap_address[5]][update_index];

  // host read, taps TAPS to 31 read as zero
  assign host_index = INDEX_BITS'(tap_read_address[4:0]);
  assign host_in_range = ({1'b0, tap_read_address[4:0]} < 6'(TAPS));

  always_ff @(posedge clk) begin
    if (host_in_range) begin
      tap_read_data <= live_taps[tap_read_address[5]][host_index];
    end else begin
      tap_read_data <= 32'd0;
    end
  end

endmodule
