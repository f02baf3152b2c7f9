module group_bound (
  input logic          core_clk,
  input logic          core_rst_n,
  input logic          stall,
  input logic          start,
  input logic          cfg_window,
  input logic [5:0]    cfg_words,
  input logic [10:0]   cfg_width,
  input logic [10:0]   cfg_height,
  input logic          load_empty_next,
  input logic          group_checked,
  input logic          out_empty,
  input logic [255:0]  read_data,
  input logic [31:0]   step_ws,
  input logic [47:0]   bias_sum,
  input logic [4:0]    cfg_shift,
  input logic          cfg_inject,
  input logic [5:0]    cfg_inject_bit,
  input logic          drain_valid,
  input logic [63:0]   drain_q,
  input logic [319:0]  drain_residual
);

  localparam logic [2:0] LATCH = 3'd1;
  localparam logic [2:0] STRIDE = 3'd2;
  localparam logic [2:0] PREPARE = 3'd3;
  localparam logic [2:0] RUN = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;

  logic        busy;
  logic        start_ready;
  logic [2:0]  phase;
  logic        preparing;
  logic [10:0] width;
  logic [10:0] height;
  logic [10:0] column;
  logic [10:0] row;
  logic        at_right;
  logic        at_bottom;
  logic        seq_last;
  logic [7:0]  lasts;
  logic [15:0] group;
  logic        head_valid;
  logic [15:0] head_group;
  logic        tail_valid;
  logic [15:0] tail_group;
  logic [3:0]  in_flight;
  logic [19:0] pass_groups;
  logic [19:0] cfg_groups;

  logic        head_release;
  logic        fault_valid;
  logic        total_valid;
  logic        total_group_end;
  logic [4:0]  total_beat;
  logic        pixel_valid;
  logic [4:0]  pixel_beat;
  logic        compare_done;
  logic        push;
  logic        total_pixel_end;
  logic [15:0] expected_group;
  logic [15:0] fault_group;
  logic [15:0] pushes = 16'd0;
  logic [15:0] releases = 16'd0;
  logic [15:0] faults = 16'd0;
  logic [1:0]  queued;
  logic [1:0]  checking;

  logic        started = 1'b0;
  logic        ready_before = 1'b0;
  logic        start_before = 1'b0;
  logic [15:0] issued = 16'd0;

  group_bound_core u_core (.*);

  // group ends that the sequencer has issued since the last start
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    ready_before <= start_ready;
    start_before <= start;
    if (!core_rst_n || start) begin
      issued <= '0;
    end else if (seq_last && !stall) begin
      issued <= issued + 16'd1;
    end
  end

  // pushes, releases and faults since the last start, the last counted as fault_count counts them
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || start) begin
      pushes <= '0;
      releases <= '0;
      faults <= '0;
    end else begin
      if (push) begin
        pushes <= pushes + 16'd1;
      end
      if (head_release) begin
        releases <= releases + 16'd1;
      end
      if (fault_valid) begin
        faults <= faults + 16'd1;
      end
    end
  end

  assign queued = 2'(head_valid) + 2'(tail_valid);
  assign checking = 2'(pixel_valid && pixel_beat == 5'd31) + 2'(compare_done) + 2'(fault_valid);

  assign in_flight = 4'($countones(lasts));
  assign pass_groups = 20'(width[10:2]) * 20'(height);
  assign cfg_groups = 20'(cfg_width[10:2]) * 20'(cfg_height);

  // functional mode, from a reset; start as the host raises it, with a legal copy of the configuration, since a
  // START is refused otherwise; no stall while the sequencer prepares a pass, since the output stream has been
  // empty since the last pass finished; and the checker takes each pixel's predicted sum from a valid queue head,
  // as the predictor's release_needs_head asserts in simulation for the last pixel, because the prediction runs
  // far ahead of the tiles' drain
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
    assume (!start || ready_before && !start_before);
    assume (cfg_width[1:0] == 2'b00 && cfg_width != '0 && cfg_height != '0 && cfg_groups <= 20'd256);
    if (phase == PREPARE) begin
      assume (!stall);
    end
    assume (!(total_valid && total_pixel_end && !stall) || head_valid);
  end

  // the sequencer's position counts the groups issued, at most 256 in a pass, the predictor's group number lags
  // them by the group ends in flight, the checker releases no more heads than were pushed and faults no more groups
  // than it released, so that neither a logged group number nor the fault count of a pass reaches bit 14
  always_comb begin
    if (started) begin
      assert (phase <= DRAIN);
      assert (busy == (phase != '0));
      assert (!start_ready || phase == '0);
      assert (!ready_before || start_before || phase == '0);
      assert (preparing == (phase == PREPARE));
      assert (width[1:0] == 2'b00 && width != '0 && height != '0 && pass_groups <= 20'd256);
      if (phase == LATCH || phase == STRIDE || phase == PREPARE) begin
        assert (issued == '0);
      end
      if (phase == RUN) begin
        assert (column[1:0] == 2'b00 && column < width && row < height);
        assert (at_right == (column + 11'd4 == width) && at_bottom == (row + 11'd1 == height));
        assert (20'(issued) == 20'(row) * 20'(width[10:2]) + 20'(column[10:2]));
      end else begin
        assert (20'(issued) <= pass_groups);
      end
      assert (17'(group) + 17'(in_flight) <= 17'(issued) + 17'd8);
      assert (!head_valid || head_group <= 16'd264);
      assert (!tail_valid || tail_group <= 16'd264);
      assert (!head_valid || !head_group[15]);
      assert (!total_valid || total_group_end == (total_beat == 5'd31));
      assert (17'(releases) + 17'(queued) <= 17'(pushes) + 17'd2);
      assert (pushes <= group);
      assert (17'(faults) + 17'(checking) <= 17'(releases) + 17'd3);
      assert (!faults[14]);
      assert (!total_valid || total_pixel_end == (total_beat[2:0] == 3'd7));
      assert (!(pixel_valid && pixel_beat[2:0] == 3'd7) || expected_group <= 16'd264);
      assert (!compare_done || expected_group <= 16'd264);
      assert (!fault_valid || fault_group <= 16'd264);
      assert (!fault_valid || !fault_group[15]);
    end
  end

endmodule
