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

  localparam int PRODUCT_WIDTH = ACT_WIDTH + WSUM_WIDTH;

  logic input_valid;
  logic input_first;
  logic input_last;
  logic input_clk;
  logic [PIXELS-1:0][ACT_WIDTH-1:0] act;
  logic signed [WSUM_WIDTH-1:0] weight_sum;

  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_clk;
  logic signed [PRODUCT_WIDTH-1:0] product [PIXELS];

  logic sum_clk;
  logic [PIXELS-1:0][CHECK_WIDTH-1:0] sum;
  logic [PIXELS-1:0][CHECK_WIDTH-1:0] sum_next;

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
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else if (!stall) begin
      input_valid <= step_valid;
      input_first <= step_first;
      input_last <= step_last;
      product_valid <= input_valid;
      product_first <= input_first;
      product_last <= input_last;
    end
  end

  // step inputs
  mxu_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (step_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    act <= step_act;
    weight_sum <= step_ws;
  end

  // products
  mxu_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (input_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar p = 0; p < PIXELS; p++) begin : g_product
    always_ff @(posedge product_clk)
      product[p] <= $signed(act[p]) * weight_sum;
  end

  // sums, started from the bias sum
  for (genvar p = 0; p < PIXELS; p++) begin : g_sum
    logic [CHECK_WIDTH-1:0] base;
    logic signed [CHECK_WIDTH-1:0] addend;

    assign base = product_first ? bias_sum : sum[p];
    assign addend = CHECK_WIDTH'(product[p]);
    assign sum_next[p] = base + addend;
  end

  mxu_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (product_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk)
    sum <= sum_next;

  // group number
  assign push = product_valid & product_last & ~stall;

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

  always_ff @(posedge head_clk) begin
    if (head_release && tail_valid) begin
      head <= tail;
      head_group <= tail_group;
    end else begin
      head <= sum_next;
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
    tail <= sum_next;
    tail_group <= group;
  end

  assign head_sum = head;

  released_full: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) head_release |-> head_valid);
  no_overflow: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(push && tail_valid && !head_release));

endmodule
