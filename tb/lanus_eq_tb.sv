`timescale 1ns/1ps

module lanus_eq_tb;

  localparam int CHIP_LINES = 1 << 17;
  localparam int ACTION_LINES = 1 << 14;
  localparam int WORD_LINES = 1 << 17;
  localparam int COMMIT_LINES = 1 << 15;
  localparam int SEGMENTS = 256;

  localparam int SLOT_CYCLES = 20;
  localparam int EARLY_CYCLES = 7;
  // both resets at their minimum length of 4 port_clk cycles; each takes effect at the third edge of its
  // clock after the pin falls
  localparam int RESET_CYCLES = 4;
  localparam int RESET_EDGE = 3;
  localparam int CORE_RESET_ACK_EDGE = 2;
  localparam int POWER_UP_CYCLES = 10;
  localparam int ACCESS_LIMIT = 400;
  localparam int POLL_LIMIT = 200;
  localparam int SCAN_TRIALS = 4;
  localparam int LATENCY_LIMIT = 352;
  localparam int SYMBOL_CYCLES_LIMIT = 320;
  localparam int POLL_WINDOW = 24;
  localparam int STEP_WINDOW = 100;
  localparam int DRAIN_LIMIT = 200000;
  localparam int DRAIN_MINIMUM = 600;
  localparam int SETTLE_CYCLES = 2000;
  localparam int SYMBOL_CHIPS = 16;
  localparam int FIRST_WINDOW_TAP = 12;
  localparam int WINDOW_TAPS = 4;
  localparam int WINDOW_WRITES = 12;
  localparam int WINDOW_OFFSET_FIRST = -24;
  localparam int WINDOW_OFFSET_STEP = 4;
  // in steady traffic an updater commit comes 17 cycles after the chip that LAST_COMMIT then names is
  // driven, and a register write acts in the core about 10 cycles after reg_req rises. Both were measured
  // in simulation, since the bench only sees the pins.
  localparam int COMMIT_LEAD = 17;
  localparam int WRITE_LATENCY = 10;

  localparam real PORT_PERIOD = 50.0;
  // port edges fall 5 ps off the 10 ps grid of the core edges, so the two clocks never share an instant
  localparam real PORT_OFFSET = 7.305;

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h01;
  localparam logic [7:0] ADDRESS_STEP = 8'h04;
  localparam logic [7:0] ADDRESS_REGULARIZER = 8'h05;
  localparam logic [7:0] ADDRESS_PILOT = 8'h09;
  localparam logic [7:0] ADDRESS_CHIP_COUNT = 8'h0B;
  localparam logic [7:0] ADDRESS_LAST_COMMIT = 8'h0C;
  localparam logic [7:0] ADDRESS_COMMIT_COUNT = 8'h0D;
  localparam logic [7:0] ADDRESS_TAP = 8'h40;
  localparam logic [31:0] FLAG_TAP_REJECTED = 32'h1;
  localparam logic [31:0] FLAG_CHIP_EARLY = 32'h10;
  localparam logic [31:0] CTRL_ADAPT = 32'h1;
  localparam logic [31:0] CTRL_APPLY = 32'h2;

  localparam int ACTION_WRITE = 1;
  localparam int ACTION_READ = 2;
  localparam int ACTION_POLL = 3;
  localparam int ACTION_CORE_RESET = 4;
  localparam int ACTION_PORT_RESET = 5;
  localparam int ACTION_SINK = 6;
  localparam int ACTION_WAIT = 7;

  localparam int SINK_READY = 0;
  localparam int SINK_STALLED = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_AFTER_VALID = 3;

  localparam int RESET_PORT = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_BOTH = 2;

  // design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_frame = 1'b0;
  logic [63:0] smp_data = '0;
  logic sym_valid;
  logic sym_ready = 1'b0;
  logic [31:0] sym_data;
  logic sym_last;
  logic [4:0] sym_half_slot;
  logic port_clk = 1'b0;
  logic port_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

`ifdef LANUS_EQ_TAPS
  lanus_eq #(.TAPS(`LANUS_EQ_TAPS)) dut (
