module mxu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mxu_model_pkg::*;
  import mxu_tb_pkg::*;

  localparam real FAB_PERIOD_NS = 1.66667;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;

  string test = "normal";
  int seed = 1;
  real period_ns = 0.88889;
  int max_cycles = 400000;
  int errors = 0;
  int pass_number = 0;
  int link_mode = 0;
  bit ahb_check = 0;
  int configured_width = 4;

  // configuration registers
  localparam bit [11:0] CONFIGURATION [5] = '{CFG_WINDOW, CFG_WORDS, CFG_WIDTH, CFG_HEIGHT, CFG_SHIFT};
  localparam bit [31:0] FIELD [5] = '{32'h1, 32'h3F, 32'h7FF, 32'h7FF, 32'h1F};
  localparam bit [31:0] RESET_VALUE [5] = '{32'd0, 32'd4, 32'd4, 32'd1, 32'd0};

  // cycles near a reset pin's fall and rise that saw a write and a read
  bit stream_seen [2][2][6];

  // the fault log as the bench expects it
  int expected_fault_group = 0;
  int expected_fault_count = 0;
  bit expected_faulted = 0;

  // reset pins, as times of their last edges
  realtime core_fall = 0;
  realtime core_rise = 0;
  realtime fab_fall = 0;
  realtime fab_rise = 0;

  // the pending sweep moves the core clock against the fabric clock by stretching one low phase, because at a fixed
  // ratio of the periods a START write meets the core clock at only a few phases
  realtime core_stretch = 0;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic ld_valid;
  logic ld_ready;
  logic [10:0] ld_addr;
  logic [255:0] ld_data;
  logic out_valid;
  logic out_ready;
  logic out_last;
  logic [63:0] out_data;
  logic fault;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic lnk_in_valid;
  logic [287:0] lnk_in_data;
  logic lnk_out_valid;
  logic [287:0] lnk_out_data;
  logic scan_en = 0;
  logic [41:0] scan_in = '0;
  logic [41:0] scan_out;
  logic last_beat;
  int fault_word;

  // the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  mxu dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_last      (out_last),
    .out_data      (out_data),
    .fault         (fault),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .lnk_in_valid  (lnk_in_valid),
    .lnk_in_data   (lnk_in_data),
    .lnk_out_valid (lnk_out_valid),
    .lnk_out_data  (lnk_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  mxu_tb_core core (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_data   (out_data),
    .fault      (fault),
    .last_beat  (last_beat),
    .fault_word (fault_word)
  );

  mxu_tb_status status (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_addr    (ld_addr),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .fault      (fault),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .last_beat  (last_beat),
    .fault_word (fault_word)
  );

  mxu_tb_ahb ahb (
    .fab_clk      (fab_clk),
    .check_enable (ahb_check),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hmastlock    (ahb_hmastlock),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );

  mxu_tb_link link (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .mode          (link_mode),
    .lnk_in_valid  (lnk_in_valid),
    .lnk_in_data   (lnk_in_data),
    .lnk_out_valid (lnk_out_valid),
    .lnk_out_data  (lnk_out_data)
  );

  // clocks, with edges at exact multiples of the half period
  initial begin
    realtime edge_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_time = 0;
    forever begin
      edge_time += period_ns / 2.0;
      if (!core_clk) begin
        edge_time += core_stretch;
        core_stretch = 0;
      end
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0;
    forever begin
      edge_time += FAB_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      fab_clk = ~fab_clk;
    end
  end

  // watchdog and error limit
  always @(posedge core_clk) begin
    if (core.cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d core cycles", core.cycle));
      finish();
    end
    if (total_errors() >= 20)
      finish();
  end

  function automatic int total_errors();
    return errors + core.errors + ahb.errors + link.errors + status.errors;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t: %s", $realtime, message);
  endfunction

  task automatic finish();
    status.report();
    if (total_errors() == 0) begin
      $display("core cycles %0d, beats %0d, load beats %0d, link beats %0d, ahb accesses %0d, background reads %0d",
               core.cycle, core.beats_taken, core.loads_accepted, link.beats_out, ahb.accesses, ahb.background_reads);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
      $fatal(1);
    end
    $finish;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  // background reads off the bus for a sweep that times its own transfers
  task automatic quiet_bus(output bit was);
    was = ahb.background;
    ahb.background = 0;
    while (ahb.background_owns)
      @(negedge fab_clk);
  endtask

  // registers

  task automatic read_register(input bit [11:0] address, output bit [31:0] data, output bit error);
    ahb.access(0, address, 3'd2, 32'h0, data, error);
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    ahb.access(1, address, 3'd2, data, unused, error);
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value);
    bit [31:0] data;
    bit error;
    read_register(address, data, error);
    if (error || (data & mask) !== (value & mask))
      fail($sformatf("read of %h: error %b data %h, expected %h under mask %h", address, error, data, value, mask));
  endtask

  task automatic expect_write(input bit [11:0] address, input bit [31:0] data, input bit error_expected);
    bit error;
    write_register(address, data, error);
    if (error != error_expected)
      fail($sformatf("write of %h to %h: error %b, expected %b", data, address, error, error_expected));
  endtask

  // core-side values reach the fabric side a few cycles late, so poll until the value shows
  task automatic poll_register(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value,
                               input int attempts);
    bit [31:0] data;
    bit error;
    for (int i = 0; i < attempts; i++) begin
      read_register(address, data, error);
      if (!error && (data & mask) == (value & mask))
        return;
      wait_fab(4);
    end
    fail($sformatf("register %h reads %h (error %b), expected %h under mask %h", address, data, error, value, mask));
  endtask

  // the five registers in a random order
  task automatic configure(layer_t layer);
    bit [11:0] address [5] = '{CFG_WINDOW, CFG_WORDS, CFG_WIDTH, CFG_HEIGHT, CFG_SHIFT};
    int value [5];
    int order [5] = '{0, 1, 2, 3, 4};
    value = '{int'(layer.window), layer.words, layer.width, layer.height, layer.shift};
    order.shuffle();
    foreach (order[i])
      expect_write(address[order[i]], 32'(value[order[i]]), 0);
  endtask

  // loads

  task automatic wait_loads(int limit);
    int start;
    start = core.cycle;
    while (core.load_queue.size() > 0 || core.offered) begin
      if (core.cycle - start > limit) begin
        fail($sformatf("%0d load beats still waiting after %0d cycles", core.load_queue.size(), limit));
        return;
      end
      wait_core(1);
    end
  endtask

  task automatic load_source(layer_source source);
    source.add_all_beats(core.load_queue);
    wait_loads(4 * core.load_queue.size() + 2000);
  endtask

  // passes

  function automatic pass_record new_pass(layer_t layer, bit commit, bit inject = 0, int inject_bit = 0);
    pass_record record;
    record = new(pass_number, layer);
    record.inject = inject;
    record.inject_bit = inject_bit;
    pass_number++;
    if (commit)
      record.commit(core.live.copy());
    core.passes.push_back(record);
    return record;
  endfunction

  task automatic start_pass(input layer_t layer, input bit commit, output pass_record record, input bit inject = 0,
                            input int inject_bit = 0);
    bit error;
    write_register(CTRL, control_word(1, inject, inject_bit), error);
    if (error)
      fail($sformatf("start of pass %0d answered ERROR", pass_number));
    record = new_pass(layer, commit, inject, inject_bit);
  endtask

  task automatic wait_pass(pass_record record);
    int start;
    int limit;
    start = core.cycle;
    limit = 8 * record.total * layer_steps(record.layer) + 4000;
    while (!record.done()) begin
      if (core.cycle - start > limit || core.flushed) begin
        fail($sformatf("pass %0d: %0d of %0d beats after %0d cycles", record.number, record.taken,
                       record.total, core.cycle - start));
        return;
      end
      wait_core(1);
    end
    wait_core(12);
    if (!record.capture) begin
      expected_fault_count = record.result.faulted_groups();
      expected_faulted = expected_fault_count != 0;
      if (expected_faulted)
        expected_fault_group = fault_group_word(record.result);
    end
  endtask

  // FAULT_GROUP after a pass that faulted
  function automatic int fault_group_word(mxu_result result);
    int group;
    group = result.last_faulted_group();
    return group | result.mismatched[group] << 16;
  endfunction

  // STATUS, FAULT_COUNT and FAULT_GROUP once the last pass has ended
  task automatic check_status();
    poll_register(STATUS, 32'hFFFF_0007, {16'(core.passes_done), 13'd0, expected_faulted, 2'b00}, 40);
    poll_register(FAULT_COUNT, 32'h0000_FFFF, 32'(expected_fault_count), 10);
    poll_register(FAULT_GROUP, 32'h0007_FFFF, 32'(expected_fault_group), 10);
  endtask

  // a START write answered OKAY against the status model's outcome for it
  function automatic void check_start_outcome(int episode, bit ran, string where);
    if (episode >= status.episodes.size()) begin
      fail($sformatf("bench error: %s: the status model saw no START write", where));
      return;
    end
    if (status.episodes[episode].uncertain)
      return;
    if (status.episodes[episode].accepted && !ran)
      fail($sformatf("%s: a start that the core accepted before the reset never ran", where));
    if (!status.episodes[episode].accepted && ran)
      fail($sformatf("%s: a start %s ran", where,
                     status.episodes[episode].cleared == status.episodes[episode].written ? "written in a reset"
                                                                                        : "discarded by a reset"));
  endfunction

  task automatic run_pass(layer_source source, input bit load);
    pass_record record;
    if (load)
      load_source(source);
    configure(source.layer);
    start_pass(source.layer, 1, record);
    wait_pass(record);
    check_status();
  endtask

  function automatic layer_source new_source(bit window, int words, int width, int height, int shift);
    layer_source source;
    layer_t layer;
    layer = '{window: window, words: words, width: width, height: height, shift: shift};
    if (!layer_legal(layer))
      fail($sformatf("bench error: illegal layer %p", layer));
    source = new(layer);
    source.randomize_data(65535, shift > 24 ? 30 : shift + 6);
    return source;
  endfunction

  // resets

  // assert at a random instant, release just after the clock edge that ends the minimum length
  task automatic pulse_resets(bit core_reset, bit fab_reset, int core_cycles, int fab_cycles);
    if (core_rst_n && fab_rst_n)
      #($urandom_range(1000) * 0.001);
    if (core_reset) begin
      core_rst_n = 0;
      core_fall = $realtime;
    end
    if (fab_reset) begin
      fab_rst_n = 0;
      fab_fall = $realtime;
    end
    fork
      if (core_reset) begin
        hold_low(core_cycles, fab_cycles);
        #0.01;
        core_rst_n = 1;
        core_rise = $realtime;
      end
      if (fab_reset) begin
        hold_low(core_cycles, fab_cycles);
        #0.01;
        fab_rst_n = 1;
        fab_rise = $realtime;
      end
    join
  endtask

  // either pin is synchronized into both domains, so it is held for the minimum of both clocks
  task automatic hold_low(int core_cycles, int fab_cycles);
    fork
      repeat (core_cycles > CORE_RESET_CYCLES ? core_cycles : CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (fab_cycles > FAB_RESET_CYCLES ? fab_cycles : FAB_RESET_CYCLES) @(posedge fab_clk);
    join
  endtask

  // an access in the first fabric cycle after a reset, repeated until OKAY
  task automatic access_after_reset(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value,
                                    input int error_cycles);
    bit [31:0] data;
    bit error;
    int first;
    bit background;
    quiet_bus(background);
    first = ahb.fab_cycle;
    forever begin
      read_register(address, data, error);
      if (!error)
        break;
      if (ahb.address_cycle - first > error_cycles) begin
        fail($sformatf("read of %h still ERROR %0d fabric cycles after reset", address, ahb.address_cycle - first));
        ahb.background = background;
        return;
      end
    end
    ahb.background = background;
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %h after reset: %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic check_configuration_reset();
    expect_read(CFG_WINDOW, 32'h1, 32'h0);
    expect_read(CFG_WORDS, 32'h3F, 32'h4);
    expect_read(CFG_WIDTH, 32'h7FF, 32'h4);
    expect_read(CFG_HEIGHT, 32'h7FF, 32'h1);
    expect_read(CFG_SHIFT, 32'h1F, 32'h0);
  endtask

  // both resets together at their minimum lengths, low from the start state on
  task automatic first_reset();
    layer_source source;
    int released;
    source = new_source(0, 4, 4, 1, 20);
    core.load_queue.push_back(source.weight_beat(0, 0));
    fork
      pulse_resets(1, 1, CORE_RESET_CYCLES, FAB_RESET_CYCLES);
      begin
        @(posedge fab_rst_n);
        ahb_check = 1;
        access_after_reset(ID, 32'hFFFF_FFFF, ID_VALUE, 3);
      end
      begin
        @(posedge core_rst_n);
        released = core.cycle;
      end
    join
    access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
    wait_loads(40);
    if (core.last_accept_cycle - released > 20)
      fail($sformatf("first load beat after reset accepted %0d cycles after release", core.last_accept_cycle - released));
  endtask

  task automatic expect_error_read(input bit [11:0] address);
    bit [31:0] data;
    bit error;
    read_register(address, data, error);
    if (!error)
      fail($sformatf("read of %h answered OKAY with %h, expected ERROR", address, data));
  endtask

  task automatic wait_taken(pass_record record, int beats);
    int start;
    start = core.cycle;
    while (record.taken < beats && core.cycle - start < 8 * beats * layer_steps(record.layer) + 4000)
      wait_core(1);
    if (record.taken < beats)
      fail($sformatf("pass %0d: %0d beats taken, waited for %0d", record.number, record.taken, beats));
  endtask

  // a core reset clears the fault log
  function automatic void after_core_reset();
    expected_fault_group = 0;
    expected_fault_count = 0;
    expected_faulted = 0;
  endfunction

  // back-to-back transfers

  function automatic transfer_t new_transfer(bit write, bit [11:0] address, bit [31:0] data);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.error = 0;
    transfer.sampled = -1;
    return transfer;
  endfunction

  function automatic layer_t configured_layer(bit [31:0] value [5]);
    layer_t layer;
    layer.window = value[0][0];
    layer.words = int'(value[1] & FIELD[1]);
    layer.width = int'(value[2] & FIELD[2]);
    layer.height = int'(value[3] & FIELD[3]);
    layer.shift = int'(value[4] & FIELD[4]);
    return layer;
  endfunction

  function automatic void layer_values(layer_t layer, output bit [31:0] value [5]);
    value = '{32'(layer.window), 32'(layer.words), 32'(layer.width), 32'(layer.height), 32'(layer.shift)};
  endfunction

  function automatic int configuration_index(bit [11:0] address);
    foreach (CONFIGURATION[i])
      if (CONFIGURATION[i] == address)
        return i;
    return -1;
  endfunction

  function automatic bit core_side(bit [11:0] address);
    return address >= CTRL && address <= FAULT_GROUP;
  endfunction

  // legality of a configuration whose last write is still in its data phase when CTRL is written
  task automatic check_legality(layer_t layer, int index);
    bit [31:0] value [5];
    bit [31:0] previous [5];
    bit [31:0] control;
    transfer_t transfers [$];
    bit legal;

    // the register before holds a value of the other verdict where it can
    legal = layer_legal(layer);
    layer_values(layer, value);
    previous = value;
    if (index == 0)
      previous[0] = !value[0];
    else if (index == 4)
      previous[4] = $urandom() & FIELD[4];
    else
      previous[index] = legal ? 0 : RESET_VALUE[index];
    configure(configured_layer(previous));

    // reserved bits set at random in both writes
    control = $urandom();
    if (legal && $urandom_range(3) != 0)
      control[0] = 1;
    transfers.push_back(new_transfer(1, CONFIGURATION[index], value[index] | ($urandom() & ~FIELD[index])));
    transfers.push_back(new_transfer(1, CTRL, control));
    ahb.stream(transfers);
    if (transfers[0].error || transfers[1].error == legal) begin
      fail($sformatf("layer %p with %h written right before CTRL: errors %b %b, legal %b", layer,
                     CONFIGURATION[index], transfers[0].error, transfers[1].error, legal));
      return;
    end

    // BUSY from the start write until a core reset ends the pass
    if (legal && control[0]) begin
      expect_read(STATUS, 32'h1, 32'h1);
      pulse_resets(1, 0, CORE_RESET_CYCLES, 0);
      after_core_reset();
      access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    end else begin
      expect_read(STATUS, 32'h3, 32'h0);
    end
  endtask

  task automatic test_legality();
    layer_t cases [$];
    int written [$];
    int heights [$];
    int widths [$];
    int words [$];
    int limit;
    layer_t layer;

    // height, bit 7 set and around the limit of H W N
    heights = '{128, 200, 255, 256, 257, 383, 384, 640, 1152, 2047};
    foreach (heights[i])
      cases.push_back('{window: 1, words: 1, width: 4, height: heights[i], shift: 0});
    heights = '{127, 128, 129, 130, 255};
    foreach (heights[i])
      cases.push_back('{window: 1, words: 2, width: 4, height: heights[i], shift: 0});
    heights = '{128, 129, 191};
    foreach (heights[i])
      cases.push_back('{window: 1, words: 1, width: 8, height: heights[i], shift: 0});
    heights = '{85, 86, 128, 170};
    foreach (heights[i])
      cases.push_back('{window: 1, words: 3, width: 4, height: heights[i], shift: 0});
    heights = '{64, 65, 128, 192};
    foreach (heights[i])
      cases.push_back('{window: 0, words: 4, width: 4, height: heights[i], shift: 0});
    heights = '{8, 9, 136};
    foreach (heights[i])
      cases.push_back('{window: 0, words: 32, width: 4, height: heights[i], shift: 0});
    heights = '{32, 33, 160};
    foreach (heights[i])
      cases.push_back('{window: 0, words: 4, width: 8, height: heights[i], shift: 0});
    while (written.size() < cases.size())
      written.push_back(3);

    // width
    widths = '{1020, 1024, 1028, 1536, 2044};
    foreach (widths[i])
      cases.push_back('{window: 1, words: 1, width: widths[i], height: 1, shift: 0});
    widths = '{4, 8, 12, 132};
    foreach (widths[i])
      cases.push_back('{window: 1, words: 1, width: widths[i], height: 128, shift: 0});
    widths = '{0, 2, 6, 252, 256, 260, 384};
    foreach (widths[i])
      cases.push_back('{window: 0, words: 4, width: widths[i], height: 1, shift: 0});
    widths = '{28, 32, 36, 160};
    foreach (widths[i])
      cases.push_back('{window: 0, words: 32, width: widths[i], height: 1, shift: 0});
    widths = '{64, 68, 72};
    foreach (widths[i])
      cases.push_back('{window: 0, words: 5, width: widths[i], height: 3, shift: 0});
    while (written.size() < cases.size())
      written.push_back(2);

    // channel words
    words = '{0, 3, 4, 31, 32, 33, 63};
    foreach (words[i])
      cases.push_back('{window: 0, words: words[i], width: 4, height: 8, shift: 0});
    words = '{16, 17, 25, 26};
    foreach (words[i])
      cases.push_back('{window: 0, words: words[i], width: 8, height: 5, shift: 0});
    words = '{0, 1, 2, 3, 4};
    foreach (words[i])
      cases.push_back('{window: 1, words: words[i], width: 4, height: 85, shift: 0});
    words = '{1, 2, 3};
    foreach (words[i])
      cases.push_back('{window: 1, words: words[i], width: 4, height: 129, shift: 0});
    words = '{1, 2};
    foreach (words[i])
      cases.push_back('{window: 1, words: words[i], width: 4, height: 256, shift: 0});
    while (written.size() < cases.size())
      written.push_back(1);

    // window and shift
    for (int window = 0; window < 2; window++) begin
      cases.push_back('{window: window, words: 3, width: 4, height: 1, shift: 0});
      cases.push_back('{window: window, words: 4, width: 4, height: 1, shift: 0});
      cases.push_back('{window: window, words: 2, width: 4, height: 129, shift: 0});
    end
    while (written.size() < cases.size())
      written.push_back(0);
    cases.push_back('{window: 0, words: 8, width: 4, height: 32, shift: 31});
    cases.push_back('{window: 0, words: 8, width: 4, height: 33, shift: 17});
    while (written.size() < cases.size())
      written.push_back(4);

    // random layers at the image limit, any factor written last
    for (int i = 0; i < 12; i++) begin
      layer.window = 1'($urandom());
      layer.words = layer.window ? random_range(1, 3) : random_range(4, 32);
      layer.width = 4 * random_range(1, 1024 / (4 * layer.words));
      limit = 1024 / (layer.width * layer.words);
      layer.height = limit + random_range(-1, 1);
      if (layer.height == 0)
        layer.height = 1;
      layer.shift = random_range(0, 31);
      cases.push_back(layer);
      written.push_back(random_range(1, 3));
    end

    foreach (cases[i])
      check_legality(cases[i], written[i]);
  endtask

  // one reset pin low for its minimum length, both of its edges away from a rising fab_clk edge
  task automatic reset_off_edge(input bit core_reset, output int fall_cycle, output int rise_cycle);
    @(negedge fab_clk);
    #($urandom_range(50, 700) * 0.001);
    fall_cycle = ahb.fab_cycle;
    if (core_reset) begin
      core_rst_n = 0;
      core_fall = $realtime;
    end else begin
      fab_rst_n = 0;
      fab_fall = $realtime;
    end
    hold_low(CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    @(negedge fab_clk);
    #($urandom_range(50, 700) * 0.001);
    rise_cycle = ahb.fab_cycle;
    if (core_reset) begin
      core_rst_n = 1;
      core_rise = $realtime;
    end else begin
      fab_rst_n = 1;
      fab_rise = $realtime;
    end
  endtask

  // writes and reads back to back around one reset pin, judged by the edge that sampled each address
  task automatic reset_stream(input bit core_reset, input int lead, input bit write_first);
    bit [11:0] status_address [3] = '{STATUS, FAULT_COUNT, FAULT_GROUP};
    transfer_t transfers [$];
    bit [31:0] model [5];
    bit [31:0] status_before [3];
    bit [31:0] data;
    bit [31:0] expected;
    bit [11:0] written;
    bit error;
    bit expected_error;
    bit in_reset;
    bit counted;
    int fall_cycle;
    int rise_cycle;
    int first_edge;
    int last_edge;
    int modelled;
    int landing;
    int landing_index;
    bit [31:0] landing_value;
    int index;
    int offset;
    int choice;
    string pin;

    pin = core_reset ? "core_rst_n" : "fab_rst_n";

    // registers before
    foreach (CONFIGURATION[i]) begin
      read_register(CONFIGURATION[i], model[i], error);
      if (error)
        fail($sformatf("read of %h before a reset answered ERROR", CONFIGURATION[i]));
    end
    foreach (status_address[i]) begin
      read_register(status_address[i], status_before[i], error);
      if (error)
        fail($sformatf("read of %h before a reset answered ERROR", status_address[i]));
    end

    // a write and a read in turn, CTRL written with START clear
    written = CFG_WIDTH;
    for (int i = 0; i < 24; i++) begin
      choice = $urandom_range(9);
      if ((i % 2 == 0) == write_first) begin
        if (choice < (core_reset ? 4 : 2)) begin
          transfers.push_back(new_transfer(1, CTRL, $urandom() & ~32'h1));
        end else begin
          written = CONFIGURATION[$urandom_range(4)];
          transfers.push_back(new_transfer(1, written, $urandom()));
        end
      end else if (core_reset) begin
        if (choice < 9)
          transfers.push_back(new_transfer(0, status_address[$urandom_range(2)], 0));
        else
          transfers.push_back(new_transfer(0, VERSION, 0));
      end else begin
        if (choice < 5)
          transfers.push_back(new_transfer(0, written, 0));
        else if (choice < 7)
          transfers.push_back(new_transfer(0, CONFIGURATION[$urandom_range(4)], 0));
        else if (choice < 9)
          transfers.push_back(new_transfer(0, status_address[$urandom_range(2)], 0));
        else
          transfers.push_back(new_transfer(0, $urandom_range(1) ? VERSION : ID, 0));
      end
    end

    fork
      begin
        wait_fab(lead);
        ahb.stream(transfers);
      end
      begin
        wait_fab(2);
        reset_off_edge(core_reset, fall_cycle, rise_cycle);
      end
    join

    // the pin is sampled at the next rising edge, so the side is in reset from the third edge after its
    // fall to the second after its rise
    first_edge = fall_cycle + 3;
    last_edge = rise_cycle + 2;
    modelled = transfers[0].sampled - 1;
    landing = -1;
    foreach (transfers[t]) begin
      for (int e = modelled + 1; e <= transfers[t].sampled; e++) begin
        if (e == landing) begin
          model[landing_index] = landing_value;
          landing = -1;
        end
        if (!core_reset && e >= first_edge && e <= last_edge)
          model = RESET_VALUE;
      end
      modelled = transfers[t].sampled;
      in_reset = transfers[t].sampled >= first_edge && transfers[t].sampled <= last_edge;
      index = configuration_index(transfers[t].address);

      // cycles around the pin's edges that saw a write and a read of the side in reset
      counted = !core_reset || transfers[t].write || core_side(transfers[t].address);
      offset = transfers[t].sampled - fall_cycle - 1;
      if (counted && offset >= -1 && offset <= 4)
        stream_seen[0][transfers[t].write][offset + 1] = 1;
      offset = transfers[t].sampled - rise_cycle - 1;
      if (counted && offset >= -1 && offset <= 4)
        stream_seen[1][transfers[t].write][offset + 1] = 1;

      // response
      expected_error = in_reset && (!core_reset || core_side(transfers[t].address));
      if (transfers[t].write && transfers[t].address == CTRL)
        expected_error |= !layer_legal(configured_layer(model));
      if (transfers[t].error != expected_error) begin
        fail($sformatf("%s %h sampled at fabric edge %0d, pin %s between edges %0d and %0d: error %b, expected %b",
                       transfers[t].write ? "write to" : "read of", transfers[t].address, transfers[t].sampled,
                       pin, fall_cycle, rise_cycle, transfers[t].error,
                       expected_error));
        continue;
      end
      if (transfers[t].error)
        continue;

      // a write answered OKAY takes effect at the end of its data phase
      if (transfers[t].write) begin
        if (index >= 0) begin
          landing = transfers[t].sampled + 1;
          landing_index = index;
          landing_value = transfers[t].data & FIELD[index];
        end
        continue;
      end

      // a read returns the value after the edge that sampled it
      if (index >= 0)
        expected = model[index];
      else if (transfers[t].address == ID)
        expected = ID_VALUE;
      else if (transfers[t].address == VERSION)
        expected = VERSION_VALUE;
      else if (core_reset && transfers[t].sampled > last_edge)
        expected = 0;
      else
        expected = status_before[(transfers[t].address - STATUS) / 4];
      if (transfers[t].data !== expected && !(core_reset && core_side(transfers[t].address)
                                                && transfers[t].sampled > fall_cycle && transfers[t].data == 0))
        fail($sformatf("read of %h sampled at fabric edge %0d, pin %s between edges %0d and %0d: %h, expected %h",
                       transfers[t].address, transfers[t].sampled, pin,
                       fall_cycle, rise_cycle, transfers[t].data, expected));
    end

    // no write answered OKAY was lost
    if (landing >= 0)
      model[landing_index] = landing_value;
    foreach (CONFIGURATION[i])
      expect_read(CONFIGURATION[i], 32'hFFFF_FFFF, model[i]);
  endtask

  // an ERROR takes two cycles, so the first address phase moves from 3 cycles before the fall to 4 after
  // it until each cycle near both pin edges has seen a write and a read
  task automatic reset_streams(bit core_reset, layer_source source);
    string pin;
    bit covered;
    int variants;
    bit background;
    pin = core_reset ? "core_rst_n" : "fab_rst_n";
    quiet_bus(background);
    foreach (stream_seen[w, k, o])
      stream_seen[w][k][o] = 0;
    covered = 0;
    for (variants = 0; variants < 28 && !covered; variants++) begin
      if (core_reset)
        run_pass(source, 0);
      reset_stream(core_reset, variants % 7, variants / 7 % 2 == 0);
      if (core_reset)
        after_core_reset();
      covered = 1;
      foreach (stream_seen[w, k, o])
        covered &= stream_seen[w][k][o];
    end
    if (!covered)
      fail($sformatf("bench error: streams around %s left a cycle without a write or read: %p", pin, stream_seen));
    $display("streams around %s: %0d", pin, variants);
    ahb.background = background;
  endtask

  // random configuration writes until a pass has given some beats
  task automatic scramble_until(pass_record record, int beats);
    int start;
    start = core.cycle;
    while (record.taken < beats && core.cycle - start < 8 * beats * layer_steps(record.layer) + 4000) begin
      expect_write(CONFIGURATION[$urandom_range(4)], $urandom(), 0);
      wait_fab(4);
    end
    if (record.taken < beats)
      fail($sformatf("pass %0d: %0d beats taken, waited for %0d", record.number, record.taken, beats));
  endtask

  // normal passes and registers

  task automatic test_registers();
    bit [31:0] value [5];
    bit [11:0] unmapped [10] = '{12'h03C, 12'h018, 12'h01C, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h054,
                                 12'h414};
    bit [2:0] sizes [4] = '{3'd0, 3'd1, 3'd3, 3'd4};
    layer_t legal [8] = '{
      '{window: 1, words: 1, width: 4, height: 256, shift: 0},
      '{window: 1, words: 3, width: 4, height: 85, shift: 0},
      '{window: 1, words: 2, width: 512, height: 1, shift: 0},
      '{window: 0, words: 4, width: 256, height: 1, shift: 0},
      '{window: 0, words: 32, width: 4, height: 8, shift: 0},
      '{window: 0, words: 16, width: 4, height: 16, shift: 0},
      '{window: 0, words: 8, width: 128, height: 1, shift: 0},
      '{window: 1, words: 1, width: 4, height: 130, shift: 0}
    };
    layer_t illegal [16] = '{
      '{window: 1, words: 1, width: 4, height: 257, shift: 0},
      '{window: 1, words: 3, width: 4, height: 86, shift: 0},
      '{window: 1, words: 2, width: 516, height: 1, shift: 0},
      '{window: 0, words: 8, width: 132, height: 1, shift: 0},
      '{window: 0, words: 32, width: 12, height: 3, shift: 0},
      '{window: 0, words: 4, width: 1024, height: 1024, shift: 0},
      '{window: 0, words: 3, width: 4, height: 1, shift: 0},
      '{window: 0, words: 33, width: 4, height: 1, shift: 0},
      '{window: 1, words: 4, width: 4, height: 1, shift: 0},
      '{window: 1, words: 0, width: 4, height: 1, shift: 0},
      '{window: 0, words: 0, width: 4, height: 1, shift: 0},
      '{window: 0, words: 4, width: 6, height: 1, shift: 0},
      '{window: 0, words: 4, width: 0, height: 1, shift: 0},
      '{window: 0, words: 4, width: 4, height: 0, shift: 0},
      '{window: 0, words: 4, width: 260, height: 1, shift: 0},
      '{window: 0, words: 32, width: 8, height: 5, shift: 0}
    };
    bit [31:0] data;
    bit error;

    // reset values
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
    expect_read(CTRL, 32'hFFFF_FFFF, 32'h0);
    check_configuration_reset();
    expect_read(STATUS, 32'hFFFF_0007, 32'h0);
    expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'h0);

    // configuration fields
    foreach (CONFIGURATION[i]) begin
      value[i] = $urandom() & FIELD[i];
      expect_write(CONFIGURATION[i], value[i], 0);
    end
    foreach (CONFIGURATION[i])
      expect_read(CONFIGURATION[i], FIELD[i], value[i]);

    // read-only registers
    expect_write(ID, $urandom(), 1);
    expect_write(VERSION, $urandom(), 1);
    expect_write(VERSION, 32'h0, 1);
    expect_write(STATUS, 32'hFFFF_FFFF, 1);
    expect_write(FAULT_COUNT, 32'hFFFF, 1);
    expect_write(FAULT_GROUP, 32'h7_FFFF, 1);
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
    expect_read(STATUS, 32'hFFFF_0007, 32'h0);
    expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'h0);

    // sizes and alignment
    foreach (sizes[i]) begin
      ahb.access(1, CFG_WIDTH, sizes[i], 32'h10, data, error);
      if (!error)
        fail($sformatf("write with hsize %0d answered OKAY", sizes[i]));
    end
    ahb.access(0, CFG_WIDTH, 3'd1, 32'h0, data, error);
    if (!error)
      fail("read with hsize 1 answered OKAY");
    for (int offset = 1; offset < 4; offset++) begin
      expect_write(CFG_WIDTH + 12'(offset), 32'h10, 1);
      expect_error_read(CFG_WIDTH + 12'(offset));
    end
    expect_read(CFG_WIDTH, FIELD[2], value[2]);

    // VERSION at every size but a word and at each misaligned address
    foreach (sizes[i]) begin
      ahb.access(0, VERSION, sizes[i], 32'h0, data, error);
      if (!error)
        fail($sformatf("read of VERSION with hsize %0d answered OKAY with %h", sizes[i], data));
      ahb.access(1, VERSION, sizes[i], $urandom(), data, error);
      if (!error)
        fail($sformatf("write of VERSION with hsize %0d answered OKAY", sizes[i]));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error_read(VERSION + 12'(offset));
      expect_write(VERSION + 12'(offset), $urandom(), 1);
    end
    expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_error_read(unmapped[i]);
      expect_write(unmapped[i], $urandom(), 1);
    end

    // an idle transfer to the slave does nothing
    ahb.idle_selected();

    // a read right behind a write
    ahb.write_then_read(CFG_SHIFT, 32'd17, CFG_SHIFT, data);
    if (data[4:0] != 5'd17)
      fail($sformatf("read behind a write of CFG_SHIFT gives %h", data));
    ahb.write_then_read(CFG_WIDTH, 32'd12, CFG_HEIGHT, data);
    if (data[10:0] != value[3][10:0])
      fail($sformatf("read of CFG_HEIGHT behind a write of CFG_WIDTH gives %h", data));

    // illegal configurations refuse a start
    foreach (illegal[i]) begin
      if (layer_legal(illegal[i]))
        fail($sformatf("bench error: layer %p is legal", illegal[i]));
      configure(illegal[i]);
      expect_write(CTRL, 32'h1, 1);
    end

    // legal ones at the limits start, and a core reset ends the pass at once
    foreach (legal[i]) begin
      if (!layer_legal(legal[i]))
        fail($sformatf("bench error: layer %p is illegal", legal[i]));
      configure(legal[i]);
      write_register(CTRL, 32'h1, error);
      if (error)
        fail($sformatf("start of the legal layer %p answered ERROR", legal[i]));
      pulse_resets(1, 0, CORE_RESET_CYCLES, 0);
      access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    end
    configure('{window: 0, words: 4, width: 4, height: 1, shift: 0});
    expect_write(CTRL, 32'h0, 0);
    wait_core(300);
    expect_read(STATUS, 32'hFFFF_0007, 32'h0);
  endtask

  task automatic test_normal();
    layer_source source;
    pass_record record;
    pass_record pending;
    layer_t layer;
    transfer_t transfers [$];

    test_registers();
    after_core_reset();
    test_legality();

    // 1x1 at K = 32
    source = new_source(0, 4, 4 * random_range(1, 4), random_range(1, 3), random_range(20, 24));
    run_pass(source, 1);

    // 1x1 at K = 256, with both extremes of the accumulator at pixel (1, 3)
    source = new_source(0, 32, 8, 2, 26);
    for (int k = 0; k < 256; k++) begin
      source.set_weight(k, 5, -128);
      source.set_weight(k, 6, 127);
      source.set_activation(1, 3, k, -128);
    end
    source.scale[5] = 65535;
    source.scale[6] = 65535;
    run_pass(source, 1);

    // 3x3 at K = 72 and shift 0
    source = new_source(1, 1, 8, 4, 0);
    source.randomize_data(1, 6);
    run_pass(source, 1);

    // 3x3 at K = 216 and shift 31
    source = new_source(1, 3, 8, 3, 31);
    source.randomize_data(65535, 31);
    run_pass(source, 1);

    // a start takes the configuration written right before it, and none of the writes right behind it
    source = new_source(0, 4, 8, 2, 21);
    load_source(source);
    layer = source.layer;
    layer.shift = 9;
    configure(layer);
    transfers.push_back(new_transfer(1, CFG_SHIFT, 32'(source.layer.shift)));
    transfers.push_back(new_transfer(1, CTRL, 32'h1));
    foreach (CONFIGURATION[i])
      transfers.push_back(new_transfer(1, CONFIGURATION[i], $urandom()));
    record = new_pass(source.layer, 1);
    ahb.stream(transfers);
    foreach (transfers[i])
      if (transfers[i].error)
        fail($sformatf("back-to-back write of %h to %h answered ERROR", transfers[i].data, transfers[i].address));
    wait_pass(record);
    check_status();

    // a start during a pass is held and a second one refused, and configuration writes while a pass runs
    // or a start is pending change neither pass, whose fields all differ
    source = new_source(0, 32, 8, 4, 26);
    load_source(source);
    configure(source.layer);
    start_pass(source.layer, 1, record);
    wait_taken(record, 1);
    expect_read(STATUS, 32'h3, 32'h1);
    scramble_until(record, record.total / 2);
    layer = '{window: 1, words: 2, width: 4, height: 8, shift: 23};
    configure(layer);
    start_pass(layer, 1, pending);
    expect_read(STATUS, 32'h3, 32'h3);
    expect_write(CTRL, 32'h1, 1);
    configure('{window: 0, words: 5, width: 12, height: 3, shift: 3});
    scramble_until(pending, pending.total / 2);
    wait_pass(record);
    wait_pass(pending);
    check_status();

    // random back-pressure at K = 40
    core.ready_mode = 2;
    core.ready_percent = 70;
    run_pass(new_source(0, 5, 4, 4, 23), 1);
    core.ready_mode = 0;
  endtask

  // sustained workload, four images through the same weights

  task automatic test_workload();
    layer_source sources [4];
    pass_record records [4];
    layer_t layer;
    int groups;
    int steps;
    real macs;
    real rate;
    real lowest;
    realtime started;

    layer = '{window: 0, words: 32, width: 8, height: 4, shift: 26};
    groups = layer_groups(layer);
    steps = layer_steps(layer);
    sources[0] = new_source(0, 32, 8, 4, 26);
    for (int p = 1; p < 4; p++) begin
      sources[p] = new(layer);
      sources[p].weight_row = sources[0].weight_row;
      sources[p].scale = sources[0].scale;
      sources[p].bias = sources[0].bias;
      sources[p].randomize_image();
    end
    load_source(sources[0]);
    configure(layer);
    started = $realtime;
    start_pass(layer, 1, records[0]);

    // each group's words take the next image once the group's first beat shows they are read, and each start is
    // written in the first transfer after a read that shows PENDING low for the start ahead of it
    for (int p = 0; p < 4; p++) begin
      if (p < 3) begin
        for (int g = 0; g < groups; g++)
          core.load_hooks.push_back('{pass_number: records[p].number, group: g, whole: 0, source: sources[p + 1]});
        start_behind_pending(layer, p % 2 == 0, records[p + 1]);
      end
      wait_taken(records[p], 1);
      if (p < 3) begin
        while (core.load_hooks.size() > 0 || core.load_queue.size() > 0 || core.offered)
          wait_core(1);
        records[p + 1].commit(core.live.copy());
      end
    end
    wait_pass(records[3]);
    check_status();

    // throughput
    macs = real'(groups) * steps * CHANNELS * PIXELS;
    lowest = 1.0e9;
    foreach (records[p]) begin
      rate = macs / (records[p].group_first[groups - 1] - records[p].group_first[0] + steps);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE macs_per_cycle %0.2f", lowest);
    $display("FIGURE pixels %0d", PIXELS);
    $display("FIGURE layer_macs_per_cycle %0.2f",
             4 * macs / (records[3].group_first[groups - 1] - records[0].group_first[0] + steps));
    $display("FIGURE workload_start_ns %0.1f", started);
    $display("FIGURE workload_end_ns %0.1f", records[3].last_cycle * period_ns);
  endtask

  // START in the first transfer after a read that shows PENDING low

  task automatic start_behind_pending(input layer_t layer, input bit pipelined, output pass_record record);
    transfer_t writes [$];
    transfer_t transfers [$];
    int ended;
    bit stop;
    int start_index;
    stop = 0;
    ended = 0;
    ahb.watch_pending(32'h1, pipelined, 1, 0, 1, writes, transfers, ended, stop, start_index);
    if (start_index < 0 || transfers[start_index].error)
      fail("START written in the first transfer after a read that shows PENDING low answered ERROR");
    record = new_pass(layer, 0);
  endtask

  // PENDING against the acceptance

  typedef struct {
    bit timed;
    real write_lead;
    int fall_edge;
    int accept_edge;
    real from_fields;
    real from_accept;
    real copy_from_fields;
  } pending_fall_t;

  // the fall of PENDING behind one START write, from STATUS read in every transfer: edge A from the status model, the
  // fall at the first read that shows PENDING low, and the copy of the accepted pass at the first read that shows
  // FAULTED clear, since the pass ahead of it faulted
  function automatic pending_fall_t pending_fall(int episode, ref transfer_t transfers [$]);
    pending_fall_t fall;
    realtime accept;
    realtime fields;
    realtime written;
    realtime moment;
    int previous;
    bit faulted_seen;
    bit copy_seen;
    fall.timed = 0;
    fall.copy_from_fields = -1;
    if (episode >= status.episodes.size() || !status.episodes[episode].accepted || !status.episodes[episode].late_known
        || status.episodes[episode].late_edge != status.episodes[episode].accept_edge)
      return fall;
    accept = status.core_time(status.episodes[episode].accept_edge);
    fields = status.core_time(accept_fields_edge(status.episodes[episode].accept_edge));
    written = status.episodes[episode].written_time;
    fall.write_lead = (accept - written) / period_ns;
    previous = -1;
    faulted_seen = 0;
    copy_seen = 0;
    foreach (transfers[t]) begin
      if (transfers[t].write || transfers[t].error || transfers[t].sampled < 1 || transfers[t].address != STATUS)
        continue;
      moment = status.fab_times[transfers[t].sampled - 1];
      if (moment < written)
        continue;
      if (moment > accept && transfers[t].data[2])
        faulted_seen = 1;
      if (!copy_seen && faulted_seen && !transfers[t].data[2]) begin
        copy_seen = 1;
        if (previous == transfers[t].sampled - 1)
          fall.copy_from_fields = (moment - fields) / FAB_PERIOD_NS;
      end
      if (!transfers[t].data[1]) begin
        if (previous != transfers[t].sampled - 1)
          return fall;
        fall.timed = 1;
        fall.from_fields = (moment - fields) / FAB_PERIOD_NS;
        fall.from_accept = (moment - accept) / FAB_PERIOD_NS;
        fall.fall_edge = transfers[t].sampled - status.fab_upto(fields);
        fall.accept_edge = transfers[t].sampled - status.fab_upto(accept);
        return fall;
      end
      previous = transfers[t].sampled;
    end
    return fall;
  endfunction

  function automatic string describe_fall(pending_fall_t fall);
    string copy;
    if (!fall.timed)
      return "not timed";
    copy = fall.copy_from_fields < 0 ? "" : $sformatf(", FAULTED clear %0.2f from A+1", fall.copy_from_fields);
    return $sformatf("START write ending %0.3f core periods before edge A, PENDING low at fabric edge %0d after edge A+1 (%0d after A), %0.2f fabric cycles from A+1 and %0.2f from A%s",
                     fall.write_lead, fall.fall_edge, fall.accept_edge, fall.from_fields, fall.from_accept, copy);
  endfunction

  // the core clock moved so that its latest rising edge lies the given time before every eighth fabric edge
  task automatic move_core_phase(realtime phase);
    realtime fabric;
    realtime current;
    realtime stretch;
    wait_fab(1);
    while (ahb.fab_cycle % 8 != 0)
      wait_fab(1);
    fabric = status.fab_times[status.fab_times.size() - 1];
    current = fabric - status.core_times[status.core_upto(fabric) - 1];
    stretch = current - phase;
    stretch -= $floor(stretch / period_ns) * period_ns;
    core_stretch = stretch;
    wait_core(3);
  endtask

  // a fabric reset restarts the status transfer, so that a case that starts from one repeats at the same phase and
  // delay
  task automatic pending_restart(output int released);
    realtime moment;
    while (ahb.fab_cycle % 8 != 0)
      wait_fab(1);
    moment = clear_of_edges($realtime + 0.1);
    #(moment - $realtime);
    fab_rst_n = 0;
    fab_fall = $realtime;
    hold_low(CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    wait_fab(1);
    while (ahb.fab_cycle % 8 != 0)
      wait_fab(1);
    moment = clear_of_edges($realtime + 0.1);
    #(moment - $realtime);
    fab_rst_n = 1;
    fab_rise = $realtime;
    released = ahb.fab_cycle;
  endtask

  // a self-test start after a faulted pass on the configuration that a fabric reset leaves, written a given count of
  // fabric cycles after that reset with the core clock at a given phase, and, with behind set, a second self-test start
  // of another configuration in the first transfer after a read that shows PENDING low; every start must run once
  task automatic pending_case(input layer_t first, input layer_t second, input realtime phase, input int delay,
                              input bit behind, input bit pipelined, output pending_fall_t fall,
                              output pending_fall_t later);
    transfer_t writes [$];
    transfer_t transfers [$];
    pass_record records [2];
    int bits [2];
    int ended;
    bit stop;
    int start_index;
    int episode;
    int start;
    int released;
    bit background;

    bits[0] = random_range(0, CHECK_BITS - 1);
    bits[1] = random_range(0, CHECK_BITS - 1);
    quiet_bus(background);
    move_core_phase(phase);
    pending_restart(released);
    while (ahb.fab_cycle < released + 4 + delay)
      wait_fab(1);

    // the second configuration is written while the first start is pending
    episode = status.episodes.size();
    records[0] = new_pass(first, 1, 1, bits[0]);
    records[1] = null;
    writes.push_back(new_transfer(1, CTRL, control_word(1, 1, bits[0])));
    if (behind) begin
      writes.push_back(new_transfer(1, CFG_WIDTH, 32'(second.width)));
      writes.push_back(new_transfer(1, CFG_SHIFT, 32'(second.shift)));
    end
    ended = 0;
    stop = 0;
    start = core.cycle;
    fork
      ahb.watch_pending(control_word(1, 1, bits[1]), pipelined, 0, behind, 0, writes, transfers, ended, stop,
                        start_index);
      begin
        while (!stop) begin
          @(negedge fab_clk);
          if (records[1] == null && start_index >= 0 && ended > start_index) begin
            if (transfers[start_index].error)
              fail($sformatf("START sampled at fabric edge %0d, in the first transfer after a read that shows PENDING low, answered ERROR",
                             transfers[start_index].sampled));
            else
              records[1] = new_pass(second, 1, 1, bits[1]);
          end
          if (behind ? records[1] != null && records[1].done() : records[0].done())
            stop = 1;
          if (core.cycle - start > 4000 || core.flushed) begin
            fail("pending case: a start did not run");
            stop = 1;
          end
        end
      end
    join

    wait_pass(records[0]);
    expect_outcome(records[0], 1, PIXELS << 16);
    if (records[1] != null) begin
      wait_pass(records[1]);
      expect_outcome(records[1], 1, PIXELS << 16);
    end
    check_status();
    ahb.background = background;

    fall = pending_fall(episode, transfers);
    later = pending_fall(episode + 1, transfers);
    if (!fall.timed || behind && !later.timed)
      fail($sformatf("bench error: a fall of PENDING not timed by reads at consecutive edges (%0d, %0d)", fall.timed,
                     later.timed));
  endtask

  localparam int PENDING_PHASES = 32;

  // one case of the sweep, kept when its fall of PENDING is the latest from edge A+1
  task automatic pending_step(input layer_t first, input layer_t second, input int phase, input int delay,
                              ref int cases, ref pending_fall_t worst, ref int worst_phase, ref int worst_delay,
                              ref real latest_behind);
    pending_fall_t fall;
    pending_fall_t later;
    pending_case(first, second, (phase + 0.5) * period_ns / PENDING_PHASES, delay, cases % 4 == 3, cases % 8 == 3,
                 fall, later);
    cases++;
    $display("pending sweep phase %0d/%0d delay %0d: %s", phase, PENDING_PHASES, delay, describe_fall(fall));
    if (fall.timed && (!worst.timed || fall.from_fields > worst.from_fields)) begin
      worst = fall;
      worst_phase = phase;
      worst_delay = delay;
    end
    if (later.timed && later.from_fields > latest_behind)
      latest_behind = later.from_fields;
  endtask

  // the START write swept over a status transfer's 8 fabric cycles after a fabric reset and the core clock's phase in
  // eighths of its period, then in 32nds around the latest fall of PENDING from edge A+1, whose case is repeated as
  // the directed case with a start behind it in the read's data phase and after an idle cycle
  task automatic test_pending();
    localparam int DELAYS = 8;
    int fine [6] = '{-3, -2, -1, 1, 2, 3};
    layer_source source;
    layer_t first;
    layer_t second;
    pass_record record;
    pending_fall_t worst;
    pending_fall_t directed;
    pending_fall_t later;
    int worst_phase;
    int worst_delay;
    int coarse_phase;
    int coarse_delay;
    int cases;
    real latest_behind;

    // the first start of each case runs on the configuration that the fabric reset leaves
    source = new_source(0, 4, 8, 1, 22);
    load_source(source);
    first = '{window: 0, words: RESET_VALUE[1], width: RESET_VALUE[2], height: RESET_VALUE[3], shift: RESET_VALUE[4]};
    second = '{window: 0, words: RESET_VALUE[1], width: 8, height: 1, shift: 19};
    configure(first);
    self_test(first, 1, random_range(0, CHECK_BITS - 1), record);
    expect_outcome(record, 1, PIXELS << 16);

    // coarse, then fine around the latest
    worst.timed = 0;
    worst_phase = -1;
    worst_delay = -1;
    latest_behind = 0;
    cases = 0;
    for (int phase = 0; phase < PENDING_PHASES; phase += 4)
      for (int delay = 0; delay < DELAYS; delay++)
        pending_step(first, second, phase, delay, cases, worst, worst_phase, worst_delay, latest_behind);
    if (worst_phase < 0) begin
      fail("bench error: the sweep timed no fall of PENDING");
      return;
    end
    coarse_phase = worst_phase;
    coarse_delay = worst_delay;
    foreach (fine[i])
      pending_step(first, second, (coarse_phase + fine[i] + PENDING_PHASES) % PENDING_PHASES, coarse_delay, cases,
                   worst, worst_phase, worst_delay, latest_behind);

    // directed case
    for (int variant = 0; variant < 2; variant++) begin
      pending_case(first, second, (worst_phase + 0.5) * period_ns / PENDING_PHASES, worst_delay, 1, variant == 0,
                   directed, later);
      $display("pending directed case at phase %0d/%0d delay %0d: %s", worst_phase, PENDING_PHASES, worst_delay,
               describe_fall(directed));
      $display("pending directed case, a start written %s: %s",
               variant == 0 ? "in the data phase of the read that shows PENDING low"
                            : "after that read and an idle cycle",
               describe_fall(later));
      if (!directed.timed || directed.fall_edge != worst.fall_edge || directed.from_fields > worst.from_fields + 0.01
          || directed.from_fields < worst.from_fields - 0.01)
        fail($sformatf("bench error: the directed case did not repeat phase %0d delay %0d of the sweep", worst_phase,
                       worst_delay));
    end
    $display("pending sweep: %0d cases, the latest fall at phase %0d/%0d delay %0d, %0.2f fabric cycles from A+1 and %0.2f from A, at fabric edge %0d after A+1; a start behind a pass %0.2f from A+1 at the latest",
             cases, worst_phase, PENDING_PHASES, worst_delay, worst.from_fields, worst.from_accept, worst.fall_edge,
             latest_behind);
  endtask

  // back-pressure of 1, 2, 3 and 7 cycles at every beat of a group

  task automatic test_stall();
    int lengths [4] = '{1, 2, 3, 7};
    layer_source source;
    pass_record record;
    int group;

    for (int window = 0; window < 2; window++) begin
      if (window == 0)
        source = new_source(0, 4, 16, 8, 22);
      else
        source = new_source(1, 1, 16, 8, 21);
      load_source(source);
      configure(source.layer);
      start_pass(source.layer, 1, record);
      for (int i = 0; i < 4; i++)
        for (int position = 0; position < 8; position++) begin
          group = 8 * i + position;
          for (int m = 0; m < 4; m++)
            core.stall_events.push_back('{pass_number: record.number, beat: GROUP_BEATS * group + position + 8 * m,
                                          length: lengths[i]});
        end
      wait_pass(record);
      if (core.stall_events.size() > 0)
        fail($sformatf("%0d stall events not reached", core.stall_events.size()));
      check_status();
    end

    // random patterns, one of them waiting for out_valid
    core.ready_mode = 1;
    core.ready_percent = 50;
    run_pass(new_source(0, 4, 16, 4, 22), 1);
    core.ready_mode = 2;
    core.ready_percent = 60;
    run_pass(new_source(1, 2, 8, 4, 22), 1);
    core.ready_mode = 0;
  endtask

  // provoked faults

  task automatic test_fault();
    layer_source source;
    pass_record record;

    // fault-free at K = 32 and K = 40
    run_pass(new_source(0, 4, 8, 2, 22), 1);
    run_pass(new_source(0, 5, 8, 3, 22), 1);

    // a wrong weight-sum word that only pixel 1 of group 2 uses
    source = new_source(0, 4, 8, 2, 22);
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 8; x++)
        source.set_activation(y, x, 3, 0);
    source.set_activation(1, 1, 3, random_range(1, 127));
    source.weight_sum_error_step = 3;
    source.weight_sum_error = random_range(1, 5000);
    run_pass(source, 1);
    if (expected_fault_count != 1 || expected_fault_group != (1 << 16 | 2))
      fail("bench error: the wrong weight sum should fault pixel 1 of group 2 alone");

    // a wrong bias sum faults every pixel of every group
    source = new_source(0, 4, 8, 2, 22);
    source.bias_sum_error = longint'(random_range(1, 1 << 30));
    run_pass(source, 1);
    if (expected_fault_count != 4 || expected_fault_group != (4 << 16 | 3))
      fail("bench error: the wrong bias sum should fault every group");

    // 3x3 with a wrong weight sum at the centre tap of channel 5, under back-pressure
    source = new_source(1, 1, 8, 3, 21);
    for (int y = 0; y < 3; y++)
      for (int x = 0; x < 8; x++)
        source.set_activation(y, x, 5, 0);
    source.set_activation(1, 2, 5, -random_range(1, 128));
    source.set_activation(1, 5, 5, random_range(1, 127));
    source.weight_sum_error_step = 8 * 4 + 5;
    source.weight_sum_error = -random_range(1, 5000);
    core.ready_mode = 2;
    core.ready_percent = 60;
    run_pass(source, 1);
    core.ready_mode = 0;
    if (expected_fault_count != 2 || expected_fault_group != (1 << 16 | 3))
      fail("bench error: the 3x3 weight sum should fault groups 2 and 3");

    // fault-free again, with the log cleared at the start
    source = new_source(0, 4, 8, 2, 22);
    load_source(source);
    configure(source.layer);
    start_pass(source.layer, 1, record);
    wait_taken(record, 1);
    expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
    expect_read(STATUS, 32'h4, 32'h0);
    wait_pass(record);
    check_status();

    // every shift, with scales and biases that put some outputs on the rails
    source = new_source(0, 4, 8, 1, 0);
    load_source(source);
    for (int shift = 0; shift < 32; shift++) begin
      source.layer.shift = shift;
      source.randomize_channels(shift < 8 ? 1 : (shift > 23 ? 65535 : 1 << (shift - 8)), shift > 25 ? 31 : shift + 6);
      source.add_channel_beats(core.load_queue);
      source.add_weight_beats(core.load_queue);
      wait_loads(1000);
      run_pass(source, 0);
    end

    if (core.fault_latency_samples == 0)
      fail("no fault latency measured");
    $display("FIGURE fault_latency_cycles %0d", core.max_fault_latency);
  endtask

  // loads at both ends of a pass

  task automatic test_loads();
    layer_source first;
    layer_source second;
    layer_source base;
    pass_record record;
    pass_record check;
    mxu_model snapshot;
    mxu_model candidate;
    mxu_result result;
    load_beat_t versions [$];
    int offsets [$];
    int hook_cycle;
    int during;
    int accepted;
    int seen;
    int current;
    int match_count;
    bit same;

    // the next pass's loads wait through the last drain, held by a long stall
    first = new_source(0, 4, 8, 4, 22);
    second = new_source(0, 4, 8, 4, 23);
    load_source(first);
    configure(first.layer);
    start_pass(first.layer, 1, record);
    core.load_hooks.push_back('{pass_number: record.number, group: 6, whole: 1, source: second});
    core.stall_events.push_back('{pass_number: record.number, beat: 7 * GROUP_BEATS + 5, length: 200});
    core.accept_cycles.delete();
    core.accept_log = 1;
    wait_taken(record, 6 * GROUP_BEATS + 1);
    hook_cycle = record.group_first[6];
    wait_pass(record);
    during = 0;
    foreach (core.accept_cycles[i])
      if (core.accept_cycles[i] >= hook_cycle && core.accept_cycles[i] <= record.last_cycle)
        during++;
    if (during > 2)
      fail($sformatf("%0d weight beats accepted while a pass was busy", during));
    core.accept_log = 0;
    wait_loads(4000);
    configure(second.layer);
    start_pass(second.layer, 1, record);
    wait_pass(record);
    check_status();

    // load beats held across a start, at every phase of the fabric clock
    base = new_source(0, 4, 4, 1, 22);
    for (int k = 0; k < 32; k++) begin
      base.set_weight(k, 0, 0);
      base.set_weight(k, 1, 0);
    end
    base.scale[0] = 40000;
    base.scale[1] = 40000;
    base.bias[0] = 0;
    base.bias[1] = 0;
    for (int x = 0; x < 4; x++)
      base.set_activation(0, x, 0, random_range(0, 1) ? random_range(100, 127) : -random_range(100, 128));
    load_source(base);
    configure(base.layer);
    for (int d = -99; d <= 99; d += 3)
      offsets.push_back(d);
    for (int phase = 0; phase < 15; phase++) begin
      snapshot = core.live.copy();
      offsets.shuffle();
      versions.delete();
      current = base.weight(0, 0);
      for (int v = 0; versions.size() < 24; v++) begin
        if (offsets[v] == current)
          continue;
        base.set_weight(0, 0, offsets[v]);
        base.set_weight(0, 1, -offsets[v]);
        versions.push_back(base.weight_beat(0, 0));
      end
      core.accept_cycles.delete();
      core.accept_log = 1;
      core.load_rate = 60;
      foreach (versions[v])
        core.load_queue.push_back(versions[v]);
      wait_core(4 + phase);
      start_pass(base.layer, 0, record);
      record.capture = 1;
      wait_pass(record);
      wait_loads(400);
      core.accept_log = 0;
      core.load_rate = 100;

      // which version the pass saw
      accepted = 0;
      foreach (core.accept_cycles[i])
        if (core.accept_cycles[i] < record.first_cycle)
          accepted++;
      seen = -1;
      match_count = 0;
      candidate = snapshot.copy();
      for (int v = 0; v <= versions.size(); v++) begin
        if (v > 0)
          candidate.load(versions[v - 1].address, versions[v - 1].data);
        result = candidate.compute(base.layer);
        same = 1;
        foreach (record.captured[b])
          if (record.captured[b] !== result.beats[b])
            same = 0;
        if (same) begin
          match_count++;
          seen = v;
        end
      end
      if (match_count != 1)
        fail($sformatf("phase %0d: the pass matches %0d versions of the weights", phase, match_count));
      else if (seen < accepted - 2 || seen > accepted)
        fail($sformatf("phase %0d: the pass used version %0d, %0d beats were accepted before its first beat",
                       phase, seen, accepted));

      // every version was written by the next pass
      start_pass(base.layer, 1, check);
      wait_pass(check);
    end
    check_status();
  endtask

  // resets alone and together

  task automatic core_reset_checks(int core_cycles);
    fork
      pulse_resets(1, 0, core_cycles, 0);
      begin
        @(negedge core_rst_n);
        wait_fab(4);
        expect_read(CFG_WIDTH, 32'h7FF, 32'(configured_width));
        expect_error_read(STATUS);
        expect_error_read(FAULT_COUNT);
        expect_read(VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
        expect_error_read(FAULT_GROUP);
        expect_write(CTRL, 32'h1, 1);
        expect_read(ID, 32'hFFFF_FFFF, ID_VALUE);
      end
    join
  endtask

  task automatic test_resets();
    layer_source source;
    pass_record record;
    int released;
    int ran = 0;
    int refused = 0;
    int episode;
    bit error;
    bit background;

    link_mode = 1;

    // core reset alone in mid-pass, with load beats waiting
    source = new_source(0, 4, 16, 4, 22);
    load_source(source);
    configure(source.layer);
    start_pass(source.layer, 1, record);
    wait_taken(record, 3 * GROUP_BEATS + 7);
    source.add_image_beats(core.load_queue, 0, 12);
    pulse_resets(1, 0, CORE_RESET_CYCLES, 0);
    released = core.cycle;
    after_core_reset();
    access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    wait_loads(200);
    if (core.last_accept_cycle - released > 20)
      fail($sformatf("first load beat after core reset accepted %0d cycles after release",
                     core.last_accept_cycle - released));
    wait_core(300);
    expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'h0);

    // core-side registers refuse during a longer core reset, fabric-side ones answer
    configured_width = source.layer.width;
    quiet_bus(background);
    core_reset_checks(80);
    ahb.background = background;
    access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    wait_core(300);
    run_pass(new_source(0, 4, 8, 2, 22), 1);

    // a fabric reset alone in mid-pass leaves the pass running on its own copy, unlike the reset values in
    // every field, and discards the start pending behind it
    source = new_source(1, 2, 8, 4, 21);
    load_source(source);
    configure(source.layer);
    start_pass(source.layer, 1, record);
    wait_taken(record, 2 * GROUP_BEATS + 3);
    configure('{window: 0, words: 8, width: 8, height: 2, shift: 9});
    expect_write(CTRL, 32'h1, 0);
    expect_read(STATUS, 32'h3, 32'h3);
    source.add_image_beats(core.load_queue, 0, 8);
    quiet_bus(background);
    fork
      pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
      begin
        @(negedge fab_rst_n);
        wait_fab(3);
        expect_error_read(CFG_WIDTH);
        expect_error_read(VERSION);
        if (fab_rst_n !== 1'b1)
          @(posedge fab_rst_n);
        access_after_reset(CFG_WIDTH, 32'h7FF, 32'h4, 3);
      end
    join
    ahb.background = background;
    check_configuration_reset();
    wait_pass(record);
    wait_core(300);
    check_status();

    // both resets together in mid-pass
    source = new_source(0, 4, 16, 4, 22);
    load_source(source);
    configure(source.layer);
    start_pass(source.layer, 1, record);
    wait_taken(record, GROUP_BEATS + 9);
    fork
      pulse_resets(1, 1, CORE_RESET_CYCLES, FAB_RESET_CYCLES);
      begin
        @(posedge fab_rst_n);
        access_after_reset(CFG_HEIGHT, 32'h7FF, 32'h1, 3);
      end
    join
    after_core_reset();
    access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    check_configuration_reset();
    wait_core(300);

    // core reset in each fabric cycle of a start handshake
    quiet_bus(background);
    source = new_source(0, 4, 4, 1, 22);
    for (int d = 0; d < 10; d++) begin
      load_source(source);
      configure(source.layer);
      fork
        write_register(CTRL, 32'h1, error);
        begin
          wait_fab(1 + d);
          pulse_resets(1, 0, CORE_RESET_CYCLES, 0);
        end
      join
      refused += error;
      after_core_reset();
      wait_core(300);
      access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    end
    $display("core reset in a start handshake: %0d of 10 starts refused", refused);

    // a fabric reset in each fabric cycle of a start handshake lets the pass run once or never
    load_source(source);
    for (int d = 0; d < 10; d++) begin
      configure(source.layer);
      record = new_pass(source.layer, 1);
      episode = status.episodes.size();
      fork
        write_register(CTRL, 32'h1, error);
        begin
          wait_fab(1 + d);
          pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
        end
      join
      for (int i = 0; i < 600 && record.first_cycle < 0; i++)
        wait_core(1);
      if (!error)
        check_start_outcome(episode, record.first_cycle >= 0, $sformatf("fab_rst_n %0d fabric cycles into a start", d));
      if (record.first_cycle >= 0) begin
        ran++;
        wait_pass(record);
        wait_core(300);
      end else if (core.passes.size() == 1 && core.passes[0] == record) begin
        void'(core.passes.pop_front());
        status.settle(0);
      end else begin
        fail("bench error: unexpected pass queue");
      end
      check_status();
    end
    $display("fabric reset in a start handshake: %0d of 10 passes ran", ran);
    ahb.background = background;

    // a fabric reset around the end of a pass loses or repeats no status change, and VERSION is read from the
    // first cycle after it
    for (int d = 0; d < 8; d++) begin
      configure(source.layer);
      start_pass(source.layer, 1, record);
      wait_taken(record, GROUP_BEATS - 2);
      wait_fab(d);
      pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
      access_after_reset(VERSION, 32'hFFFF_FFFF, VERSION_VALUE, 3);
      wait_pass(record);
      check_status();
    end

    // an access in each fabric cycle around each reset pin, the core's after a faulted pass
    source = new_source(0, 4, 4, 1, 22);
    source.bias_sum_error = 1;
    for (int core_reset = 0; core_reset < 2; core_reset++) begin
      if (core_reset)
        load_source(source);
      reset_streams(core_reset, source);
    end
    link_mode = 0;
  endtask

  // load beats in every cycle through a core reset

  localparam int LOAD_TARGETS = 5;
  localparam int LOAD_PHASES = 8;
  localparam int LEAD_BEATS = 4;
  localparam int TRAIL_BEATS = 4;
  localparam string TARGET_NAMES [LOAD_TARGETS] = '{"activation", "weight", "weight sum", "scale and bias",
                                                    "bias sum"};

  // an activation word above the image, which no pass of the layer reads
  function automatic load_beat_t spare_beat(layer_source source);
    load_beat_t beat;
    beat.address = 11'h200 + 11'(random_range(source.image_words(), 255));
    beat.data = {8{$urandom()}};
    return beat;
  endfunction

  // a moment in the core cycle from cycle_start, at least 20 ps from both clocks' rising edges
  function automatic realtime clear_within(realtime moment, realtime cycle_start);
    realtime forward;
    forward = clear_of_edges(moment);
    if (forward < cycle_start + period_ns - 0.02)
      return forward;
    while (near_edge(moment, period_ns) || near_edge(moment, FAB_PERIOD_NS))
      moment -= 0.005;
    return moment;
  endfunction

  // new values for one activation word, one half of a weight row and one bias, with the sums that follow from them
  function automatic void change_targets(layer_source source, int round, output load_beat_t targets [LOAD_TARGETS]);
    load_beat_t previous;
    int word;
    int step;
    int half;
    int channel;
    int bias;

    word = round % source.image_words();
    previous = source.image_beat(word);
    while (source.image_beat(word).data == previous.data)
      for (int b = 0; b < 32; b++)
        source.image[word][8 * b +: 8] = 8'(random_byte());

    step = round % source.steps;
    half = round % 2;
    previous = source.weight_beat(step, half);
    while (source.weight_beat(step, half).data == previous.data)
      for (int column = 0; column < 2; column++)
        for (int row = 0; row < 2; row++)
          for (int j = 0; j < TILE_CHANNELS; j++)
            source.set_weight(step, TILE_CHANNELS * (2 * half + column + 4 * row) + j, random_byte());

    channel = round % CHANNELS;
    bias = source.bias[channel];
    while (source.bias[channel] == bias)
      source.bias[channel] = int'($urandom_range(32'h1FFF_FFFF)) - 32'sh1000_0000;

    targets[0] = source.image_beat(word);
    targets[1] = source.weight_beat(step, half);
    targets[2].address = 11'h300 + 11'(step);
    targets[2].data = {224'(0), 32'(source.weight_sum(step))};
    targets[3] = source.channel_beat(channel);
    targets[4].address = 11'h440;
    targets[4].data = {208'(0), 48'(source.bias_sum())};
  endfunction

  // the targets meet the edges from the first after the fall on, and each of them meets the first held edge in one of
  // five rotations. The loader goes on after the reset with the beat that was not accepted.
  task automatic load_reset(input layer_source source, input int round, input int rotation, input realtime phase,
                            input realtime rise_phase, output int first_target, output bit first_taken,
                            output realtime fall_phase);
    load_beat_t targets [LOAD_TARGETS];
    load_beat_t beats [$];
    mxu_model snapshot;
    mxu_model without;
    mxu_result lost;
    pass_record record;
    int base;
    int accepted;
    int first_edge;
    bit [10:0] address;
    realtime cycle_start;
    realtime fall;
    realtime rise;
    bit same;

    first_target = -1;
    first_taken = 0;
    fall_phase = 0;
    snapshot = core.live.copy();
    change_targets(source, round, targets);
    for (int i = 0; i < LEAD_BEATS; i++)
      beats.push_back(spare_beat(source));
    for (int s = 0; s < LOAD_TARGETS; s++)
      beats.push_back(targets[(s + rotation) % LOAD_TARGETS]);
    for (int i = 0; i < TRAIL_BEATS; i++)
      beats.push_back(spare_beat(source));
    base = core.loads_accepted;
    foreach (beats[i])
      core.load_queue.push_back(beats[i]);

    // 1 ps after a falling edge the loader has decided on the beat for the next rising edge, so once the spare beats
    // are counted the first target meets the rising edge after that, the first after a fall in the coming cycle
    forever begin
      @(negedge core_clk);
      #0.001;
      cycle_start = core.core_edge_time + period_ns;
      accepted = core.loads_accepted - base;
      if (accepted >= LEAD_BEATS)
        break;
    end
    if (accepted != LEAD_BEATS) begin
      fail($sformatf("bench error: round %0d, %0d beats accepted ahead of the fall, expected %0d", round, accepted,
                     LEAD_BEATS));
      return;
    end
    fall = clear_within(cycle_start + phase, cycle_start);
    fall_phase = fall - cycle_start;
    #(fall - $realtime);
    core_rst_n = 0;
    core_fall = $realtime;
    hold_low(CORE_RESET_CYCLES, FAB_RESET_CYCLES);

    // the beat accepted at the edge before the first held one may or may not be written, so it is sent again
    if (core.fall_near)
      fail($sformatf("bench error: round %0d, the fall at %t is within 20 ps of a core edge", round, fall));
    first_edge = core.first_held;
    first_taken = core.first_held_taken;
    foreach (targets[t])
      if (core.first_held_offered && core.first_held_address == targets[t].address)
        first_target = t;
    foreach (core.handshake_edges[h])
      if (core.handshake_edges[h] == first_edge - 1) begin
        address = core.handshake_addresses[h];
        foreach (beats[i])
          if (beats[i].address == address) begin
            beats.push_back(beats[i]);
            core.load_queue.push_back(beats[i]);
            break;
          end
      end

    @(negedge core_clk);
    #0.001;
    cycle_start = core.core_edge_time + period_ns;
    rise = clear_within(cycle_start + rise_phase, cycle_start);
    #(rise - $realtime);
    core_rst_n = 1;
    core_rise = $realtime;

    // the reset cleared the bias sum
    after_core_reset();
    beats.push_back(targets[4]);
    core.load_queue.push_back(targets[4]);
    access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    wait_loads(400);

    // every target written, or a lost one shows in the pass
    start_pass(source.layer, 1, record);
    if (record.result.faulted_groups() != 0)
      fail($sformatf("bench error: round %0d, the model faults %0d groups", round, record.result.faulted_groups()));
    wait_pass(record);
    check_status();

    // the bias sum is loaded again after every reset, so only the handshake check sees its beat lost
    for (int t = 0; t < 4; t++) begin
      without = snapshot.copy();
      foreach (beats[i])
        if (beats[i].address != targets[t].address)
          without.load(beats[i].address, beats[i].data);
      lost = without.compute(source.layer);
      same = 1;
      foreach (lost.beats[b])
        same &= lost.beats[b] == record.result.beats[b];
      foreach (lost.faulted[g])
        same &= lost.faulted[g] == record.result.faulted[g];
      if (same)
        fail($sformatf("bench error: round %0d, the pass would not show the %s beat lost", round, TARGET_NAMES[t]));
    end
  endtask

  task automatic test_load_resets();
    layer_source source;
    int offered [LOAD_PHASES][LOAD_TARGETS];
    int taken [LOAD_TARGETS];
    int first_target;
    bit first_taken;
    realtime phase;
    realtime rise_phase;
    realtime fall_phase;
    int falls;
    int offers;
    int takes;
    int target_offers;
    string phases;

    // 1x1 at K = 64, 4 groups
    source = new_source(0, 8, 4, 4, 22);
    run_pass(source, 1);

    foreach (offered[p, t])
      offered[p][t] = 0;
    foreach (taken[t])
      taken[t] = 0;
    // falls and rises spread over the core period
    falls = 0;
    phases = "";
    for (int p = 0; p < LOAD_PHASES; p++) begin
      phase = 0.025 + p * (period_ns - 0.05) / (LOAD_PHASES - 1);
      for (int rotation = 0; rotation < LOAD_TARGETS; rotation++) begin
        rise_phase = 0.025 + ((p + rotation + 3) % LOAD_PHASES) * (period_ns - 0.05) / (LOAD_PHASES - 1);
        load_reset(source, falls, rotation, phase, rise_phase, first_target, first_taken, fall_phase);
        falls++;
        if (first_target >= 0) begin
          offered[p][first_target]++;
          taken[first_target] += first_taken;
        end
        if (rotation == 0)
          phases = {phases, $sformatf(" %0d", int'(fall_phase * 1000.0))};
      end
    end

    offers = 0;
    takes = 0;
    foreach (taken[t]) begin
      target_offers = 0;
      for (int p = 0; p < LOAD_PHASES; p++) begin
        target_offers += offered[p][t];
        if (offered[p][t] == 0)
          fail($sformatf("bench error: no %s beat offered at the first held edge of a fall at phase %0d",
                         TARGET_NAMES[t], p));
      end
      $display("load resets: %s beats offered at the first held edge %0d, accepted %0d", TARGET_NAMES[t],
               target_offers, taken[t]);
      offers += target_offers;
      takes += taken[t];
    end
    $display("load resets: %0d falls, at%s ps after a core edge; a target offered at the first held edge in %0d, accepted there in %0d",
             falls, phases, offers, takes);
  endtask

  // the fabric link through traffic and resets

  task automatic test_link();
    layer_source source;
    pass_record record;

    link_mode = 1;
    wait_fab(400);
    source = new_source(0, 4, 16, 8, 22);
    load_source(source);
    configure(source.layer);
    start_pass(source.layer, 1, record);
    for (int i = 0; i < 6; i++) begin
      wait_core(random_range(60, 200));
      link_mode = i == 3 ? 2 : 1;
      pulse_resets(0, 1, 0, FAB_RESET_CYCLES + random_range(0, 3));
      wait_fab(random_range(0, 20));
      link_mode = 1;
    end
    wait_pass(record);
    check_status();

    // a core reset leaves the link alone
    wait_fab(100);
    pulse_resets(1, 0, CORE_RESET_CYCLES, 0);
    after_core_reset();
    wait_fab(300);
    link_mode = 2;
    wait_fab(100);
    link_mode = 0;
    wait_fab(20);
    if (link.beats_out == 0 || link.beats_in < link.beats_out)
      fail($sformatf("link beats in %0d out %0d", link.beats_in, link.beats_out));
  endtask

  // checker self-test

  function automatic bit [31:0] reserved_bits();
    return $urandom() & 32'hFFFF_FF00;
  endfunction

  // a pass over the loaded layer, with its outcome read before the next start
  task automatic self_test(input layer_t layer, input bit inject, input int inject_bit, output pass_record record);
    start_pass(layer, 1, record, inject, inject_bit);
    wait_pass(record);
    check_status();
  endtask

  // the model's outcome, held to what the data was built for
  function automatic void expect_outcome(pass_record record, int groups, int fault_group);
    if (record.result.faulted_groups() != groups || (groups > 0 && fault_group_word(record.result) != fault_group))
      fail($sformatf("bench error: pass %0d should fault %0d groups with FAULT_GROUP %h, the model gives %0d",
                     record.number, groups, fault_group, record.result.faulted_groups()));
  endfunction

  task automatic reload_bias_sum(layer_source source);
    load_beat_t beat;
    beat.address = 11'h440;
    beat.data = {208'(0), 48'(source.bias_sum())};
    core.load_queue.push_back(beat);
    wait_loads(200);
  endtask

  // a bias sum off by 2^b, signed so that the pixel's predicted sum differs from its checked sum in bit b alone
  task automatic aim_bias_sum(layer_source source, layer_t layer, int inject_bit, int pixel);
    mxu_model model;
    mxu_result clean;
    longint error;
    model = core.live.copy();
    source.bias_sum_error = 0;
    model.bias_sum = source.bias_sum();
    clean = model.compute(layer);
    error = longint'(1) <<< inject_bit;
    if ((clean.predicted[0][pixel] >> inject_bit) & 1)
      error = -error;
    source.bias_sum_error = error;
    reload_bias_sum(source);
  endtask

  // a self-test pass over group 0 with a planted difference of 2^b, which only the inverted bit b cancels
  task automatic aimed_test(input layer_source source, input layer_t layer, input int inject_bit, input int pixel,
                            output int mismatched);
    pass_record record;
    int other;
    aim_bias_sum(source, layer, inject_bit, pixel);
    self_test(layer, 1, inject_bit, record);
    mismatched = record.result.mismatched[0];
    if (record.result.predicted[0][pixel] != record.result.checked[0][pixel])
      fail($sformatf("bench error: bit %0d should cancel the planted difference in pixel %0d", inject_bit, pixel));
    for (other = 0; other < 64; other++)
      if (other != inject_bit && record.result.mismatched_with(0, other) == mismatched)
        fail($sformatf("bench error: the planted difference gives %0d mismatched pixels for bits %0d and %0d",
                       mismatched, inject_bit, other));
  endtask

  // a second start written during a pass, with the first pass's outcome read while the second start waits
  task automatic queued_start(layer_t layer, bit first_inject, int first_bit, bit second_inject, int second_bit);
    pass_record first;
    pass_record second;
    int count;
    int group;

    start_pass(layer, 1, first, first_inject, first_bit);
    wait_taken(first, 1);
    start_pass(layer, 1, second, second_inject, second_bit);
    expect_write(CTRL, control_word(1, !second_inject, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
    expect_read(STATUS, 32'h3, 32'h3);

    // group 0 checked and its status on the fabric side, 4 core and 12 fabric cycles later
    count = first.result.faulted_groups();
    group = count != 0 ? fault_group_word(first.result) : expected_fault_group;
    wait_taken(first, GROUP_BEATS);
    wait_fab(16);
    expect_read(STATUS, 32'h7, {29'd0, count != 0, 2'b11});
    expect_read(FAULT_COUNT, 32'hFFFF, 32'(count));
    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'(group));
    if (first.done())
      fail($sformatf("bench error: pass %0d ended before its outcome was read", first.number));

    // the acceptance clears the outcome at least K cycles before the first beat
    wait_taken(second, 1);
    expect_read(STATUS, 32'h7, 32'h1);
    expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'(group));
    wait_pass(first);
    wait_pass(second);
    check_status();
  endtask

  // STATUS read in every transfer from a START write until PASSES has counted each pass started here, a
  // second start being written once the first pass gives its first beat
  // the fabric period is 15/8 of the core period, so the number of the edge that samples the write, modulo 8,
  // sets where the write falls in the core cycle
  task automatic watched_passes(input layer_t layer, input int count, input bit inject [2], input int inject_bit [2],
                                input int phase, output pass_record records [2]);
    transfer_t writes [$];
    transfer_t transfers [$];
    int first_beat [2] = '{-1, -1};
    int ended;
    int judged;
    int issued;
    int written;
    int counted;
    int base;
    int start;
    int limit;
    bit stop;
    bit shown;
    bit fell;
    bit behind_write;
    bit finished;
    transfer_t transfer;
    bit [31:0] status;
    int passes;
    int latest;

    ended = 0;
    finished = 0;
    judged = 0;
    written = 0;
    counted = 0;
    stop = 0;
    shown = 0;
    fell = 0;
    behind_write = 0;
    while ((ahb.fab_cycle + 2) % 8 != phase)
      wait_fab(1);
    base = core.passes_done;
    start = core.cycle;
    limit = count * (8 * layer_groups(layer) * GROUP_BEATS * layer_steps(layer) + 4000);
    records[0] = new_pass(layer, 1, inject[0], inject_bit[0]);
    writes.push_back(new_transfer(1, CTRL, control_word(1, inject[0], inject_bit[0])));
    issued = 1;

    fork
      begin
        ahb.watch(STATUS, writes, transfers, ended, stop);
        finished = 1;
      end
      while (!finished || judged < ended) begin
        @(negedge fab_clk);
        for (int i = 0; i < issued; i++)
          if (first_beat[i] < 0 && records[i].first_cycle >= 0)
            first_beat[i] = ahb.fab_cycle;

        // the start behind the first pass
        if (issued < count && records[0].first_cycle >= 0) begin
          if (records[0].done())
            fail($sformatf("bench error: pass %0d ended before the start behind it was written", records[0].number));
          records[issued] = new_pass(layer, 1, inject[issued], inject_bit[issued]);
          writes.push_back(new_transfer(1, CTRL, control_word(1, inject[issued], inject_bit[issued])));
          issued++;
        end

        // every transfer that has ended, in order
        while (judged < ended) begin
          transfer = transfers[judged];
          judged++;
          if (transfer.write) begin
            if (transfer.error)
              fail($sformatf("START write sampled at fabric edge %0d answered ERROR", transfer.sampled));
            written++;
            shown = 0;
            fell = 0;
            behind_write = 1;
            continue;
          end
          if (transfer.error) begin
            fail($sformatf("STATUS read sampled at fabric edge %0d answered ERROR", transfer.sampled));
            continue;
          end
          status = transfer.data;
          latest = written - 1;
          passes = int'(16'(status[31:16] - base));
          if (passes < counted || passes > counted + 1 || passes > written)
            fail($sformatf("STATUS %h at fabric edge %0d: PASSES counts %0d of %0d starts, %0d before", status,
                           transfer.sampled, passes, written, counted));
          counted = passes;
          if (counted < written && !status[0])
            fail($sformatf("STATUS %h at fabric edge %0d: BUSY low with %0d of %0d passes ended", status,
                           transfer.sampled, counted, written));

          // a read shows the accepted pass once PASSES counts every earlier pass and FAULTED, which the acceptance
          // clears, reads 0, or once PASSES counts the pass itself. The read right behind the write never shows it.
          if (counted > latest || (counted == latest && !status[2] && !behind_write))
            shown = 1;
          if (!status[1]) begin
            if (!shown)
              fail($sformatf("STATUS %h at fabric edge %0d: PENDING low before STATUS shows the accepted pass", status,
                             transfer.sampled));
            fell = 1;
          end else if (fell) begin
            fail($sformatf("STATUS %h at fabric edge %0d: PENDING high again with no START write", status,
                           transfer.sampled));
          end else if (first_beat[latest] >= 0 && transfer.sampled > first_beat[latest] + 12) begin
            fail($sformatf("STATUS %h at fabric edge %0d: PENDING high %0d fabric cycles after the first beat", status,
                           transfer.sampled, transfer.sampled - first_beat[latest]));
          end
          behind_write = 0;
        end

        if (counted == count)
          stop = 1;
        if (!stop && core.cycle - start > limit) begin
          fail($sformatf("STATUS counted %0d of %0d passes after %0d core cycles", counted, count, limit));
          stop = 1;
        end
      end
    join

    for (int i = 0; i < issued; i++)
      wait_pass(records[i]);
    check_status();
  endtask
  task automatic reset_after(bit core_reset, realtime delay);
    #(delay);
    if (core_reset) begin
      core_rst_n = 0;
      core_fall = $realtime;
    end else begin
      fab_rst_n = 0;
      fab_fall = $realtime;
    end
    hold_low(CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    #0.01;
    if (core_reset) begin
      core_rst_n = 1;
      core_rise = $realtime;
    end else begin
      fab_rst_n = 1;
      fab_rise = $realtime;
    end
  endtask

  // one reset pin falls in each core cycle from before a self-test start write to beyond its acceptance
  // the pass then runs with its own fields or not at all, and the plain start behind it must not fault
  task automatic reset_in_start(input bit core_reset, input layer_source source, input layer_t layer,
                                input int minimum, output int offsets, output int last_discarded);
    pass_record record;
    pass_record plain;
    bit error;
    int inject_bit;
    int refused;
    int discarded;
    int ran;
    int run_length;
    int episode;
    string pin;
    bit background;

    pin = core_reset ? "core_rst_n" : "fab_rst_n";
    quiet_bus(background);
    refused = 0;
    discarded = 0;
    ran = 0;
    run_length = 0;
    last_discarded = -1;
    for (offsets = 0; offsets < 160; offsets++) begin
      if (offsets >= minimum && (core_reset || run_length >= 4))
        break;
      inject_bit = random_range(0, CHECK_BITS - 1);
      configure(layer);
      record = new_pass(layer, 1, 1, inject_bit);

      // the address phase is sampled 3.5 fabric cycles after this edge
      @(negedge fab_clk);
      episode = status.episodes.size();
      fork
        begin
          wait_fab(2);
          write_register(CTRL, control_word(1, 1, inject_bit), error);
        end
        reset_after(core_reset, (offsets + $urandom_range(1, 999) * 0.001) * period_ns);
      join
      refused += error;

      if (core_reset) begin
        after_core_reset();
        access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
        expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
        expect_read(FAULT_GROUP, 32'h7_FFFF, 32'h0);
        if (core.passes.size() != 0)
          fail("bench error: a pass record outlived a core reset");
        reload_bias_sum(source);
        wait_core(300);
      end else begin
        access_after_reset(CFG_WIDTH, 32'h7FF, 32'h4, 3);
        for (int i = 0; i < 400 && record.first_cycle < 0; i++)
          wait_core(1);
        if (!error)
          check_start_outcome(episode, record.first_cycle >= 0, $sformatf("%s at offset %0d", pin, offsets));
        if (record.first_cycle >= 0) begin
          if (error)
            fail($sformatf("a self-test start answered ERROR ran, %s fell at offset %0d", pin, offsets));
          ran++;
          run_length++;
          wait_pass(record);
          expect_outcome(record, 1, PIXELS << 16);
        end else if (core.passes.size() == 1 && core.passes[0] == record) begin
          void'(core.passes.pop_front());
          status.settle(0);
          discarded += !error;
          run_length = 0;
          last_discarded = offsets;
        end else begin
          fail("bench error: unexpected pass queue");
        end
        check_status();
      end

      // no injection left behind for a later start
      configure(layer);
      start_pass(layer, 1, plain, 0, random_range(0, 63));
      wait_pass(plain);
      check_status();
    end
    if (!core_reset && run_length < 4)
      fail($sformatf("no self-test pass ran with %s falling up to %0d core cycles after the start write", pin,
                     offsets));
    $display("%s in a self-test start: %0d offsets, %0d starts refused, %0d discarded, %0d ran, last discarded at %0d",
             pin, offsets, refused, discarded, ran, last_discarded);
    ahb.background = background;
  endtask

  task automatic test_inject();
    layer_source source;
    layer_source planted;
    pass_record record;
    pass_record first;
    pass_record second;
    pass_record watched [2];
    layer_t walk;
    layer_t aimed;
    layer_t long_layer;
    layer_t illegal [2];
    int inject_bit;
    int group;
    int core_offsets;
    int fab_offsets;
    int boundary;
    int unused;
    int mismatched;
    int outcomes [PIXELS + 1];
    string counts;

    // a real mismatch in one pixel of a later group is still logged and signalled, once with back-pressure
    for (int i = 0; i < 2; i++) begin
      planted = new_source(0, 4, 16, 1, 22);
      group = random_range(1, 3);
      for (int x = 0; x < 16; x++)
        planted.set_activation(0, x, 3, 0);
      planted.set_activation(0, PIXELS * group + random_range(0, PIXELS - 1), 3, random_range(1, 127));
      planted.weight_sum_error_step = 3;
      planted.weight_sum_error = random_range(1, 5000);
      load_source(planted);
      configure(planted.layer);
      core.ready_mode = 2 * i;
      core.ready_percent = 60;
      self_test(planted.layer, 1, random_range(0, CHECK_BITS - 1), record);
      core.ready_mode = 0;
      expect_outcome(record, 2, 1 << 16 | group);
    end

    // walk of INJECT_BIT over every compare bit and one value above, a new image each pass, STATUS read in every
    // transfer of the first eight passes, each at another place in the core cycle
    source = new_source(0, 4, 16, 2, 22);
    load_source(source);
    long_layer = source.layer;
    walk = '{window: 0, words: 4, width: 8, height: 1, shift: 22};
    configure(walk);
    for (int b = 0; b <= CHECK_BITS; b++) begin
      inject_bit = b < CHECK_BITS ? b : random_range(CHECK_BITS, 63);
      source.randomize_image();
      source.add_image_beats(core.load_queue, 0, layer_groups(walk) * walk.words);
      wait_loads(200);
      if (b < 8) begin
        watched_passes(walk, 1, '{1, 0}, '{inject_bit, 0}, b, watched);
        record = watched[0];
      end else begin
        self_test(walk, 1, inject_bit, record);
      end
      expect_outcome(record, b < CHECK_BITS, PIXELS << 16);
    end

    // aimed walk, in which only the specified bit leaves fewer than P pixels mismatched
    aimed = '{window: 0, words: 4, width: 4, height: 1, shift: 22};
    configure(aimed);
    foreach (outcomes[i])
      outcomes[i] = 0;
    counts = "";
    for (int b = 0; b < CHECK_BITS; b++) begin
      source.randomize_image();
      source.add_image_beats(core.load_queue, 0, aimed.words);
      wait_loads(200);
      aimed_test(source, aimed, b, b % PIXELS, mismatched);
      outcomes[mismatched]++;
    end
    source.bias_sum_error = 0;
    reload_bias_sum(source);
    configure(walk);
    foreach (outcomes[i])
      counts = {counts, $sformatf(" %0d", outcomes[i])};
    $display("aimed walk: passes with 0 to %0d pixels mismatched:%s", PIXELS, counts);

    // the next start without INJECT has no fault, and STATUS is read in every transfer of that pass
    self_test(walk, 1, random_range(0, CHECK_BITS - 1), record);
    watched_passes(walk, 1, '{0, 0}, '{random_range(0, 63), 0}, random_range(0, 7), watched);
    expect_outcome(watched[0], 0, 0);

    // and in every transfer across a plain start queued behind a self-test pass, at each place in the core cycle
    for (int phase = 0; phase < 8; phase++) begin
      watched_passes(walk, 2, '{1, 0}, '{random_range(0, CHECK_BITS - 1), random_range(0, 63)}, phase, watched);
      expect_outcome(watched[0], 1, PIXELS << 16);
      expect_outcome(watched[1], 0, 0);
    end

    // INJECT without START stores nothing, idle or during a pass
    expect_write(CTRL, control_word(0, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 0);
    expect_read(STATUS, 32'h3, 32'h0);
    self_test(walk, 0, random_range(0, 63), record);
    configure(long_layer);
    start_pass(long_layer, 1, first);
    wait_taken(first, 1);
    expect_write(CTRL, control_word(0, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 0);
    expect_read(STATUS, 32'h3, 32'h1);
    wait_pass(first);
    check_status();
    self_test(long_layer, 0, random_range(0, 63), record);
    expect_outcome(record, 0, 0);

    // a CTRL write refused behind a pending start stores nothing
    start_pass(long_layer, 1, first);
    wait_taken(first, 1);
    start_pass(long_layer, 1, second, 0, random_range(0, 63));
    expect_write(CTRL, control_word(1, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
    expect_write(CTRL, control_word(0, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
    expect_read(STATUS, 32'h3, 32'h3);
    wait_pass(first);
    wait_pass(second);
    check_status();
    expect_outcome(second, 0, 0);

    // and one refused for an illegal configuration
    illegal[0] = '{window: 0, words: 3, width: 4, height: 1, shift: 22};
    illegal[1] = '{window: 0, words: 4, width: 6, height: 1, shift: 22};
    foreach (illegal[i]) begin
      configure(illegal[i]);
      expect_write(CTRL, control_word(1, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
      expect_write(CTRL, control_word(0, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
      expect_read(STATUS, 32'h3, 32'h0);
    end
    configure(walk);
    self_test(walk, 0, random_range(0, 63), record);
    expect_outcome(record, 0, 0);

    // a start queued behind a pass carries its own INJECT and INJECT_BIT
    configure(long_layer);
    queued_start(long_layer, 1, random_range(0, CHECK_BITS - 1), 0, random_range(0, 63));
    queued_start(long_layer, 0, random_range(0, 63), 1, random_range(0, CHECK_BITS - 1));
    queued_start(long_layer, 1, random_range(0, CHECK_BITS - 1), 1, random_range(CHECK_BITS, 63));
    queued_start(long_layer, 1, random_range(CHECK_BITS, 63), 1, random_range(0, CHECK_BITS - 1));
    queued_start(long_layer, 1, random_range(0, CHECK_BITS - 1), 1, random_range(0, CHECK_BITS - 1));

    // a fabric reset in mid-pass leaves the self-test pass running on its own copy
    start_pass(long_layer, 1, record, 1, random_range(0, CHECK_BITS - 1));
    wait_taken(record, 2);
    pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
    access_after_reset(CFG_WIDTH, 32'h7FF, 32'h4, 3);
    wait_pass(record);
    check_status();
    configure(long_layer);
    self_test(long_layer, 0, random_range(0, 63), record);

    // a core reset after the injected fault ends the pass and clears the log
    start_pass(long_layer, 1, record, 1, random_range(0, CHECK_BITS - 1));
    wait_taken(record, GROUP_BEATS + 4);
    pulse_resets(1, 0, CORE_RESET_CYCLES, 0);
    after_core_reset();
    access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
    expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'h0);
    reload_bias_sum(source);
    wait_core(300);
    self_test(long_layer, 0, random_range(0, 63), record);

    // each reset pin alone across the start transfer, the core's sweep reaching past the last discarded start
    reset_in_start(1, source, walk, 48, core_offsets, unused);
    reset_in_start(0, source, walk, 48, fab_offsets, boundary);
    if (boundary < 0 || boundary + 4 > core_offsets)
      fail($sformatf("bench error: the core reset sweep of %0d offsets does not pass the last discarded start at %0d",
                     core_offsets, boundary));
  endtask

  // resets across the start and status transfers

  int crossing_traffic = 0;

  function automatic layer_t random_small_layer();
    layer_t layer;
    layer.window = $urandom_range(3) == 0;
    layer.words = layer.window ? 1 : random_range(4, 6);
    layer.width = 4 * random_range(1, 2);
    layer.height = random_range(1, 2);
    layer.shift = random_range(16, 24);
    return layer;
  endfunction

  // activation words above every image of these layers, so that their write cycle changes no result
  task automatic load_traffic();
    load_beat_t beat;
    while (crossing_traffic) begin
      if (core.load_queue.size() < 2) begin
        beat.address = 11'h280 + 11'($urandom_range(127));
        beat.data = {8{$urandom()}};
        core.load_queue.push_back(beat);
      end
      wait_core(1);
    end
  endtask

  // a reset pin changes at least 20 ps away from every rising edge of both clocks, since at a shared instant the
  // simulator's order of events, not the design, decides which edge sees it
  function automatic bit near_edge(realtime moment, realtime period);
    realtime phase;
    phase = moment - period / 2.0;
    phase = phase - $floor(phase / period) * period;
    return phase < 0.02 || period - phase < 0.02;
  endfunction

  function automatic realtime clear_of_edges(realtime moment);
    while (near_edge(moment, period_ns) || near_edge(moment, FAB_PERIOD_NS))
      moment += 0.005;
    return moment;
  endfunction

  // kind 0 is core_rst_n alone, 1 fab_rst_n alone and 2 both, each at its minimum length
  task automatic crossing_reset(int kind);
    realtime rise;
    if (kind != 1) begin
      core_rst_n = 0;
      core_fall = $realtime;
    end
    if (kind != 0) begin
      fab_rst_n = 0;
      fab_fall = $realtime;
    end
    hold_low(CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    rise = clear_of_edges($realtime + 0.01);
    #(rise - $realtime);
    if (kind != 1) begin
      core_rst_n = 1;
      core_rise = $realtime;
    end
    if (kind != 0) begin
      fab_rst_n = 1;
      fab_rise = $realtime;
    end
  endtask

  // the reset falls in the given cycle of one clock after a reference edge, at a random point of it
  task automatic crossing_pulse(int kind, bit core_unit, int offset, realtime reference);
    realtime fall;
    fall = reference + (offset + $urandom_range(25, 940) * 0.001) * (core_unit ? period_ns : FAB_PERIOD_NS);
    fall = clear_of_edges(fall);
    if (fall > $realtime)
      #(fall - $realtime);
    crossing_reset(kind);
  endtask

  // first accesses after the reset: AHB-Lite on both sides and a load beat
  task automatic crossing_recover(int kind);
    int accepted;
    accepted = core.loads_accepted;
    fork
      if (kind != 1) begin
        after_core_reset();
        access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
      end else begin
        access_after_reset(CFG_WIDTH, 32'h7FF, 32'h4, 3);
      end

      // the beat offered through the reset is taken once ld_ready rises
      if (kind != 1) begin
        for (int i = 0; i < 20 && core.loads_accepted == accepted; i++)
          wait_core(1);
        if (core.loads_accepted == accepted)
          fail("no load beat accepted within 20 cycles of a core reset");
      end
    join
  endtask

  task automatic crossing_drain();
    pass_record record;
    while (core.passes.size() > 0) begin
      record = core.passes[0];
      wait_pass(record);
      if (!record.done())
        break;
    end
    check_status();
  endtask

  // a reset in one cycle of a start transfer, the start written idle or during a pass
  task automatic crossing_start(input int kind, input bit core_unit, input int offset, ref int counts [4]);
    pass_record earlier;
    pass_record record;
    layer_t layer;
    bit error;
    int episode;
    bit predicted;
    bit known;
    realtime reference;

    earlier = null;
    if ($urandom_range(3) == 0) begin
      layer = random_small_layer();
      configure(layer);
      start_pass(layer, 1, earlier);
      wait_core(random_range(20, 120));
    end
    layer = random_small_layer();
    configure(layer);
    record = new_pass(layer, 1);
    write_register(CTRL, 32'h1, error);
    if (error) begin
      fail("START write answered ERROR before the reset");
      void'(core.passes.pop_back());
      return;
    end
    @(posedge fab_clk);
    #0.001;
    episode = status.episodes.size() - 1;
    reference = status.episodes[episode].written_time;
    crossing_pulse(kind, core_unit, offset, reference);
    crossing_recover(kind);
    if (kind != 1) begin
      counts[0]++;
      check_status();
      return;
    end

    // a fabric reset alone: the model's acceptance edge says whether the pass runs
    if (earlier != null)
      wait_pass(earlier);
    known = !status.episodes[episode].uncertain;
    predicted = status.episodes[episode].accepted;
    for (int i = 0; i < 600 && record.first_cycle < 0; i++)
      wait_core(1);
    if (record.first_cycle >= 0) begin
      counts[1]++;
      if (known && !predicted)
        fail($sformatf("a start discarded by fab_rst_n at %0d %s cycles after its write ran", offset,
                       core_unit ? "core" : "fabric"));
      wait_pass(record);
    end else begin
      counts[2]++;
      if (known && predicted)
        fail($sformatf("a start accepted before fab_rst_n at %0d %s cycles after its write never ran", offset,
                       core_unit ? "core" : "fabric"));
      if (core.passes.size() == 1 && core.passes[0] == record)
        void'(core.passes.pop_front());
      status.settle(0);
    end
    counts[3] += !known;
    crossing_drain();
  endtask

  // a reset in one cycle of a status transfer, from a pass end or a fault pulse
  task automatic crossing_status(input int kind, input bit core_unit, input int offset, input bit fault_trigger,
                                 ref int counts [4]);
    pass_record record;
    layer_t layer;
    realtime reference;
    bit found;
    int last;

    layer = random_small_layer();
    configure(layer);
    start_pass(layer, 1, record);
    found = 0;
    last = -1;
    while (!found && last < 12) begin
      @(negedge core_clk);
      if (fault_trigger)
        found = fault === 1'b1;
      else
        found = record.done();
      if (record.done())
        last++;
    end
    if (!found) begin
      counts[3]++;
      wait_pass(record);
      check_status();
      return;
    end

    // the change is made at the edge that samples the pulse, or 6 edges after the one that takes the last beat
    @(posedge core_clk);
    if (!fault_trigger)
      repeat (6) @(posedge core_clk);
    reference = $realtime;
    crossing_pulse(kind, core_unit, offset, reference);
    crossing_recover(kind);
    counts[kind == 1 ? 1 : 0]++;
    if (kind == 1)
      wait_pass(record);
    check_status();
  endtask

  // a reset in the given fabric cycle after edge A+1 of an acceptance, so that it can come before the copy that shows
  // the pass, with STATUS read in every transfer from the START write until the reset holds the start handshake
  task automatic crossing_accept(input int kind, input int offset, ref int counts [4]);
    pass_record record;
    layer_t layer;
    transfer_t writes [$];
    transfer_t transfers [$];
    int ended;
    bit stop;
    int episode;
    int pulse;
    int last;
    realtime fields;
    bit background;

    layer = random_small_layer();
    configure(layer);
    record = new_pass(layer, 1);
    episode = status.episodes.size();
    pulse = status.pulses.size();
    writes.push_back(new_transfer(1, CTRL, 32'h1));
    ended = 0;
    stop = 0;
    fields = 0;
    quiet_bus(background);
    fork
      ahb.watch(STATUS, writes, transfers, ended, stop);
      begin
        for (int i = 0; i < 2000 && !(episode < status.episodes.size() && status.episodes[episode].late_known); i++)
          @(negedge core_clk);
        if (episode < status.episodes.size() && status.episodes[episode].late_known) begin
          while (status.core_edge < accept_fields_edge(status.episodes[episode].late_edge))
            @(negedge core_clk);
          fields = status.core_time(accept_fields_edge(status.episodes[episode].late_edge));
        end
        if (fields == 0 || fields + (offset + 1) * FAB_PERIOD_NS < $realtime) begin
          stop = 1;
        end else begin
          fork
            crossing_pulse(kind, 0, offset, fields);
            begin
              while (status.pulses.size() <= pulse || ahb.fab_cycle < status.pulses[pulse].fab_first)
                @(negedge fab_clk);
              stop = 1;
            end
          join
        end
      end
    join
    ahb.background = background;
    if (status.pulses.size() <= pulse) begin
      counts[3]++;
      wait_pass(record);
      check_status();
      return;
    end

    // the last read before the reset held the start handshake
    last = -1;
    foreach (transfers[t])
      if (!transfers[t].write && !transfers[t].error && transfers[t].sampled < status.pulses[pulse].fab_first
          && status.fab_times[transfers[t].sampled - 1] > status.episodes[episode].accept_late)
        last = t;
    if (last >= 0 && transfers[last].data[1])
      counts[0]++;

    // the first read answered OKAY after the reset shows PENDING low, and a fabric reset alone leaves the pass running
    if (kind == 1)
      access_after_reset(STATUS, 32'h2, 32'h0, 3);
    crossing_recover(kind);
    if (status.episodes[episode].uncertain || status.blind)
      counts[2]++;
    if (kind == 1) begin
      for (int i = 0; i < 400 && record.first_cycle < 0; i++)
        wait_core(1);
      if (record.first_cycle < 0)
        fail($sformatf("a start accepted before fab_rst_n at %0d fabric cycles after edge A+1 never ran", offset));
      else
        counts[1]++;
      crossing_drain();
    end else begin
      check_status();
    end
  endtask

  task automatic test_crossings();
    string sweep;
    string kinds [3] = '{"core_rst_n", "fab_rst_n", "both"};
    string transfers [3] = '{"start", "pass end", "fault"};
    int spans [2][3] = '{'{16, 14, 14}, '{32, 28, 28}};
    int counts [4];
    int offsets [$];
    layer_source source;

    sweep = "full";
    void'($value$plusargs("sweep=%s", sweep));

    // weights for every step of these layers, images and weight sums left random so that groups fault at random
    source = new_source(1, 1, 8, 2, 20);
    load_source(source);
    source = new_source(0, 6, 8, 2, 20);
    load_source(source);
    for (int k = 0; k < 72; k++) begin
      core.load_queue.push_back('{address: 11'h300 + 11'(k), data: {8{$urandom()}}});
    end
    wait_loads(400);

    crossing_traffic = 1;
    fork
      load_traffic();
    join_none
    core.load_rate = 60;
    core.ready_mode = 2;
    core.ready_percent = 75;

    for (int transfer = 0; transfer < 3; transfer++)
      for (int kind = 0; kind < 3; kind++)
        for (int unit = 0; unit < 2; unit++) begin
          offsets.delete();
          for (int o = 0; o < spans[unit][transfer]; o++)
            if (sweep != "short" || o == 0 || o == spans[unit][transfer] / 2 || o == spans[unit][transfer] - 1)
              offsets.push_back(o);
          foreach (counts[i])
            counts[i] = 0;
          foreach (offsets[i])
            if (transfer == 0)
              crossing_start(kind, unit, offsets[i], counts);
            else
              crossing_status(kind, unit, offsets[i], transfer == 2, counts);
          if (transfer == 0)
            $display("crossings %s in each %s cycle of a start transfer: %0d cases, %0d ended by a core reset, %0d ran, %0d discarded, %0d not predicted",
                     kinds[kind], unit ? "core" : "fabric", offsets.size(), counts[0], counts[1], counts[2], counts[3]);
          else
            $display("crossings %s in each %s cycle of a status transfer from a %s: %0d cases, %0d with a core reset, %0d with a fabric reset alone, %0d without the event",
                     kinds[kind], unit ? "core" : "fabric", transfers[transfer], offsets.size(), counts[0], counts[1],
                     counts[3]);
        end

    // each reset in each fabric cycle from edge A+1 of an acceptance to after the copy that shows the pass
    for (int kind = 0; kind < 3; kind++) begin
      foreach (counts[i])
        counts[i] = 0;
      for (int offset = 0; offset < 10; offset++)
        crossing_accept(kind, offset, counts);
      $display("crossings %s in each fabric cycle from edge A+1 of an acceptance: 10 cases, %0d with PENDING high up to the reset, %0d ran, %0d not predicted, %0d with the acceptance found too late",
               kinds[kind], counts[0], counts[1], counts[2], counts[3]);
      if (counts[2] != 0 || counts[3] != 0)
        fail($sformatf("%s after an acceptance: %0d cases not predicted and %0d placed too late", kinds[kind],
                       counts[2], counts[3]));
      if (counts[0] == 0)
        fail($sformatf("bench error: no %s case came between an acceptance and the copy that shows its pass",
                       kinds[kind]));
    end

    crossing_traffic = 0;
    core.ready_mode = 0;
    core.load_rate = 100;
    wait_loads(200);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.5f ns", test, seed, period_ns);
    first_reset();
    ahb.background = 1;
    case (test)
      "normal": test_normal();
      "workload": test_workload();
      "stall": test_stall();
      "fault": test_fault();
      "loads": test_loads();
      "resets": test_resets();
      "link": test_link();
      "inject": test_inject();
      "crossings": test_crossings();
      "pending": test_pending();
      "load_resets": test_load_resets();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_core(50);
    finish();
  end

endmodule
