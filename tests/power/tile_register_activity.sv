module tile_register_activity;

  import mxu_pkg::*;

  localparam int GROUPS = 9;

  string path;
  int file;
  real start_ns;
  real end_ns;
  int cycles;
  int clocked [GROUPS];
  int changed [GROUPS];
  int upper_changed;
  int upper_words;
  int high_changed;
  logic [TILE_CHANNELS*PIXELS*24-1:0] accumulator_before;
  logic [1023:0] previous [GROUPS];
  logic [1023:0] current [GROUPS];
  logic ran [GROUPS];
  string names [GROUPS] = '{"act", "weight", "product", "accumulator", "shadow", "control", "config shift",
                             "requantizer", "drain select"};

  // the word of each group, its bits side by side
  function automatic void sample();
    logic [TILE_CHANNELS*PIXELS*16-1:0] product;
    logic [TILE_CHANNELS*PIXELS*24-1:0] accumulator;
    logic [TILE_CHANNELS*PIXELS*24-1:0] shadow;
    for (int c = 0; c < TILE_CHANNELS; c++)
      for (int p = 0; p < PIXELS; p++) begin
        product[(c*PIXELS+p)*16 +: 16] = read_product(c, p);
        accumulator[(c*PIXELS+p)*24 +: 24] = read_accumulator(c, p);
        shadow[(c*PIXELS+p)*24 +: 24] = read_shadow(c, p);
      end
    current[0] = 1024'(mxu_tb.dut.u_tile_0.act);
    current[1] = 1024'(mxu_tb.dut.u_tile_0.weight);
    current[2] = 1024'(product);
    current[3] = 1024'(accumulator);
    current[4] = 1024'(shadow);
    current[5] = 1024'({mxu_tb.dut.u_tile_0.reset_n, mxu_tb.dut.u_tile_0.step_valid, mxu_tb.dut.u_tile_0.step_first,
                    mxu_tb.dut.u_tile_0.step_last, mxu_tb.dut.u_tile_0.product_valid, mxu_tb.dut.u_tile_0.product_first,
                    mxu_tb.dut.u_tile_0.product_last});
    current[6] = 1024'(mxu_tb.dut.u_tile_0.u_config.shift);
    current[7] = 1024'({mxu_tb.dut.u_tile_0.u_requant.drn_q, mxu_tb.dut.u_tile_0.u_requant.drn_residual});
    current[8] = 1024'({mxu_tb.dut.u_tile_0.u_drain.select_value, mxu_tb.dut.u_tile_0.u_drain.select_scale});
    accumulator_before = accumulator;
  endfunction

  `define CHANNEL_READ(name, width) \
    function automatic logic [width-1:0] read_``name(int c, int p); \
      case (c) \
        0: return mxu_tb.dut.u_tile_0.g_channel[0].u_channel.name[p]; \
        1: return mxu_tb.dut.u_tile_0.g_channel[1].u_channel.name[p]; \
        2: return mxu_tb.dut.u_tile_0.g_channel[2].u_channel.name[p]; \
        3: return mxu_tb.dut.u_tile_0.g_channel[3].u_channel.name[p]; \
        4: return mxu_tb.dut.u_tile_0.g_channel[4].u_channel.name[p]; \
        5: return mxu_tb.dut.u_tile_0.g_channel[5].u_channel.name[p]; \
        6: return mxu_tb.dut.u_tile_0.g_channel[6].u_channel.name[p]; \
        default: return mxu_tb.dut.u_tile_0.g_channel[7].u_channel.name[p]; \
      endcase \
    endfunction
  `CHANNEL_READ(product, 16)
  `CHANNEL_READ(accumulator, 24)
  `CHANNEL_READ(shadow, 24)

  // each group's clock, gated or not, seen rising within the cycle
  always @(posedge mxu_tb.dut.u_tile_0.step_clk) begin
    ran[0] = 1;
    ran[1] = 1;
  end
  always @(posedge mxu_tb.dut.u_tile_0.g_channel[0].u_channel.product_clk)
    ran[2] = 1;
  always @(posedge mxu_tb.dut.u_tile_0.g_channel[0].u_channel.accumulate_clk)
    ran[3] = 1;
  always @(posedge mxu_tb.dut.u_tile_0.g_channel[0].u_channel.shadow_clk)
    ran[4] = 1;
  always @(posedge mxu_tb.dut.u_tile_0.control_clk) begin
    ran[5] = 1;
    ran[6] = 1;
  end
  always @(posedge mxu_tb.dut.u_tile_0.u_requant.output_clk)
    ran[7] = 1;
  always @(posedge mxu_tb.dut.u_tile_0.u_drain.select_clk)
    ran[8] = 1;

  // at each core edge, the words just taken against those of the edge previous, within the workload
  initial begin
    if (!$value$plusargs("activity_file=%s", path))
      $fatal(1, "no +activity_file");
    if (!$value$plusargs("from_ns=%f", start_ns) || !$value$plusargs("to_ns=%f", end_ns))
      $fatal(1, "no +from_ns or +to_ns");
    @(posedge mxu_tb.dut.u_tile_0.core_clk);
    #1ps;
    sample();
    previous = current;
    forever begin
      logic [TILE_CHANNELS*PIXELS*24-1:0] accumulator_old;
      accumulator_old = accumulator_before;
      ran = '{default: 0};
      @(posedge mxu_tb.dut.u_tile_0.core_clk);
      #1ps;
      sample();
      if ($realtime >= start_ns * 1ns && $realtime < end_ns * 1ns) begin
        logic upper;
        logic high;
        cycles++;
        upper = 0;
        high = 0;
        for (int word = 0; word < TILE_CHANNELS*PIXELS; word++) begin
          upper |= accumulator_old[word*24+16 +: 8] != accumulator_before[word*24+16 +: 8];
          upper_words += accumulator_old[word*24+16 +: 8] != accumulator_before[word*24+16 +: 8];
          high |= accumulator_old[word*24+20 +: 4] != accumulator_before[word*24+20 +: 4];
        end
        upper_changed += upper;
        high_changed += high;
        for (int group = 0; group < GROUPS; group++) begin
          clocked[group] += ran[group];
          changed[group] += current[group] != previous[group];
        end
      end
      previous = current;
    end
  end

  final begin
    file = $fopen(path, "w");
    $fdisplay(file, "register activity of mxu_tb.dut.u_tile_0 from %.1f to %.1f ns: %0d core cycles", start_ns, end_ns, cycles);
    for (int group = 0; group < GROUPS; group++)
      $fdisplay(file, "%s|%0d|%0d", names[group], clocked[group], changed[group]);
    $fdisplay(file, "accumulator bits 16 to 23|%0d|%0d", clocked[3], upper_changed);
    $fdisplay(file, "accumulator bits 20 to 23|%0d|%0d", clocked[3], high_changed);
    $fdisplay(file, "one accumulator's bits 16 to 23, mean of %0d|%0d|%.1f", TILE_CHANNELS*PIXELS, clocked[3],
              real'(upper_words) / (TILE_CHANNELS*PIXELS));
    $fclose(file);
  end

endmodule
