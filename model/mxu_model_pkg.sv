package mxu_model_pkg;

  localparam int PIXELS = mxu_pkg::PIXELS;
  localparam int CHANNELS = 64;
  localparam int TILE_CHANNELS = 8;
  localparam int TILES = CHANNELS / TILE_CHANNELS;
  localparam int DEPTH = 256;
  localparam int ACT_SRAMS = 4;
  localparam int GROUP_BEATS = TILE_CHANNELS * PIXELS;
  localparam int CHECK_BITS = 48;
  localparam longint CHECK_MASK = (longint'(1) <<< CHECK_BITS) - 1;

  typedef struct {
    bit window;
    int words;
    int width;
    int height;
    int shift;
  } layer_t;

  function automatic int layer_steps(layer_t layer);
    if (layer.window)
      return 72 * layer.words;
    return 8 * layer.words;
  endfunction

  function automatic int layer_groups(layer_t layer);
    return layer.height * layer.width / PIXELS;
  endfunction

  function automatic bit layer_legal(layer_t layer);
    int steps;
    steps = layer_steps(layer);
    if (steps < 32 || steps > 256)
      return 0;
    if (layer.width == 0 || layer.width % 4 != 0 || layer.width % PIXELS != 0)
      return 0;
    if (layer.height == 0)
      return 0;
    return layer.height * layer.width * layer.words <= 1024;
  endfunction

  function automatic int saturate(longint value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return int'(value);
  endfunction

  // bits of the predicted sums that a self-test pass inverts
  function automatic longint inverted_bits(int group, bit inject, int inject_bit);
    if (group == 0 && inject && inject_bit < CHECK_BITS)
      return longint'(1) <<< inject_bit;
    return 0;
  endfunction

  // status transfer, as edges counted from the port events
  localparam int STATUS_LATENCY = 12;
  localparam int START_EDGES = 3;
  localparam int PASS_END_EDGES = 6;
  localparam int RESET_FIRST_EDGE = 3;
  localparam int RESET_LAST_EDGE = 2;

  // core edge at which the pass ends, from the edge that took its last beat
  function automatic int pass_end_edge(int last_beat_edge);
    return last_beat_edge + PASS_END_EDGES;
  endfunction

  // core edge of the fault log's change, from the edge that sampled fault high
  function automatic int fault_edge(int sampled_edge);
    return sampled_edge;
  endfunction

  // first edge of either clock held by a reset, from the count of that clock's edges up to the pin's fall
  function automatic int reset_first_edge(int edges_at_fall);
    return edges_at_fall + RESET_FIRST_EDGE;
  endfunction

  // last edge held, from the count up to the pin's rise
  function automatic int reset_last_edge(int edges_at_rise);
    return edges_at_rise + RESET_LAST_EDGE;
  endfunction

  // a core reset clears the core-side fields at the first edge that it holds
  function automatic int core_reset_edge(int edges_at_fall);
    return reset_first_edge(edges_at_fall);
  endfunction

  // earliest acceptance, from the count of core edges up to the fabric edge that ends the START write
  function automatic int start_ready_edge(int edges_at_write);
    return edges_at_write + START_EDGES;
  endfunction

  // earliest write of a load beat: the edge after its acceptance and after the beat ahead of it, and for a
  // beat other than an activation word the edge after a busy pass ends
  function automatic int load_write_edge(int accept_edge, int previous_write_edge, bit activation, int busy_until);
    int edge_number;
    edge_number = accept_edge + 1;
    if (previous_write_edge + 1 > edge_number)
      edge_number = previous_write_edge + 1;
    if (!activation && busy_until + 1 > edge_number)
      edge_number = busy_until + 1;
    return edge_number;
  endfunction

  function automatic bit load_activation(bit [10:0] address);
    return address >= 11'h200 && address < 11'h300;
  endfunction

  // a pending start is accepted at the first edge that meets all four conditions
  function automatic bit start_accepted(int edge_number, int ready_edge, int pass_end, int last_write_edge, bit held);
    return edge_number >= ready_edge && edge_number >= pass_end && edge_number > last_write_edge && !held;
  endfunction

  // fabric edge from which a read shows a change, from the count of fabric edges up to the change's core edge
  function automatic int shown_edge(int fab_edges_at_change);
    return fab_edges_at_change + STATUS_LATENCY;
  endfunction

  // core edge at which an accepted pass's fields change, from its acceptance edge
  function automatic int accept_fields_edge(int accept_edge);
    return accept_edge + 1;
  endfunction

  // PENDING falls with the first copy that shows the accepted pass's fields, so it is bound like them, from the count
  // of fabric edges up to edge A+1
  function automatic int pending_low_edge(int fab_edges_at_fields);
    return shown_edge(fab_edges_at_fields);
  endfunction

  // either reset clears PENDING from the first fabric edge at which it holds the start handshake, from the count of
  // fabric edges up to the pin's fall
  function automatic int pending_reset_edge(int fab_edges_at_fall);
    return reset_first_edge(fab_edges_at_fall);
  endfunction

  // a read sampled at or before the change's edge shows an earlier value
  function automatic bit read_before(realtime sampled, realtime change);
    return sampled <= change;
  endfunction

  // core-side fields as the status transfer copies them
  typedef struct {
    bit busy;
    bit faulted;
    bit [15:0] passes;
    bit [15:0] fault_count;
    bit [18:0] fault_group;
    int accepted;
  } core_status_t;

  localparam int FIELD_BUSY = 0;
  localparam int FIELD_PENDING = 1;
  localparam int FIELD_FAULTED = 2;
  localparam int FIELD_PASSES = 3;
  localparam int FIELD_FAULT_COUNT = 4;
  localparam int FIELD_FAULT_GROUP = 5;
  localparam int STATUS_FIELDS = 6;

  // changes at the events of the table of status transfer
  function automatic core_status_t status_accept(core_status_t state);
    core_status_t next;
    next = state;
    next.busy = 1;
    next.faulted = 0;
    next.fault_count = 0;
    next.accepted++;
    return next;
  endfunction

  function automatic core_status_t status_pass_end(core_status_t state);
    core_status_t next;
    next = state;
    next.busy = 0;
    next.passes++;
    return next;
  endfunction

  function automatic core_status_t status_fault(core_status_t state, bit [18:0] group_word);
    core_status_t next;
    next = state;
    next.faulted = 1;
    next.fault_count++;
    next.fault_group = group_word;
    return next;
  endfunction

  function automatic core_status_t status_reset();
    core_status_t next;
    next = '{default: 0};
    return next;
  endfunction

  // fields that differ between two states
  function automatic bit field_changed(core_status_t previous, core_status_t next, int field);
    case (field)
      FIELD_BUSY: return previous.busy != next.busy;
      FIELD_FAULTED: return previous.faulted != next.faulted;
      FIELD_PASSES: return previous.passes != next.passes;
      FIELD_FAULT_COUNT: return previous.fault_count != next.fault_count;
      FIELD_FAULT_GROUP: return previous.fault_group != next.fault_group;
      default: return 0;
    endcase
  endfunction

  // requantizer
  function automatic void requantize(input longint acc, input longint scale, input longint bias,
                                     input int shift, output int q, output longint residual);
    longint z;
    longint rounded;
    z = acc * scale + bias;
    rounded = z;
    if (shift > 0)
      rounded = z + (longint'(1) <<< (shift - 1));
    q = saturate(rounded >>> shift);
    residual = z - (longint'(q) <<< shift);
  endfunction

  class mxu_result;
    layer_t layer;
    bit inject;
    int inject_bit;
    int steps;
    int groups;
    bit [63:0] beats [];
    int q [][CHANNELS][PIXELS];
    longint residual [][CHANNELS][PIXELS];
    longint predicted [][PIXELS];
    longint checked [][PIXELS];
    bit faulted [];
    int mismatched [];

    function int faulted_groups();
      int count;
      count = 0;
      foreach (faulted[g])
        count += faulted[g];
      return count;
    endfunction

    // mismatched pixels of a group had the pass inverted another bit
    function int mismatched_with(int group, int other_bit);
      longint sum;
      int count;
      count = 0;
      for (int p = 0; p < PIXELS; p++) begin
        sum = predicted[group][p] ^ inverted_bits(group, inject, inject_bit) ^ inverted_bits(group, 1, other_bit);
        if (sum != checked[group][p])
          count++;
      end
      return count;
    endfunction

    function int last_faulted_group();
      int last;
      last = -1;
      foreach (faulted[g])
        if (faulted[g])
          last = g;
      return last;
    endfunction
  endclass

  class mxu_model;
    bit [8 * CHANNELS - 1:0] weight_row [];
    int weight_sum [];
    int scale [];
    int bias [];
    longint bias_sum;
    bit [63:0] activation_word [];

    // dynamic arrays make a copy one assignment each, which keeps the simulator's build small
    function new();
      weight_row = new[DEPTH];
      weight_sum = new[DEPTH];
      scale = new[CHANNELS];
      bias = new[CHANNELS];
      bias_sum = 0;
      activation_word = new[ACT_SRAMS * DEPTH];
    endfunction

    function mxu_model copy();
      mxu_model twin;
      twin = new();
      twin.weight_row = weight_row;
      twin.weight_sum = weight_sum;
      twin.scale = scale;
      twin.bias = bias;
      twin.bias_sum = bias_sum;
      twin.activation_word = activation_word;
      return twin;
    endfunction

    function int weight(int step, int channel);
      return int'($signed(weight_row[step][8 * channel +: 8]));
    endfunction

    // one accepted load beat
    function void load(bit [10:0] address, bit [255:0] data);
      int tile;
      int word;
      bit [63:0] slice;
      if (address < 11'h200) begin
        for (int column = 0; column < 2; column++) begin
          for (int row = 0; row < 2; row++) begin
            tile = 2 * address[0] + column + 4 * row;
            slice = data[128 * column + 64 * row +: 64];
            for (int j = 0; j < TILE_CHANNELS; j++)
              weight_row[address[8:1]][8 * (TILE_CHANNELS * tile + j) +: 8] = slice[8 * j +: 8];
          end
        end
      end else if (address < 11'h300) begin
        word = address[7:0];
        for (int s = 0; s < ACT_SRAMS; s++)
          activation_word[DEPTH * s + word] = data[64 * s +: 64];
      end else if (address < 11'h400) begin
        weight_sum[address[7:0]] = data[31:0];
      end else if (address < 11'h440) begin
        scale[address[5:0]] = int'(data[15:0]);
        bias[address[5:0]] = data[63:32];
      end else if (address == 11'h440) begin
        bias_sum = longint'(data[47:0]);
      end
    endfunction

    // input pixel (y, x), channel word cw as stored
    function bit [63:0] pixel_word(layer_t layer, int y, int x, int channel_word);
      int word;
      word = ((y * layer.width / 4) + x / 4) * layer.words + channel_word;
      return activation_word[DEPTH * (x % 4) + word];
    endfunction

    function int activation(layer_t layer, int group, int step, int pixel);
      int j;
      int word_index;
      int channel_word;
      int kx;
      int ky;
      int y;
      int x;
      bit [63:0] word;
      j = step % 8;
      word_index = step / 8;
      if (layer.window) begin
        channel_word = word_index % layer.words;
        kx = (word_index / layer.words) % 3;
        ky = word_index / (3 * layer.words);
      end else begin
        channel_word = word_index;
        kx = 1;
        ky = 1;
      end
      y = group / (layer.width / PIXELS) + ky - 1;
      x = PIXELS * (group % (layer.width / PIXELS)) + pixel + kx - 1;
      if (y < 0 || y >= layer.height || x < 0 || x >= layer.width)
        return 0;
      word = pixel_word(layer, y, x, channel_word);
      return int'($signed(word[8 * j +: 8]));
    endfunction

    function void compute_group(mxu_result result, int group);
      layer_t layer;
      int act [][PIXELS];
      longint acc;
      longint predicted;
      longint checked;
      int q;
      longint residual;
      int channel;
      int pixel;
      bit [63:0] beat;
      layer = result.layer;
      act = new[result.steps];
      for (int k = 0; k < result.steps; k++)
        for (int p = 0; p < PIXELS; p++)
          act[k][p] = activation(layer, group, k, p);

      // tiles and requantizer
      for (int o = 0; o < CHANNELS; o++) begin
        for (int p = 0; p < PIXELS; p++) begin
          acc = 0;
          for (int k = 0; k < result.steps; k++)
            acc += longint'(act[k][p]) * longint'(weight(k, o));
          requantize(acc, longint'(scale[o]), longint'(bias[o]), layer.shift, q, residual);
          result.q[group][o][p] = q;
          result.residual[group][o][p] = residual;
        end
      end

      // predicted and checked sums
      result.mismatched[group] = 0;
      for (int p = 0; p < PIXELS; p++) begin
        predicted = bias_sum;
        for (int k = 0; k < result.steps; k++)
          predicted += longint'(act[k][p]) * longint'(weight_sum[k]);
        checked = 0;
        for (int o = 0; o < CHANNELS; o++)
          checked += (longint'(result.q[group][o][p]) <<< layer.shift) + result.residual[group][o][p];
        result.predicted[group][p] = (predicted & CHECK_MASK) ^ inverted_bits(group, result.inject, result.inject_bit);
        result.checked[group][p] = checked & CHECK_MASK;
        if (result.predicted[group][p] != result.checked[group][p])
          result.mismatched[group]++;
      end
      result.faulted[group] = result.mismatched[group] != 0;

      // output beats, pixel-major
      for (int b = 0; b < GROUP_BEATS; b++) begin
        channel = b % TILE_CHANNELS;
        pixel = b / TILE_CHANNELS;
        for (int t = 0; t < TILES; t++)
          beat[8 * t +: 8] = result.q[group][TILE_CHANNELS * t + channel][pixel][7:0];
        result.beats[group * GROUP_BEATS + b] = beat;
      end
    endfunction

    // a self-test pass inverts one bit of every predicted sum of group 0
    function mxu_result compute(layer_t layer, bit inject = 0, int inject_bit = 0);
      mxu_result result;
      result = new();
      result.layer = layer;
      result.inject = inject;
      result.inject_bit = inject_bit;
      result.steps = layer_steps(layer);
      result.groups = layer_groups(layer);
      result.beats = new[result.groups * GROUP_BEATS];
      result.q = new[result.groups];
      result.residual = new[result.groups];
      result.predicted = new[result.groups];
      result.checked = new[result.groups];
      result.faulted = new[result.groups];
      result.mismatched = new[result.groups];
      for (int g = 0; g < result.groups; g++)
        compute_group(result, g);
      return result;
    endfunction
  endclass

endpackage
