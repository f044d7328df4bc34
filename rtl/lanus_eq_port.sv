module lanus_eq_port #(
  parameter int TAPS = 24
) (
  input  logic        port_clk,
  input  logic        port_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_reset_port_n,
  input  logic        scan_en,

  output logic        adapt_enable,
  output logic        apply,
  output logic        tap_write,
  output logic [5:0]  tap_address,
  output logic [31:0] tap_data,
  output logic        delay_write,
  output logic [4:0]  delay_data,
  output logic [15:0] step,
  output logic [23:0] regularizer,
  output logic [5:0]  tap_read_address,
  input  logic [31:0] tap_read_data,
  input  logic [4:0]  delay_live,
  input  logic [31:0] chip_count,
  input  logic [31:0] last_commit,
  input  logic [15:0] commit_count,
  input  logic        chip_early,

  output logic [15:0] code_mask,
  output logic [31:0] modulation,
  output logic [15:0] pilot,
  output logic [11:0] slicer_scale,
  output logic        code_write,
  output logic [12:0] code_number,
  input  logic        scrambler_busy,
  input  logic        frame_running,
  input  logic        shadow_load,

  input  logic        symbol_overrun
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_DELAY = 8'h03;
  localparam logic [7:0] ADDRESS_STEP = 8'h04;
  localparam logic [7:0] ADDRESS_REGULARIZER = 8'h05;
  localparam logic [7:0] ADDRESS_CODE_MASK = 8'h06;
  localparam logic [7:0] ADDRESS_MODULATION = 8'h07;
  localparam logic [7:0] ADDRESS_SCRAMBLING_CODE = 8'h08;
  localparam logic [7:0] ADDRESS_PILOT = 8'h09;
  localparam logic [7:0] ADDRESS_SLICER_SCALE = 8'h0A;
  localparam logic [7:0] ADDRESS_CHIP_COUNT = 8'h0B;
  localparam logic [7:0] ADDRESS_LAST_COMMIT = 8'h0C;
  localparam logic [7:0] ADDRESS_COMMIT_COUNT = 8'h0D;
  localparam logic [5:0] TAP_LIMIT = 6'(TAPS);

  // port side pin flops
  logic        request_pin;
  logic        write_pin;
  logic [7:0]  address_pin;
  logic [31:0] data_pin;

  always_ff @(posedge port_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  always_ff @(posedge port_clk) begin
    write_pin <= reg_write;
    address_pin <= reg_addr;
    data_pin <= reg_wdata;
  end

  // port side handshake
  // The acknowledge synchronizer is cleared by the core reset as synchronized in port_clk, not by the port
  // reset. After a port reset it still shows the core's acknowledge, and after the second port_clk edge of a
  // core reset the port takes no acknowledge from before that reset. The core reset must outlast that
  // decision, so that the core, once out of reset, sees port_request as the port has settled it.
  logic        port_request;
  logic        core_ack;
  logic        ack_synced;
  logic        request_start;
  logic        request_done;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [31:0] core_read_data;

  lanus_eq_sync u_ack_sync (
    .clk   (port_clk),
    .rst_n (core_reset_port_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  assign request_start = request_pin && !port_request && !reg_ack && !ack_synced;
  assign request_done = port_request && ack_synced;

  always_ff @(posedge port_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      port_request <= 1'b0;
    end else if (request_start) begin
      port_request <= 1'b1;
    end else if (request_done) begin
      port_request <= 1'b0;
    end
  end

  always_ff @(posedge port_clk) begin
    if (request_start) begin
      held_write <= write_pin;
      held_address <= address_pin;
      held_data <= data_pin;
    end
  end

  // port side output flops
  always_ff @(posedge port_clk) begin
    if (!port_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request_done) begin
      reg_ack <= 1'b1;
      reg_rdata <= core_read_data;
    end else if (!request_pin) begin
      reg_ack <= 1'b0;
    end
  end

  // core side request
  logic       request_synced;
  logic       access_start;
  logic       execute_stage;
  logic       read_stage;

  lanus_eq_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (port_request),
    .q     (request_synced)
  );

  assign access_start = request_synced && !core_ack && !execute_stage && !read_stage;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      execute_stage <= 1'b0;
      read_stage <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      execute_stage <= access_start;
      read_stage <= execute_stage;
      if (read_stage) begin
        core_ack <= 1'b1;
      end else if (!request_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  // register clock
  // Every register of the map, the command and the read data change only in the cycles of an access or at a
  // shadow load, so they share one gate. It is also open during the core reset, as in the chip buffer.
  logic boundary_load;
  logic register_clock;

  lanus_eq_clock_gate u_register_gate (
    .clk         (core_clk),
    .enable      (access_start || execute_stage || read_stage || boundary_load || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  // command capture
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  always_ff @(posedge register_clock) begin
    if (access_start) begin
      command_write <= held_write;
      command_address <= held_address;
      command_data <= held_data;
    end
  end

  // register state
  logic        armed;
  logic [15:0] code_mask_shadow;
  logic [31:0] modulation_shadow;
  logic [4:0]  flags;

  // write decode
  logic        write_access;
  logic        tap_access;
  logic        tap_in_range;
  logic        ctrl_write;
  logic        flags_write;
  logic        delay_access;
  logic        mask_access;
  logic        modulation_access;
  logic        code_access;
  logic        apply_request;
  logic        apply_accepted;
  logic        apply_refused;
  logic        tap_accepted;
  logic        delay_accepted;
  logic        tap_refused;
  logic        shadow_refused;

  assign write_access = execute_stage && command_write;
  assign tap_access = command_address[7:6] == 2'b01;
  assign tap_in_range = {1'b0, command_address[4:0]} < TAP_LIMIT;
  assign ctrl_write = write_access && command_address == ADDRESS_CTRL;
  assign flags_write = write_access && command_address == ADDRESS_FLAGS;
  assign delay_access = write_access && command_address == ADDRESS_DELAY;
  assign mask_access = write_access && command_address == ADDRESS_CODE_MASK;
  assign modulation_access = write_access && command_address == ADDRESS_MODULATION;
  assign code_access = write_access && command_address == ADDRESS_SCRAMBLING_CODE;

  assign apply_request = ctrl_write && command_data[1];
  assign apply_accepted = apply_request && !adapt_enable && !command_data[0];
  assign apply_refused = apply_request && !apply_accepted;
  assign tap_accepted = write_access && tap_access && tap_in_range && !adapt_enable;
  assign delay_accepted = delay_access && !adapt_enable;
  assign tap_refused = adapt_enable && (delay_access || (write_access && tap_access && tap_in_range));
  assign shadow_refused = armed && (mask_access || modulation_access);

  // control and shadows
  logic arm_request;
  logic arm_at_once;
  logic shadows_live;

  assign arm_request = ctrl_write && command_data[2];
  assign arm_at_once = arm_request && !armed && !frame_running;
  assign boundary_load = shadow_load && armed;
  assign shadows_live = boundary_load || arm_at_once;

  always_ff @(posedge register_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      adapt_enable <= 1'b0;
      armed <= 1'b0;
      code_mask_shadow <= '0;
      modulation_shadow <= '0;
      code_mask <= '0;
      modulation <= '0;
    end else begin
      if (ctrl_write) begin
        adapt_enable <= command_data[0];
      end

      if (boundary_load) begin
        armed <= 1'b0;
      end else if (arm_request && frame_running) begin
        armed <= 1'b1;
      end

      if (mask_access && !armed) begin
        code_mask_shadow <= command_data[15:0];
      end

      if (modulation_access && !armed) begin
        modulation_shadow <= command_data;
      end

      if (shadows_live) begin
        code_mask <= code_mask_shadow;
        modulation <= modulation_shadow;
      end
    end
  end

  // plain registers
  always_ff @(posedge register_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      step <= '0;
      regularizer <= '0;
      code_number <= '0;
      pilot <= '0;
      slicer_scale <= '0;
    end else if (write_access) begin
      case (command_address)
        ADDRESS_STEP: step <= command_data[15:0];
        ADDRESS_REGULARIZER: regularizer <= command_data[23:0];
        ADDRESS_SCRAMBLING_CODE: code_number <= command_data[12:0];
        ADDRESS_PILOT: pilot <= command_data[15:0];
        ADDRESS_SLICER_SCALE: slicer_scale <= command_data[11:0];
        default: ;
      endcase
    end
  end

  // sticky flags, a set wins over a clear
  logic [4:0] flag_set;
  logic [4:0] flag_clear;

  assign flag_set = {chip_early, symbol_overrun, shadow_refused, apply_refused, tap_refused};
  assign flag_clear = flags_write ? command_data[4:0] : 5'd0;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // pulses to the equalizer loop and scrambler
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      apply <= 1'b0;
      tap_write <= 1'b0;
      delay_write <= 1'b0;
      code_write <= 1'b0;
    end else begin
      apply <= apply_accepted;
      tap_write <= tap_accepted;
      delay_write <= delay_accepted;
      code_write <= code_access;
    end
  end

  assign tap_address = command_address[5:0];
  assign tap_data = command_data;
  assign delay_data = command_data[4:0];
  assign tap_read_address = command_address[5:0];

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!command_write && tap_access && tap_in_range) begin
      read_value = tap_read_data;
    end else if (!command_write && !tap_access) begin
      case (command_address)
        ADDRESS_CTRL: read_value = {29'd0, armed, 1'b0, adapt_enable};
        ADDRESS_FLAGS: read_value = {27'd0, flags};
        ADDRESS_STATUS: read_value = {30'd0, frame_running, scrambler_busy};
        ADDRESS_DELAY: read_value = {27'd0, delay_live};
        ADDRESS_STEP: read_value = {16'd0, step};
        ADDRESS_REGULARIZER: read_value = {8'd0, regularizer};
        ADDRESS_CODE_MASK: read_value = {16'd0, code_mask};
        ADDRESS_MODULATION: read_value = modulation;
        ADDRESS_SCRAMBLING_CODE: read_value = {19'd0, code_number};
        ADDRESS_PILOT: read_value = {16'd0, pilot};
        ADDRESS_SLICER_SCALE: read_value = {20'd0, slicer_scale};
        ADDRESS_CHIP_COUNT: read_value = chip_count;
        ADDRESS_LAST_COMMIT: read_value = last_commit;
        ADDRESS_COMMIT_COUNT: read_value = {16'd0, commit_count};
        default: read_value = '0;
      endcase
    end
  end

  // read data held for the port, no reset
  always_ff @(posedge register_clock) begin
    if (read_stage) begin
      core_read_data <= read_value;
    end
  end

endmodule
