module mxu_predictor
  import mxu_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,
  input  logic                             stall,
  input  logic                             start,
  input  logic                             step_valid,
  input  logic                             step_first,
  input  logic                             step_last,
  input  logic [PIXELS*ACT_WIDTH-1:0]      step_act,
  input  logic [WSUM_WIDTH-1:0]            step_ws,
  input  logic [CHECK_WIDTH-1:0]           bias_sum,
  input  logic                             head_release,
  output logic [PIXELS*CHECK_WIDTH-1:0]    head_sum,
  output logic [GROUP_WIDTH-1:0]           head_group
);

  localparam int HALF_WIDTH = WSUM_WIDTH / 2;
  localparam int PARTIAL_WIDTH = ACT_WIDTH + HALF_WIDTH;
  localparam int WEIGHT_COPIES = (PIXELS + 1) / 2;

  logic input_valid;
  logic input_first;
  logic input_last;
  logic input_clk;
  logic [PIXELS-1:0][ACT_WIDTH-1:0] act_low;
  logic [PIXELS-1:0][ACT_WIDTH-1:0] act_high;
  logic [WEIGHT_COPIES-1:0][WSUM_WIDTH-1:0] weight_sum;

  logic partial_valid;
  logic [PIXELS-1:0] partial_first;
  logic partial_last;
  logic partial_clk;
  logic signed [PARTIAL_WIDTH-1:0] partial_low [PIXELS];
  logic signed [PARTIAL_WIDTH-1:0] partial_high [PIXELS];

  logic bias_clk;
  logic [CHECK_WIDTH-1:0] bias;

  logic sum_clk;
  logic sum_done;
  logic [PIXELS-1:0][CHECK_WIDTH-1:0] sum;

  logic push;
  logic head_valid;
  logic tail_valid;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;
  logic [GROUP_WIDTH-1:0] group;
  logic [PIXELS-1:0][CHECK_WIDTH-1:0] head;
  logic [PIXELS-1:0][CHECK_WIDTH-1:0] tail;
  logic [GROUP_WIDTH-1:0] tail_group;

  // step control
  // the first flag has a copy for each pixel, since each copy selects 48 bits of sum
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= '0;
      partial_last <= 1'b0;
      sum_done <= 1'b0;
    end else if (!stall) begin
      input_valid <= step_valid;
      input_first <= step_first;
      input_last <= step_last;
      partial_valid <= input_valid;
      partial_first <= {PIXELS{input_first}};
      partial_last <= input_last;
      sum_done <= partial_valid & partial_last;
    end
  end

  // step inputs
  // each partial product has its own copy of the activations and each pair of pixels its own
  // copy of the weight sum, so that no input register drives more than about 16 multiplier inputs
  mxu_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (step_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    act_low <= step_act;
    act_high <= step_act;
    weight_sum <= {WEIGHT_COPIES{step_ws}};
  end

  // partial products of both weight halves
  mxu_clock_gate u_partial_gate (
    .clk         (core_clk),
    .enable      (input_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  for (genvar p = 0; p < PIXELS; p++) begin : g_partial
    logic signed [HALF_WIDTH:0] weight_low;
    logic signed [HALF_WIDTH-1:0] weight_high;

    assign weight_low = {1'b0, weight_sum[p/2][HALF_WIDTH-1:0]};
    assign weight_high = weight_sum[p/2][WSUM_WIDTH-1:HALF_WIDTH];

    always_ff @(posedge partial_clk) begin
      partial_low[p] <= $signed(act_low[p]) * weight_low;
      partial_high[p] <= $signed(act_high[p]) * weight_high;
    end
  end

  // bias sum copy beside the adders
  mxu_clock_gate u_bias_gate (
    .clk         (core_clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk)
    bias <= bias_sum;

  // sums, started from the bias sum
  mxu_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (partial_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar p = 0; p < PIXELS; p++) begin : g_sum
    logic [CHECK_WIDTH-1:0] base;
    logic signed [CHECK_WIDTH-1:0] addend_low;
    logic signed [CHECK_WIDTH-1:0] addend_high;

    assign base = partial_first[p] ? bias : sum[p];
    assign addend_low = CHECK_WIDTH'(partial_low[p]);
    assign addend_high = CHECK_WIDTH'(partial_high[p]) <<< HALF_WIDTH;

    always_ff @(posedge sum_clk)
      sum[p] <= base + addend_low + addend_high;
  end

  // group number
  assign push = sum_done & ~stall;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      group <= '0;
    end else if (start) begin
      group <= '0;
    end else if (push) begin
      group <= group + 1'b1;
    end
  end

  // two-entry queue, head first
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_release) begin
      head_valid <= tail_valid | push;
      tail_valid <= tail_valid & push;
    end else begin
      head_valid <= head_valid | push;
      tail_valid <= tail_valid | (head_valid & push);
    end
  end

  assign head_load = head_release ? (tail_valid | push) : (~head_valid & push);
  assign tail_load = push & (head_release ? tail_valid : head_valid);

  mxu_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // a valid tail implies a valid head, so the head loads from the tail only when it is released
  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head <= tail;
      head_group <= tail_group;
    end else begin
      head <= sum;
      head_group <= group;
    end
  end

  mxu_clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= sum;
    tail_group <= group;
  end

  assign head_sum = head;

  // a register can start at any value, so the assertions wait until a reset has been seen
  // simulation only: the assertions alone read this flag, so synthesis removes it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  release_needs_head: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) head_release |-> head_valid);
  tail_behind_head: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) tail_valid |-> head_valid);
  no_push_when_full: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) !(push && tail_valid && !head_release));

endmodule
