module mxu_load
  import mxu_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        stall,
  input  logic                        ld_valid,
  output logic                        ld_ready,
  input  logic [LOAD_ADDR_WIDTH-1:0]  ld_addr,
  input  logic [LOAD_DATA_WIDTH-1:0]  ld_data,
  input  logic                        busy,
  input  logic                        start,
  input  logic                        act_read,
  output logic                        empty_next,
  output logic [LOAD_DATA_WIDTH-1:0]  write_data,
  output logic [SRAM_ADDR_WIDTH-1:0]  write_address,
  output logic [1:0]                  weight_write,
  output logic                        act_write,
  output logic                        wsum_write,
  output logic [TILES-1:0]            cfg_write,
  output logic [2:0]                  cfg_channel,
  output logic [SCALE_WIDTH-1:0]      cfg_scale,
  output logic [BIAS_WIDTH-1:0]       cfg_bias,
  output logic [CHECK_WIDTH-1:0]      bias_sum
);

  typedef struct packed {
    logic weight;
    logic act;
    logic wsum;
    logic scale;
    logic bias_total;
  } target_t;

  logic ready;
  logic accept;
  logic pop;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] valid;
  logic [1:0] valid_next;
  logic [1:0] entry_load;
  logic [1:0] entry_clk;
  logic bias_sum_clk;

  target_t incoming_target;
  logic [SRAM_ADDR_WIDTH-1:0] incoming_word;
  target_t [1:0] target;
  logic [1:0][SRAM_ADDR_WIDTH-1:0] word;
  logic [1:0] half;
  logic [1:0][LOAD_DATA_WIDTH-1:0] data;

  logic head_valid;
  target_t head_target;
  logic [SRAM_ADDR_WIDTH-1:0] head_word;
  logic head_half;
  logic [LOAD_DATA_WIDTH-1:0] head_data;

  logic idle;
  logic weight_pop;
  logic act_pop;
  logic wsum_pop;
  logic scale_pop;
  logic bias_sum_pop;
  logic discard_pop;

  // the ready register is cleared only at the first edge that the reset holds, so the synchronized reset masks
  // it; a beat taken at that edge would be dropped with the entries
  assign ld_ready = ready & core_rst_n;

  // address decode on entry
  assign accept = ld_valid & ld_ready;
  assign incoming_target.weight = ld_addr[10:9] == 2'b00;
  assign incoming_target.act = ld_addr[10:8] == 3'b010;
  assign incoming_target.wsum = ld_addr[10:8] == 3'b011;
  assign incoming_target.scale = ld_addr[10:6] == 5'b10000;
  assign incoming_target.bias_total = ld_addr == 11'h440;
  assign incoming_word = incoming_target.weight ? ld_addr[8:1] : ld_addr[7:0];

  // two entries used in turn
  assign head_valid = valid[read_pointer];
  assign head_target = target[read_pointer];
  assign head_word = word[read_pointer];
  assign head_half = half[read_pointer];
  assign head_data = data[read_pointer];

  // writes from the head entry
  // the start pulse trails its acceptance by a cycle, so a beat accepted with it waits for the pass
  assign idle = ~busy & ~start & ~stall;
  assign weight_pop = head_valid & head_target.weight & idle;
  assign act_pop = head_valid & head_target.act & ~stall & ~act_read;
  assign wsum_pop = head_valid & head_target.wsum & idle;
  assign scale_pop = head_valid & head_target.scale & idle;
  assign bias_sum_pop = head_valid & head_target.bias_total & idle;
  assign discard_pop = head_valid & head_target == '0;
  assign pop = weight_pop | act_pop | wsum_pop | scale_pop | bias_sum_pop | discard_pop;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    target_t entry_target;
    logic [SRAM_ADDR_WIDTH-1:0] entry_word;
    logic entry_half;
    logic [LOAD_DATA_WIDTH-1:0] entry_data;

    assign entry_load[i] = accept & write_pointer == 1'(i);
    assign valid_next[i] = entry_load[i] | valid[i] & ~(pop & read_pointer == 1'(i));

    mxu_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    // an entry is read only while its valid bit is set, so it takes no reset
    always_ff @(posedge entry_clk[i]) begin
      entry_target <= incoming_target;
      entry_word <= incoming_word;
      entry_half <= ld_addr[0];
      entry_data <= ld_data;
    end

    assign target[i] = entry_target;
    assign word[i] = entry_word;
    assign half[i] = entry_half;
    assign data[i] = entry_data;
  end

  assign empty_next = valid_next == '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      valid <= valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      ready <= valid_next != '1;
    end
  end

  // SRAM writes
  assign write_data = head_data;
  assign write_address = head_word;
  assign act_write = act_pop;
  assign wsum_write = wsum_pop;

  // a beat of half h is one word of weight SRAM h
  for (genvar h = 0; h < 2; h++) begin : g_weight
    assign weight_write[h] = weight_pop & head_half == 1'(h);
  end

  // scale and bias of one output channel
  for (genvar t = 0; t < TILES; t++) begin : g_config
    assign cfg_write[t] = scale_pop & head_word[5:3] == 3'(t);
  end

  assign cfg_channel = head_word[2:0];
  assign cfg_scale = head_data[SCALE_WIDTH-1:0];
  assign cfg_bias = head_data[32+BIAS_WIDTH-1:32];

  // bias sum, cleared in reset so that a pass without one stays known
  mxu_clock_gate u_bias_sum_gate (
    .clk         (core_clk),
    .enable      (bias_sum_pop | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bias_sum_clk)
  );

  always_ff @(posedge bias_sum_clk) begin
    if (!core_rst_n) begin
      bias_sum <= '0;
    end else begin
      bias_sum <= head_data[CHECK_WIDTH-1:0];
    end
  end

  // a register can start at any value, so the assertions wait until a reset has been seen
  // simulation only: the assertions alone read this flag, so synthesis removes it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_accept_when_full: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) accept |-> !valid[write_pointer]);

  // a tile takes a scale or bias beat in the next cycle, and its write registers load only without a stall
  no_stall_after_scale_write: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) |cfg_write |=> !stall);

endmodule
