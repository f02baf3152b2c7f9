module mxu_feeder
  import mxu_pkg::*;
(
  input  logic                                              core_clk,
  input  logic                                              core_rst_n,
  input  logic                                              scan_en,
  input  logic                                              stall,
  input  logic                                              step_valid,
  input  logic                                              step_first,
  input  logic                                              step_last,
  input  logic [2:0]                                        step_lane,
  input  logic [4:0]                                        channel_word,
  input  logic [1:0]                                        window_x,
  input  logic [1:0]                                        window_y,
  input  logic [SRAM_ADDR_WIDTH-1:0]                        row_offset,
  input  logic [1:0]                                        column_phase,
  input  logic                                              at_left,
  input  logic                                              at_right,
  input  logic                                              at_top,
  input  logic                                              at_bottom,
  input  logic [SRAM_ADDR_WIDTH-1:0]                        group_base,
  input  logic [5:0]                                        words,
  input  logic [SRAM_ADDR_WIDTH-1:0]                        words_negative,
  output logic [ACT_SRAMS-1:0]                              read_enable,
  output logic [ACT_SRAMS-1:0][SRAM_ADDR_WIDTH-1:0]         read_address,
  output logic                                              read_busy,
  input  logic [ACT_SRAMS-1:0][TILE_CHANNELS*ACT_WIDTH-1:0] read_data,
  output logic                                              bc_valid,
  output logic                                              bc_first,
  output logic                                              bc_last,
  output logic [PIXELS*ACT_WIDTH-1:0]                       bc_act
);

  localparam int STAGES = 4;

  logic signed [3:0] start_offset;
  logic row_pad;
  logic [ACT_SRAMS-1:0] column_up;
  logic [ACT_SRAMS-1:0] column_down;
  logic [PIXELS-1:0][ACT_SRAMS-1:0] source;

  logic step_clk;
  logic [STAGES:1] valid;
  logic [STAGES:1] first;
  logic [STAGES:1] last;
  logic [3:1] read;
  logic [3:1][2:0] lane;
  logic [3:1][PIXELS-1:0][ACT_SRAMS-1:0] pixel_source;

  logic [SRAM_ADDR_WIDTH-1:0] center;
  logic [ACT_SRAMS-1:0] address_up;
  logic [ACT_SRAMS-1:0] address_down;
  logic [ACT_SRAMS-1:0] word_used;

  logic word_clk;
  logic [ACT_SRAMS-1:0][TILE_CHANNELS-1:0][ACT_WIDTH-1:0] word;
  logic [TILE_CHANNELS-1:0] word_lane;
  logic [PIXELS-1:0][ACT_SRAMS-1:0] word_source;

  logic act_clk;
  logic [ACT_SRAMS-1:0][ACT_WIDTH-1:0] lane_byte;
  logic [PIXELS-1:0][ACT_WIDTH-1:0] act_next;

  // window origin
  assign start_offset = $signed({2'b00, column_phase}) + $signed({2'b00, window_x}) - 4'sd1;

  // zero padding at the image border
  assign row_pad = (window_y == 2'd0 & at_top) | (window_y == 2'd2 & at_bottom);

  // column word step per SRAM
  for (genvar s = 0; s < ACT_SRAMS; s++) begin : g_offset
    assign column_up[s] = start_offset > $signed(4'(s));
    assign column_down[s] = start_offset + 4'sd3 < $signed(4'(s));
  end

  for (genvar p = 0; p < PIXELS; p++) begin : g_source
    logic left;
    logic right;
    logic [1:0] index;

    assign left = p == 0 & window_x == 2'd0 & at_left;
    assign right = p == PIXELS - 1 & window_x == 2'd2 & at_right;
    assign index = start_offset[1:0] + 2'(p);
    assign source[p] = row_pad | left | right ? '0 : ACT_SRAMS'(1) << index;
  end

  // step bank, frozen by the stall
  mxu_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (~stall | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // step control, stages 1 to 4
  always_ff @(posedge step_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      read <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], step_valid};
      first <= {first[STAGES-1:1], step_first};
      last <= {last[STAGES-1:1], step_last};
      read <= {read[2:1], step_valid & step_lane == 3'd0};
    end
  end

  // data beside the valid bits, no reset
  always_ff @(posedge step_clk) begin
    lane <= {lane[2:1], step_lane};
    pixel_source <= {pixel_source[2:1], source};
  end

  // stage 1 centre address
  always_ff @(posedge step_clk) begin
    center <= group_base + SRAM_ADDR_WIDTH'(channel_word) + row_offset;
    address_up <= column_up;
    address_down <= column_down;
  end

  for (genvar s = 0; s < ACT_SRAMS; s++) begin : g_used
    logic [PIXELS-1:0] readers;

    for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
      assign readers[p] = pixel_source[1][p][s];
    end

    assign word_used[s] = |readers;
  end

  // stage 2 SRAM addresses
  always_ff @(posedge step_clk) begin
    if (!core_rst_n) begin
      read_enable <= '0;
      read_busy <= 1'b0;
    end else begin
      read_enable <= {ACT_SRAMS{read[1]}} & word_used;
      read_busy <= read[1];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int s = 0; s < ACT_SRAMS; s++) begin
      if (address_up[s]) begin
        read_address[s] <= center + SRAM_ADDR_WIDTH'(words);
      end else if (address_down[s]) begin
        read_address[s] <= center + words_negative;
      end else begin
        read_address[s] <= center;
      end
    end
  end

  // stage 4 read registers, held for eight steps
  mxu_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (read[3] & ~stall),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data;
    word_source <= pixel_source[3];
  end

  always_ff @(posedge step_clk) begin
    for (int j = 0; j < TILE_CHANNELS; j++) begin
      word_lane[j] <= lane[3] == 3'(j);
    end
  end

  // stage 5 lane select and rotation
  always_comb begin
    for (int s = 0; s < ACT_SRAMS; s++) begin
      lane_byte[s] = '0;
      for (int j = 0; j < TILE_CHANNELS; j++) begin
        lane_byte[s] = lane_byte[s] | ({ACT_WIDTH{word_lane[j]}} & word[s][j]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      act_next[p] = '0;
      for (int s = 0; s < ACT_SRAMS; s++) begin
        act_next[p] = act_next[p] | ({ACT_WIDTH{word_source[p][s]}} & lane_byte[s]);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (!core_rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
    end else begin
      bc_valid <= valid[STAGES];
      bc_first <= first[STAGES];
      bc_last <= last[STAGES];
    end
  end

  mxu_clock_gate u_act_gate (
    .clk         (core_clk),
    .enable      (valid[STAGES] & ~stall),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  always_ff @(posedge act_clk)
    bc_act <= act_next;

endmodule
