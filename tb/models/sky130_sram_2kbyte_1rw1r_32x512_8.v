`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter VERBOSE = 0;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [NUM_WMASKS-1:0] wmask0;
  input [ADDR_WIDTH-1:0] addr0;
  input [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg csb0_reg;
  reg web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  integer byte_index;

  // port 0 inputs
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // port 1 inputs
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // port 0 write
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index])
          mem[addr0_reg][byte_index*8 +: 8] <= din0_reg[byte_index*8 +: 8];
      end
    end
  end

  // port 0 read
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // port 1 read
  // a read of the row that port 0 writes in the same cycle returns unknown data, as the macro does
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
        if (VERBOSE)
          $display("%0t %m: port 1 reads row %0d while port 0 writes it", $realtime, addr1_reg);
      end
      else begin
        dout1 <= #(DELAY) mem[addr1_reg];
      end
    end
  end

  // access checks
  // The symbol store reads each word once, after it has been written, since a half-slot is read out after
  // its last symbol and the link sends each word once (Lanus-EQ specification, "Symbol store and link").
  // So a port 1 read of a row that has not been written since its last read, such as a read in an idle
  // cycle, is an error.
  // A chip buffer read serves the FIR slot of a chip, in which the chip is written, or the update of a
  // symbol, which ends with its commit 17 slots after the FIR slot of its last chip (Lanus-EQ
  // specification, "Chip schedule" and "Commit rule"). So a read 17 slots or more after the last write is
  // an error.
  // The wrapper's input flops have no reset, so the checks start at the fifth edge. The scan shift
  // simulation turns them off with +no_read_checks, since its macro inputs carry shifted data.
  localparam CHECK_START_EDGES = 5;
  localparam QUIET_READ_CYCLES = 340;

  string instance_path;
  reg symbol_store;
  reg chip_buffer;
  reg [RAM_DEPTH-1:0] row_unread;
  integer check_edges;
  integer cycles_since_write;
  reg read_checks;
  reg rule_reported;

  function automatic bit path_holds(input string text, input string name);
    for (int index = 0; index + name.len() <= text.len(); index++)
      if (text.substr(index, index + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    instance_path = $sformatf("%m");
    symbol_store = path_holds(instance_path, "u_symbol_store");
    chip_buffer = path_holds(instance_path, "u_chip_buffer");
    row_unread = {RAM_DEPTH{1'b0}};
    check_edges = 0;
    cycles_since_write = QUIET_READ_CYCLES;
    read_checks = !$test$plusargs("no_read_checks");
    rule_reported = 1'b0;
  end

  always @(posedge clk1) begin
    if (check_edges < CHECK_START_EDGES)
      check_edges <= check_edges + 1;
  end

  always @(negedge clk1) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0)
      cycles_since_write = 0;
    else if (cycles_since_write < QUIET_READ_CYCLES)
      cycles_since_write = cycles_since_write + 1;

    if (read_checks && check_edges >= CHECK_START_EDGES && !rule_reported) begin
      if (symbol_store && csb1_reg === 1'b0 && !row_unread[addr1_reg]) begin
        rule_reported = 1'b1;
        $error("%m: port 1 reads row %0d, which has not been written since its last read", addr1_reg);
      end
      if (chip_buffer && (csb1_reg === 1'b0 || (csb0_reg === 1'b0 && web0_reg === 1'b1))
          && cycles_since_write >= QUIET_READ_CYCLES) begin
        rule_reported = 1'b1;
        $error("%m: a read %0d or more cycles after the last write", QUIET_READ_CYCLES);
      end
    end

    if (csb1_reg === 1'b0)
      row_unread[addr1_reg] = 1'b0;
    if (csb0_reg === 1'b0 && web0_reg === 1'b0)
      row_unread[addr0_reg] = 1'b1;
  end

endmodule
