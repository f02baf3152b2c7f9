module mxu_tb_status
  import mxu_model_pkg::*;
  import mxu_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        fab_clk,
  input  logic        core_rst_n,
  input  logic        fab_rst_n,
  input  logic        ld_valid,
  input  logic        ld_ready,
  input  logic [10:0] ld_addr,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic        fault,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        last_beat,
  input  int          fault_word
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD_NS = 1.66667;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam realtime UNKNOWN = 1.0e12;

  // a core-side state and the edges that bound its showing
  typedef struct {
    realtime changed;
    int deadline;
    core_status_t state;
    bit cleared;
    bit extended;
    bit moved [STATUS_FIELDS];
    realtime latest;
    realtime older_until;
  } entry_t;

  // one START write answered OKAY
  typedef struct {
    int written;
    realtime written_time;
    int ready_edge;
    int ready_late;
    bit accepted;
    bit uncertain;
    realtime accept_early;
    realtime accept_late;
    int accept_edge;
    int late_edge;
    bit late_known;
    int accept_number;
    int cleared;
    int reset_low;
    bit reset_since;
    bit seen_low;
    realtime high_until;
    int entry;
  } episode_t;

  typedef struct {
    int accepted;
    bit activation;
  } buffered_t;

  // a reset pulse as counts of each clock's edges
  typedef struct {
    bit core_pin;
    int core_first;
    int core_last;
    int fab_first;
    int fab_last;
    realtime fall;
  } pulse_t;

  int errors = 0;
  int pending_untimed = 0;
  int changes_untimed = 0;
  int reads_checked = 0;
  bit blind = 0;
  int blind_cases = 0;
  int void_starts = 0;

  int core_edge = 0;
  bit core_reset_seen = 0;
  int first_release = NEVER;
  int fab_edge = 0;
  realtime core_times [$];
  realtime fab_times [$];

  entry_t history [$];
  int floor_index = 0;
  int last_status_read = 0;
  bit status_bracketed = 0;
  bit status_adjacent = 0;
  int last_informed = 0;
  realtime reads_since = 0;
  episode_t episodes [$];
  pulse_t pulses [$];

  // passes as the core runs them
  bit running = 0;
  int running_end = NEVER;
  int pending_end = NEVER;
  int busy_from = NEVER;
  int accept_entry = -1;

  // load buffer, at the earliest and the latest write edges
  buffered_t early_queue [$];
  buffered_t late_queue [$];
  int early_written = 0;
  int late_written = 0;
  bit late_uncertain = 0;

  // late branch while the early one has accepted
  int late_free = 0;
  bit window_activation = 0;

  // AHB-Lite bus as the slave sees it
  bit data_phase = 0;
  bit phase_write;
  bit [11:0] phase_address;
  bit [2:0] phase_size;
  int phase_sampled;

  // largest latency of each field in fabric cycles, and the least that the reads allow for it
  real latency [STATUS_FIELDS];
  real latency_floor [STATUS_FIELDS];
  int latency_samples [STATUS_FIELDS];

  // PENDING falls seen between STATUS reads at consecutive edges, which time them exactly
  real pending_exact = 0;
  int pending_exact_samples = 0;
  string field_names [STATUS_FIELDS] = '{"busy", "pending", "faulted", "passes", "fault_count", "fault_group"};

  initial begin
    entry_t first;
    first.changed = 0;
    first.deadline = 0;
    first.state = status_reset();
    first.cleared = 1;
    first.extended = 0;
    foreach (first.moved[f])
      first.moved[f] = 0;
    first.latest = 0;
    first.older_until = 0;
    history.push_back(first);
    foreach (latency[f]) begin
      latency[f] = 0;
      latency_floor[f] = 0;
      latency_samples[f] = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t status: %s", $realtime, message);
  endfunction

  // edges of a clock up to a time, the edge at that time included
  function automatic int edges_upto(ref realtime times [$], input realtime moment);
    int low;
    int high;
    int middle;
    low = 0;
    high = times.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (times[middle] <= moment)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic int fab_upto(realtime moment);
    return edges_upto(fab_times, moment);
  endfunction

  function automatic int core_upto(realtime moment);
    return edges_upto(core_times, moment);
  endfunction

  function automatic bit core_held(int edge_number);
    foreach (pulses[i])
      if (edge_number >= pulses[i].core_first && edge_number <= pulses[i].core_last)
        return 1;
    return 0;
  endfunction

  function automatic bit core_pin_held(int edge_number);
    foreach (pulses[i])
      if (pulses[i].core_pin && edge_number >= pulses[i].core_first && edge_number <= pulses[i].core_last)
        return 1;
    return 0;
  endfunction

  function automatic bit fab_held(int edge_number, bit core_pin);
    foreach (pulses[i])
      if (pulses[i].core_pin == core_pin && edge_number >= pulses[i].fab_first && edge_number <= pulses[i].fab_last)
        return 1;
    return 0;
  endfunction

  function automatic realtime core_period();
    if (core_times.size() < 2)
      return 1.0;
    return core_times[core_times.size() - 1] - core_times[core_times.size() - 2];
  endfunction

  // the latest change, merged with one made at the same edge
  function automatic void change(core_status_t state, realtime late_edge, bit cleared = 0);
    entry_t entry;
    core_status_t previous;
    int deadline;
    previous = history[history.size() - 1].state;
    deadline = shown_edge(fab_upto(late_edge));
    if (history[history.size() - 1].changed == $realtime && history.size() > 1) begin
      previous = history[history.size() - 2].state;
      history[history.size() - 1].state = state;
      history[history.size() - 1].cleared |= cleared;
      if (deadline > history[history.size() - 1].deadline)
        history[history.size() - 1].deadline = deadline;
      for (int f = 0; f < STATUS_FIELDS; f++)
        history[history.size() - 1].moved[f] = field_changed(previous, state, f);
      return;
    end
    entry.changed = $realtime;
    entry.deadline = deadline;
    entry.state = state;
    entry.cleared = cleared;
    entry.extended = 0;
    foreach (entry.moved[f])
      entry.moved[f] = field_changed(previous, state, f);
    entry.latest = $realtime;
    entry.older_until = $realtime;
    history.push_back(entry);
  endfunction

  function automatic core_status_t latest();
    return history[history.size() - 1].state;
  endfunction

  // a start whose fate the ports can't tell stops the checks of the fields it moves
  function automatic void lose_track(string reason);
    if (!blind)
      blind_cases++;
    blind = 1;
    $display("status: start outcome not predicted (%s), status reads unchecked until the next core reset", reason);
  endfunction

  // bench knowledge of a start that the ports could not settle
  function automatic void settle(bit ran);
    running = ran;
    running_end = NEVER;
    busy_from = 0;
  endfunction

  // the accepted pass's fields may show from edge A+1 of the earliest acceptance until the latest one is shown
  function automatic void bound_entry(int index);
    int entry;
    int deadline;
    entry = episodes[index].entry;
    if (entry < 0)
      return;
    deadline = shown_edge(fab_upto(episodes[index].accept_late + core_period()));
    if (history[entry].deadline == NEVER || deadline > history[entry].deadline)
      history[entry].deadline = deadline;
    history[entry].latest = episodes[index].accept_late + core_period();
  endfunction

  // a START answered OKAY shows that the start ahead of it had been accepted by its address phase, so one that still
  // waits on the late branch was accepted at the earliest edge, and the buffer is the early branch's
  function automatic void accept_early_branch(int index);
    episodes[index].late_known = 1;
    episodes[index].accept_late = episodes[index].accept_early;
    episodes[index].late_edge = episodes[index].accept_edge;
    bound_entry(index);
    late_queue = early_queue;
    late_written = early_written;
    late_uncertain = window_activation;
    window_activation = 0;
  endfunction

  // a core edge at the instant at which a START write ends may count as the first edge after it or not, so the
  // latest acceptance is sought from one edge later. The edge is found at the next core edge, once the simulator has
  // run both clocks' events of that instant in whichever order.
  function automatic void resolve_ready();
    int upto;
    bit coincident;
    for (int i = episodes.size() - 1; i >= 0 && episodes[i].ready_edge == NEVER; i--) begin
      upto = core_upto(episodes[i].written_time);
      coincident = upto > 0 && core_times[upto - 1] == episodes[i].written_time;
      episodes[i].ready_edge = start_ready_edge(upto - coincident);
      episodes[i].ready_late = episodes[i].ready_edge + coincident;
    end
  endfunction

  // core side

  function automatic void core_events();
    core_status_t state;
    int last_early;
    int last_late;
    buffered_t beat;
    buffered_t buffered [$];
    int written;
    episode_t episode;
    bit held;
    bit late_waiting;
    int open;

    held = core_pin_held(core_edge);

    // core reset clears every core-side field, the pending start, the pass and the load buffer
    foreach (pulses[i])
      if (pulses[i].core_pin && core_edge == pulses[i].core_first) begin
        change(status_reset(), $realtime, 1);
        running = 0;
        running_end = NEVER;
        pending_end = NEVER;
        early_queue.delete();
        late_queue.delete();
        late_uncertain = 0;
        blind = 0;
      end

    // a held handshake discards the start that it has not accepted
    open = episodes.size() - 1;
    if (open >= 0 && !episodes[open].accepted && episodes[open].cleared == NEVER)
      foreach (pulses[i])
        if (core_edge == pulses[i].core_first) begin
          episodes[open].cleared = pulses[i].fab_first;
          episodes[open].reset_since = 1;
        end

    // a fabric reset alone within the bounds of the acceptance edge may have discarded the start or not, while
    // a core reset ends the pass either way
    if (open >= 0 && episodes[open].accepted && !episodes[open].late_known && !held)
      foreach (pulses[i])
        if (core_edge == pulses[i].core_first) begin
          lose_track("fabric reset between the earliest and the latest acceptance edge");
          episodes[open].uncertain = 1;
        end

    if (held)
      return;

    // pass end
    if (core_edge == pending_end) begin
      change(status_pass_end(latest()), $realtime);
      pending_end = NEVER;
    end

    // acceptance, with the buffer as it stood before this edge
    if (open >= 0 && !episodes[open].accepted && episodes[open].cleared == NEVER) begin
      last_early = early_queue.size() > 0 ? NEVER : early_written;
      if (start_accepted(core_edge, episodes[open].ready_edge, running ? running_end : 0, last_early,
                         core_held(core_edge))) begin
        episodes[open].accepted = 1;
        episodes[open].accept_early = $realtime;
        episodes[open].accept_edge = core_edge;
        episodes[open].accept_number = latest().accepted + 1;
        late_free = running ? running_end + 1 : core_edge;
        window_activation = 0;
        running = 1;
        running_end = NEVER;
        busy_from = core_edge;
      end
    end
    if (open >= 0 && episodes[open].accepted && !episodes[open].late_known && !episodes[open].uncertain) begin
      last_late = late_queue.size() > 0 ? NEVER : late_written;
      if (start_accepted(core_edge, episodes[open].ready_late, 0, last_late, core_held(core_edge))) begin
        episodes[open].late_known = 1;
        episodes[open].accept_late = $realtime + (late_uncertain ? 4 : 0) * core_period();
        episodes[open].late_edge = core_edge + (late_uncertain ? 4 : 0);
        late_uncertain = 0;
        bound_entry(open);

        // the beats that kept the start waiting on the late branch were written there ahead of its pass and are
        // held on the early branch, so from here the late branch's buffer is the emptier one
        if (core_edge > episodes[open].accept_edge) begin
          buffered = early_queue;
          early_queue = late_queue;
          late_queue = buffered;
          written = early_written;
          early_written = late_written;
          late_written = written;
          late_uncertain = window_activation;
        end
        window_activation = 0;
      end
    end
    if (running && core_edge == accept_fields_edge(busy_from)) begin
      change(status_accept(latest()), $realtime);
      accept_entry = history.size() - 1;
      if (open >= 0 && episodes[open].accepted && episodes[open].entry < 0) begin
        episodes[open].entry = accept_entry;
        if (!episodes[open].late_known) begin
          history[accept_entry].latest = UNKNOWN;
          history[accept_entry].deadline = NEVER;
        end else if (episodes[open].accept_late + core_period() > $realtime)
          history[accept_entry].latest = episodes[open].accept_late + core_period();
      end
    end

    // load buffer writes, one beat an edge, other beats than activation words held while a pass is busy
    late_waiting = open >= 0 && episodes[open].accepted && !episodes[open].late_known && !episodes[open].uncertain;
    if (early_queue.size() > 0 && early_queue[0].accepted < core_edge
        && (early_queue[0].activation || !running || core_edge < busy_from || core_edge >= running_end)) begin
      window_activation |= late_waiting && early_queue[0].activation;
      void'(early_queue.pop_front());
      early_written = core_edge;
    end
    if (late_queue.size() > 0 && late_queue[0].accepted < core_edge
        && (late_queue[0].activation || (late_waiting ? core_edge >= late_free
                                         : !running || core_edge < busy_from || core_edge - 1 >= running_end))) begin
      if (late_queue[0].activation && !late_waiting && running && core_edge >= busy_from)
        late_uncertain = 1;
      void'(late_queue.pop_front());
      late_written = core_edge;
    end
    if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
      beat.accepted = core_edge;
      beat.activation = load_activation(ld_addr);
      early_queue.push_back(beat);
      late_queue.push_back(beat);
    end

    // output beats and faults
    if (out_valid === 1'b1 && out_ready === 1'b1 && last_beat) begin
      pending_end = pass_end_edge(core_edge);
      running_end = pending_end;
    end
    if (fault === 1'b1) begin
      change(status_fault(latest(), fault_word < 0 ? 19'h7FFFF : 19'(fault_word)), $realtime);
    end

    if (running && core_edge == running_end)
      running = 0;
  endfunction

  // the start state is left open until the first core reset ends, so port events before it are not history
  always @(posedge core_clk) begin
    core_edge++;
    core_times.push_back($realtime);
    resolve_ready();
    if (core_rst_n === 1'b0) begin
      core_reset_seen = 1;
    end else if (core_reset_seen && first_release == NEVER) begin
      first_release = reset_last_edge(core_edge - 1);
    end
    if (core_edge > first_release) begin
      core_events();
    end
  end

  // reset pins

  always @(negedge core_rst_n) pin_fall(1);
  always @(negedge fab_rst_n) pin_fall(0);
  always @(posedge core_rst_n) pin_rise(1);
  always @(posedge fab_rst_n) pin_rise(0);

  function automatic void pin_fall(bit core_pin);
    pulse_t pulse;
    if ($realtime == 0)
      return;
    pulse.core_pin = core_pin;
    pulse.fall = $realtime;
    pulse.core_first = reset_first_edge(core_upto($realtime));
    pulse.fab_first = reset_first_edge(fab_upto($realtime));
    pulse.core_last = NEVER;
    pulse.fab_last = NEVER;
    pulses.push_back(pulse);
    foreach (episodes[i]) begin
      episodes[i].reset_since = 1;
      if (pending_reset_edge(fab_upto($realtime)) < episodes[i].reset_low)
        episodes[i].reset_low = pending_reset_edge(fab_upto($realtime));
    end
  endfunction

  // changes not yet shown when the pin fell are shown 12 fabric edges after both halves leave reset
  function automatic void pin_rise(bit core_pin);
    realtime released;
    int deadline;
    if ($realtime == 0)
      return;
    for (int i = pulses.size() - 1; i >= 0; i--)
      if (pulses[i].core_pin == core_pin && pulses[i].core_last == NEVER) begin
        pulses[i].core_last = reset_last_edge(core_upto($realtime));
        pulses[i].fab_last = reset_last_edge(fab_upto($realtime));
        fork
          release_later(i);
        join_none
        break;
      end
  endfunction

  task automatic release_later(int index);
    int deadline;
    int first_read;
    wait (core_edge >= pulses[index].core_last && fab_edge >= pulses[index].fab_last);
    deadline = shown_edge(fab_upto($realtime > fab_times[pulses[index].fab_last - 1] ? $realtime
                                                                                   : fab_times[pulses[index].fab_last - 1]));
    first_read = pulses[index].fab_last + 1;
    for (int j = history.size() - 1; j > 0; j--) begin
      if (history[j].changed < pulses[index].fall && history[j].deadline <= fab_upto(pulses[index].fall))
        break;
      if (pulses[index].core_pin && history[j].changed >= pulses[index].fall && history[j].cleared)
        history[j].deadline = first_read;
      else if (history[j].deadline < deadline) begin
        history[j].deadline = deadline;
        history[j].extended = 1;
      end
    end
  endtask

  // fabric side

  function automatic bit core_address(bit [11:0] address);
    return address >= CTRL && address <= FAULT_GROUP;
  endfunction

  always @(posedge fab_clk) begin
    fab_edge++;
    fab_times.push_back($realtime);

    // data phase that ends at this edge
    if (data_phase && hreadyout === 1'b1) begin
      transfer_end(hresp === 1'b1);
      data_phase = 0;
    end

    // address phase
    if (!data_phase && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
      data_phase = 1;
      phase_write = hwrite === 1'b1;
      phase_address = haddr;
      phase_size = hsize;
      phase_sampled = fab_edge;
    end
  end

  function automatic void transfer_end(bit error);
    episode_t episode;
    bit expect_error;
    int open;

    // ERROR in a reset's window
    expect_error = fab_held(phase_sampled, 0) || (core_address(phase_address) && fab_held(phase_sampled, 1));
    if (expect_error && !error)
      fail($sformatf("%s %h sampled at fabric edge %0d answered OKAY in reset", phase_write ? "write to" : "read of",
                     phase_address, phase_sampled));
    if (!expect_error && error && !phase_write && phase_size == 3'd2
        && (phase_address == STATUS || phase_address == FAULT_COUNT || phase_address == FAULT_GROUP))
      fail($sformatf("read of %h sampled at fabric edge %0d answered ERROR out of reset", phase_address, phase_sampled));
    if (error)
      return;

    // a START write ends at this edge
    if (phase_write && phase_address == CTRL && phase_size == 3'd2 && hwdata[0] === 1'b1) begin
      episode.written = fab_edge;
      episode.written_time = $realtime;
      episode.ready_edge = NEVER;
      episode.ready_late = NEVER;
      episode.accepted = 0;
      episode.uncertain = 0;
      episode.late_known = 0;
      episode.accept_edge = NEVER;
      episode.late_edge = NEVER;
      episode.cleared = NEVER;
      episode.reset_low = NEVER;
      episode.reset_since = 0;
      episode.seen_low = 0;
      episode.high_until = 0;
      episode.entry = -1;

      open = episodes.size() - 1;
      if (open >= 0 && episodes[open].accepted && !episodes[open].late_known && !episodes[open].uncertain)
        accept_early_branch(open);

      // a write that ends in a reset's hold of the fabric half creates no start, so PENDING reads low
      if (fab_held(fab_edge, 0) || fab_held(fab_edge, 1)) begin
        episode.cleared = fab_edge;
        episode.reset_since = 1;
        void_starts++;
      end

      // a held core half never sees a start written before its fabric half clears it
      foreach (pulses[i])
        if (pulses[i].core_first <= core_edge + 1 && pulses[i].fab_first > fab_edge && pulses[i].fab_first < episode.cleared)
          episode.cleared = pulses[i].fab_first;

      // a reset that holds the start handshake after the write clears PENDING whether or not the core accepted
      foreach (pulses[i])
        if (pulses[i].fab_first > fab_edge && pulses[i].fab_first < episode.reset_low)
          episode.reset_low = pulses[i].fab_first;
      episodes.push_back(episode);
    end

    if (!phase_write && phase_size == 3'd2 && phase_address inside {STATUS, FAULT_COUNT, FAULT_GROUP})
      check_read(phase_address, phase_sampled, fab_times[phase_sampled - 1], hrdata);
  endfunction

  // the read against every state that the copy may hold
  function automatic void check_read(bit [11:0] address, int sampled, realtime moment, bit [31:0] data);
    int register;
    int low;
    int high;
    int shown;
    int newest;
    int stale;
    bit pending;
    bit pending_known;
    int needed;
    bit match;
    core_status_t state;

    reads_checked++;
    register = (address - STATUS) / 4;
    if (register == 0) begin
      status_bracketed = sampled - last_status_read <= 4;
      status_adjacent = sampled - last_status_read == 1;
      last_status_read = sampled;
    end
    if (address == STATUS && data[15:3] != 0 || address == FAULT_COUNT && data[31:16] != 0
        || address == FAULT_GROUP && data[31:19] != 0)
      fail($sformatf("read of %h at fabric edge %0d: %h sets a bit outside its fields", address, sampled, data));

    // states the read may show
    if (blind)
      return;
    low = floor_index;
    high = 0;
    foreach (history[j]) begin
      if (history[j].changed >= moment)
        break;
      high = j;
      if (history[j].deadline <= sampled && j > low)
        low = j;
    end

    // PENDING
    needed = 0;
    pending = data[1];
    pending_known = 0;
    if (address == STATUS)
      check_pending(sampled, moment, pending, needed);

    shown = -1;
    newest = -1;
    stale = -1;
    for (int j = 0; j <= high; j++) begin
      state = history[j].state;
      case (register)
        0: match = state.passes == data[31:16] && (blind || (state.faulted == data[2] && (state.busy | pending) == data[0]
                                                   && state.accepted >= needed));
        1: match = blind || state.fault_count == data[15:0];
        default: match = state.fault_group == data[18:0] || state.fault_group == '1;
      endcase
      if (match && j < low)
        stale = j;
      if (match && j >= low && shown < 0)
        shown = j;
      if (match && j >= low)
        newest = j;
    end
    if (shown < 0) begin
      if (stale >= 0)
        fail($sformatf("read of %h sampled at fabric edge %0d: %h, a value the core side held before %0.1f ns, %0.1f fabric cycles earlier",
                       address, sampled, data, history[stale + 1].changed,
                       (moment - history[stale + 1].changed) / FAB_PERIOD_NS));
      else
        fail($sformatf("read of %h sampled at fabric edge %0d: %h, which the core side has not held from edge %0d on (%s)",
                       address, sampled, data, sampled, describe(low, high)));
      return;
    end

    // the copies are loaded together, so a read of any of them bounds the snapshot that all three hold
    if (sampled - last_informed > 2)
      reads_since = moment;
    last_informed = sampled;
    for (int j = newest + 1; j <= high; j++)
      history[j].older_until = moment;
    for (int j = floor_index + 1; j <= shown; j++)
      measure_change(j, moment);
    floor_index = shown;
  endfunction

  // a change's latency runs from its core edge to the first read of any of the three copies that proves a later snapshot
  function automatic void measure_change(int index, realtime moment);
    realtime earliest;
    real cycles;
    if (history[index].extended || history[index].cleared || reads_since > history[index].older_until)
      return;

    // the fields of a pass whose acceptance edge is not known changed at some edge up to latest, so the latency is
    // taken from the earliest edge. Where that exceeds the specification's 12 cycles and the time from latest does
    // not, the change proves nothing either way and is left untimed.
    cycles = (moment - history[index].changed) / FAB_PERIOD_NS;
    if (history[index].latest > history[index].changed + 0.001 && cycles > STATUS_LATENCY
        && (moment - history[index].latest) / FAB_PERIOD_NS <= STATUS_LATENCY) begin
      changes_untimed++;
      return;
    end
    earliest = fab_times[fab_upto(history[index].older_until)];
    foreach (history[index].moved[f])
      if (history[index].moved[f])
        measure(f, cycles, (earliest - history[index].latest) / FAB_PERIOD_NS);
  endfunction

  function automatic void measure(int field, real cycles, real least);
    latency_samples[field]++;
    if (cycles > latency[field])
      latency[field] = cycles;
    if (least > latency_floor[field])
      latency_floor[field] = least;
  endfunction

  function automatic string describe(int low, int high);
    string text;
    text = "";
    for (int j = low; j <= high; j++)
      text = {text, $sformatf(" [%0.1f ns busy %b faulted %b passes %0d count %0d group %h]", history[j].changed,
                              history[j].state.busy, history[j].state.faulted, history[j].state.passes,
                              history[j].state.fault_count, history[j].state.fault_group)};
    return text;
  endfunction

  // PENDING from the latest START write sampled before the read
  function automatic void check_pending(int sampled, realtime moment, bit pending, output int needed);
    int index;
    int deadline;
    real cycles;
    needed = 0;
    index = -1;
    foreach (episodes[i])
      if (episodes[i].written <= sampled)
        index = i;
    if (index < 0 || blind || episodes[index].uncertain) begin
      if (index < 0 && pending)
        fail($sformatf("STATUS read at fabric edge %0d: PENDING high with no START written", sampled));
      return;
    end

    // cleared by a reset
    if (episodes[index].cleared <= sampled) begin
      if (pending)
        fail($sformatf("STATUS read at fabric edge %0d: PENDING high after a reset discarded the start", sampled));
      return;
    end
    if (episodes[index].reset_low <= sampled) begin
      if (pending)
        fail($sformatf("STATUS read at fabric edge %0d: PENDING high, a reset having held the start handshake from edge %0d",
                       sampled, episodes[index].reset_low));
      return;
    end

    // open until the acceptance edge
    if (!episodes[index].accepted || moment <= episodes[index].accept_early) begin
      if (!pending)
        fail($sformatf("STATUS read at fabric edge %0d: PENDING low before the start written at edge %0d was accepted",
                       sampled, episodes[index].written));
      return;
    end

    // low from the twelfth fabric edge after edge A+1, and only once STATUS shows the accepted pass
    deadline = pending_deadline(episodes[index]);
    if (pending) begin
      episodes[index].high_until = moment;
      if (episodes[index].seen_low)
        fail($sformatf("STATUS read at fabric edge %0d: PENDING high again with no START written", sampled));
      else if (sampled >= deadline)
        fail($sformatf("STATUS read at fabric edge %0d: PENDING still high %0d fabric edges after edge A+1 (%0.1f fabric cycles), acceptance at %0.3f ns",
                       sampled, sampled - fab_upto(core_time(accept_fields_edge(episodes[index].late_edge))),
                       (moment - core_time(accept_fields_edge(episodes[index].late_edge))) / FAB_PERIOD_NS,
                       episodes[index].accept_late));
      return;
    end
    if (!episodes[index].seen_low) begin
      episodes[index].seen_low = 1;
      if (status_bracketed && !episodes[index].reset_since) begin
        if (episodes[index].late_known && episodes[index].late_edge == episodes[index].accept_edge) begin
          cycles = (moment - core_time(accept_fields_edge(episodes[index].accept_edge))) / FAB_PERIOD_NS;
          measure(FIELD_PENDING, cycles, pending_floor(episodes[index]));
          if (status_adjacent) begin
            pending_exact_samples++;
            if (cycles > pending_exact)
              pending_exact = cycles;
          end
        end else begin
          pending_untimed++;
        end
      end
    end
    if (!episodes[index].reset_since)
      needed = episodes[index].accept_number;
  endfunction

  // time of a core edge that has been simulated
  function automatic realtime core_time(int edge_number);
    if (edge_number < 1 || edge_number > core_times.size())
      return UNKNOWN;
    return core_times[edge_number - 1];
  endfunction

  // fabric edge from which every read shows PENDING low, once the latest acceptance edge has passed
  function automatic int pending_deadline(episode_t episode);
    int fields;
    if (!episode.late_known)
      return NEVER;
    fields = accept_fields_edge(episode.late_edge);
    if (fields > core_times.size())
      return NEVER;
    return pending_low_edge(fab_upto(core_times[fields - 1]));
  endfunction

  // PENDING fell after edge A+1 and after the last read that showed it high
  function automatic real pending_floor(episode_t episode);
    realtime fields;
    realtime after;
    fields = core_time(accept_fields_edge(episode.late_edge));
    after = episode.high_until > fields ? episode.high_until : fields;
    if (fab_upto(after) >= fab_times.size())
      return 0;
    return (fab_times[fab_upto(after)] - fields) / FAB_PERIOD_NS;
  endfunction

  function automatic void report();
    foreach (latency[f])
      $display("FIGURE status_latency_%s_fab_cycles %0.1f", field_names[f],
               f == FIELD_PENDING ? pending_exact : latency[f]);
    foreach (latency[f])
      $display("status latency %s: %0d changes timed, the largest between %0.1f and %0.1f fabric cycles", field_names[f],
               latency_samples[f], latency_floor[f], latency[f]);
    $display("status latency pending from edge A+1: %0d falls between STATUS reads at consecutive edges, the largest %0.1f fabric cycles",
             pending_exact_samples, pending_exact);
    $display("status reads checked %0d, unpredicted starts %0d, START writes ending in a reset %0d, PENDING falls untimed for an uncertain acceptance %0d, other field changes untimed for it %0d",
             reads_checked, blind_cases, void_starts, pending_untimed, changes_untimed);
  endfunction

endmodule
