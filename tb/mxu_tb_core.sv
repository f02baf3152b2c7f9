module mxu_tb_core
  import mxu_model_pkg::*;
  import mxu_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [10:0]  ld_addr,
  output logic [255:0] ld_data,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic         out_last,
  input  logic [63:0]  out_data,
  input  logic         fault,
  output logic         last_beat,
  output int           fault_word
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HISTORY = 8;

  typedef struct {
    int pass_number;
    int beat;
    int length;
  } stall_event_t;

  typedef struct {
    int pass_number;
    int group;
    int start;
    int position;
    int stalls;
    int word;
    bit consumed;
  } fault_window_t;

  // loads that start when a group's first beat is offered
  typedef struct {
    int pass_number;
    int group;
    bit whole;
    layer_source source;
  } load_hook_t;

  int errors = 0;
  int cycle = 0;
  int seed = 1;

  // load port
  mxu_model live;
  load_beat_t load_queue [$];
  int load_rate = 100;
  int loads_accepted = 0;
  int last_accept_cycle = -1;
  bit offered = 0;
  int accept_cycles [$];
  bit accept_log = 0;

  // expected passes, oldest first
  pass_record passes [$];
  int passes_done = 0;
  int beats_taken = 0;

  // out_ready patterns
  int ready_mode = 0;
  int ready_percent = 100;
  stall_event_t stall_events [$];
  int hold_low = 0;

  // stream and stall register as seen at the ports
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [63:0] previous_data;
  logic previous_last;
  bit stall_register = 0;
  bit previous_stall_register = 0;
  int stall_cycles = 0;
  int last_stall_cycle = -1000;

  // fault checking
  fault_window_t windows [$];
  int max_fault_latency = -1;
  int fault_latency_samples = 0;
  load_hook_t load_hooks [$];

  // core reset as seen at the pin
  bit pin [HISTORY];
  int samples = 0;
  bit flushed = 0;
  bit judged = 0;
  logic sampled_ready;
  logic sampled_valid;
  bit seeded = 0;

  // core reset as the rising edges that it holds, counted from the pin's edges. A rising edge within PIN_MARGIN of a
  // pin edge may see either level, so it is judged neither held nor free.
  localparam realtime PIN_MARGIN = 0.02;
  localparam int NEVER = 32'h7FFF_FFFF;
  int core_edge = 0;
  realtime core_edge_time = 0;
  bit reset_low = 1;
  realtime fall_time = 0;
  realtime rise_time = 0;
  int fall_clear = 0;
  bit fall_near = 0;
  int rise_clear = 0;
  bit rise_near = 0;
  bit rise_judged = 1;

  // load port at the first held edge
  int first_held = NEVER;
  bit first_held_offered = 0;
  bit first_held_taken = 0;
  bit [10:0] first_held_address;
  int handshake_edges [$];
  bit [10:0] handshake_addresses [$];

  initial begin
    ld_valid = 0;
    ld_addr = '0;
    ld_data = '0;
    out_ready = 0;
    last_beat = 0;
    fault_word = -1;
    live = new();
    foreach (pin[i])
      pin[i] = 0;
    void'($value$plusargs("seed=%d", seed));
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic bit pin_low(int first, int last);
    if (samples <= last)
      return 0;
    for (int i = first; i <= last; i++)
      if (pin[i])
        return 0;
    return 1;
  endfunction

  function automatic bit reset_recent();
    for (int i = 0; i < HISTORY; i++)
      if (!pin[i] || i >= samples)
        return 1;
    return 0;
  endfunction

  // a core reset ends every pass and every pending fault, and clears the bias sum
  function automatic void flush();
    live.bias_sum = 0;
    passes.delete();
    windows.delete();
    stall_events.delete();
    load_hooks.delete();
    hold_low = 0;
    passes_done = 0;
    flushed = 1;
  endfunction

  function automatic void first_appearance();
    pass_record record;
    int beat;
    int group;
    fault_window_t window;
    if (passes.size() == 0) begin
      fail($sformatf("beat %h offered with no pass running", out_data));
      return;
    end
    record = passes[0];
    if (record.result == null && !record.capture) begin
      fail($sformatf("bench error: pass %0d has no expected result", record.number));
      return;
    end
    beat = record.taken;
    group = beat / GROUP_BEATS;

    // first beat of a group
    if (beat % GROUP_BEATS == 0) begin
      record.group_first[group] = cycle;
      if (beat == 0)
        record.first_cycle = cycle;
      if (group > 0 && last_stall_cycle < record.group_first[group - 1] - 4
          && cycle - record.group_first[group - 1] != layer_steps(record.layer))
        fail($sformatf("pass %0d group %0d first beat %0d cycles after the previous group's, K is %0d",
                       record.number, group, cycle - record.group_first[group - 1], layer_steps(record.layer)));
      for (int i = load_hooks.size() - 1; i >= 0; i--)
        if (load_hooks[i].pass_number == record.number && load_hooks[i].group == group) begin
          if (load_hooks[i].whole)
            load_hooks[i].source.add_all_beats(load_queue);
          else
            load_hooks[i].source.add_image_beats(load_queue, group * load_hooks[i].source.layer.words,
                                                 load_hooks[i].source.layer.words);
          load_hooks.delete(i);
        end
    end

    // scripted back-pressure
    if (stall_events.size() > 0 && stall_events[0].pass_number == record.number && stall_events[0].beat == beat) begin
      hold_low = stall_events[0].length;
      void'(stall_events.pop_front());
    end

    // last beat of a faulted group opens its window
    if (beat % GROUP_BEATS == GROUP_BEATS - 1 && !record.capture && record.result.faulted[group]) begin
      window.pass_number = record.number;
      window.group = group;
      window.start = cycle;
      window.position = -4;
      window.stalls = stall_cycles;
    window.word = group | record.result.mismatched[group] << 16;
      window.consumed = 0;
      windows.push_back(window);
    end
  endfunction

  function automatic void take_beat();
    pass_record record;
    int beat;
    bit [63:0] expected;
    record = passes[0];
    beat = record.taken;
    beats_taken++;
    if (record.capture) begin
      record.captured.push_back(out_data);
    end else begin
      expected = record.result.beats[beat];
      if (out_data !== expected || out_last !== (beat % GROUP_BEATS == GROUP_BEATS - 1))
        fail($sformatf("pass %0d group %0d beat %0d: out_data %h out_last %b, expected %h %b",
                       record.number, beat / GROUP_BEATS, beat % GROUP_BEATS, out_data, out_last,
                       expected, beat % GROUP_BEATS == GROUP_BEATS - 1));
    end
    record.taken++;
    if (record.done()) begin
      last_beat = 1;
      record.last_cycle = cycle;
      passes_done++;
      void'(passes.pop_front());
    end
  endfunction

  function automatic void check_fault();
    bit matched;
    int latency;
    for (int i = 0; i < windows.size(); i++)
      if (windows[i].start < cycle)
        windows[i].position += 1 - previous_stall_register;
    if (fault === 1'b1) begin
      matched = 0;
      for (int i = 0; i < windows.size(); i++)
        if (!matched && !windows[i].consumed && windows[i].position == 0) begin
          windows[i].consumed = 1;
          fault_word = windows[i].word;
          matched = 1;
          if (stall_cycles == windows[i].stalls) begin
            latency = cycle - windows[i].start + 2;
            fault_latency_samples++;
            if (latency > max_fault_latency)
              max_fault_latency = latency;
          end
        end
      if (!matched)
        fail("fault pulse outside the cycle specified for any faulted group");
    end
    for (int i = windows.size() - 1; i >= 0; i--)
      if (windows[i].position > 0) begin
        if (!windows[i].consumed)
          fail($sformatf("no fault pulse for faulted group %0d of pass %0d, its last beat first offered at cycle %0d",
                         windows[i].group, windows[i].pass_number, windows[i].start));
        windows.delete(i);
      end
  endfunction

  function automatic bit decide_ready();
    if (hold_low > 0) begin
      hold_low--;
      return 0;
    end
    case (ready_mode)
      0: return 1;
      1: return $urandom_range(99) < ready_percent;
      default: begin
        if (out_valid === 1'b1)
          return $urandom_range(99) < ready_percent;
        return 1'($urandom());
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    bit ready;
    bit accept;
    load_beat_t beat;

    if (!seeded) begin
      void'($urandom(seed + 1));
      seeded = 1;
    end

    sampled_ready = ld_ready;
    sampled_valid = out_valid;
    last_beat = 0;
    fault_word = -1;

    // pin history, index 0 is this cycle
    for (int i = HISTORY - 1; i > 0; i--)
      pin[i] = pin[i - 1];
    pin[0] = core_rst_n === 1'b1;
    samples++;

    // outputs low during core reset
    if (pin_low(2, 4)) begin
      judged = 1;
      if (ld_ready !== 1'b0 || out_valid !== 1'b0 || fault !== 1'b0)
        fail($sformatf("ld_ready %b out_valid %b fault %b during core reset", ld_ready, out_valid, fault));
      if (!flushed)
        flush();
    end else if (pin[0]) begin
      flushed = 0;
    end
    if (judged && !pin_low(2, 4)) begin
      if ($isunknown({ld_ready, out_valid, fault}))
        fail($sformatf("ld_ready %b out_valid %b fault %b", ld_ready, out_valid, fault));
      if (out_valid === 1'b1 && $isunknown({out_last, out_data}))
        fail($sformatf("out_last %b out_data %h while valid", out_last, out_data));
    end

    // stall register from the ports
    previous_stall_register = stall_register;
    stall_register = previous_valid && !previous_ready && !pin_low(2, 4);
    if (stall_register) begin
      stall_cycles++;
      last_stall_cycle = cycle;
    end

    // an offered beat stays until taken
    if (judged && previous_valid && !previous_ready && !reset_recent()
        && (out_valid !== 1'b1 || out_data !== previous_data || out_last !== previous_last))
      fail($sformatf("beat %h changed to valid %b data %h before it was taken", previous_data, out_valid, out_data));

    // three low samples of the pin may already hold the core at this edge, so a pulse that the reset takes is
    // not missed
    if (judged && !pin_low(2, 4)) begin
      if (out_valid === 1'b1 && !stall_register)
        first_appearance();
      if (!pin_low(0, 2))
        check_fault();
    end

    // out_ready for this cycle
    ready = decide_ready();
    out_ready <= ready;
    if (judged && out_valid === 1'b1 && ready && passes.size() > 0)
      take_beat();
    previous_valid = out_valid === 1'b1;
    previous_ready = ready;
    previous_data = out_data;
    previous_last = out_last;

    // a load beat stays offered until accepted
    if (!offered)
      offered = load_queue.size() > 0 && $urandom_range(99) < load_rate;
    if (offered) begin
      beat = load_queue[0];
      accept = ld_ready === 1'b1;
      ld_valid <= 1;
      ld_addr <= beat.address;
      ld_data <= beat.data;
      if (accept) begin
        live.load(beat.address, beat.data);
        void'(load_queue.pop_front());
        loads_accepted++;
        last_accept_cycle = cycle;
        if (accept_log)
          accept_cycles.push_back(cycle);
        offered = 0;
      end
    end else begin
      ld_valid <= 0;
      ld_addr <= 11'($urandom());
      ld_data <= {8{$urandom()}};
    end
  end

  // registered outputs hold through the input changes at the falling edge
  always @(posedge core_clk) begin
    if (judged && !reset_recent() && (ld_ready !== sampled_ready || out_valid !== sampled_valid))
      fail($sformatf("ld_ready %b out_valid %b changed within the cycle from %b %b", ld_ready, out_valid,
                     sampled_ready, sampled_valid));
    cycle++;
  end

  // the pin starts low, as if it fell at time 0
  always @(negedge core_rst_n) begin
    if ($realtime > 0) begin
      reset_low = 1;
      fall_time = $realtime;
      fall_near = core_edge > 0 && core_edge_time >= fall_time - PIN_MARGIN;
      fall_clear = core_edge - fall_near;
      first_held = NEVER;
      rise_judged = 1;
    end
  end

  always @(posedge core_rst_n) begin
    reset_low = 0;
    rise_time = $realtime;
    rise_near = core_edge > 0 && core_edge_time >= rise_time - PIN_MARGIN;
    rise_clear = core_edge - rise_near;
    rise_judged = 0;
  end

  function automatic int held_from();
    return fall_clear + fall_near + RESET_FIRST_EDGE;
  endfunction

  function automatic int held_to();
    return reset_low ? NEVER : rise_clear + RESET_LAST_EDGE;
  endfunction

  // the handshake as the design samples it, from the values before this edge
  always @(posedge core_clk) begin
    bit held;
    core_edge++;
    core_edge_time = $realtime;
    if (reset_low && !fall_near && core_edge == fall_clear + 1 && $realtime <= fall_time + PIN_MARGIN)
      fall_near = 1;
    if (!reset_low && !rise_near && core_edge == rise_clear + 1 && $realtime <= rise_time + PIN_MARGIN)
      rise_near = 1;

    // no beat accepted at an edge that the reset holds, the first one included
    held = core_edge >= held_from() && core_edge <= held_to();
    if (held) begin
      if (core_edge == held_from()) begin
        first_held = core_edge;
        first_held_offered = ld_valid === 1'b1;
        first_held_taken = ld_valid === 1'b1 && ld_ready === 1'b1;
        first_held_address = ld_addr;
      end
      if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
        fail($sformatf("load beat to %h accepted at core edge %0d, edge %0d after core_rst_n fell, which the reset holds",
                       ld_addr, core_edge, core_edge - fall_clear));
      end else if (ld_ready !== 1'b0) begin
        fail($sformatf("ld_ready %b at core edge %0d, edge %0d after core_rst_n fell, which the reset holds", ld_ready,
                       core_edge, core_edge - fall_clear));
      end
    end

    // ld_ready low after the last held edge, high after the third edge past the rise
    if (!reset_low && !rise_judged) begin
      if (core_edge == rise_clear + RESET_LAST_EDGE + 1 && ld_ready !== 1'b0)
        fail($sformatf("ld_ready %b at core edge %0d, edge %0d after core_rst_n rose", ld_ready, core_edge,
                       core_edge - rise_clear));
      if (core_edge == rise_clear + rise_near + RESET_LAST_EDGE + 2) begin
        rise_judged = 1;
        if (ld_ready !== 1'b1)
          fail($sformatf("ld_ready %b at core edge %0d, edge %0d after core_rst_n rose", ld_ready, core_edge,
                         core_edge - rise_clear));
      end
    end

    // the latest handshakes
    if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
      handshake_edges.push_back(core_edge);
      handshake_addresses.push_back(ld_addr);
      if (handshake_edges.size() > HISTORY) begin
        void'(handshake_edges.pop_front());
        void'(handshake_addresses.pop_front());
      end
    end
  end

endmodule
