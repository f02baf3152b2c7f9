module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:255];

  // A write replaces the word and the read port returns the old word. An unknown chip enable,
  // write enable or address reads X and spoils every word that the write could have reached.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

endmodule
