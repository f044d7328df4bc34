module lanus_eq_symbol_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        symbol_write,
  input  logic [3:0]  symbol_code,
  input  logic [6:0]  symbol_index,
  input  logic [4:0]  symbol_half_slot,
  input  logic [31:0] symbol_data,
  input  logic        half_slot_drop,
  output logic        symbol_overrun,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic        sym_last,
  output logic [4:0]  sym_half_slot
);

  localparam int MACROS = 5;
  localparam logic [11:0] BANK_WORDS = 12'd1280;
  localparam logic [11:0] BANK0_END = 12'd1279;
  localparam logic [11:0] BANK1_END = 12'd2559;

  // The link holds every word that is issued and not yet seen taken. That is six cycles of read
  // latency, the output flop and the registered take, eight words at one word a cycle.
  localparam logic [3:0] LINK_WORDS = 4'd8;
  localparam int BUFFER_DEPTH = 7;
  localparam logic [2:0] BUFFER_LAST = 3'(BUFFER_DEPTH - 1);

  // bank state
  logic [1:0]      bank_allocated;
  logic [1:0]      bank_full;
  logic [1:0][4:0] bank_half_slot;
  logic            fill_active;
  logic            fill_bank;
  logic            release_valid;
  logic            release_bank;

  // half-slot boundaries
  logic       first_word;
  logic       last_word;
  logic       fill_ended;
  logic [1:0] fill_mask;
  logic [1:0] release_mask;
  logic [1:0] allocated_kept;
  logic       allocate;
  logic       allocate_bank;
  logic       write_accept;
  logic       write_bank;
  logic       fill_done;

  assign first_word = symbol_write && symbol_code == 4'd0 && symbol_index == 7'd0;
  assign last_word = symbol_write && symbol_code == 4'd15 && symbol_index == 7'd79;

  // A first word also ends a half-slot that is still open, as a drop would.
  assign fill_ended = fill_active && (half_slot_drop || first_word);
  assign fill_mask = fill_bank ? 2'b10 : 2'b01;
  assign release_mask = release_bank ? 2'b10 : 2'b01;
  assign allocated_kept = bank_allocated & ~(fill_ended ? fill_mask : 2'b00) & ~(release_valid ? release_mask : 2'b00);

  assign allocate = first_word && !(&allocated_kept);
  assign allocate_bank = allocated_kept[0];
  assign write_accept = allocate || (symbol_write && fill_active && !first_word && !half_slot_drop);
  assign write_bank = allocate ? allocate_bank : fill_bank;
  assign fill_done = write_accept && last_word;

  // read issue
  logic        read_active;
  logic        read_bank;
  logic [11:0] read_address;
  logic        read_start;
  logic        start_bank;
  logic        read_issue;
  logic        read_last;
  logic [3:0]  link_count;
  logic        take_seen;
  logic        link_room;

  assign read_start = !read_active && |bank_full;
  assign start_bank = !bank_full[0];
  assign link_room = link_count < LINK_WORDS || take_seen;
  assign read_issue = read_active && link_room;
  assign read_last = read_address == (read_bank ? BANK1_END : BANK0_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_allocated <= '0;
      bank_full <= '0;
      fill_active <= 1'b0;
      fill_bank <= 1'b0;
      symbol_overrun <= 1'b0;
    end else begin
      bank_allocated <= allocated_kept | (allocate ? (allocate_bank ? 2'b10 : 2'b01) : 2'b00);
      symbol_overrun <= first_word && !allocate;

      if (allocate) begin
        fill_active <= 1'b1;
        fill_bank <= allocate_bank;
      end else if (fill_ended || fill_done) begin
        fill_active <= 1'b0;
      end

      if (fill_done) begin
        bank_full[write_bank] <= 1'b1;
      end

      if (read_issue && read_last) begin
        bank_full[read_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_half_slot <= '0;
    end else if (allocate) begin
      bank_half_slot[allocate_bank] <= symbol_half_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_bank <= start_bank;
      read_address <= start_bank ? BANK_WORDS : 12'd0;
    end else if (read_issue) begin
      read_active <= !read_last;
      read_address <= read_address + 12'd1;
    end
  end

  // words owed to the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_count <= '0;
    end else if (read_issue && !take_seen) begin
      link_count <= link_count + 4'd1;
    end else if (!read_issue && take_seen) begin
      link_count <= link_count - 4'd1;
    end
  end

  // write address
  logic        write_valid;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [11:0] code_offset;
  logic        request_clock;

  assign code_offset = {2'd0, symbol_code, 6'd0} + {4'd0, symbol_code, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_accept;
    end
  end

  lanus_eq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    write_address <= (write_bank ? BANK_WORDS : 12'd0) + code_offset + {5'd0, symbol_index};
    write_data <= symbol_data;
  end

  // request stages beside each macro
  // Each macro gets its own copy of the write and read requests, loaded only for its own accesses,
  // so that the copies stay separate cells and can be placed along the macro line.
  logic [MACROS-1:0]       write_enable_near;
  logic [MACROS-1:0][8:0]  write_row_near;
  logic [MACROS-1:0][31:0] write_data_near;
  logic [MACROS-1:0]       read_enable_near;
  logic [MACROS-1:0][8:0]  read_row_near;
  logic [MACROS-1:0][31:0] read_data;
  logic [MACROS-1:0]       read_fresh;
  logic [MACROS-1:0][31:0] read0_unused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_near <= '0;
      read_enable_near <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        write_enable_near[macro] <= write_valid && write_address[11:9] == 3'(macro);
        read_enable_near[macro] <= read_issue && read_address[11:9] == 3'(macro);
      end
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic write_near;
    logic read_near;
    logic near_clock;

    assign write_near = write_valid && write_address[11:9] == 3'(macro);
    assign read_near = read_issue && read_address[11:9] == 3'(macro);

    lanus_eq_clock_gate u_near_gate (
      .clk         (clk),
      .enable      (write_near || read_near),
      .test_enable (scan_en),
      .gated_clk   (near_clock)
    );

    always_ff @(posedge near_clock) begin
      if (write_near) begin
        write_row_near[macro] <= write_address[8:0];
        write_data_near[macro] <= write_data;
      end
      if (read_near) begin
        read_row_near[macro] <= read_address[8:0];
      end
    end
  end

  // macros
  lanus_eq_sram u_ram0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_near[0]),
    .write_address (write_row_near[0]),
    .write_data    (write_data_near[0]),
    .read0_enable  (1'b0),
    .read0_address (9'd0),
    .read0_data    (read0_unused[0]),
    .read1_enable  (read_enable_near[0]),
    .read1_address (read_row_near[0]),
    .read1_data    (read_data[0]),
    .read1_fresh   (read_fresh[0])
  );

  lanus_eq_sram u_ram1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_near[1]),
    .write_address (write_row_near[1]),
    .write_data    (write_data_near[1]),
    .read0_enable  (1'b0),
    .read0_address (9'd0),
    .read0_data    (read0_unused[1]),
    .read1_enable  (read_enable_near[1]),
    .read1_address (read_row_near[1]),
    .read1_data    (read_data[1]),
    .read1_fresh   (read_fresh[1])
  );

  lanus_eq_sram u_ram2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_near[2]),
    .write_address (write_row_near[2]),
    .write_data    (write_data_near[2]),
    .read0_enable  (1'b0),
    .read0_address (9'd0),
    .read0_data    (read0_unused[2]),
    .read1_enable  (read_enable_near[2]),
    .read1_address (read_row_near[2]),
    .read1_data    (read_data[2]),
    .read1_fresh   (read_fresh[2])
  );

  lanus_eq_sram u_ram3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_near[3]),
    .write_address (write_row_near[3]),
    .write_data    (write_data_near[3]),
    .read0_enable  (1'b0),
    .read0_address (9'd0),
    .read0_data    (read0_unused[3]),
    .read1_enable  (read_enable_near[3]),
    .read1_address (read_row_near[3]),
    .read1_data    (read_data[3]),
    .read1_fresh   (read_fresh[3])
  );

  lanus_eq_sram u_ram4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_near[4]),
    .write_address (write_row_near[4]),
    .write_data    (write_data_near[4]),
    .read0_enable  (1'b0),
    .read0_address (9'd0),
    .read0_data    (read0_unused[4]),
    .read1_enable  (read_enable_near[4]),
    .read1_address (read_row_near[4]),
    .read1_data    (read_data[4]),
    .read1_fresh   (read_fresh[4])
  );

  // word tags alongside the read latency
  // Stage k holds the tag of the word issued k cycles earlier. Read data leaves the wrappers with
  // stage 4, the return stage beside each macro holds it with stage 5, the merged stage with stage 6.
  localparam int TAG_STAGES = 6;

  logic [TAG_STAGES:1]        tag_valid;
  logic [TAG_STAGES:1]        tag_last;
  logic [TAG_STAGES:1]        tag_bank;
  logic [TAG_STAGES:1][4:0]   tag_half_slot;
  logic [TAG_STAGES-1:1][2:0] tag_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-1:1], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[TAG_STAGES-1:1], read_last};
    tag_bank <= {tag_bank[TAG_STAGES-1:1], read_bank};
    tag_half_slot <= {tag_half_slot[TAG_STAGES-1:1], bank_half_slot[read_bank]};
    tag_macro <= {tag_macro[TAG_STAGES-2:1], read_address[11:9]};
  end

  // read data return
  logic [MACROS-1:0][31:0] return_near;
  logic [31:0]             return_data;

  // A macro's read data changes only at the edge that its wrapper flags with read1_fresh, so each return
  // flop loads only then and still follows its macro's read data one cycle later.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_return
    logic return_clock;

    lanus_eq_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (read_fresh[macro]),
      .test_enable (scan_en),
      .gated_clk   (return_clock)
    );

    always_ff @(posedge return_clock) begin
      return_near[macro] <= read_data[macro];
    end
  end

  always_ff @(posedge clk) begin
    return_data <= return_near[tag_macro[5]];
  end

  // link buffer beside the pins
  // sym_ready is used without a flop: it enables the output flops and moves the buffer, and the
  // issue side sees a take one cycle later through take_seen.
  logic [BUFFER_DEPTH-1:0][31:0] buffer_data;
  logic [BUFFER_DEPTH-1:0]       buffer_last;
  logic [BUFFER_DEPTH-1:0]       buffer_bank;
  logic [BUFFER_DEPTH-1:0][4:0]  buffer_half_slot;
  logic [2:0]                    buffer_head;
  logic [2:0]                    buffer_tail;
  logic [2:0]                    buffer_count;
  logic                          output_bank;
  logic                          arrive;
  logic                          buffer_empty;
  logic                          advance;
  logic                          pop;
  logic                          push;
  logic                          next_valid;
  logic                          buffer_clock;
  logic [31:0]                   next_data;
  logic                          next_last;
  logic                          next_bank;
  logic [4:0]                    next_half_slot;

  assign arrive = tag_valid[TAG_STAGES];
  assign buffer_empty = buffer_count == 3'd0;
  assign advance = !sym_valid || sym_ready;
  assign pop = advance && !buffer_empty;
  assign push = arrive && !(advance && buffer_empty);

  assign next_valid = !buffer_empty || arrive;
  assign next_data = buffer_empty ? return_data : buffer_data[buffer_head];
  assign next_last = buffer_empty ? tag_last[TAG_STAGES] : buffer_last[buffer_head];
  assign next_bank = buffer_empty ? tag_bank[TAG_STAGES] : buffer_bank[buffer_head];
  assign next_half_slot = buffer_empty ? tag_half_slot[TAG_STAGES] : buffer_half_slot[buffer_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (pop) begin
        buffer_head <= buffer_head == BUFFER_LAST ? 3'd0 : buffer_head + 3'd1;
      end
      if (push) begin
        buffer_tail <= buffer_tail == BUFFER_LAST ? 3'd0 : buffer_tail + 3'd1;
      end
      if (push && !pop) begin
        buffer_count <= buffer_count + 3'd1;
      end else if (pop && !push) begin
        buffer_count <= buffer_count - 3'd1;
      end
    end
  end

  // An arriving word is always written at the tail, which is free whenever a word can arrive, so
  // that sym_ready moves only the pointers.
  lanus_eq_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data[buffer_tail] <= return_data;
    buffer_last[buffer_tail] <= tag_last[TAG_STAGES];
    buffer_bank[buffer_tail] <= tag_bank[TAG_STAGES];
    buffer_half_slot[buffer_tail] <= tag_half_slot[TAG_STAGES];
  end

  // output flops, reset on the clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= '0;
      sym_last <= 1'b0;
      sym_half_slot <= '0;
      output_bank <= 1'b0;
    end else if (advance) begin
      sym_valid <= next_valid;
      sym_data <= next_data;
      sym_last <= next_last;
      sym_half_slot <= next_half_slot;
      output_bank <= next_bank;
    end
  end

  // takes seen by the issue side and the bank release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
      release_valid <= 1'b0;
      release_bank <= 1'b0;
    end else begin
      take_seen <= sym_valid && sym_ready;
      release_valid <= sym_valid && sym_ready && sym_last;
      release_bank <= output_bank;
    end
  end

endmodule
