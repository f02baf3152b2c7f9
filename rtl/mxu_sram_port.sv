module mxu_sram_port
  import mxu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stall,
  input  logic                       read_enable,
  input  logic [SRAM_ADDR_WIDTH-1:0] read_address,
  input  logic                       write_enable,
  input  logic [SRAM_ADDR_WIDTH-1:0] write_address,
  output logic                       ce,
  output logic                       we,
  output logic [SRAM_ADDR_WIDTH-1:0] addr
);

  logic ce_previous;
  logic [SRAM_ADDR_WIDTH-1:0] addr_previous;

  // a frozen edge still clocks the macro's output register, so it reads the word it presents again
  assign ce = stall ? ce_previous : read_enable | write_enable;
  assign we = ~stall & write_enable;

  // the write address stands whenever no read does, so that the late write enable steers only ce and we
  assign addr = stall ? addr_previous : read_enable ? read_address : write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_previous <= 1'b0;
      addr_previous <= '0;
    end else begin
      ce_previous <= ce;
      addr_previous <= addr;
    end
  end

  // a register can start at any value, so the assertion waits until a reset has been seen
  // simulation only: the assertion alone reads this flag, so synthesis removes it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_write_apart: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(read_enable && write_enable && !stall));

endmodule
