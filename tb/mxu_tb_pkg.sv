package mxu_tb_pkg;
  import mxu_model_pkg::*;

  typedef struct {
    bit [10:0] address;
    bit [255:0] data;
  } load_beat_t;

  // one AHB-Lite transfer, with the fabric edge that sampled its address phase
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit error;
    int sampled;
  } transfer_t;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] FAULT_COUNT = 12'h00C;
  localparam bit [11:0] FAULT_GROUP = 12'h010;
  localparam bit [11:0] VERSION = 12'h014;
  localparam bit [11:0] CFG_WINDOW = 12'h020;
  localparam bit [11:0] CFG_WORDS = 12'h024;
  localparam bit [11:0] CFG_WIDTH = 12'h028;
  localparam bit [11:0] CFG_HEIGHT = 12'h02C;
  localparam bit [11:0] CFG_SHIFT = 12'h030;
  localparam bit [31:0] ID_VALUE = 32'h484D_5855;
  localparam bit [31:0] VERSION_VALUE = 32'h0000_0103;

  // CTRL fields
  function automatic bit [31:0] control_word(bit start, bit inject, int inject_bit);
    return {24'(0), 6'(inject_bit), inject, start};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int random_byte();
    return int'($urandom_range(255)) - 128;
  endfunction

  // weights, scales, biases and one image of a layer, packed as load beats
  class layer_source;
    layer_t layer;
    int steps;
    bit [8 * CHANNELS - 1:0] weight_row [];
    int scale [];
    int bias [];
    bit [255:0] image [];
    int weight_sum_error_step;
    int weight_sum_error;
    longint bias_sum_error;

    function new(layer_t layer);
      this.layer = layer;
      steps = layer_steps(layer);
      weight_row = new[steps];
      scale = new[CHANNELS];
      bias = new[CHANNELS];
      image = new[image_words()];
      weight_sum_error_step = -1;
      weight_sum_error = 0;
      bias_sum_error = 0;
    endfunction

    function int image_words();
      return layer.height * layer.width * layer.words / 4;
    endfunction

    // scale and bias ranges that keep most outputs off the rails at this shift
    function void randomize_data(int scale_max, int bias_bits);
      foreach (weight_row[k])
        for (int o = 0; o < CHANNELS; o++)
          weight_row[k][8 * o +: 8] = 8'(random_byte());
      randomize_image();
      randomize_channels(scale_max, bias_bits);
    endfunction

    function void randomize_channels(int scale_max, int bias_bits);
      longint bias_limit;
      bias_limit = longint'(1) <<< bias_bits;
      foreach (scale[o]) begin
        scale[o] = int'($urandom_range(scale_max));
        if (bias_bits >= 31)
          bias[o] = int'($urandom());
        else
          bias[o] = int'(longint'($urandom_range(32'(2 * bias_limit - 1))) - bias_limit);
      end
    endfunction

    function void randomize_image();
      foreach (image[word])
        for (int b = 0; b < 32; b++)
          image[word][8 * b +: 8] = 8'(random_byte());
    endfunction

    function int image_word(int y, int x, int channel);
      return ((y * layer.width / 4) + x / 4) * layer.words + channel / 8;
    endfunction

    function void set_activation(int y, int x, int channel, int value);
      image[image_word(y, x, channel)][64 * (x % 4) + 8 * (channel % 8) +: 8] = 8'(value);
    endfunction

    function void set_weight(int step, int channel, int value);
      weight_row[step][8 * channel +: 8] = 8'(value);
    endfunction

    function int weight(int step, int channel);
      return int'($signed(weight_row[step][8 * channel +: 8]));
    endfunction

    function int weight_sum(int step);
      longint sum;
      sum = 0;
      for (int o = 0; o < CHANNELS; o++)
        sum += longint'(weight(step, o)) * scale[o];
      if (step == weight_sum_error_step)
        sum += weight_sum_error;
      return int'(sum);
    endfunction

    function longint bias_sum();
      longint sum;
      sum = bias_sum_error;
      foreach (bias[o])
        sum += bias[o];
      return sum & CHECK_MASK;
    endfunction

    function load_beat_t weight_beat(int step, int half);
      load_beat_t beat;
      int tile;
      beat.address = 11'(2 * step + half);
      beat.data = '0;
      for (int column = 0; column < 2; column++)
        for (int row = 0; row < 2; row++) begin
          tile = 2 * half + column + 4 * row;
          beat.data[128 * column + 64 * row +: 64] = weight_row[step][64 * tile +: 64];
        end
      return beat;
    endfunction

    function load_beat_t image_beat(int word);
      load_beat_t beat;
      beat.address = 11'h200 + 11'(word);
      beat.data = image[word];
      return beat;
    endfunction

    function load_beat_t channel_beat(int channel);
      load_beat_t beat;
      beat.address = 11'h400 + 11'(channel);
      beat.data = '0;
      beat.data[15:0] = 16'(scale[channel]);
      beat.data[63:32] = bias[channel];
      beat.data[255:64] = {6{$urandom()}};
      return beat;
    endfunction

    function void add_weight_beats(ref load_beat_t beats [$]);
      load_beat_t beat;
      for (int k = 0; k < steps; k++) begin
        beats.push_back(weight_beat(k, 0));
        beats.push_back(weight_beat(k, 1));
        beat.address = 11'h300 + 11'(k);
        beat.data = {224'(0), 32'(weight_sum(k))};
        beats.push_back(beat);
      end
    endfunction

    function void add_channel_beats(ref load_beat_t beats [$]);
      load_beat_t beat;
      for (int o = 0; o < CHANNELS; o++)
        beats.push_back(channel_beat(o));
      beat.address = 11'h440;
      beat.data = {208'(0), 48'(bias_sum())};
      beats.push_back(beat);
    endfunction

    function void add_image_beats(ref load_beat_t beats [$], input int first, input int count);
      for (int word = first; word < first + count; word++)
        beats.push_back(image_beat(word));
    endfunction

    // scales and biases first, so that an early write shows in the last outputs of a pass
    function void add_all_beats(ref load_beat_t beats [$]);
      add_channel_beats(beats);
      add_weight_beats(beats);
      add_image_beats(beats, 0, image_words());
    endfunction
  endclass

  // one requested pass as the bench expects it
  class pass_record;
    int number;
    layer_t layer;
    bit inject;
    int inject_bit;
    mxu_result result;
    bit optional;
    bit capture;
    bit [63:0] captured [$];
    int taken;
    int total;
    int group_first [];
    int first_cycle;
    int last_cycle;

    function new(int number, layer_t layer);
      this.number = number;
      this.layer = layer;
      total = layer_groups(layer) * GROUP_BEATS;
      group_first = new[layer_groups(layer)];
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    function void commit(mxu_model model);
      result = model.compute(layer, inject, inject_bit);
    endfunction

    function bit done();
      return taken == total;
    endfunction
  endclass

endpackage
