// ==============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v  Quiet 512x32 SRAM simulation model
// ==============================================================================

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  localparam WORDS      = 512;
  localparam DATA_WIDTH = 32;
  localparam ADDR_WIDTH = 9;
  localparam MASK_WIDTH = 4;
  localparam DELAY      = 3;
  localparam HOLD       = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [MASK_WIDTH-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:WORDS-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [MASK_WIDTH-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg [DATA_WIDTH-1:0] dout0;

  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] dout1;

  integer byte_index;

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------
  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    #(HOLD) dout0 = {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    #(HOLD) dout1 = {DATA_WIDTH{1'bx}};
  end

  // ----------------------------------------------------------------------------
  // Port 0 write and read
  // ----------------------------------------------------------------------------
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < MASK_WIDTH; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index])
          mem[addr0_reg][byte_index*8 +: 8] = din0_reg[byte_index*8 +: 8];
      end
    end
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // ----------------------------------------------------------------------------
  // Port 1 read
  // ----------------------------------------------------------------------------
  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(DELAY) mem[addr1_reg];
  end

`ifdef UPWARD_LANDING
  // ----------------------------------------------------------------------------
  // Upward landing monitor
  // ----------------------------------------------------------------------------
  import upward_landing::*;

  integer role;

  initial
    role = role_of($sformatf("%m"));

  always @(posedge clk1) begin
    if (csb1 === 1'b0 && role == ORDER)
      order_read(addr1, mem[addr1]);
  end

  always @(posedge clk0) begin
    if (csb0 === 1'b0 && web0 === 1'b0 && (role == SUMS_0 || role == SUMS_1))
      sums_write(role, addr0);
  end
`endif

endmodule
