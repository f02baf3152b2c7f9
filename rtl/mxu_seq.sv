module mxu_seq
  import mxu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       stall,
  input  logic                       start,
  input  logic                       cfg_window,
  input  logic [5:0]                 cfg_words,
  input  logic [10:0]                cfg_width,
  input  logic [10:0]                cfg_height,
  input  logic                       load_empty_next,
  input  logic                       group_checked,
  input  logic                       out_empty,
  output logic                       busy,
  output logic                       start_ready,
  output logic                       pass_done,
  output logic                       step_valid,
  output logic                       step_first,
  output logic                       step_last,
  output logic [2:0]                 step_lane,
  output logic [4:0]                 channel_word,
  output logic [1:0]                 window_x,
  output logic [1:0]                 window_y,
  output logic [SRAM_ADDR_WIDTH-1:0] row_offset,
  output logic [1:0]                 column_phase,
  output logic                       at_left,
  output logic                       at_right,
  output logic                       at_top,
  output logic                       at_bottom,
  output logic [SRAM_ADDR_WIDTH-1:0] group_base,
  output logic [5:0]                 words,
  output logic [SRAM_ADDR_WIDTH-1:0] words_negative,
  output logic                       weight_read,
  output logic [SRAM_ADDR_WIDTH-1:0] weight_address,
  output logic                       wsum_read,
  output logic [SRAM_ADDR_WIDTH-1:0] wsum_address
);

  typedef enum logic [2:0] {
    IDLE,
    LATCH,
    STRIDE,
    PREPARE,
    RUN,
    DRAIN
  } phase_t;

  phase_t phase;
  logic window;
  logic [10:0] width;
  logic [10:0] height;
  logic [4:0] words_last;
  logic [SRAM_ADDR_WIDTH-1:0] stride_low;
  logic [SRAM_ADDR_WIDTH-4:0] stride_high;
  logic [SRAM_ADDR_WIDTH-1:0] row_stride;
  logic [SRAM_ADDR_WIDTH-1:0] row_stride_negative;

  logic step_clk;
  logic word_clk;
  logic group_clk;
  logic preparing;
  logic final_word;
  logic [4:0] channel_word_next;
  logic [1:0] window_x_next;
  logic [1:0] window_y_next;
  logic [SRAM_ADDR_WIDTH-1:0] row_offset_next;
  logic [10:0] column;
  logic [10:0] row;
  logic [SRAM_ADDR_WIDTH-1:0] row_base;
  logic issue_valid;
  logic issue_first;

  logic [3:0] outstanding;
  logic checked_previous;
  logic checked_now;
  logic issued;
  logic finished;
  logic busy_next;

  logic last_lane;
  logic last_channel_word;
  logic last_word;
  logic group_end;
  logic pass_end;
  logic crossing;
  logic [10:0] column_next;
  logic [10:0] row_next;
  logic [SRAM_ADDR_WIDTH-1:0] row_base_next;

  assign step_valid = phase == RUN;
  assign step_last = group_end;
  assign column_phase = column[1:0];

  // step, word and group boundaries
  assign last_lane = step_lane == 3'd7;
  assign last_channel_word = channel_word == words_last;
  assign last_word = last_channel_word & (~window | (window_x == 2'd2 & window_y == 2'd2));
  assign group_end = step_valid & last_lane & final_word;
  assign pass_end = group_end & at_right & at_bottom;
  assign crossing = {1'b0, column[1:0]} + 3'(PIXELS) > 3'd3;
  assign column_next = column + 11'(PIXELS);
  assign row_next = row + 11'd1;
  assign row_base_next = row_base + row_stride;

  // pass phases
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:
          if (start) begin
            phase <= LATCH;
          end
        LATCH:
          phase <= STRIDE;
        STRIDE:
          phase <= PREPARE;
        PREPARE:
          phase <= RUN;
        RUN:
          if (pass_end && !stall) begin
            phase <= DRAIN;
          end
        DRAIN:
          if (finished) begin
            phase <= IDLE;
          end
        default:
          phase <= IDLE;
      endcase
    end
  end

  // pass configuration
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window <= 1'b0;
      words <= 6'd4;
      width <= 11'd4;
      height <= 11'd1;
    end else if (phase == LATCH) begin
      window <= cfg_window;
      words <= cfg_words;
      width <= cfg_width;
      height <= cfg_height;
    end
  end

  // row stride in two steps, from the host copy that holds through the pass
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      words_last <= '0;
      words_negative <= '0;
      stride_low <= '0;
      stride_high <= '0;
      row_stride <= '0;
      row_stride_negative <= '0;
    end else begin
      words_last <= 5'(words - 6'd1);
      words_negative <= -SRAM_ADDR_WIDTH'(words);
      stride_low <= SRAM_ADDR_WIDTH'(cfg_width[9:2] * cfg_words[2:0]);
      stride_high <= (SRAM_ADDR_WIDTH-3)'(cfg_width[6:2] * cfg_words[5:3]);
      row_stride <= stride_low + {stride_high, 3'b000};
      row_stride_negative <= -(stride_low + {stride_high, 3'b000});
    end
  end

  // the word counters change only after lane 7, so this flag may trail them by a cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      preparing <= 1'b0;
      final_word <= 1'b0;
    end else begin
      preparing <= phase == STRIDE;
      final_word <= last_word;
    end
  end

  // step bank, frozen by the stall
  mxu_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (~stall | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // step counters
  always_ff @(posedge step_clk) begin
    if (!core_rst_n) begin
      step_lane <= '0;
      step_first <= 1'b0;
    end else if (preparing) begin
      step_lane <= '0;
      step_first <= 1'b1;
    end else if (step_valid) begin
      step_lane <= step_lane + 3'd1;
      step_first <= group_end;
    end
  end

  // next word, ready long before lane 7 because the counters hold for eight steps
  always_ff @(posedge core_clk) begin
    if (last_channel_word) begin
      channel_word_next <= '0;
    end else begin
      channel_word_next <= channel_word + 5'd1;
    end
    if (last_channel_word && window) begin
      window_x_next <= window_x == 2'd2 ? 2'd0 : window_x + 2'd1;
    end else begin
      window_x_next <= window_x;
    end
    if (last_channel_word && window && window_x == 2'd2) begin
      case (window_y)
        2'd0: begin
          window_y_next <= 2'd1;
          row_offset_next <= '0;
        end
        2'd1: begin
          window_y_next <= 2'd2;
          row_offset_next <= row_stride;
        end
        default: begin
          window_y_next <= 2'd0;
          row_offset_next <= row_stride_negative;
        end
      endcase
    end else begin
      window_y_next <= window_y;
      row_offset_next <= row_offset;
    end
  end

  // word counters
  mxu_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (~stall & (preparing | step_valid & last_lane) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!core_rst_n) begin
      channel_word <= '0;
      window_x <= 2'd1;
      window_y <= 2'd1;
      row_offset <= '0;
    end else if (preparing) begin
      channel_word <= '0;
      window_x <= window ? 2'd0 : 2'd1;
      window_y <= window ? 2'd0 : 2'd1;
      row_offset <= window ? row_stride_negative : '0;
    end else begin
      channel_word <= channel_word_next;
      window_x <= window_x_next;
      window_y <= window_y_next;
      row_offset <= row_offset_next;
    end
  end

  // group position and base word
  mxu_clock_gate u_group_gate (
    .clk         (core_clk),
    .enable      (~stall & (preparing | group_end) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      column <= '0;
      row <= '0;
      row_base <= '0;
      group_base <= '0;
      at_left <= 1'b1;
      at_right <= 1'b0;
      at_top <= 1'b1;
      at_bottom <= 1'b0;
    end else if (preparing) begin
      column <= '0;
      row <= '0;
      row_base <= '0;
      group_base <= '0;
      at_left <= 1'b1;
      at_right <= width == 11'(PIXELS);
      at_top <= 1'b1;
      at_bottom <= height == 11'd1;
    end else if (at_right) begin
      column <= '0;
      row <= row_next;
      row_base <= row_base_next;
      group_base <= row_base_next;
      at_left <= 1'b1;
      at_right <= width == 11'(PIXELS);
      at_top <= 1'b0;
      at_bottom <= row_next + 11'd1 == height;
    end else begin
      column <= column_next;
      at_left <= 1'b0;
      at_right <= column_next + 11'(PIXELS) == width;
      if (crossing) begin
        group_base <= group_base + SRAM_ADDR_WIDTH'(words);
      end
    end
  end

  // separate weight and weight-sum counters, so that one fault cannot hit both sides of the check
  always_ff @(posedge step_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      weight_read <= 1'b0;
      wsum_read <= 1'b0;
    end else begin
      issue_valid <= step_valid;
      issue_first <= step_first;
      weight_read <= issue_valid;
      wsum_read <= issue_valid;
    end
  end

  // the counters start again at the first step of every group, so they need no reset
  always_ff @(posedge step_clk) begin
    if (issue_valid) begin
      weight_address <= issue_first ? '0 : weight_address + 1'b1;
      wsum_address <= issue_first ? '0 : wsum_address + 1'b1;
    end
  end

  // groups in flight
  // a check counts on the pulse's rising edge in case a stall stretches it
  assign checked_now = group_checked & ~checked_previous;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issued <= 1'b0;
      checked_previous <= 1'b0;
      outstanding <= '0;
    end else begin
      issued <= group_end & ~stall;
      checked_previous <= group_checked;
      if (issued && !checked_now) begin
        outstanding <= outstanding + 4'd1;
      end else if (checked_now && !issued) begin
        outstanding <= outstanding - 4'd1;
      end
    end
  end

  // busy, done and start handshake
  assign finished = phase == DRAIN & ~issued & outstanding == '0 & out_empty;
  assign busy_next = (busy | start) & ~finished;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      pass_done <= 1'b0;
      start_ready <= 1'b0;
    end else begin
      busy <= busy_next;
      pass_done <= finished;
      start_ready <= ~busy_next & load_empty_next;
    end
  end

  // a register can start at any value, so the assertion waits until a reset has been seen
  // simulation only: the assertion alone reads this flag, so synthesis removes it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  start_when_idle: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) start |-> !busy);

endmodule