`else
  lanus_eq dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .sym_half_slot(sym_half_slot),
    .port_clk(port_clk),
    .port_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string case_name = "";
  string case_folder = "tests/cases";
  int seed = 1;
  real core_period = 13.0208;
  bit clocks_running = 1'b0;
  bit failed = 1'b0;

  // case files
  logic [95:0] chip_file [CHIP_LINES];
  logic [127:0] action_file [ACTION_LINES];
  logic [47:0] word_file [WORD_LINES];
  logic [95:0] commit_file [COMMIT_LINES];
  int chip_count = 0;
  int action_count = 0;
  int word_count = 0;
  int commit_count = 0;
  int segment_count = 1;

  // chip schedule
  int line_offset [CHIP_LINES];
  int line_cycle [CHIP_LINES];
  bit line_driven [CHIP_LINES];
  bit group_has_actions [CHIP_LINES + 1];
  bit group_done [CHIP_LINES + 1];
  int accepted_line [CHIP_LINES];
  int segment_first_accepted [SEGMENTS + 1];
  bit playing = 1'b0;
  bit schedule_known = 1'b0;
  int schedule_base = 0;
  int next_line = 0;
  int chips_driven = 0;
  int last_drive_cycle = 0;

  // extra chips
  bit release_chips_armed = 1'b0;
  int fall_cycle = -1;
  int release_cycle = 0;
  int directed_count = 0;
  int directed_cycle [4];
  bit traffic_on = 1'b0;
  int traffic_next = 0;
  int traffic_chips = 0;

  // clock bookkeeping
  int cycle = 0;
  realtime core_edge_time = 0;
  realtime port_edge_time = 0;
  realtime port_fall_mark = -1;
  int core_reset_edges = 0;
  int port_reset_edges = 0;
  int core_reset_port_edges = 0;
  bit core_armed = 1'b0;
  bit port_armed = 1'b0;

  // link
  int sink_mode = SINK_READY;
  bit words_checked = 1'b0;
  int word_segment = 0;
  int next_word = 0;
  bit link_in_reset = 1'b0;
  bit held_valid = 1'b0;
  logic [37:0] held_word = '0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit measure_open = 1'b0;
  int measure_start = 0;
  int measure_words = 0;
  int measured_words = 0;
  int measured_cycles = 0;
  int held_resets = 0;
  int reset_takes = 0;
  int stalled_core_resets = 0;

  // register port
  logic request_at_edge = 1'b0;
  logic write_at_edge = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  int access_cycles = 0;
  int ack_edges = 0;
  int request_hold_max = 0;
  bit adapt_on = 1'b0;
  bit request_waiting = 1'b0;
  int port_reset_acks = 0;
  int core_reset_acks = 0;

  // commits
  bit commits_checked = 1'b0;
  int commit_reads = 0;
  int commit_segment = 0;
  int next_commit = 0;
  logic [31:0] commit_value_seen = '0;
  bit commit_seen [COMMIT_LINES];

  // directed resets
  int reset_events = 0;
  bit steps_wanted = 1'b0;
  int steps_done = 0;
  int steps_in_case = 0;
  int step_offsets = 0;
  bit step_turn = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", message, $realtime, cycle);
    end
    $finish;
  endtask

  // case file fields
  function automatic int chip_gap(input int line);
    return int'(chip_file[line][95:80]);
  endfunction

  function automatic bit chip_early(input int line);
    return chip_file[line][65];
  endfunction

  function automatic int action_line(input int index);
    return int'(action_file[index][127:96]);
  endfunction

  function automatic logic [31:0] action_data(input int index);
    return action_file[index][95:64];
  endfunction

  function automatic logic [31:0] action_mask(input int index);
    return action_file[index][63:32];
  endfunction

  function automatic int action_kind(input int index);
    return int'(action_file[index][31:24]);
  endfunction

  function automatic logic [7:0] action_address(input int index);
    return action_file[index][23:16];
  endfunction

  function automatic int word_segment_of(input int index);
    return int'(word_file[index][47:40]);
  endfunction

  function automatic logic [37:0] word_expected(input int index);
    return {word_file[index][39], word_file[index][36:32], word_file[index][31:0]};
  endfunction

  function automatic int commit_segment_of(input int index);
    return int'(commit_file[index][95:88]);
  endfunction

  function automatic logic [31:0] commit_value(input int index);
    return commit_file[index][63:32];
  endfunction

  function automatic logic [31:0] commit_symbol_chip(input int index);
    return commit_file[index][31:0];
  endfunction

  function automatic int planned_cycle(input int line);
    return schedule_base + line_offset[line];
  endfunction

  function automatic int port_to_core_cycles(input int port_cycles);
    return int'($ceil(port_cycles * PORT_PERIOD / core_period));
  endfunction

  function automatic int core_reset_minimum();
    return port_to_core_cycles(RESET_CYCLES);
  endfunction

  // loading
  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    int line;
    int index;
    int segment;
    int accepted;
    int previous_offset;
    int accepted_offset;
    int sink;

    folder = {case_folder, "/", case_name};
    for (index = 0; index < CHIP_LINES; index++)
      chip_file[index] = '1;
    for (index = 0; index < ACTION_LINES; index++)
      action_file[index] = '1;
    for (index = 0; index < WORD_LINES; index++)
      word_file[index] = '1;
    for (index = 0; index < COMMIT_LINES; index++)
      commit_file[index] = '1;

    open_check({folder, "/chips.hex"});
    open_check({folder, "/ops.hex"});
    open_check({folder, "/symbols.hex"});
    open_check({folder, "/commits.hex"});
    $readmemh({folder, "/chips.hex"}, chip_file);
    $readmemh({folder, "/ops.hex"}, action_file);
    $readmemh({folder, "/symbols.hex"}, word_file);
    $readmemh({folder, "/commits.hex"}, commit_file);

    // a line of all ones marks the end, since every format has bits that must be zero
    while (chip_count < CHIP_LINES && chip_file[chip_count][79:66] == '0)
      chip_count++;
    while (action_count < ACTION_LINES && action_file[action_count][15:0] == '0)
      action_count++;
    while (word_count < WORD_LINES && word_file[word_count][38:37] == '0)
      word_count++;
    while (commit_count < COMMIT_LINES && commit_file[commit_count][87:64] == '0)
      commit_count++;
    if (chip_count == CHIP_LINES || (chip_file[chip_count] !== '1))
      fail($sformatf("chips.hex line %0d is malformed or the case is too long", chip_count));
    if (action_count == ACTION_LINES || (action_file[action_count] !== '1))
      fail($sformatf("ops.hex line %0d is malformed or the case is too long", action_count));
    if (word_count == WORD_LINES || (word_file[word_count] !== '1))
      fail($sformatf("symbols.hex line %0d is malformed or the case is too long", word_count));
    if (commit_count == COMMIT_LINES || (commit_file[commit_count] !== '1))
      fail($sformatf("commits.hex line %0d is malformed or the case is too long", commit_count));

    // actions, and the core resets that come while the sink is stalled
    sink = SINK_READY;
    for (index = 0; index < action_count; index++) begin
      if (action_kind(index) == ACTION_SINK)
        sink = int'(action_data(index));
      if (action_kind(index) == ACTION_CORE_RESET && sink == SINK_STALLED)
        stalled_core_resets++;
      if (action_line(index) > chip_count)
        fail($sformatf("ops.hex action %0d names chip line %0d of %0d", index, action_line(index), chip_count));
      if (index > 0 && action_line(index) < action_line(index - 1))
        fail($sformatf("ops.hex action %0d is out of order", index));
      if (action_kind(index) < ACTION_WRITE || action_kind(index) > ACTION_WAIT)
        fail($sformatf("ops.hex action %0d has kind %0d", index, action_kind(index)));
      group_has_actions[action_line(index)] = 1'b1;
    end

    // segments and accepted chips
    index = 0;
    segment = 0;
    accepted = 0;
    segment_first_accepted[0] = 0;
    for (line = 0; line <= chip_count; line++) begin
      while (index < action_count && action_line(index) == line) begin
        if (action_kind(index) == ACTION_CORE_RESET) begin
          segment++;
          if (segment >= SEGMENTS)
            fail("the case has too many core resets");
          segment_first_accepted[segment] = accepted;
        end
        index++;
      end
      if (line < chip_count && !chip_early(line)) begin
        accepted_line[accepted] = line;
        accepted++;
      end
    end
    segment_count = segment + 1;
    segment_first_accepted[segment_count] = accepted;

    // drive cycles relative to the first chip
    if (chip_count > 0 && chip_early(0))
      fail("the first chip of chips.hex is marked early");
    previous_offset = 0;
    accepted_offset = 0;
    for (line = 0; line < chip_count; line++) begin
      if (line == 0)
        line_offset[line] = 0;
      else if (chip_early(line))
        line_offset[line] = previous_offset + EARLY_CYCLES;
      else
        line_offset[line] = accepted_offset + SLOT_CYCLES * (chip_gap(line) + 1);
      previous_offset = line_offset[line];
      if (!chip_early(line))
        accepted_offset = line_offset[line];
    end

    for (index = 0; index < word_count; index++) begin
      if (word_segment_of(index) >= segment_count || (index > 0 && word_segment_of(index) < word_segment_of(index - 1)))
        fail($sformatf("symbols.hex word %0d has segment %0d", index, word_segment_of(index)));
    end
    for (index = 0; index < commit_count; index++) begin
      if (commit_segment_of(index) >= segment_count || (index > 0 && commit_segment_of(index) < commit_segment_of(index - 1)))
        fail($sformatf("commits.hex commit %0d has segment %0d", index, commit_segment_of(index)));
    end
  endtask

  // clocks
  initial begin
    wait (clocks_running);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(PORT_OFFSET);
    forever begin
      #(PORT_PERIOD / 2.0);
      port_clk = ~port_clk;
    end
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    cycle <= cycle + 1;
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge port_clk) begin
    port_edge_time = $realtime;
    request_at_edge <= reg_req;
    write_at_edge <= reg_write;
    port_reset_edges <= port_rst_n ? 0 : port_reset_edges + 1;
    core_reset_port_edges <= core_rst_n ? 0 : core_reset_port_edges + 1;
  end

  // outputs change only at their own clock's rising edge
  always @(sym_valid or sym_data or sym_last or sym_half_slot) begin
    if (core_armed && $realtime != core_edge_time)
      fail("a sym_ output changed away from a rising edge of core_clk");
  end

  always @(reg_ack or reg_rdata) begin
    if (port_armed && $realtime != port_edge_time)
      fail("reg_ack or reg_rdata changed away from a rising edge of port_clk");
  end

  // chip driver
  // every input changes at a falling edge, half a cycle away from the edge that samples it
  always @(negedge core_clk) begin : chip_driver
    logic drive;
    logic [64:0] chip;
    int index;

    drive = 1'b0;
    chip = {1'($urandom_range(0, 1)), $urandom, $urandom};
    if (playing && schedule_known && next_line < chip_count && cycle == planned_cycle(next_line)) begin
      if (group_has_actions[next_line] && !group_done[next_line])
        fail($sformatf("the actions before chip line %0d need more than its gap of %0d slots", next_line, chip_gap(next_line)));
      if (release_chips_armed && (cycle == release_cycle || cycle == release_cycle + 1))
        fail($sformatf("chip line %0d would reach the first or second core_clk edge after a core reset", next_line));
      drive = 1'b1;
      chip = chip_file[next_line][64:0];
      line_cycle[next_line] = cycle;
      line_driven[next_line] = 1'b1;
      last_drive_cycle = cycle;
      next_line++;
      chips_driven = next_line;
    end
    else if (release_chips_armed && (cycle == release_cycle || cycle == release_cycle + 1)) begin
      // chips at the first two edges after a core reset must be dropped, marker and all
      drive = 1'b1;
      chip[64] = 1'b1;
    end
    else if (release_chips_armed && fall_cycle >= 0 && cycle >= fall_cycle && cycle < release_cycle) begin
      // chips at the first two edges after the pin falls are taken and lost in the reset, and the later ones
      // are not taken
      drive = 1'b1;
      chip[64] = 1'b1;
    end
    else begin
      for (index = 0; index < directed_count; index++) begin
        if (cycle == directed_cycle[index]) begin
          drive = 1'b1;
          chip[64] = 1'b0;
        end
      end
      if (!drive && traffic_on && cycle >= traffic_next) begin
        drive = 1'b1;
        chip[64] = (traffic_chips % 1000) == 0;
        traffic_next = cycle + SLOT_CYCLES;
        traffic_chips++;
      end
    end
    smp_valid = drive;
    smp_frame = chip[64];
    smp_data = chip[63:0];
  end

  // link sink and word check
  task automatic end_word_segment();
    word_segment++;
    while (next_word < word_count && word_segment_of(next_word) < word_segment)
      next_word++;
  endtask

  function automatic bit segment_words_received();
    return next_word >= word_count || word_segment_of(next_word) != word_segment;
  endfunction

  task automatic take_word(input logic [37:0] word);
    logic [37:0] expected;
    if (sink_mode != SINK_READY)
      measure_open = 1'b0;
    else if (word[37]) begin
      if (measure_open) begin
        measure_words++;
        measured_words = measure_words;
        measured_cycles = cycle - measure_start;
      end
      else begin
        measure_open = 1'b1;
        measure_start = cycle;
        measure_words = 0;
      end
    end
    else if (measure_open)
      measure_words++;

    if (!words_checked)
      return;
    if (segment_words_received())
      fail($sformatf("unexpected word {last %0b, half-slot %0d, data %08h} in segment %0d after symbols.hex word %0d",
                     word[37], word[36:32], word[31:0], word_segment, next_word - 1));
    expected = word_expected(next_word);
    if (word !== expected)
      fail($sformatf("symbols.hex word %0d (segment %0d) arrives as {last %0b, half-slot %0d, data %08h}, %s",
                     next_word, word_segment, word[37], word[36:32], word[31:0],
                     $sformatf("expected {last %0b, half-slot %0d, data %08h}", expected[37], expected[36:32], expected[31:0])));
    next_word++;
  endtask

  always @(negedge core_clk) begin : link
    logic [37:0] word;
    logic ready;

    word = {sym_last, sym_half_slot, sym_data};
    if (core_armed && $isunknown({sym_valid, word}))
      fail("a sym_ output is unknown");

    // the link works on up to the third edge after core_rst_n falls, and all 39 output flops clear at it
    if (core_reset_edges >= RESET_EDGE) begin
      if ({sym_valid, word} !== '0)
        fail($sformatf("a sym_ output is not cleared at core_clk edge %0d of a core reset", core_reset_edges));
      if (!link_in_reset) begin
        link_in_reset = 1'b1;
        measure_open = 1'b0;
        if (held_valid)
          held_resets++;
        if (words_checked)
          end_word_segment();
      end
    end
    else begin
      link_in_reset = 1'b0;
      if (held_valid && (sym_valid !== 1'b1 || word !== held_word))
        fail($sformatf("sym_valid or its word changed before the word was taken%s",
                       core_reset_edges > 0 ? $sformatf(", at core_clk edge %0d of a core reset", core_reset_edges) : ""));
    end

    case (sink_mode)
      SINK_READY: ready = 1'b1;
      SINK_STALLED: ready = 1'b0;
      SINK_RANDOM: ready = 1'($urandom_range(0, 1));
      default: ready = previous_valid && !previous_ready;
    endcase
    sym_ready = ready;

    if (core_reset_edges < RESET_EDGE && sym_valid === 1'b1 && ready) begin
      take_word(word);
      if (core_reset_edges > 0)
        reset_takes++;
    end
    held_valid = core_reset_edges < RESET_EDGE && sym_valid === 1'b1 && !ready;
    held_word = word;
    previous_valid = sym_valid === 1'b1;
    previous_ready = ready;
  end

  // register port rules
  // A port reset leaves the handshake working up to the third port_clk edge after the pin falls, so reg_ack can
  // still rise there for a request that was waiting, and clears with reg_rdata at that edge. reg_ack can rise
  // in the first two port_clk edges of a core reset, and never later in it.
  always @(negedge port_clk) begin : port_rules
    bit rose;
    if (port_armed && $isunknown({reg_ack, reg_rdata}))
      fail("reg_ack or reg_rdata is unknown");
    rose = reg_ack === 1'b1 && !previous_ack;
    if (port_reset_edges >= RESET_EDGE) begin
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        fail($sformatf("reg_ack or reg_rdata is not cleared at port_clk edge %0d of a port reset", port_reset_edges));
      request_waiting = 1'b0;
    end
    else if (port_armed) begin
      if (rose && !request_at_edge && !(port_reset_edges > 0 && request_waiting))
        fail("reg_ack rose without a request");
      if (rose && port_reset_edges > 0)
        port_reset_acks++;
      if (rose && core_reset_port_edges > CORE_RESET_ACK_EDGE)
        fail($sformatf("reg_ack rose at port_clk edge %0d of a core reset", core_reset_port_edges));
      if (rose && core_reset_port_edges > 0 && port_reset_edges == 0)
        core_reset_acks++;
      if (!reg_ack && previous_ack && request_at_edge)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && !previous_ack && write_at_edge && reg_rdata !== '0)
        fail($sformatf("reg_rdata is %08h and not 0 for a write", reg_rdata));
      if (reg_ack && previous_ack && reg_rdata !== previous_rdata)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_ack === 1'b1)
        request_waiting = 1'b0;
      else if (request_at_edge)
        request_waiting = 1'b1;
    end
    previous_ack = reg_ack === 1'b1;
    previous_rdata = reg_rdata;
  end

  // message text
  function automatic string access_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string transfer_stage(input int state);
    case (state)
      0: return "before reg_ack";
      1: return "while reg_ack is high";
      2: return "after the transfer";
      default: return "reg_ack rising in the core reset";
    endcase
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_PORT: return "port reset";
      RESET_CORE: return "core reset";
      default: return "core and port reset";
    endcase
  endfunction

  // four-phase host
  task automatic wait_port_fall();
    @(negedge port_clk);
    port_fall_mark = $realtime;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    if ($realtime != port_fall_mark)
      wait_port_fall();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      wait_port_fall();
      waited++;
      if (waited > ACCESS_LIMIT)
        fail($sformatf("no reg_ack for the %s of address %02h", access_name(write), address));
    end while (reg_ack !== 1'b1);
    ack_edges = waited;
    read_data = reg_rdata;
    repeat ($urandom_range(0, request_hold_max)) begin
      wait_port_fall();
      waited++;
      if (reg_ack !== 1'b1)
        fail($sformatf("reg_ack fell while the request for address %02h was still high", address));
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom_range(0, 1));
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    do begin
      wait_port_fall();
      waited++;
      if (waited > ACCESS_LIMIT)
        fail($sformatf("reg_ack stays high after the %s of address %02h", access_name(write), address));
    end while (reg_ack !== 1'b0);
    access_cycles = waited;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string context_text);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: address %02h reads %08h, expected %08h under mask %08h", context_text, address, value, expected, mask));
  endtask

  // resets
  // the chip driver is armed a cycle ahead, so that it drives chips from the falling edge at which the pin falls
  task automatic core_reset_at_fall(input int length);
    @(negedge core_clk);
    fall_cycle = cycle + 1;
    release_cycle = fall_cycle + length;
    release_chips_armed = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // held for exactly the minimum length from wherever it starts
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(RESET_CYCLES * PORT_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic port_reset_at_fall(input int length);
    if ($realtime != port_fall_mark)
      wait_port_fall();
    port_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_wdata = $urandom;
    repeat (length) wait_port_fall();
    port_rst_n = 1'b1;
  endtask

  // commit check
  task automatic note_commit(input logic [31:0] value);
    int index;
    if (value === commit_value_seen)
      return;
    index = next_commit;
    while (index < commit_count && commit_segment_of(index) == commit_segment && commit_value(index) !== value)
      index++;
    if (index >= commit_count || commit_segment_of(index) != commit_segment)
      fail($sformatf("LAST_COMMIT reads %0d, which is not the next or a later commit of segment %0d (next expected %0d)",
                     value, commit_segment,
                     (next_commit < commit_count && commit_segment_of(next_commit) == commit_segment) ? int'(commit_value(next_commit)) : -1));
    while (next_commit <= index) begin
      commit_seen[next_commit] = 1'b1;
      next_commit++;
    end
    commit_value_seen = value;
  endtask

  task automatic poll_commit();
    logic [31:0] value;
    read_register(ADDRESS_LAST_COMMIT, value);
    commit_reads++;
    note_commit(value);
  endtask

  task automatic next_commit_segment();
    commit_segment++;
    commit_value_seen = '0;
    while (next_commit < commit_count && commit_segment_of(next_commit) < commit_segment)
      next_commit++;
  endtask

  // interrupted write
  // the reset is asserted at the falling edge that ends cycle offset of the transfer
  // state records how far the host got by then: 0 waiting for reg_ack, 1 acknowledged, 2 finished, or 3 when
  // reg_ack rose in the first port_clk edges of a core reset
  task automatic interrupted_write(input int kind, input int offset, input logic [7:0] address, input logic [31:0] data, output int state);
    int phase;
    int waited;
    bit early_ack;
    if ($realtime != port_fall_mark)
      wait_port_fall();
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    phase = 0;
    waited = 0;
    repeat (offset) begin
      wait_port_fall();
      if (phase == 0 && reg_ack === 1'b1) begin
        phase = 1;
        reg_req = 1'b0;
      end
      else if (phase == 1 && reg_ack === 1'b0)
        phase = 2;
    end
    state = phase;

    if (kind != RESET_PORT)
      fork
        core_reset_pulse();
      join_none

    if (kind != RESET_CORE) begin
      port_reset_at_fall(RESET_CYCLES);
    end
    else begin
      // the request waits while the core is in reset
      early_ack = 1'b0;
      while (phase < 2) begin
        wait_port_fall();
        waited++;
        if (waited > ACCESS_LIMIT)
          fail($sformatf("the write caught by a core reset at transfer cycle %0d is never finished", offset));
        if (phase == 0 && reg_ack === 1'b1) begin
          if (core_rst_n === 1'b0) begin
            state = 3;
            if (offset == 0)
              early_ack = 1'b1;
          end
          phase = 1;
          reg_req = 1'b0;
        end
        else if (phase == 1 && reg_ack === 1'b0)
          phase = 2;
      end
      if (early_ack)
        fail("a request raised with the core reset was acknowledged before the core left reset");
      while (core_rst_n !== 1'b1)
        wait_port_fall();
    end
  endtask

  // a reset in one cycle of a write to STEP, then the access in the first cycle after it
  task automatic reset_step(input int kind, input int offset, input logic [15:0] pattern, input string context_text);
    int state;
    logic [31:0] value;
    logic [15:0] written;
    bit allowed;

    written = ~pattern;
    interrupted_write(kind, offset, ADDRESS_STEP, {16'h0, written}, state);
    read_register(ADDRESS_STEP, value);
    case (kind)
      RESET_PORT: allowed = value == {16'h0, written} || (state == 0 && value == {16'h0, pattern});
      RESET_CORE: allowed = state == 0 ? value == {16'h0, written} : value == 32'h0;
      default: allowed = value == 32'h0;
    endcase
    if (!allowed)
      fail($sformatf("%s at transfer cycle %0d (%s): STEP reads %08h after a write of %04h over %04h",
                     context_text, offset, transfer_stage(state),
                     value, written, pattern));
  endtask

  // a core reset in one cycle of an apply, then COMMIT_COUNT: an apply acknowledged by the second port_clk edge
  // of the reset was carried out before it and is not repeated, and any other is carried out once after it
  task automatic reset_apply(input int offset);
    int state;
    logic [31:0] value;
    write_register(ADDRESS_CTRL, 32'h0);
    interrupted_write(RESET_CORE, offset, ADDRESS_CTRL, CTRL_APPLY, state);
    read_register(ADDRESS_COMMIT_COUNT, value);
    if (value[15:0] !== (state == 0 ? 16'd1 : 16'd0))
      fail($sformatf("core reset at transfer cycle %0d of an apply (%s): COMMIT_COUNT reads %0d",
                     offset, transfer_stage(state), value[15:0]));
  endtask

  function automatic logic [15:0] random_pattern();
    logic [15:0] pattern;
    pattern = 16'($urandom);
    if (pattern == 16'h0 || pattern == 16'hffff)
      pattern = 16'h5a3c;
    return pattern;
  endfunction

  // port reset in each cycle of a STEP write while adaptation is off, so the symbols do not see it
  task automatic port_reset_sweep_step();
    logic [31:0] old_step;
    logic [15:0] pattern;
    request_hold_max = 4;
    read_register(ADDRESS_STEP, old_step);
    pattern = random_pattern();
    write_register(ADDRESS_STEP, {16'h0, pattern});
    if (step_offsets == 0)
      step_offsets = access_cycles + 3;
    reset_step(RESET_PORT, steps_done, pattern, "port reset");
    write_register(ADDRESS_STEP, old_step);
    request_hold_max = 0;
    steps_done++;
  endtask

  function automatic bit steps_pending();
    return steps_wanted && (step_offsets == 0 || steps_done < step_offsets);
  endfunction

  // host actions
  task automatic run_action(input int index);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] mask;
    logic [7:0] address;
    int reads;

    data = action_data(index);
    mask = action_mask(index);
    address = action_address(index);
    case (action_kind(index))
      ACTION_WRITE: begin
        write_register(address, data);
        if (address == ADDRESS_CTRL)
          adapt_on = data[0];
      end
      ACTION_READ: begin
        read_register(address, value);
        if ((value & mask) !== (data & mask))
          fail($sformatf("action %0d: address %02h reads %08h, expected %08h under mask %08h", index, address, value, data, mask));
      end
      ACTION_POLL: begin
        reads = 0;
        do begin
          read_register(address, value);
          reads++;
          if ((value & mask) !== (data & mask) && reads >= POLL_LIMIT)
            fail($sformatf("action %0d: address %02h still reads %08h after %0d reads, waiting for %08h under mask %08h",
                           index, address, value, reads, data, mask));
        end while ((value & mask) !== (data & mask));
      end
      ACTION_CORE_RESET: begin
        // never shorter than the minimum, whatever the case asks
        core_reset_at_fall(int'(data) > core_reset_minimum() ? int'(data) : core_reset_minimum());
        adapt_on = 1'b0;
        next_commit_segment();
      end
      ACTION_PORT_RESET: port_reset_at_fall(int'(data));
      ACTION_SINK: sink_mode = int'(data);
      default: repeat (int'(data)) @(posedge core_clk);
    endcase
  endtask

  // bench work between actions, each kept inside the time left before the next group starts
  task automatic idle_until_driven(input int line);
    int window;
    while (chips_driven <= line) begin
      window = schedule_known ? planned_cycle(line) - cycle : 0;
      if (steps_pending() && !adapt_on && step_turn && window > port_to_core_cycles(STEP_WINDOW)) begin
        port_reset_sweep_step();
        steps_in_case++;
        step_turn = 1'b0;
        if (cycle > planned_cycle(line))
          fail("a port reset step overran its window between actions");
      end
      else if (commits_checked && window > port_to_core_cycles(POLL_WINDOW)) begin
        poll_commit();
        step_turn = 1'b1;
        if (cycle > planned_cycle(line))
          fail("a LAST_COMMIT read overran its window between actions");
      end
      else
        @(negedge core_clk);
    end
  endtask

  task automatic play_case();
    int group;
    int index;

    word_segment = 0;
    next_word = 0;
    words_checked = 1'b1;
    commit_segment = 0;
    next_commit = 0;
    commit_value_seen = '0;
    commits_checked = 1'b1;
    adapt_on = 1'b0;
    playing = 1'b1;

    index = 0;
    for (group = 0; group <= chip_count; group++) begin
      if (group > 0 && group < chip_count && !group_has_actions[group])
        continue;
      if (group > 0)
        idle_until_driven(group - 1);
      while (index < action_count && action_line(index) == group) begin
        run_action(index);
        index++;
      end
      group_done[group] = 1'b1;
      if (group == 0 && chip_count > 0) begin
        schedule_base = cycle + SLOT_CYCLES * (chip_gap(0) + 1);
        schedule_known = 1'b1;
      end
    end
  endtask

  // end of the case: every word of the last segment, then the final commit state
  task automatic drain_case();
    int deadline;
    int earliest;
    logic [31:0] value;
    int last_entry;
    int entries;
    int index;

    deadline = cycle + DRAIN_LIMIT;
    earliest = last_drive_cycle + DRAIN_MINIMUM;
    while (!segment_words_received() || cycle < earliest) begin
      if (cycle > deadline)
        fail($sformatf("only %0d words of segment %0d arrived by the end of the case", next_word, word_segment));
      poll_commit();
    end
    earliest = cycle + SETTLE_CYCLES;
    while (cycle < earliest)
      poll_commit();
    if (sym_valid === 1'b1)
      fail("a word beyond the expected ones is offered at the end of the case");
    if (next_word < word_count)
      fail($sformatf("symbols.hex expects words of segment %0d, which the case never reaches", word_segment_of(next_word)));

    read_register(ADDRESS_LAST_COMMIT, value);
    note_commit(value);
    last_entry = -1;
    entries = 0;
    for (index = 0; index < commit_count; index++) begin
      if (commit_segment_of(index) == commit_segment) begin
        last_entry = index;
        entries++;
      end
      else if (commit_segment_of(index) > commit_segment)
        fail($sformatf("commits.hex expects commits of segment %0d, which the case never reaches", commit_segment_of(index)));
    end
    if (last_entry >= 0 && value !== commit_value(last_entry))
      fail($sformatf("LAST_COMMIT ends at %0d, expected %0d", value, commit_value(last_entry)));
    if (last_entry < 0 && value !== '0)
      fail($sformatf("LAST_COMMIT ends at %0d with no commit expected", value));
    for (index = 0; index <= last_entry; index++)
      if (commit_segment_of(index) == commit_segment)
        commit_seen[index] = 1'b1;
    expect_register(ADDRESS_COMMIT_COUNT, entries, 32'hffff, "end of the case");
    commits_checked = 1'b0;
    playing = 1'b0;
  endtask

  // loop latency bound from the drive cycles of the commits seen
  task automatic tap_update_figure(output int largest, output int measured);
    int index;
    int segment;
    int first;
    int last;
    int first_line;
    int last_line;
    int count;
    largest = 0;
    measured = 0;
    for (index = 0; index < commit_count; index++) begin
      if (!commit_seen[index] || commit_symbol_chip(index) == 32'hffffffff)
        continue;
      segment = commit_segment_of(index);
      last = segment_first_accepted[segment] + int'(commit_symbol_chip(index));
      first = segment_first_accepted[segment] + int'(commit_value(index));
      if (last >= segment_first_accepted[segment + 1] || first <= last)
        fail($sformatf("commit %0d names chips %0d and %0d, which segment %0d does not hold in that order",
                       index, commit_symbol_chip(index), commit_value(index), segment));
      if (first >= segment_first_accepted[segment + 1])
        continue;
      first_line = accepted_line[first];
      last_line = accepted_line[last];
      // after a gap the first chip on the new taps comes late, and the count no longer bounds the latency closely
      if (!line_driven[first_line] || chip_gap(first_line) != 0)
        continue;
      count = line_cycle[first_line] - line_cycle[last_line];
      measured++;
      if (count > largest)
        largest = count;
    end
  endtask

  // resets at their minimum length from a random state, in each cycle of a transfer
  task automatic random_register_write();
    logic [7:0] address;
    address = ($urandom_range(0, 3) == 0) ? 8'h40 + 8'($urandom_range(0, 63)) : 8'($urandom_range(0, 13));
    write_register(address, $urandom);
  endtask

  task automatic reset_event(input int kind, input int offset);
    logic [31:0] regularizer;
    logic [31:0] pilot;
    logic [15:0] pattern;
    string name;

    name = reset_name(kind);
    random_register_write();
    regularizer = {8'h0, 24'($urandom)};
    write_register(ADDRESS_REGULARIZER, regularizer);
    pattern = random_pattern();
    write_register(ADDRESS_STEP, {16'h0, pattern});
    reset_step(kind, offset, pattern, name);
    expect_register(ADDRESS_REGULARIZER, kind == RESET_PORT ? regularizer : 32'h0, '1, name);
    if (kind != RESET_PORT) begin
      expect_register(ADDRESS_CTRL, 32'h0, '1, name);
      expect_register(ADDRESS_FLAGS, 32'h0, '1, name);
    end
    pilot = {16'h0, 16'($urandom)};
    write_register(ADDRESS_PILOT, pilot);
    expect_register(ADDRESS_PILOT, pilot, '1, name);
    if (kind == RESET_CORE)
      reset_apply(offset);
    reset_events++;
  endtask

  // a port reset while the host holds reg_req high on an acknowledged read of all ones: reg_ack and reg_rdata
  // keep their values at the first two port_clk edges and clear together at the third, and after the reset the
  // request is taken as a new one
  task automatic port_reset_held_request();
    int edge_number;
    int waited;

    request_hold_max = 0;
    write_register(ADDRESS_CTRL, 32'h0);
    write_register(ADDRESS_TAP, '1);
    write_register(ADDRESS_CTRL, CTRL_APPLY);
    expect_register(ADDRESS_TAP, '1, '1, "tap 0 of antenna 0 applied as all ones");

    wait_port_fall();
    reg_write = 1'b0;
    reg_addr = ADDRESS_TAP;
    reg_req = 1'b1;
    waited = 0;
    do begin
      wait_port_fall();
      waited++;
      if (waited > ACCESS_LIMIT)
        fail("no reg_ack for the read held through a port reset");
    end while (reg_ack !== 1'b1);
    repeat ($urandom_range(0, 2)) wait_port_fall();

    port_rst_n = 1'b0;
    for (edge_number = 1; edge_number <= RESET_CYCLES; edge_number++) begin
      wait_port_fall();
      if (edge_number < RESET_EDGE && (reg_ack !== 1'b1 || reg_rdata !== '1))
        fail($sformatf("reg_ack %b and reg_rdata %08h at port_clk edge %0d of a port reset, with reg_req held high on a read of all ones",
                       reg_ack, reg_rdata, edge_number));
      if (edge_number >= RESET_EDGE && (reg_ack !== 1'b0 || reg_rdata !== '0))
        fail($sformatf("reg_ack %b and reg_rdata %08h at port_clk edge %0d of a port reset", reg_ack, reg_rdata, edge_number));
    end
    port_rst_n = 1'b1;

    waited = 0;
    do begin
      wait_port_fall();
      waited++;
      if (waited > ACCESS_LIMIT)
        fail("a request held high through a port reset is not taken again after it");
    end while (reg_ack !== 1'b1);
    if (reg_rdata !== '1)
      fail($sformatf("the read held high through a port reset returns %08h after it", reg_rdata));
    reg_req = 1'b0;
    waited = 0;
    do begin
      wait_port_fall();
      waited++;
      if (waited > ACCESS_LIMIT)
        fail("reg_ack stays high after the read held through a port reset");
    end while (reg_ack !== 1'b0);
  endtask

  task automatic resets_from_random_state();
    int kind;
    int offset;
    int transfer;
    logic [31:0] ignored;

    words_checked = 1'b0;
    request_hold_max = 4;
    sink_mode = SINK_RANDOM;
    traffic_next = cycle + 1;
    traffic_on = 1'b1;
    repeat (24) begin
      random_register_write();
      repeat ($urandom_range(0, 400)) @(posedge core_clk);
    end
    write_register(ADDRESS_STEP, 32'h1);
    transfer = access_cycles;
    for (kind = RESET_PORT; kind <= RESET_BOTH; kind++)
      for (offset = 0; offset <= transfer + 2; offset++)
        reset_event(kind, offset);
    if (port_reset_acks == 0)
      fail("no reg_ack rose in the first two port_clk edges of a port reset, over every cycle of a write");
    if (core_reset_acks == 0)
      fail("no reg_ack rose in the first two port_clk edges of a core reset, over every cycle of a write");
    port_reset_held_request();
    traffic_on = 1'b0;
    sink_mode = SINK_READY;

    // both at the minimum length at a random phase, then the case starts as after power-up
    repeat (SLOT_CYCLES) @(posedge core_clk);
    wait_port_fall();
    #(1.0 * $urandom_range(1, 20));
    fork
      core_reset_pulse();
      begin
        port_rst_n = 1'b0;
        #(RESET_CYCLES * PORT_PERIOD);
        port_rst_n = 1'b1;
      end
    join
    expect_register(ADDRESS_CTRL, 32'h0, '1, "core and port reset before the case");
    read_register(ADDRESS_STEP, ignored);
    if (ignored !== '0)
      fail($sformatf("STEP reads %08h after both resets", ignored));
    request_hold_max = 0;
  endtask

  // chips at the first three edges after a core reset, and an access in the first cycle after it
  task automatic chips_after_core_reset();
    int round;
    int length;
    int start;
    logic [31:0] step;

    request_hold_max = 4;
    for (round = 0; round < 2; round++) begin
      length = round == 0 ? core_reset_minimum() : $urandom_range(core_reset_minimum() + 1, 40);
      @(negedge core_clk);
      start = cycle;
      fall_cycle = -1;
      release_cycle = start + length;
      release_chips_armed = 1'b1;
      directed_cycle[0] = start + length + 2;
      directed_count = 1;
      core_rst_n = 1'b0;
      repeat (length) @(negedge core_clk);
      core_rst_n = 1'b1;
      step = {16'h0, random_pattern()};
      write_register(ADDRESS_STEP, step);
      expect_register(ADDRESS_CHIP_COUNT, 32'h1, '1, "chips at the first three edges after a core reset");
      expect_register(ADDRESS_FLAGS, 32'h0, FLAG_CHIP_EARLY, "chips at the first two edges after a core reset");
      expect_register(ADDRESS_STEP, step, '1, "a write in the first cycle after a core reset");

      // one more chip a slot after some cycle, and an early one after it
      @(negedge core_clk);
      directed_cycle[0] = cycle + 2;
      directed_cycle[1] = cycle + 2 + EARLY_CYCLES;
      directed_count = 2;
      repeat (SLOT_CYCLES) @(negedge core_clk);
      directed_count = 0;
      expect_register(ADDRESS_CHIP_COUNT, 32'h2, '1, "a chip and an early chip after a core reset");
      expect_register(ADDRESS_FLAGS, FLAG_CHIP_EARLY, FLAG_CHIP_EARLY, "an early chip after a core reset");
    end
  endtask

  // scan_mode with scan_en low: a chip at the first core_clk edge after a core reset is accepted, and a request at
  // the first port_clk edge after a port reset is taken two edges sooner than in functional use
  task automatic scan_mode_resets();
    int trial;
    int start;
    int functional_fastest;
    int scan_slowest;
    logic [31:0] value;

    request_hold_max = 0;
    functional_fastest = ACCESS_LIMIT;
    for (trial = 0; trial < SCAN_TRIALS; trial++) begin
      port_reset_at_fall(RESET_CYCLES);
      read_register(ADDRESS_PILOT, value);
      if (ack_edges < functional_fastest)
        functional_fastest = ack_edges;
      repeat ($urandom_range(1, 7)) @(negedge core_clk);
    end

    scan_mode = 1'b1;
    @(negedge core_clk);
    start = cycle;
    release_chips_armed = 1'b0;
    directed_cycle[0] = start + core_reset_minimum();
    directed_count = 1;
    core_rst_n = 1'b0;
    repeat (core_reset_minimum()) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    directed_count = 0;
    expect_register(ADDRESS_CHIP_COUNT, 32'h1, '1, "a chip at the first core_clk edge after a core reset in scan_mode");
    expect_register(ADDRESS_FLAGS, 32'h0, FLAG_CHIP_EARLY, "a chip at the first core_clk edge after a core reset in scan_mode");

    scan_slowest = 0;
    for (trial = 0; trial < SCAN_TRIALS; trial++) begin
      port_reset_at_fall(RESET_CYCLES);
      read_register(ADDRESS_CHIP_COUNT, value);
      if (value !== 32'h1)
        fail($sformatf("CHIP_COUNT reads %08h in a request at the first port_clk edge after a port reset in scan_mode", value));
      if (ack_edges > scan_slowest)
        scan_slowest = ack_edges;
      repeat ($urandom_range(1, 7)) @(negedge core_clk);
    end
    if (scan_slowest >= functional_fastest)
      fail($sformatf("a request at the first port_clk edge after a port reset in scan_mode is acknowledged after %0d edges, %s",
                     scan_slowest, $sformatf("not sooner than the %0d edges of functional use", functional_fastest)));
    scan_mode = 1'b0;
    $display("scan_mode: a chip at the first edge after a core reset counted, acknowledge after %0d port edges against %0d",
             scan_slowest, functional_fastest);
  endtask

  // host tap writes with adaptation on, from 24 cycles before an updater commit to 20 cycles after it, on
  // taps 12 to 15 of antenna 0. STEP is 0, so every commit keeps the loaded taps and a write that reached
  // the staging bank would show in the live taps.
  function automatic logic [31:0] window_tap(input int tap);
    return {16'(16'h0400 + tap), 16'(16'hfc00 - tap)};
  endfunction

  function automatic int traffic_drive_cycle(input int chip_index, input int first_index);
    return traffic_next - SLOT_CYCLES * (traffic_chips - (chip_index - first_index));
  endfunction

  task automatic tap_writes_at_commits();
    int first_index;
    int write;
    int offset;
    int tap;
    int start;
    int reads;
    int commits;
    logic [31:0] value;
    logic [31:0] commit_before;
    logic [31:0] count_before;
    logic [31:0] commit_after;
    logic [31:0] count_after;
    logic [31:0] target;

    words_checked = 1'b0;
    sink_mode = SINK_READY;
    request_hold_max = 0;

    // known taps, then traffic with adaptation on and STEP at 0
    write_register(ADDRESS_CTRL, 32'h0);
    write_register(ADDRESS_STEP, 32'h0);
    for (tap = FIRST_WINDOW_TAP; tap < FIRST_WINDOW_TAP + WINDOW_TAPS; tap++)
      write_register(ADDRESS_TAP + 8'(tap), window_tap(tap));
    write_register(ADDRESS_CTRL, CTRL_APPLY);
    write_register(ADDRESS_FLAGS, FLAG_TAP_REJECTED);
    read_register(ADDRESS_CHIP_COUNT, value);
    first_index = int'(value);
    @(negedge core_clk);
    traffic_chips = 0;
    traffic_next = cycle + 1;
    traffic_on = 1'b1;
    write_register(ADDRESS_CTRL, CTRL_ADAPT);
    read_register(ADDRESS_COMMIT_COUNT, value);

    reads = 0;
    do begin
      read_register(ADDRESS_COMMIT_COUNT, count_before);
      reads++;
      if (reads > POLL_LIMIT)
        fail("no updater commit with adaptation on and STEP at 0");
    end while (count_before[15:0] == value[15:0]);
    read_register(ADDRESS_LAST_COMMIT, commit_before);
    read_register(ADDRESS_COMMIT_COUNT, count_before);

    for (write = 0; write < WINDOW_WRITES; write++) begin
      offset = WINDOW_OFFSET_FIRST + write * WINDOW_OFFSET_STEP;
      tap = FIRST_WINDOW_TAP + write % WINDOW_TAPS;

      // the next commit that leaves time to aim the write
      read_register(ADDRESS_LAST_COMMIT, target);
      do begin
        target += SYMBOL_CHIPS;
        start = traffic_drive_cycle(int'(target), first_index) + COMMIT_LEAD + offset - WRITE_LATENCY;
      end while (start < cycle + SLOT_CYCLES);
      while (cycle < start)
        wait_port_fall();
      write_register(ADDRESS_TAP + 8'(tap), ~window_tap(tap));

      expect_register(ADDRESS_FLAGS, FLAG_TAP_REJECTED, FLAG_TAP_REJECTED,
                      $sformatf("a tap write %0d cycles from a commit with adaptation on", offset));
      write_register(ADDRESS_FLAGS, FLAG_TAP_REJECTED);
      reads = 0;
      do begin
        read_register(ADDRESS_LAST_COMMIT, value);
        reads++;
        if (reads > POLL_LIMIT)
          fail($sformatf("LAST_COMMIT does not reach %0d", target));
      end while (value < target);
      expect_register(ADDRESS_TAP + 8'(tap), window_tap(tap), '1,
                      $sformatf("the live tap after a tap write %0d cycles from a commit with adaptation on", offset));
    end

    // every symbol committed, so each write met the commit that it was aimed at
    read_register(ADDRESS_LAST_COMMIT, commit_after);
    read_register(ADDRESS_COMMIT_COUNT, count_after);
    commits = int'(16'(count_after - count_before));
    if (commits * SYMBOL_CHIPS != int'(commit_after - commit_before))
      fail($sformatf("%0d commits from chip %0d to chip %0d, not one every %0d chips",
                     commits, commit_before, commit_after, SYMBOL_CHIPS));
    traffic_on = 1'b0;
    write_register(ADDRESS_CTRL, 32'h0);
    $display("tap writes at commits: %0d writes from %0d to %0d cycles around a commit rejected, taps kept over %0d commits",
             WINDOW_WRITES, WINDOW_OFFSET_FIRST, WINDOW_OFFSET_FIRST + (WINDOW_WRITES - 1) * WINDOW_OFFSET_STEP, commits);
  endtask

  // watchdog
  task automatic start_watchdog();
    longint limit;
    int index;
    limit = 400000;
    if (chip_count > 0)
      limit += longint'(line_offset[chip_count - 1]);
    for (index = 0; index < action_count; index++) begin
      if (action_line(index) != 0 && action_line(index) != chip_count)
        continue;
      if (action_kind(index) == ACTION_WAIT || action_kind(index) == ACTION_CORE_RESET)
        limit += 64'(action_data(index)) + 100;
      else
        limit += 20000;
    end
    fork
      begin
        #(limit * core_period);
        fail($sformatf("watchdog: the run did not end within %0d core cycles", limit));
      end
    join_none
  endtask

  initial begin : main
    int largest;
    int measured;
    int symbol_cycles;
    int index;

    for (index = 0; index <= CHIP_LINES; index++) begin
      group_has_actions[index] = 1'b0;
      group_done[index] = 1'b0;
    end
    for (index = 0; index < CHIP_LINES; index++) begin
      line_driven[index] = 1'b0;
      line_cycle[index] = 0;
      line_offset[index] = 0;
      accepted_line[index] = 0;
    end
    for (index = 0; index < COMMIT_LINES; index++)
      commit_seen[index] = 1'b0;
    for (index = 0; index <= SEGMENTS; index++)
      segment_first_accepted[index] = 0;
    for (index = 0; index < 4; index++)
      directed_cycle[index] = -1;

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    void'($urandom(seed));
    load_case();
    $display("case %s: %0d chip lines, %0d actions, %0d words, %0d commits, %0d segments, seed %0d, core_clk %0.4f ns",
             case_name, chip_count, action_count, word_count, commit_count, segment_count, seed, core_period);
    start_watchdog();

    // power-up reset
    // both resets fall after time 0, so that flops that start in any state see an asserting edge
    #1;
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    clocks_running = 1'b1;
    repeat (POWER_UP_CYCLES) @(negedge port_clk);
    port_rst_n = 1'b1;
    @(negedge core_clk);
    release_cycle = cycle + 1;
    release_chips_armed = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_armed = 1'b1;
    wait_port_fall();
    port_armed = 1'b1;

    if (case_name == "resets_min")
      resets_from_random_state();
    if (case_name == "port_reset")
      steps_wanted = 1'b1;

    play_case();
    drain_case();

    if (steps_wanted)
      while (steps_pending())
        port_reset_sweep_step();
    if (case_name == "core_reset") begin
      chips_after_core_reset();
      scan_mode_resets();
    end
    if (case_name == "reload")
      tap_writes_at_commits();

    tap_update_figure(largest, measured);
    $display("checked %0d words, %0d LAST_COMMIT reads, %0d port reset steps (%0d between actions), %0d reset events, %s",
             next_word, commit_reads, steps_done, steps_in_case, reset_events, $sformatf("%0d commits on the loop latency", measured));
    $display("resets: %0d words taken at the second or third core_clk edge of a core reset, %0d held to the third, %s",
             reset_takes, held_resets, $sformatf("reg_ack rising in %0d core resets and %0d port resets", core_reset_acks, port_reset_acks));
    if (held_resets < stalled_core_resets)
      fail($sformatf("only %0d of the %0d core resets with the sink stalled found a word held to the third core_clk edge",
                     held_resets, stalled_core_resets));
    if (case_name == "core_reset" && reset_takes == 0)
      fail("no word was taken at the second or third core_clk edge of a core reset in mid-traffic");
    if (measured > 0)
      $display("FIGURE tap_update_cycles %0d", largest);
    if (largest > LATENCY_LIMIT)
      fail($sformatf("tap update takes %0d cycles, over %0d", largest, LATENCY_LIMIT));
    if (case_name == "workload") begin
      if (measured == 0)
        fail("no updater commit was seen, so the loop latency is not measured");
      if (measured_words == 0)
        fail("fewer than two whole half-slots left with the sink always ready, so symbol_cycles is not measured");
      symbol_cycles = (measured_cycles * 16 + measured_words - 1) / measured_words;
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
      if (symbol_cycles > SYMBOL_CYCLES_LIMIT)
        fail($sformatf("symbol_cycles %0d is over %0d", symbol_cycles, SYMBOL_CYCLES_LIMIT));
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
