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
    .fault      (fault)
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
    return errors + core.errors + ahb.errors + link.errors;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t: %s", $realtime, message);
  endfunction

  task automatic finish();
    if (total_errors() == 0) begin
      $display("core cycles %0d, beats %0d, load beats %0d, link beats %0d, ahb accesses %0d",
               core.cycle, core.beats_taken, core.loads_accepted, link.beats_out, ahb.accesses);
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

  function automatic pass_record new_pass(layer_t layer, bit commit);
    pass_record record;
    record = new(pass_number, layer);
    pass_number++;
    if (commit)
      record.commit(core.live.copy());
    core.passes.push_back(record);
    return record;
  endfunction

  task automatic start_pass(input layer_t layer, input bit commit, output pass_record record);
    bit error;
    write_register(CTRL, 32'h1, error);
    if (error)
      fail($sformatf("start of pass %0d answered ERROR", pass_number));
    record = new_pass(layer, commit);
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
        expected_fault_group = record.result.last_faulted_group()
                               | record.result.mismatched[record.result.last_faulted_group()] << 16;
    end
  endtask

  // STATUS, FAULT_COUNT and FAULT_GROUP once the last pass has ended
  task automatic check_status();
    poll_register(STATUS, 32'hFFFF_0007, {16'(core.passes_done), 13'd0, expected_faulted, 2'b00}, 40);
    poll_register(FAULT_COUNT, 32'h0000_FFFF, 32'(expected_fault_count), 10);
    poll_register(FAULT_GROUP, 32'h0007_FFFF, 32'(expected_fault_group), 10);
  endtask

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
    first = ahb.fab_cycle;
    forever begin
      read_register(address, data, error);
      if (!error)
        break;
      if (ahb.address_cycle - first > error_cycles) begin
        fail($sformatf("read of %h still ERROR %0d fabric cycles after reset", address, ahb.address_cycle - first));
        return;
      end
    end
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
        transfers.push_back(new_transfer(0, status_address[$urandom_range(2)], 0));
      end else begin
        if (choice < 5)
          transfers.push_back(new_transfer(0, written, 0));
        else if (choice < 7)
          transfers.push_back(new_transfer(0, CONFIGURATION[$urandom_range(4)], 0));
        else if (choice < 9)
          transfers.push_back(new_transfer(0, status_address[$urandom_range(2)], 0));
        else
          transfers.push_back(new_transfer(0, ID, 0));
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
    pin = core_reset ? "core_rst_n" : "fab_rst_n";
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
  endtask

  // random configuration writes until a pass has given some beats
  task automatic scramble_until(pass_record record, int beats);
    int start;
    start = core.cycle;
    while (record.taken < beats && core.cycle - start < 8 * beats * layer_steps(record.layer) + 4000)
      expect_write(CONFIGURATION[$urandom_range(4)], $urandom(), 0);
    if (record.taken < beats)
      fail($sformatf("pass %0d: %0d beats taken, waited for %0d", record.number, record.taken, beats));
  endtask

  // normal passes and registers

  task automatic test_registers();
    bit [31:0] value [5];
    bit [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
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
    expect_write(STATUS, 32'hFFFF_FFFF, 1);
    expect_write(FAULT_COUNT, 32'hFFFF, 1);
    expect_write(FAULT_GROUP, 32'h7_FFFF, 1);
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE);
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

    // each group's words take the next image once the group's first beat shows they are read
    for (int p = 0; p < 4; p++) begin
      if (p < 3)
        for (int g = 0; g < groups; g++)
          core.load_hooks.push_back('{pass_number: records[p].number, group: g, whole: 0, source: sources[p + 1]});
      wait_taken(records[p], 1);
      if (p < 3) begin
        start_pass(layer, 0, records[p + 1]);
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
    bit error;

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
    core_reset_checks(80);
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
    fork
      pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
      begin
        @(negedge fab_rst_n);
        wait_fab(3);
        expect_error_read(CFG_WIDTH);
        if (fab_rst_n !== 1'b1)
          @(posedge fab_rst_n);
        access_after_reset(CFG_WIDTH, 32'h7FF, 32'h4, 3);
      end
    join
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
      fork
        write_register(CTRL, 32'h1, error);
        begin
          wait_fab(1 + d);
          pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
        end
      join
      for (int i = 0; i < 600 && record.first_cycle < 0; i++)
        wait_core(1);
      if (record.first_cycle >= 0) begin
        ran++;
        wait_pass(record);
        wait_core(300);
      end else if (core.passes.size() == 1 && core.passes[0] == record) begin
        void'(core.passes.pop_front());
      end else begin
        fail("bench error: unexpected pass queue");
      end
      check_status();
    end
    $display("fabric reset in a start handshake: %0d of 10 passes ran", ran);

    // a fabric reset around the end of a pass loses or repeats no status change
    for (int d = 0; d < 8; d++) begin
      configure(source.layer);
      start_pass(source.layer, 1, record);
      wait_taken(record, GROUP_BEATS - 2);
      wait_fab(d);
      pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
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

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.5f ns", test, seed, period_ns);
    first_reset();
    case (test)
      "normal": test_normal();
      "workload": test_workload();
      "stall": test_stall();
      "fault": test_fault();
      "loads": test_loads();
      "resets": test_resets();
      "link": test_link();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_core(50);
    finish();
  end

endmodule
