`timescale 1ns/1ps

module mxu_tile_replay_tb;
  import mxu_pkg::*;

  localparam string HEADER = "core_rst_n bc_valid bc_first bc_last bc_act wt_data stall cfg_valid cfg_channel cfg_scale cfg_bias cfg_shift scan_en scan_in drn_valid drn_last drn_q drn_residual";

  real period_ns = 0.83333;
  real input_ns = 0;
  int edges = 0;
  string path;
  int file;
  int line_number;
  string line;

  logic core_clk = 0;
  logic core_rst_n;
  logic bc_valid;
  logic bc_first;
  logic bc_last;
  logic [ACT_WIDTH*PIXELS-1:0] bc_act;
  logic [ACT_WIDTH*TILE_CHANNELS-1:0] wt_data;
  logic stall;
  logic cfg_valid;
  logic [$clog2(TILE_CHANNELS)-1:0] cfg_channel;
  logic [SCALE_WIDTH-1:0] cfg_scale;
  logic [BIAS_WIDTH-1:0] cfg_bias;
  logic [SHIFT_WIDTH-1:0] cfg_shift;
  logic scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  wire drn_valid;
  wire drn_last;
  wire [ACT_WIDTH-1:0] drn_q;
  wire [Z_WIDTH-1:0] drn_residual;
  wire [TILE_SCAN_CHAINS-1:0] scan_out;

  // one edge's line of the recording
  typedef struct {
    logic core_rst_n;
    logic bc_valid;
    logic bc_first;
    logic bc_last;
    logic [ACT_WIDTH*PIXELS-1:0] bc_act;
    logic [ACT_WIDTH*TILE_CHANNELS-1:0] wt_data;
    logic stall;
    logic cfg_valid;
    logic [$clog2(TILE_CHANNELS)-1:0] cfg_channel;
    logic [SCALE_WIDTH-1:0] cfg_scale;
    logic [BIAS_WIDTH-1:0] cfg_bias;
    logic [SHIFT_WIDTH-1:0] cfg_shift;
    logic scan_en;
    logic [TILE_SCAN_CHAINS-1:0] scan_in;
    logic drn_valid;
    logic drn_last;
    logic [ACT_WIDTH-1:0] drn_q;
    logic [Z_WIDTH-1:0] drn_residual;
  } ports_t;

  ports_t next;

  mxu_tile u_tile (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bc_valid     (bc_valid),
    .bc_first     (bc_first),
    .bc_last      (bc_last),
    .bc_act       (bc_act),
    .wt_data      (wt_data),
    .stall        (stall),
    .cfg_valid    (cfg_valid),
    .cfg_channel  (cfg_channel),
    .cfg_scale    (cfg_scale),
    .cfg_bias     (cfg_bias),
    .cfg_shift    (cfg_shift),
    .drn_valid    (drn_valid),
    .drn_last     (drn_last),
    .drn_q        (drn_q),
    .drn_residual (drn_residual),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clock with edges at exact multiples of the half period, as the top's testbench makes it
  initial begin
    realtime edge_time;
    edge_time = 0;
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  function automatic void fail(string message);
    $display("REPLAY FAIL %s", message);
    $fatal(1);
  endfunction

  // the next line of the recording, which must hold every field
  function automatic ports_t read_line();
    ports_t ports;
    string rest;
    int fields;
    line_number++;
    if ($fgets(line, file) == 0)
      fail($sformatf("%s ends at line %0d, short of the %0d edges asked for", path, line_number, edges));
    fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %s",
                     ports.core_rst_n, ports.bc_valid, ports.bc_first, ports.bc_last, ports.bc_act, ports.wt_data,
                     ports.stall, ports.cfg_valid, ports.cfg_channel, ports.cfg_scale, ports.cfg_bias, ports.cfg_shift,
                     ports.scan_en, ports.scan_in, ports.drn_valid, ports.drn_last, ports.drn_q, ports.drn_residual, rest);
    if (fields != 18)
      fail($sformatf("%s line %0d: %0d fields read, not 18", path, line_number, fields));
    return ports;
  endfunction

  task automatic apply(ports_t ports);
    core_rst_n = ports.core_rst_n;
    bc_valid = ports.bc_valid;
    bc_first = ports.bc_first;
    bc_last = ports.bc_last;
    bc_act = ports.bc_act;
    wt_data = ports.wt_data;
    stall = ports.stall;
    cfg_valid = ports.cfg_valid;
    cfg_channel = ports.cfg_channel;
    cfg_scale = ports.cfg_scale;
    cfg_bias = ports.cfg_bias;
    cfg_shift = ports.cfg_shift;
    scan_en = ports.scan_en;
    scan_in = ports.scan_in;
  endtask

  // a bit that the sources knew must match exactly; one that they left unknown is not judged
  function automatic bit differs(logic [Z_WIDTH-1:0] netlist, logic [Z_WIDTH-1:0] sources);
    return (netlist ==? sources) !== 1'b1;
  endfunction

  initial begin
    int compared;
    int valid_compared;

    if (!$value$plusargs("tile_ports=%s", path))
      fail("no +tile_ports=FILE given");
    if (!$value$plusargs("edges=%d", edges) || edges <= 0)
      fail("no +edges=N given");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("input_ns=%f", input_ns) || input_ns <= 0 || input_ns >= period_ns / 2)
      fail($sformatf("no +input_ns=T given within the first half period, which ends at %0.4f ns", period_ns / 2));
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("%s cannot be read", path));
    line_number = 1;
    if ($fgets(line, file) == 0 || line != {HEADER, "\n"})
      fail($sformatf("%s line 1 is not the recorder's header", path));
    $display("replay of %s: %0d edges at %0.5f ns, inputs %0.4f ns after each edge", path, edges, period_ns, input_ns);

    // the first edge's inputs stand before it, as the top's registers left them
    next = read_line();
    apply(next);
    compared = 0;
    valid_compared = 0;

    // outputs are judged 5 ps before each edge, and the next inputs follow each edge
    for (int edge_number = 0; edge_number < edges; edge_number++) begin
      #((edge_number + 0.5) * period_ns - 0.005 - $realtime);
      if (differs(drn_valid, next.drn_valid) || differs(drn_last, next.drn_last) || differs(drn_q, next.drn_q)
          || differs(drn_residual, next.drn_residual))
        fail($sformatf("edge %0d: netlist drn_valid %b drn_last %b drn_q %h drn_residual %h, sources %b %b %h %h",
                       edge_number, drn_valid, drn_last, drn_q, drn_residual,
                       next.drn_valid, next.drn_last, next.drn_q, next.drn_residual));
      compared++;
      valid_compared += next.drn_valid === 1'b1;
      @(posedge core_clk);
      if (edge_number + 1 < edges) begin
        next = read_line();
        #(input_ns);
        apply(next);
      end
    end

    if (valid_compared == 0)
      fail("no valid drain output compared");

    // the run ends where the next edge's line would be judged, so that it holds whole cycles
    #((edges + 0.5) * period_ns - 0.005 - $realtime);
    $display("REPLAY PASS %0d edges, %0d drain outputs equal to the sources', end at %0.3f ns", compared, valid_compared,
             $realtime);
    $finish;
  end

endmodule
