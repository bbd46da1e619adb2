`timescale 1ns/1ps

// Bench bookkeeping: what each frame, read and ring packet is expected to do
package fmc_tb_pkg;
  import fmc_model_pkg::*;

  localparam int HYPOTHESES = 3;

  // A frame on its way to the verdict
  class frame_check;
    fmc_frame frame;
    lookup_t alternative [$];
    int prefix_low [$];
    int prefix_high [$];
    int conform [HYPOTHESES];
    bit policed;
    int bucket;
    bit optional;
    bit [15:0] verdict;
    lookup_t chosen;

    function new(fmc_frame observed);
      frame = observed;
      policed = 0;
      optional = 0;
      for (int h = 0; h < HYPOTHESES; h++)
        conform[h] = 1;
    endfunction

    function longint due();
      return frame.sof_cycle + 10;
    endfunction
  endclass

  // A frame that the verdict sends to the capture ring or the mirror
  class copy_check;
    fmc_frame frame;
    bit [15:0] verdict;
    bit [6:0] truncation;
    int data_beats;
    room_entry room;
    bit optional;
    bit maybe_lost;
    int beats_out;

    function new(fmc_frame observed, bit [15:0] seen_verdict, bit [6:0] rule_truncation);
      frame = observed;
      verdict = seen_verdict;
      truncation = rule_truncation;
      data_beats = stored_beats(observed, rule_truncation);
      room = null;
      optional = 0;
      maybe_lost = 0;
      beats_out = 0;
    endfunction

    function bit truncated();
      return data_beats < frame.beats();
    endfunction

    // Capture record beat i: header, timestamp, data
    function bit [255:0] record_beat(int i);
      if (i == 0)
        return record_header(frame, truncation);
      if (i == 1)
        return timestamp_beat(frame, verdict);
      return frame.beat[i - 2];
    endfunction

    function bit [255:0] record_mask(int i);
      if (i < 2 || truncated())
        return '1;
      return defined_bytes(frame, i - 2);
    endfunction
  endclass

  // A read taken by the unit, waiting for its response
  class read_check;
    bit [7:0] tag;
    bit [19:0] address;
    longint taken_core;
    longint taken_mgmt;
    bit optional;
    bit done;
    bit [63:0] data;
    int level_low [HYPOTHESES];
    int level_high [HYPOTHESES];
    bit level_known [HYPOTHESES];
  endclass

  typedef enum int {
    PACKET_QUEUED,
    PACKET_SENDING,
    PACKET_TAKEN,
    PACKET_REFUSED,
    PACKET_FORWARDED,
    PACKET_LOST
  } packet_state_t;

  // Outcome a packet must have
  typedef enum int {
    OUTCOME_FREE,
    OUTCOME_TAKE,
    OUTCOME_REFUSE
  } outcome_t;

  class ring_packet;
    bit [63:0] word [$];
    int cut_after;
    packet_state_t state;
    bit stop_at_refusal;
    int attempts;
    outcome_t expect_outcome;
    bit complete;
    bit registered;
    longint header_mgmt;
    longint header_core;
    read_check response;
    bit raw;
    longint not_before;

    function new();
      cut_after = -1;
      raw = 0;
      not_before = 0;
      state = PACKET_QUEUED;
      stop_at_refusal = 0;
      attempts = 0;
      expect_outcome = OUTCOME_FREE;
      complete = 0;
      registered = 0;
      response = null;
    endfunction

    function bit [3:0] command();
      return word[0][47:44];
    endfunction

    function bit [19:0] address();
      return word[0][19:0];
    endfunction

    function bit broadcast();
      return word[0][55];
    endfunction
  endclass

  // A word that entered the unit, as it must leave
  typedef struct {
    bit valid;
    bit first;
    bit last;
    bit [63:0] data;
    ring_packet packet;
    int index;
    bit skip;
  } ring_word_t;

  typedef struct {
    bit [127:0] data;
    bit optional;
  } event_check_t;

  // Work handed to one of the agent processes, so that its code exists once
  typedef enum int {
    JOB_PACKET,
    JOB_SETTLE,
    JOB_COUNTERS,
    JOB_SETUP,
    JOB_CLEARED
  } job_kind_t;

  class bench_job;
    job_kind_t kind;
    ring_packet packet;
    bit with_response;
    int argument;
    bit done;

    function new(job_kind_t job_kind);
      kind = job_kind;
      packet = null;
      with_response = 0;
      argument = 0;
      done = 0;
    endfunction
  endclass

  // Random numbers, frames and ring packets
  class bench_stimulus;
    longint unsigned state;
    bit [7:0] next_tag;

    function new();
      state = 64'h9E37_79B9_7F4A_7C15;
      next_tag = 8'h00;
    endfunction

    function void reseed(int seed);
      state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] beat();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction

    function bit [63:0] long_word();
      return {word(), word()};
    endfunction

    function fmc_frame frame(bit [7:0] r_ctl, bit [7:0] frame_type, bit [23:0] d_id, bit [23:0] s_id,
                             bit exchange_context, bit [15:0] ox_id, bit [15:0] lun, int beats);
      fmc_frame made = new();
      bit [255:0] head = beat();
      head[7:0] = r_ctl;
      {head[15:8], head[23:16], head[31:24]} = d_id;
      {head[47:40], head[55:48], head[63:56]} = s_id;
      head[71:64] = frame_type;
      head[79] = exchange_context;
      {head[135:128], head[143:136]} = ox_id;
      {head[199:192], head[207:200]} = lun;
      made.beat.push_back(head);
      for (int i = 1; i < beats; i++)
        made.beat.push_back(beat());
      made.empty = beats > 2 ? 5'(word()) : 5'd0;
      made.port = 2'(word());
      made.error = word() % 4 == 0;
      made.gap_before = 0;
      made.gap_inside = 0;
      made.accepted = 0;
      made.not_before = 0;
      made.sof_cycle = -1;
      made.last_cycle = -1;
      return made;
    endfunction

    function bit [63:0] header(bit [19:0] address, bit [3:0] command, int words, bit [7:0] tag);
      return {8'h00, 1'b0, 2'b00, 5'h00, command, 1'b0, 3'(words), tag, 12'h000, address};
    endfunction

    function ring_packet write_packet(bit [19:0] address, bit [63:0] data [$]);
      ring_packet packet = new();
      packet.word.push_back(header(address, 4'd1, data.size(), next_tag));
      next_tag++;
      foreach (data[i])
        packet.word.push_back(data[i]);
      return packet;
    endfunction

    function ring_packet read_packet(bit [19:0] address);
      ring_packet packet = new();
      packet.word.push_back(header(address, 4'd2, 0, next_tag));
      next_tag++;
      return packet;
    endfunction
  endclass

  typedef struct {
    longint cycle;
    int bucket;
    int bytes;
    int state [HYPOTHESES];
  } debit_t;
endpackage

// Top-level testbench of the FMC unit
module fmc_tb;
  import fmc_model_pkg::*;
  import fmc_tb_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  real clk_period = 0.9434;
  real mgmt_period = 2.0;
  // mgmt_clk starts at an odd offset so that its edges walk across every phase of clk
  real mgmt_phase = 0.3711;

  // Ports
  logic tap_valid = 1'b0;
  logic tap_sof = 1'b0;
  logic tap_eof = 1'b0;
  logic [255:0] tap_data = '0;
  logic [4:0] tap_empty = '0;
  logic [1:0] tap_port = '0;
  logic tap_error = 1'b0;
  logic vrd_valid;
  logic [15:0] vrd_data;
  logic mir_valid;
  logic mir_ready = 1'b1;
  logic mir_sof;
  logic mir_eof;
  logic [255:0] mir_data;
  logic [4:0] mir_empty;
  logic [63:0] tod_ns = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic ring_in_last = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic ring_out_last;
  logic [63:0] ring_out_data;
  logic drn_tvalid;
  logic drn_tready = 1'b1;
  logic [127:0] drn_tdata;
  logic [15:0] drn_tkeep;
  logic drn_tlast;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  fmc dut (.*);

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int max_errors = 1;
  int errors = 0;
  longint watchdog_limit = 200000;
  bit finished = 0;
  bit debug = 0;

  // Random numbers, independent of the simulator's generator
  bench_stimulus stimulus = new();

  function automatic int unsigned random_word();
    return stimulus.word();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic bit [255:0] random_beat();
    return stimulus.beat();
  endfunction

  function automatic bit [63:0] random_long();
    return stimulus.long_word();
  endfunction

  // Outputs are judged only once the first reset has reached them, since a netlist starts from any state
  localparam int INITIAL_EDGES = 4;

  // Mismatch reporting
  longint core_cycle = 0;
  longint mgmt_cycle = 0;

  function automatic void fail(string message);
    $display("MISMATCH core cycle %0d mgmt cycle %0d (%0t): %s", core_cycle, mgmt_cycle, $time, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d mismatch(es) in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void stimulus_problem(string message);
    fail({"stimulus leaves the outcome open: ", message});
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(mgmt_phase);
    forever #(mgmt_period / 2.0) mgmt_clk = ~mgmt_clk;
  end

  //--------------------------------------------------------------------------
  // Shared state
  //--------------------------------------------------------------------------

  fmc_model model = new();

  // Core reset tracking
  int core_high_edges = 0;
  longint core_fall = -100000;
  longint core_rise = -100000;
  bit core_hold = 1'b1;
  int core_hold_edges = 0;
  bit core_model_reset_due = 0;

  // Management reset tracking
  int mgmt_high_edges = 0;
  longint mgmt_fall = -100000;
  longint mgmt_rise = -100000;
  bit mgmt_hold = 1'b1;
  int mgmt_hold_edges = 0;

  // Refusal window of the ring node while the core is in reset, in mgmt cycles
  longint refuse_from = -100000;
  longint refuse_until = -200000;
  longint purge_at_mgmt = -1;

  // Tap
  fmc_frame tap_queue [$];
  fmc_frame tap_frame = null;
  int tap_index = 0;
  int tap_idle = 0;
  fmc_frame driven_frame = null;
  int driven_index = -1;
  frame_check in_flight [$];
  frame_check verdict_queue [$];
  debit_t debits [$];
  frame_check debit_waiting [$];
  bit hypothesis_alive [HYPOTHESES];
  int prefix_floor = 0;

  // Expected streams
  copy_check capture_queue [$];
  copy_check mirror_queue [$];
  copy_check mirror_open = null;
  longint last_mirror_beat = 0;
  fmc_room capture_room = new(1'b1);
  fmc_room mirror_room = new(1'b0);
  int room_admits [2] = '{0, 0};
  int room_drops [2] = '{0, 0};
  int room_free [2] = '{0, 0};
  int room_unseen = 0;
  event_check_t event_queue [$];
  read_check response_queue [$];
  longint events_optional_from = 1 << 40;
  longint events_optional_until = -1;
  bit events_may_drop = 0;
  bit event_drop_seen = 0;
  int events_before_drop = 0;

  // Egress and drain handshakes
  int mir_ready_percent = 100;
  int drn_ready_percent = 100;
  bit mir_held = 0;
  logic [255:0] mir_held_data;
  logic mir_held_sof, mir_held_eof;
  logic [4:0] mir_held_empty;
  bit drn_held = 0;
  logic [127:0] drn_held_data;
  logic [15:0] drn_held_keep;
  logic drn_held_last;

  // Drain parser
  copy_check drain_open = null;
  int drain_index = 0;
  bit drain_after_reset = 0;
  int unsigned drain_cut_number = 0;
  bit drain_cut_valid = 0;
  bit drain_cut_pending = 0;
  bit drain_reset_pending = 0;
  int restarts_low = 0;
  int restarts_high = 0;
  longint drain_last_transfer = 0;

  // Counters that resets leave open
  bit captured_loose = 0;
  bit events_loose = 0;
  int capture_resolved = 0;
  int captured_seen = 0;
  int capture_beats_total = 0;

  // Ring
  ring_packet ring_queue [$];
  ring_packet ring_current = null;
  int ring_word_index = 0;
  int ring_gap = 0;
  int ring_gap_percent = 0;
  ring_word_t ring_entered [4];
  ring_packet ring_current_sampled = null;
  int ring_index_sampled = 0;
  int outstanding_history [4];

  // Checked items
  int checked_verdicts = 0;
  int checked_records = 0;
  int checked_mirrored = 0;
  int checked_events = 0;
  int checked_responses = 0;

  // Workload figures
  longint window_start = -1;
  longint window_end = -1;
  int window_verdicts = 0;
  int window_beats = 0;
  int latency_max = 0;

  //--------------------------------------------------------------------------
  // Core domain
  //--------------------------------------------------------------------------

  function automatic void core_fell();
    frame_check keep [$];
    core_fall = core_cycle;
    foreach (verdict_queue[i])
      if (verdict_queue[i].due() < core_fall + 4)
        verdict_queue[i].optional = 1;
    foreach (in_flight[i])
      if (in_flight[i].due() < core_fall + 4) begin
        in_flight[i].optional = 1;
        keep.push_back(in_flight[i]);
      end
    in_flight = keep;
    for (int i = verdict_queue.size() - 1; i >= 0; i--)
      if (!verdict_queue[i].optional)
        verdict_queue.delete(i);
    foreach (event_queue[i])
      event_queue[i].optional = 1;
    events_optional_from = core_cycle;
    events_optional_until = 1 << 40;
    foreach (response_queue[i])
      response_queue[i].optional = 1;
    foreach (capture_queue[i])
      capture_queue[i].optional = 1;
    foreach (mirror_queue[i])
      mirror_queue[i].optional = 1;
    if (mirror_open != null)
      mirror_open.optional = 1;
    refuse_from = mgmt_cycle + 4;
    refuse_until = 1 << 40;
    core_model_reset_due = 1;
  endfunction

  function automatic void core_rose();
    longint first_refill [$];
    core_rise = core_cycle;
    for (int h = 0; h < HYPOTHESES; h++) begin
      first_refill.push_back(core_rise + 1 + h);
      hypothesis_alive[h] = 1;
    end
    model.core_reset(first_refill);
    prefix_floor = model.retired;
    debits.delete();
    debit_waiting.delete();
    verdict_queue.delete();
    in_flight.delete();
    mirror_open = null;
    capture_room.reset();
    mirror_room.reset();
    for (int i = mirror_queue.size() - 1; i >= 0; i--)
      if (mirror_queue[i].optional)
        mirror_queue.delete(i);
    refuse_until = mgmt_cycle;
    purge_at_mgmt = mgmt_cycle + 16;
    capture_resolved = 0;
    captured_seen = 0;
    capture_beats_total = 0;
    restarts_low = 0;
    restarts_high = 0;
    captured_loose = 0;
    events_loose = 0;
    events_optional_until = core_cycle + 40;
  endfunction

  function automatic void add_debit(longint cycle, frame_check check);
    debit_t debit;
    debit.cycle = cycle;
    debit.bucket = check.bucket;
    debit.bytes = check.frame.length();
    for (int h = 0; h < HYPOTHESES; h++)
      debit.state[h] = check.conform[h] == 1 ? 1 : (check.conform[h] == 0 ? 0 : 2);
    debits.push_back(debit);
  endfunction

  // Lookup at the frame's cycle 7, with every table state the pending writes allow
  function automatic void lookup_frame(frame_check check);
    fmc_frame frame = check.frame;
    int low = model.must_see(frame.sof_cycle);
    int high = model.may_see(frame.sof_cycle + 6);
    if (high < low)
      high = low;
    for (int p = low; p <= high; p++) begin
      lookup_t result = model.lookup(frame, p, frame.sof_cycle + 2);
      int last = check.alternative.size() - 1;
      if (last >= 0 && same_lookup(result, check.alternative[last]))
        check.prefix_high[last] = model.retired + p;
      else begin
        check.alternative.push_back(result);
        check.prefix_low.push_back(model.retired + p);
        check.prefix_high.push_back(model.retired + p);
      end
    end
    if (model.problem != "") begin
      stimulus_problem(model.problem);
      model.problem = "";
    end
    foreach (check.alternative[a]) begin
      if (!same_tracker_effect(check.alternative[a], check.alternative[0]))
        stimulus_problem($sformatf("frame %0d: a pending write changes its tracker update", frame.number));
      if ((check.alternative[a].hit && check.alternative[a].policer_enable) !=
          (check.alternative[0].hit && check.alternative[0].policer_enable) ||
          check.alternative[a].policer_index != check.alternative[0].policer_index)
        stimulus_problem($sformatf("frame %0d: a pending write changes its policer", frame.number));
    end

    model.apply_tracker(check.alternative[0], frame.sof_cycle + 2);
    while (model.events.size() > 0) begin
      event_check_t expected;
      expected.data = model.events.pop_front();
      expected.optional = check.optional || (core_cycle >= events_optional_from && core_cycle <= events_optional_until);
      event_queue.push_back(expected);
    end

    if (check.alternative[0].hit && check.alternative[0].policer_enable) begin
      check.policed = 1;
      check.bucket = int'(check.alternative[0].policer_index);
      for (int h = 0; h < HYPOTHESES; h++)
        check.conform[h] = model.policer[h].conformance(check.bucket);
      if (debug)
        $display("DEBUG check %0d frame %0d sof %0d last %0d bucket %0d conform %0d %0d %0d", core_cycle,
                 frame.number, frame.sof_cycle, frame.last_cycle, check.bucket, check.conform[0],
                 check.conform[1], check.conform[2]);
      if (frame.last_cycle < frame.sof_cycle)
        debit_waiting.push_back(check);
      else if (frame.last_cycle + 1 <= core_cycle)
        add_debit(core_cycle, check);
      else
        add_debit(frame.last_cycle + 1, check);
    end
    verdict_queue.push_back(check);
  endfunction

  function automatic string verdict_text(frame_check check);
    string text = "";
    bit [15:0] listed [$];
    foreach (check.alternative[a])
      for (int h = 0; h < HYPOTHESES; h++)
        if (hypothesis_alive[h]) begin
          int c = check.policed ? check.conform[h] : 1;
          for (int nc = 0; nc < 2; nc++) begin
            bit [15:0] value = verdict_of(check.alternative[a], nc[0]);
            if ((nc == 0 && c == 0) || (nc == 1 && c == 1) || value inside {listed})
              continue;
            listed.push_back(value);
            text = {text, $sformatf(" 0x%04h", value)};
          end
        end
    return text;
  endfunction

  // Policer and table-state readings that agree with the verdict survive
  function automatic void resolve_verdict(frame_check check, bit [15:0] seen);
    bit alive_next [HYPOTHESES];
    int chosen = -1;
    int floor_next = 1 << 30;
    for (int h = 0; h < HYPOTHESES; h++)
      alive_next[h] = 0;
    foreach (check.alternative[a]) begin
      bit matched = 0;
      if (check.prefix_high[a] < prefix_floor)
        continue;
      for (int h = 0; h < HYPOTHESES; h++) begin
        int c = check.policed ? check.conform[h] : 1;
        if (!hypothesis_alive[h])
          continue;
        if ((c != 0 && verdict_of(check.alternative[a], 1'b0) == seen) ||
            (c != 1 && verdict_of(check.alternative[a], 1'b1) == seen)) begin
          alive_next[h] = 1;
          matched = 1;
        end
      end
      if (matched) begin
        if (chosen < 0)
          chosen = a;
        else if (check.alternative[a].truncation != check.alternative[chosen].truncation)
          stimulus_problem($sformatf("frame %0d: two table states give its verdict with other truncations",
                                     check.frame.number));
        if (check.prefix_low[a] < floor_next)
          floor_next = check.prefix_low[a];
      end
    end
    if (chosen < 0) begin
      fail($sformatf("verdict of frame %0d (tap_sof at cycle %0d): expected%s, seen 0x%04h",
                     check.frame.number, check.frame.sof_cycle, verdict_text(check), seen));
      return;
    end
    if (floor_next > prefix_floor && floor_next < (1 << 30))
      prefix_floor = floor_next;
    for (int h = 0; h < HYPOTHESES; h++)
      hypothesis_alive[h] = alive_next[h];
    check.verdict = seen;
    check.chosen = check.alternative[chosen];
    if (debug)
      $display("DEBUG verdict %0d frame %0d sof %0d: 0x%04h", core_cycle, check.frame.number, check.frame.sof_cycle,
               seen);
    checked_verdicts++;
    if (seen[12])
      model.counter[COUNT_POLICED]++;
    if (seen[11:10] == 2'd1)
      add_capture(check);
    else if (seen[11:10] == 2'd2)
      add_mirror(check);
  endfunction

  function automatic void add_capture(frame_check check);
    copy_check copy = new(check.frame, check.verdict, check.chosen.truncation);
    copy.optional = check.optional;
    copy.room = capture_room.add_capture(check.frame, check.chosen.truncation, model.control[CONTROL_CAPTURE]);
    copy.room.enabled_open = control_open(CONTROL_CAPTURE, check.frame);
    capture_queue.push_back(copy);
  endfunction

  function automatic void add_mirror(frame_check check);
    copy_check copy = new(check.frame, check.verdict, check.chosen.truncation);
    copy.optional = check.optional;
    copy.room = mirror_room.add_mirror(check.frame, check.chosen.truncation, model.control[CONTROL_MIRROR]);
    copy.room.enabled_open = control_open(CONTROL_MIRROR, check.frame);
    mirror_queue.push_back(copy);
  endfunction

  // A CONTROL write is certainly in effect once a read taken after it has answered
  function automatic bit control_open(int bit_index, fmc_frame frame);
    return model.control[bit_index] != model.control_before[bit_index] &&
           frame.sof_cycle + DECIDE_LAST >= model.control_cycle &&
           (model.control_settled < 0 || frame.sof_cycle + DECIDE_FIRST < model.control_settled);
  endfunction

  // Admission seen at the destination against the room the model counts at the first beat
  function automatic room_t judge_copy(fmc_room room, copy_check copy, copy_state_t seen, string destination);
    room_t expected;
    int position = room.position_of(copy.room);
    if (copy.optional || position < 0)
      return ROOM_FREE;
    expected = room.judge(position);
    copy.room.state = seen;
    if (seen == COPY_OPEN) begin
      if (expected == ROOM_ADMIT)
        copy.room.state = COPY_ADMITTED;
      else if (expected == ROOM_DROP)
        copy.room.state = COPY_DROPPED;
      else
        room_unseen++;
      return expected;
    end
    if (expected == ROOM_FREE)
      room_free[room == mirror_room]++;
    else if (seen == COPY_DROPPED && expected == ROOM_ADMIT)
      fail($sformatf("%s frame %0d (tap_sof at cycle %0d) dropped with room: %s", destination, copy.frame.number,
                     copy.frame.sof_cycle, room.reason));
    else if (seen == COPY_ADMITTED && expected == ROOM_DROP)
      fail($sformatf("%s frame %0d (tap_sof at cycle %0d) admitted without room: %s", destination,
                     copy.frame.number, copy.frame.sof_cycle, room.reason));
    else if (seen == COPY_DROPPED)
      room_drops[room == mirror_room]++;
    else
      room_admits[room == mirror_room]++;
    if (debug)
      $display("DEBUG room %s frame %0d seen %s predicted %s: %s", destination, copy.frame.number, seen.name(),
               expected.name(), room.reason);
    return expected;
  endfunction

  function automatic void check_verdict();
    bit head_due = 0;
    if (core_cycle < INITIAL_EDGES)
      return;
    while (verdict_queue.size() > 0) begin
      if (verdict_queue[0].due() >= core_cycle)
        break;
      void'(verdict_queue.pop_front());
    end
    if (verdict_queue.size() > 0)
      head_due = verdict_queue[0].due() == core_cycle;
    if (vrd_valid === 1'b1) begin
      if (head_due) begin
        frame_check check = verdict_queue.pop_front();
        int latency = int'(core_cycle - check.frame.sof_cycle);
        if (latency > latency_max)
          latency_max = latency;
        if (core_cycle >= window_start && core_cycle < window_end)
          window_verdicts++;
        resolve_verdict(check, vrd_data);
      end
      else
        fail($sformatf("vrd_valid with 0x%04h and no frame due", vrd_data));
    end
    else if (vrd_valid !== 1'b0 && core_high_edges >= 3)
      fail("vrd_valid unknown");
    else if (head_due) begin
      frame_check check = verdict_queue.pop_front();
      if (!check.optional)
        fail($sformatf("no verdict for frame %0d (tap_sof at cycle %0d), expected%s", check.frame.number,
                       check.frame.sof_cycle, verdict_text(check)));
    end
  endfunction

  // Mirror egress
  function automatic void check_mirror();
    bit in_reset_window = core_cycle >= core_fall + 4 && core_high_edges <= 2;
    if (core_cycle < INITIAL_EDGES) begin
      mir_held = 0;
      return;
    end
    if (mir_held && !(core_cycle >= core_fall && core_high_edges <= 3)) begin
      if (mir_valid !== 1'b1 || mir_data !== mir_held_data || mir_sof !== mir_held_sof ||
          mir_eof !== mir_held_eof || (mir_eof === 1'b1 && mir_empty !== mir_held_empty))
        fail("mirror beat changed or withdrawn while mir_ready was low");
    end
    if (in_reset_window && mir_valid === 1'b1)
      fail("mir_valid during core reset");
    mir_held = mir_valid === 1'b1 && mir_ready === 1'b0;
    mir_held_data = mir_data;
    mir_held_sof = mir_sof;
    mir_held_eof = mir_eof;
    mir_held_empty = mir_empty;
    if (core_high_edges < 3 && core_cycle > core_fall + 4)
      return;
    if (!(mir_valid === 1'b1 && mir_ready === 1'b1))
      return;
    last_mirror_beat = core_cycle;

    if (mirror_open == null) begin
      int unsigned number = mir_data[127:96];
      if (mir_sof !== 1'b1) begin
        fail("mirror beat without mir_sof outside a frame");
        return;
      end
      while (mirror_queue.size() > 0) begin
        copy_check skipped;
        if (mirror_queue[0].frame.number == number)
          break;
        skipped = mirror_queue.pop_front();
        void'(judge_copy(mirror_room, skipped, COPY_DROPPED, "mirror"));
        if (!skipped.optional)
          model.counter[COUNT_MIRROR_DROPS]++;
      end
      if (mirror_queue.size() == 0) begin
        fail($sformatf("mirrored frame number %0d was not expected", number));
        return;
      end
      mirror_open = mirror_queue.pop_front();
      void'(judge_copy(mirror_room, mirror_open, COPY_ADMITTED, "mirror"));
      mirror_room.unit_moved(mirror_open.room, 0, core_cycle);
      if (mir_data !== timestamp_beat(mirror_open.frame, mirror_open.verdict))
        fail($sformatf("mirror timestamp beat of frame %0d: expected %h, seen %h", number,
                       timestamp_beat(mirror_open.frame, mirror_open.verdict), mir_data));
      if (mir_eof !== 1'b0)
        fail("mir_eof on a timestamp beat");
      if (!mirror_open.optional)
        model.counter[COUNT_MIRRORED]++;
      mirror_open.beats_out = 1;
    end
    else begin
      int index = mirror_open.beats_out - 1;
      bit last = index == mirror_open.data_beats - 1;
      bit [255:0] mask = mirror_open.truncated() ? '1 : defined_bytes(mirror_open.frame, index);
      if (mir_sof !== 1'b0)
        fail($sformatf("mir_sof inside mirrored frame %0d at data beat %0d", mirror_open.frame.number, index));
      if ((mir_data & mask) !== (mirror_open.frame.beat[index] & mask))
        fail($sformatf("mirror data beat %0d of frame %0d: expected %h, seen %h", index,
                       mirror_open.frame.number, mirror_open.frame.beat[index] & mask, mir_data & mask));
      if (mir_eof !== last)
        fail($sformatf("mir_eof %b at data beat %0d of %0d of frame %0d", mir_eof, index,
                       mirror_open.data_beats, mirror_open.frame.number));
      if (last && mir_empty !== (mirror_open.truncated() ? 5'd0 : mirror_open.frame.empty))
        fail($sformatf("mir_empty of frame %0d: expected %0d, seen %0d", mirror_open.frame.number,
                       mirror_open.truncated() ? 0 : mirror_open.frame.empty, mir_empty));
      mirror_room.unit_moved(mirror_open.room, mirror_open.beats_out, core_cycle);
      mirror_open.beats_out++;
      if (last) begin
        mirror_open = null;
        checked_mirrored++;
      end
    end
  endfunction

  // Tap sampling, as the unit sees it at this edge
  function automatic void sample_tap();
    fmc_frame frame = driven_frame;
    if (tap_valid !== 1'b1 || frame == null)
      return;
    if (driven_index == 0) begin
      frame.beat_cycle.delete();
      frame.sof_cycle = core_cycle;
      frame.tod = tod_ns;
      frame.accepted = core_high_edges >= 3;
      if (frame.accepted) begin
        frame_check check = new(frame);
        frame.number = model.frame_number;
        model.frame_number++;
        model.counter[COUNT_FRAMES]++;
        in_flight.push_back(check);
      end
    end
    frame.beat_cycle.push_back(core_cycle);
    if (frame.accepted && core_cycle >= window_start && core_cycle < window_end)
      window_beats++;
    if (driven_index == frame.beats() - 1) begin
      frame.last_cycle = core_cycle;
      foreach (debit_waiting[i])
        if (debit_waiting[i].frame == frame) begin
          add_debit(core_cycle + 1, debit_waiting[i]);
          debit_waiting.delete(i);
          break;
        end
    end
  endfunction

  function automatic void step_policers();
    int found = -1;
    foreach (debits[i])
      if (debits[i].cycle == core_cycle) begin
        if (found >= 0)
          fail("two policer debits in one cycle");
        found = i;
      end
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (found >= 0)
        model.policer[h].step(core_cycle, debits[found].bucket, debits[found].bytes, debits[found].state[h]);
      else
        model.policer[h].step(core_cycle, -1, 0, 0);
    end
    if (debug && found >= 0)
      $display("DEBUG debit %0d bucket %0d bytes %0d states %0d %0d %0d levels %0d %0d %0d", core_cycle,
               debits[found].bucket, debits[found].bytes, debits[found].state[0], debits[found].state[1],
               debits[found].state[2], model.policer[0].level[debits[found].bucket],
               model.policer[1].level[debits[found].bucket], model.policer[2].level[debits[found].bucket]);
    if (found >= 0)
      debits.delete(found);
    foreach (response_queue[i])
      if (region_of(response_queue[i].address) == REGION_POLICER_LEVEL)
        for (int h = 0; h < HYPOTHESES; h++) begin
          int bucket = int'(response_queue[i].address[5:1]);
          int level = model.policer[h].level[bucket];
          if (!model.policer[h].known[bucket])
            response_queue[i].level_known[h] = 0;
          if (level < response_queue[i].level_low[h])
            response_queue[i].level_low[h] = level;
          if (level > response_queue[i].level_high[h])
            response_queue[i].level_high[h] = level;
        end
  endfunction

  // Next tap beat; qualifiers carry noise while tap_valid is low
  function automatic void drive_tap();
    bit tap_ready = 0;
    driven_frame = null;
    driven_index = -1;
    if (tap_frame == null && tap_queue.size() > 0) begin
      if (tap_idle < tap_queue[0].gap_before)
        tap_idle++;
      else if (core_cycle + 1 >= tap_queue[0].not_before) begin
        tap_frame = tap_queue.pop_front();
        tap_index = 0;
        tap_idle = 0;
      end
    end
    if (tap_frame != null)
      tap_ready = tap_index == 0 || tap_idle >= tap_frame.gap_inside;
    if (tap_ready) begin
      tap_valid <= 1'b1;
      tap_sof <= tap_index == 0;
      tap_eof <= tap_index == tap_frame.beats() - 1;
      tap_data <= tap_frame.beat[tap_index];
      tap_port <= tap_index == 0 ? tap_frame.port : 2'(random_word());
      tap_empty <= tap_index == tap_frame.beats() - 1 ? tap_frame.empty : 5'(random_word());
      tap_error <= tap_index == tap_frame.beats() - 1 ? tap_frame.error : random_word() % 2 == 1;
      driven_frame = tap_frame;
      driven_index = tap_index;
      tap_index++;
      tap_idle = 0;
      if (tap_index == tap_frame.beats())
        tap_frame = null;
    end
    else begin
      if (tap_frame != null)
        tap_idle++;
      tap_valid <= 1'b0;
      tap_sof <= random_word() % 2 == 1;
      tap_eof <= random_word() % 2 == 1;
      tap_data <= random_beat();
      tap_port <= 2'(random_word());
      tap_empty <= 5'(random_word());
      tap_error <= random_word() % 2 == 1;
    end
  endfunction

  always @(posedge clk) begin
    core_cycle++;

    // Reset as sampled at this edge
    if (rst_n === 1'b0) begin
      if (core_high_edges > 0 || core_cycle == 1)
        core_fell();
      core_high_edges = 0;
    end
    else begin
      core_high_edges++;
      if (core_high_edges == 1)
        core_rose();
    end
    if (core_model_reset_due && core_cycle >= core_fall + 4 && rst_n === 1'b0) begin
      longint no_refill [$];
      core_model_reset_due = 0;
      for (int h = 0; h < HYPOTHESES; h++)
        no_refill.push_back(1 << 40);
      model.core_reset(no_refill);
      verdict_queue.delete();
    end

    sample_tap();
    while (in_flight.size() > 0) begin
      frame_check check;
      if (in_flight[0].frame.sof_cycle + 7 > core_cycle)
        break;
      check = in_flight.pop_front();
      lookup_frame(check);
    end
    step_policers();
    check_verdict();
    check_mirror();
    capture_room.prune(core_cycle);
    mirror_room.prune(core_cycle);
    model.retire(core_cycle);

    // Inputs for the next edge
    tod_ns <= random_long();
    drive_tap();
    mir_ready <= chance(mir_ready_percent);
    if (core_hold) begin
      rst_n <= 1'b0;
      core_hold_edges++;
      if (core_hold_edges >= 264)
        core_hold = 0;
    end
    else
      rst_n <= 1'b1;

    if (core_cycle > watchdog_limit && !finished) begin
      $display("BENCH FAIL: watchdog at core cycle %0d in test %s", core_cycle, test_name);
      $finish;
    end
  end

  //--------------------------------------------------------------------------
  // Management domain
  //--------------------------------------------------------------------------

  function automatic void mgmt_fell();
    if (debug) $display("DEBUG mgmt fell %0d", mgmt_cycle);
    mgmt_fall = mgmt_cycle;
    model.writes_maybe_lost(core_cycle - 136);
    foreach (response_queue[i])
      response_queue[i].optional = 1;
    foreach (event_queue[i])
      event_queue[i].optional = 1;
    events_optional_from = core_cycle - 4;
    events_optional_until = 1 << 40;
    events_loose = 1;
    if (capture_queue.size() > 0)
      restarts_high++;

    // A record passed whole to the drain FIFO is lost, and was freed before the core saw the reset
    foreach (capture_queue[i]) begin
      capture_queue[i].maybe_lost = 1;
      if (capture_queue[i].room != null) begin
        capture_queue[i].room.first_unit = -1;
        capture_queue[i].room.lost_cycle = core_cycle + 12;
      end
    end
    drain_reset_pending = 1;
    if (ring_current != null) begin
      ring_current.state = PACKET_LOST;
      ring_current = null;
    end
  endfunction

  // The drain stops three edges after mgmt_rst_n falls; the next transfer starts a packet
  function automatic void drain_reset();
    drain_reset_pending = 0;
    drain_cut_valid = drain_open != null;
    drain_cut_pending = 0;
    if (drain_open != null)
      drain_cut_number = drain_open.frame.number;
    drain_open = null;
    drain_after_reset = 1;
    drn_held = 0;
  endfunction

  function automatic void mgmt_rose();
    if (debug) $display("DEBUG mgmt rose %0d", mgmt_cycle);
    mgmt_rise = mgmt_cycle;
    events_optional_until = core_cycle + 60;
    for (int i = 0; i < 4; i++)
      outstanding_history[i] = 0;
    for (int i = response_queue.size() - 1; i >= 0; i--)
      if (response_queue[i].optional)
        response_queue.delete(i);
  endfunction

  // Management reset windows, in edges sampled low and then high
  function automatic bit mgmt_quiet_window();
    return mgmt_high_edges <= 3;
  endfunction

  function automatic bit mgmt_outputs_low();
    return (mgmt_high_edges == 0 && mgmt_cycle >= mgmt_fall + 3) || (mgmt_high_edges > 0 && mgmt_high_edges <= 2);
  endfunction

  function automatic void register_packet(ring_packet packet);
    bit lost;
    if (packet.registered || packet.state != PACKET_TAKEN || !packet.complete)
      return;
    packet.registered = 1;
    // The node learns of a core reset through a synchronizer, so a packet taken just after rst_n falls is lost
    lost = core_fall > core_rise;
    if (packet.command() == 4'd1 && packet.word.size() - 1 == int'(packet.word[0][42:40])) begin
      for (int i = 1; i < packet.word.size(); i++) begin
        bit [19:0] address = packet.address() + 20'(i - 1);
        if (!lost)
          model.write_issued(address, packet.word[i], core_cycle);
        else if (region_of(address) == REGION_ACTION)
          model.make_doubtful(address, packet.word[i]);
      end
    end
    else if (packet.command() == 4'd2) begin
      read_check response = new();
      response.tag = packet.word[0][39:32];
      response.address = packet.address();
      response.taken_core = packet.header_core;
      response.taken_mgmt = packet.header_mgmt;
      response.optional = lost;
      response.done = 0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        response.level_low[h] = 1 << 30;
        response.level_high[h] = -(1 << 30);
        response.level_known[h] = 1;
        if (region_of(response.address) == REGION_POLICER_LEVEL) begin
          response.level_low[h] = model.policer[h].level[response.address[5:1]];
          response.level_high[h] = response.level_low[h];
          response.level_known[h] = model.policer[h].known[response.address[5:1]];
        end
      end
      packet.response = response;
      response_queue.push_back(response);
    end
  endfunction

  // Reads holding a credit over the two edges in which the node decides
  function automatic int credits_used(longint cycle);
    int first = outstanding_history[(cycle - 2) % 4];
    int second = outstanding_history[(cycle - 1) % 4];
    return first < second ? first : second;
  endfunction

  // Header word rules of the ring node
  function automatic void check_header(ring_word_t entered);
    ring_packet packet = entered.packet;
    bit [63:0] header = entered.data;
    bit [63:0] taken_word = header | (64'd1 << 54);
    bit [63:0] refused_word = header | (64'd1 << 53);
    bit broadcast = header[55];
    bit addressed = broadcast || (header[63:56] == 0 && !header[54] && !header[53]);
    bit took;
    if (!addressed) begin
      bit [63:0] expected = header;
      if (!broadcast && header[63:56] != 0)
        expected[63:56] = header[63:56] - 8'd1;
      if (ring_out_data !== expected)
        fail($sformatf("forwarded header: expected %h, seen %h", expected, ring_out_data));
      if (packet != null) begin
        packet.state = PACKET_FORWARDED;
      end
      return;
    end
    if (ring_out_data === taken_word && ring_out_data !== refused_word)
      took = 1;
    else if (ring_out_data === refused_word && ring_out_data !== taken_word)
      took = 0;
    else begin
      fail($sformatf("header addressed to the unit: sent %h, returned %h", header, ring_out_data));
      return;
    end
    if (packet == null)
      return;
    if (took && packet.expect_outcome == OUTCOME_REFUSE)
      fail($sformatf("packet with header %h was taken but must be refused", header));
    if (!took && packet.expect_outcome == OUTCOME_TAKE)
      fail($sformatf("packet with header %h was refused but must be taken", header));
    if (took && packet.command() == 4'd2 && !header[55] && credits_used(mgmt_cycle) >= 4)
      fail($sformatf("read %h taken with four reads outstanding", header));
    if (took && mgmt_cycle - 2 >= refuse_from && mgmt_cycle - 2 <= refuse_until)
      fail($sformatf("packet %h taken while the core domain is in reset", header));
    if (took && packet.command() != 4'd1 && packet.command() != 4'd2)
      fail($sformatf("packet %h with command %0d was taken", header, packet.command()));
    if (took) begin
      packet.state = PACKET_TAKEN;
      register_packet(packet);
    end
    else if (!packet.stop_at_refusal) begin
      packet.attempts++;
      if (packet.attempts > 3000)
        fail($sformatf("packet %h refused 3000 times", header));
      packet.state = PACKET_QUEUED;
      packet.complete = 0;
      ring_queue.push_back(packet);
    end
    else
      packet.state = PACKET_REFUSED;
  endfunction

  function automatic void check_ring();
    ring_packet sampled_packet = null;
    ring_word_t entered = ring_entered[(mgmt_cycle - 2) % 4];
    ring_word_t arriving;

    // Output of the word that entered two edges ago
    if (mgmt_outputs_low()) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid during management reset");
    end
    else if (!entered.skip && !mgmt_quiet_window()) begin
      if (ring_out_valid !== entered.valid)
        fail($sformatf("ring_out_valid %b two cycles after ring_in_valid %b", ring_out_valid, entered.valid));
      else if (entered.valid) begin
        if (ring_out_first !== entered.first || ring_out_last !== entered.last)
          fail($sformatf("ring_out first/last %b%b, sent %b%b", ring_out_first, ring_out_last, entered.first,
                         entered.last));
        if (entered.first)
          check_header(entered);
        else if (ring_out_data !== entered.data)
          fail($sformatf("ring word changed: sent %h, returned %h", entered.data, ring_out_data));
      end
    end
    else if (entered.first && entered.packet != null) begin
      if (entered.packet.state == PACKET_SENDING)
        entered.packet.state = PACKET_LOST;
    end

    // Word entering at this edge
    arriving.valid = ring_in_valid;
    arriving.first = ring_in_first;
    arriving.last = ring_in_last;
    arriving.data = ring_in_data;
    arriving.packet = null;
    arriving.index = -1;
    arriving.skip = mgmt_high_edges < 3;
    if (ring_in_valid === 1'b1 && ring_current_sampled != null)
      if (!ring_current_sampled.raw)
        sampled_packet = ring_current_sampled;
    if (sampled_packet != null) begin
      ring_packet packet = sampled_packet;
      arriving.packet = packet;
      arriving.index = ring_index_sampled;
      if (ring_index_sampled == 0) begin
        packet.header_mgmt = mgmt_cycle;
        packet.header_core = core_cycle;
        if (arriving.skip)
          packet.state = PACKET_LOST;
      end
      if (ring_in_last === 1'b1 && !packet.raw && packet.cut_after < 0 && !arriving.skip &&
          (packet.state == PACKET_SENDING || packet.state == PACKET_TAKEN)) begin
        packet.complete = 1;
        register_packet(packet);
      end
    end
    ring_entered[mgmt_cycle % 4] = arriving;
  endfunction

  function automatic void drive_ring();
    ring_current_sampled = null;
    if (ring_current == null && ring_queue.size() > 0) begin
      if (ring_gap > 0)
        ring_gap--;
      else if (mgmt_cycle + 1 >= ring_queue[0].not_before) begin
        ring_current = ring_queue.pop_front();
        ring_current.state = PACKET_SENDING;
        ring_word_index = 0;
      end
    end
    if (ring_current != null) begin
      int words = ring_current.cut_after > 0 ? ring_current.cut_after : ring_current.word.size();
      ring_in_valid <= 1'b1;
      ring_in_first <= ring_word_index == 0 && !ring_current.raw;
      ring_in_last <= ring_current.cut_after < 0 && ring_word_index == words - 1;
      ring_in_data <= ring_current.word[ring_word_index];
      ring_current_sampled = ring_current;
      ring_index_sampled = ring_word_index;
      ring_word_index++;
      if (ring_word_index == words) begin
        if (ring_current.raw)
          ring_current.state = PACKET_FORWARDED;
        ring_current = null;
        ring_gap = chance(ring_gap_percent) ? random_range(1, 6) : 0;
      end
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_first <= random_word() % 2 == 1;
      ring_in_last <= random_word() % 2 == 1;
      ring_in_data <= random_long();
    end
  endfunction

  // Drain port
  function automatic void purge_after_core_reset();
    for (int i = response_queue.size() - 1; i >= 0; i--)
      if (response_queue[i].optional)
        response_queue.delete(i);
    for (int i = event_queue.size() - 1; i >= 0; i--)
      if (event_queue[i].optional)
        event_queue.delete(i);
    for (int i = capture_queue.size() - 1; i >= 0; i--)
      if (capture_queue[i].optional)
        capture_queue.delete(i);
    if (drain_open != null) begin
      if (drain_open.optional) begin
        fail($sformatf("capture packet of frame %0d cut by the core reset and not closed by an abort",
                       drain_open.frame.number));
        drain_open = null;
      end
    end
  endfunction

  function automatic void drain_response(bit [127:0] data);
    bit unmapped;
    bit [63:0] expected_data;
    bit [127:0] expected;
    read_check response;
    while (response_queue.size() > 0) begin
      if (!response_queue[0].optional ||
          (response_queue[0].tag == data[15:8] && response_queue[0].address == data[51:32]))
        break;
      void'(response_queue.pop_front());
    end
    if (response_queue.size() == 0) begin
      fail($sformatf("read response %h with no read outstanding", data));
      return;
    end
    response = response_queue.pop_front();
    response.done = 1;
    response.data = data[127:64];
    checked_responses++;
    model.writes_done(response.taken_core, core_cycle);
    expected_data = model.read_value(response.address, response.taken_core, unmapped);
    expected = response_transfer(response.tag, unmapped, response.address, expected_data);
    if (data[63:0] !== expected[63:0])
      fail($sformatf("read response for address 0x%05h tag %0d: expected low half %h, seen %h", response.address,
                     response.tag, expected[63:0], data[63:0]));
    check_read_data(response, data[127:64], expected_data);
  endfunction

  function automatic void check_read_data(read_check response, bit [63:0] seen, bit [63:0] expected);
    region_t region = region_of(response.address);
    int doubtful = model.doubtful_index(response.address);
    if (doubtful >= 0) begin
      if (seen !== model.doubtful_value[doubtful] && seen !== model.committed(response.address))
        fail($sformatf("read of 0x%05h after a reset: expected %h or %h, seen %h", response.address,
                       model.doubtful_value[doubtful], model.committed(response.address), seen));
      model.commit(response.address, seen, core_cycle, core_cycle);
      model.doubtful_address.delete(doubtful);
      model.doubtful_value.delete(doubtful);
      return;
    end
    if (region == REGION_POLICER_LEVEL) begin
      bit any = 0;
      bit matched = 0;
      for (int h = 0; h < HYPOTHESES; h++)
        if (hypothesis_alive[h] && response.level_known[h]) begin
          any = 1;
          if ($signed(seen) >= response.level_low[h] && $signed(seen) <= response.level_high[h])
            matched = 1;
        end
      if (any && !matched)
        fail($sformatf("policer level 0x%05h: expected %0d..%0d, seen %0d", response.address,
                       response.level_low[0], response.level_high[0], $signed(seen)));
      return;
    end
    if (response.address == ADDR_CAPTURE_STATUS) begin
      if (capture_queue.size() == 0 && !captured_loose) begin
        bit [63:0] status = {21'h0, 11'd1024, 6'h0, 10'(capture_beats_total), 6'h0, 10'(capture_beats_total)};
        if (seen !== status)
          fail($sformatf("CAPTURE_STATUS with the ring drained: expected %h, seen %h", status, seen));
      end
      return;
    end
    if (response.address >= ADDR_FRAMES && response.address <= ADDR_DRAIN_RESTARTS)
      return;

    if (seen !== expected)
      fail($sformatf("read of 0x%05h (tag %0d): expected %h, seen %h", response.address, response.tag,
                     expected, seen));
  endfunction

  function automatic void drain_event(bit [127:0] data);
    while (event_queue.size() > 0 && event_queue[0].data !== data && (event_queue[0].optional || events_may_drop))
    begin
      event_check_t skipped = event_queue.pop_front();
      if (!skipped.optional) begin
        model.counter[COUNT_EVENT_DROPS]++;
        event_drop_seen = 1;
      end
    end
    if (event_queue.size() == 0)
      fail($sformatf("tracker event %h was not expected", data));
    else if (event_queue[0].data !== data)
      fail($sformatf("tracker event: expected %h, seen %h", event_queue[0].data, data));
    else begin
      void'(event_queue.pop_front());
      checked_events++;
      if (!event_drop_seen)
        events_before_drop++;
    end
  endfunction

  function automatic void drain_capture_start(bit [127:0] data, bit resumed);
    int unsigned number = data[63:32];
    while (capture_queue.size() > 0) begin
      copy_check skipped;
      if (capture_queue[0].frame.number == number)
        break;
      skipped = capture_queue.pop_front();
      capture_gone(skipped);
    end
    if (capture_queue.size() == 0) begin
      fail($sformatf("capture record header %h was not expected", data));
      return;
    end
    if (resumed) begin
      if (drain_cut_valid && number == drain_cut_number)
        restarts_low++;
      foreach (capture_queue[i])
        capture_queue[i].maybe_lost = 0;
    end
    drain_open = capture_queue[0];
    drain_index = 0;
    if (drain_open.room != null && drain_open.room.state == COPY_OPEN)
      void'(judge_copy(capture_room, drain_open, COPY_ADMITTED, "capture"));
  endfunction

  // A record that never reached the drain: dropped, or lost whole in a management reset
  function automatic void capture_gone(copy_check skipped);
    room_t expected;
    if (skipped.optional)
      return;
    capture_resolved++;
    if (!skipped.maybe_lost) begin
      void'(judge_copy(capture_room, skipped, COPY_DROPPED, "capture"));
      model.counter[COUNT_CAPTURE_DROPS]++;
      return;
    end
    expected = judge_copy(capture_room, skipped, COPY_OPEN, "capture");
    if (expected == ROOM_ADMIT)
      model.counter[COUNT_CAPTURED]++;
    else if (expected == ROOM_DROP)
      model.counter[COUNT_CAPTURE_DROPS]++;
    else
      captured_loose = 1;
  endfunction

  function automatic void check_drain();
    bit [127:0] data = drn_tdata;
    if (mgmt_cycle < INITIAL_EDGES)
      return;

    if (mgmt_outputs_low() || mgmt_high_edges == 3) begin
      if (drain_reset_pending)
        drain_reset();
      if (drn_tvalid !== 1'b0)
        fail("drn_tvalid during management reset or before its third edge");
      return;
    end
    if (drn_held && (drn_tvalid !== 1'b1 || drn_tdata !== drn_held_data || drn_tkeep !== drn_held_keep ||
                     drn_tlast !== drn_held_last))
      fail("drain transfer changed or withdrawn while drn_tready was low");
    drn_held = drn_tvalid === 1'b1 && drn_tready === 1'b0;
    drn_held_data = drn_tdata;
    drn_held_keep = drn_tkeep;
    drn_held_last = drn_tlast;
    if (!(drn_tvalid === 1'b1 && drn_tready === 1'b1))
      return;
    if (debug) $display("DEBUG drain %0d: %h keep %h last %b open %0d", mgmt_cycle, drn_tdata, drn_tkeep, drn_tlast, drain_open != null);
    drain_last_transfer = mgmt_cycle;

    // Abort closes a capture packet that a core reset has cut
    if (drn_tkeep === 16'h0000 && drn_tlast === 1'b1 && data[7:0] == 8'hFF) begin
      if (drain_open == null)
        fail("abort transfer outside a capture packet");
      else if (!drain_open.optional)
        fail($sformatf("abort transfer in capture packet of frame %0d without a core reset",
                       drain_open.frame.number));
      drain_open = null;
      return;
    end
    if (drn_tkeep !== 16'hFFFF)
      fail($sformatf("drn_tkeep %h on a data transfer", drn_tkeep));

    if (drain_open == null) begin
      bit resumed = drain_after_reset;
      drain_after_reset = 0;
      if (resumed && drain_cut_valid)
        drain_cut_pending = 1;
      case (data[7:0])
        8'h02: begin
          if (drn_tlast !== 1'b1)
            fail("read response without drn_tlast");
          drain_response(data);
        end
        8'h03: begin
          if (drn_tlast !== 1'b1)
            fail("tracker event without drn_tlast");
          drain_event(data);
        end
        8'h01: begin
          drain_capture_start(data, drain_cut_pending);
          drain_cut_pending = 0;
          if (drain_open != null) begin
            foreach (response_queue[i])
              if (!response_queue[i].optional && mgmt_cycle - response_queue[i].taken_mgmt > 300 &&
                  drn_ready_percent == 100)
                fail($sformatf("capture packet started ahead of the response to read tag %0d",
                               response_queue[i].tag));
            check_capture_transfer(data);
          end
        end
        default: fail($sformatf("drain packet starts with unknown type %h (transfer %h)", data[7:0], data));
      endcase
    end
    else
      check_capture_transfer(data);
  endfunction

  function automatic void check_capture_transfer(bit [127:0] data);
    int beat = drain_index / 2;
    bit [255:0] expected_beat = drain_open.record_beat(beat);
    bit [255:0] mask = drain_open.record_mask(beat);
    bit [127:0] expected = drain_index % 2 == 0 ? expected_beat[127:0] : expected_beat[255:128];
    bit [127:0] half_mask = drain_index % 2 == 0 ? mask[127:0] : mask[255:128];
    bit last = drain_index == 2 * (drain_open.data_beats + 2) - 1;
    if ((data & half_mask) !== (expected & half_mask))
      fail($sformatf("capture record of frame %0d, transfer %0d: expected %h, seen %h", drain_open.frame.number,
                     drain_index, expected & half_mask, data & half_mask));
    if (drn_tlast !== last)
      fail($sformatf("drn_tlast %b at transfer %0d of the %0d-transfer record of frame %0d", drn_tlast,
                     drain_index, 2 * (drain_open.data_beats + 2), drain_open.frame.number));
    capture_room.unit_moved(drain_open.room, drain_index, core_cycle);
    drain_index++;
    if (last || drn_tlast === 1'b1) begin
      if (drain_open == capture_queue[0])
        void'(capture_queue.pop_front());
      if (!drain_open.optional) begin
        capture_resolved++;
        captured_seen++;
        model.counter[COUNT_CAPTURED]++;
        capture_beats_total += drain_open.data_beats + 2;
        checked_records++;
      end
      drain_open = null;
    end
  endfunction

  always @(posedge mgmt_clk) begin
    mgmt_cycle++;

    if (mgmt_rst_n === 1'b0) begin
      if (mgmt_high_edges > 0 || mgmt_cycle == 1)
        mgmt_fell();
      mgmt_high_edges = 0;
    end
    else begin
      mgmt_high_edges++;
      if (mgmt_high_edges == 1)
        mgmt_rose();
    end
    if (purge_at_mgmt == mgmt_cycle)
      purge_after_core_reset();

    check_ring();
    check_drain();
    outstanding_history[mgmt_cycle % 4] = 0;
    foreach (response_queue[i])
      if (!response_queue[i].optional)
        outstanding_history[mgmt_cycle % 4]++;

    // Inputs for the next edge
    drive_ring();
    drn_tready <= chance(drn_ready_percent);
    if (mgmt_hold) begin
      mgmt_rst_n <= 1'b0;
      mgmt_hold_edges++;
      if (mgmt_hold_edges >= 8)
        mgmt_hold = 0;
    end
    else
      mgmt_rst_n <= 1'b1;
  end

  //--------------------------------------------------------------------------
  // Stimulus helpers
  //--------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_mgmt(int cycles);
    repeat (cycles) @(posedge mgmt_clk);
  endtask

  task automatic wait_core_ready();
    while (core_high_edges < 3)
      @(posedge clk);
  endtask

  task automatic wait_mgmt_ready();
    while (mgmt_high_edges < 3)
      @(posedge mgmt_clk);
  endtask

  // Frames
  function automatic fmc_frame new_frame(bit [7:0] r_ctl, bit [7:0] frame_type, bit [23:0] d_id, bit [23:0] s_id,
                                         bit exchange_context, bit [15:0] ox_id, bit [15:0] lun, int beats);
    return stimulus.frame(r_ctl, frame_type, d_id, s_id, exchange_context, ox_id, lun, beats);
  endfunction

  task automatic send_frame(fmc_frame frame);
    tap_queue.push_back(frame);
  endtask

  task automatic wait_tap_idle();
    while (tap_queue.size() > 0 || tap_frame != null)
      @(posedge clk);
    wait_core(12);
  endtask

  // Ring packets
  function automatic bit [63:0] header_word(bit [19:0] address, bit [3:0] command, int words, bit [7:0] tag);
    return stimulus.header(address, command, words, tag);
  endfunction

  function automatic ring_packet write_packet(bit [19:0] address, bit [63:0] data [$]);
    return stimulus.write_packet(address, data);
  endfunction

  function automatic ring_packet read_packet(bit [19:0] address);
    return stimulus.read_packet(address);
  endfunction

  task automatic send_packet(ring_packet packet);
    ring_queue.push_back(packet);
  endtask

  task automatic wait_packet(ring_packet packet);
    longint start = mgmt_cycle;
    while (packet.state == PACKET_QUEUED || packet.state == PACKET_SENDING) begin
      @(posedge mgmt_clk);
      if (mgmt_cycle - start > 20000) begin
        fail($sformatf("ring packet %h never returned", packet.word[0]));
        return;
      end
    end
    // The last word of a taken packet may still be on its way
    while (packet.state == PACKET_TAKEN && !packet.complete && packet.cut_after < 0)
      @(posedge mgmt_clk);
  endtask

  // A packet lost to a management reset goes round again
  task automatic transact(ring_packet packet);
    do begin
      packet.state = PACKET_QUEUED;
      packet.complete = 0;
      send_packet(packet);
      wait_packet(packet);
    end while (packet.state == PACKET_LOST);
  endtask

  bench_job ring_jobs [$];
  bench_job helper_jobs [$];

  task automatic run_packet(ring_packet packet, bit with_response);
    bench_job job = new(JOB_PACKET);
    job.packet = packet;
    job.with_response = with_response;
    ring_jobs.push_back(job);
    while (!job.done)
      @(posedge mgmt_clk);
  endtask

  task automatic run_helper(job_kind_t kind, int argument);
    bench_job job = new(kind);
    job.argument = argument;
    helper_jobs.push_back(job);
    while (!job.done)
      @(posedge mgmt_clk);
  endtask

  task automatic write(bit [19:0] address, bit [63:0] data [$]);
    run_packet(write_packet(address, data), 0);
  endtask

  task automatic read(bit [19:0] address, output ring_packet packet);
    packet = read_packet(address);
    run_packet(packet, 0);
  endtask

  task automatic wait_response(ring_packet packet);
    longint start = mgmt_cycle;
    if (packet.response == null)
      return;
    while (!packet.response.done) begin
      @(posedge mgmt_clk);
      if (mgmt_cycle - start > 20000) begin
        fail($sformatf("no response to the read of 0x%05h", packet.address()));
        return;
      end
    end
  endtask

  task automatic read_check_now(bit [19:0] address);
    run_packet(read_packet(address), 1);
  endtask

  // Write, then read back the last word, so every later lookup sees it
  task automatic write_confirm(bit [19:0] address, bit [63:0] data [$]);
    write(address, data);
    read_check_now(address + 20'(data.size() - 1));
  endtask

  task automatic write_one(bit [19:0] address, bit [63:0] data);
    bit [63:0] words [$];
    words.push_back(data);
    write_confirm(address, words);
  endtask

  // Configuration
  task automatic set_control(bit [3:0] bits);
    write_one(ADDR_CONTROL, {60'h0, bits});
  endtask

  task automatic set_policer(int bucket, int burst, int rate);
    write_one(BASE_POLICER + 20'(2 * bucket), policer_settings_word(24'(burst), 16'(rate)));
  endtask

  task automatic set_level(int bucket, int level);
    write_one(BASE_POLICER + 20'(2 * bucket + 1), 64'($signed(level)));
  endtask

  // Everything drained, every copy resolved, then the counters read exactly
  task automatic settle();
    int mir_percent = mir_ready_percent;
    int drn_percent = drn_ready_percent;
    longint start;
    wait_tap_idle();
    mir_ready_percent = 100;
    drn_ready_percent = 100;
    start = core_cycle;
    while ((mirror_queue.size() > 0 || mirror_open != null) && core_cycle - start < 4000 &&
           core_cycle - last_mirror_beat < 200)
      wait_core(1);
    start = mgmt_cycle;
    while (mgmt_cycle - start < 6000) begin
      wait_mgmt(1);
      if (mgmt_cycle - drain_last_transfer > 150 && mgmt_cycle - start > 150)
        break;
    end
    while (mirror_queue.size() > 0) begin
      copy_check skipped = mirror_queue.pop_front();
      void'(judge_copy(mirror_room, skipped, COPY_DROPPED, "mirror"));
      if (!skipped.optional)
        model.counter[COUNT_MIRROR_DROPS]++;
    end
    if (mirror_open != null)
      fail($sformatf("mirror frame %0d left unfinished", mirror_open.frame.number));
    while (capture_queue.size() > 0)
      capture_gone(capture_queue.pop_front());
    while (event_queue.size() > 0) begin
      event_check_t skipped = event_queue.pop_front();
      if (!skipped.optional && !events_may_drop)
        fail($sformatf("tracker event %h never drained", skipped.data));
      if (!skipped.optional)
        model.counter[COUNT_EVENT_DROPS]++;
    end
    if (drain_open != null)
      fail($sformatf("capture packet of frame %0d left open", drain_open.frame.number));
    mir_ready_percent = mir_percent;
    drn_ready_percent = drn_percent;
  endtask

  // Counters after settle(); each is then cleared by a write
  task automatic check_counters();
    string names [8] = '{"FRAMES", "CAPTURED", "CAPTURE_DROPS", "MIRRORED", "MIRROR_DROPS", "POLICED",
                         "EVENT_DROPS", "DRAIN_RESTARTS"};
    bit [31:0] seen [8];
    ring_packet packet;
    settle();
    for (int c = 0; c < 8; c++) begin
      read(ADDR_FRAMES + 20'(c), packet);
      wait_response(packet);
      seen[c] = packet.response.data[31:0];
      if (packet.response.data[63:32] !== 32'h0)
        fail($sformatf("%s reads %h in its upper half", names[c], packet.response.data));
    end
    for (int c = 0; c < 8; c++) begin
      bit [31:0] expected = model.counter[c];
      if (c == COUNT_CAPTURED || c == COUNT_CAPTURE_DROPS) begin
        if (captured_loose) begin
          if (seen[COUNT_CAPTURED] + seen[COUNT_CAPTURE_DROPS] !== 32'(capture_resolved) ||
              seen[COUNT_CAPTURED] < 32'(captured_seen))
            fail($sformatf("CAPTURED %0d + CAPTURE_DROPS %0d against %0d frames for capture, %0d drained",
                           seen[COUNT_CAPTURED], seen[COUNT_CAPTURE_DROPS], capture_resolved, captured_seen));
          continue;
        end
      end
      if (c == COUNT_EVENT_DROPS && events_loose)
        continue;
      if (c == COUNT_DRAIN_RESTARTS) begin
        if (int'(seen[c]) < restarts_low || int'(seen[c]) > restarts_high)
          fail($sformatf("DRAIN_RESTARTS %0d, expected %0d..%0d", seen[c], restarts_low, restarts_high));
        continue;
      end
      if (seen[c] !== expected)
        fail($sformatf("counter %s: expected %0d, seen %0d", names[c], expected, seen[c]));
    end

    // Clear by writes
    for (int c = 0; c < 8; c++) begin
      bit [63:0] words [$];
      words.push_back(random_long());
      write(ADDR_FRAMES + 20'(c), words);
    end
    capture_resolved = 0;
    captured_seen = 0;
    restarts_low = 0;
    restarts_high = 0;
    captured_loose = 0;
    events_loose = 0;
    for (int c = 0; c < 8; c++) begin
      read(ADDR_FRAMES + 20'(c), packet);
      wait_response(packet);
      if (packet.response.data !== 64'h0)
        fail($sformatf("%s reads %h after a clearing write", names[c], packet.response.data));
    end
  endtask

  `include "fmc_tb_tests.svh"

  // Ring master and helper agents
  initial begin
    forever begin
      bench_job job;
      while (ring_jobs.size() == 0)
        @(posedge mgmt_clk);
      job = ring_jobs.pop_front();
      transact(job.packet);
      if (job.with_response)
        wait_response(job.packet);
      job.done = 1;
    end
  end

  initial begin
    forever begin
      bench_job job;
      while (helper_jobs.size() == 0)
        @(posedge mgmt_clk);
      job = helper_jobs.pop_front();
      case (job.kind)
        JOB_SETTLE: settle();
        JOB_COUNTERS: check_counters();
        JOB_SETUP: standard_setup(4'(job.argument));
        JOB_CLEARED: check_cleared();
        default: ;
      endcase
      job.done = 1;
    end
  end

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    debug = $test$plusargs("debug");
    stimulus.reseed(seed);
    for (int i = 0; i < 4; i++) begin
      ring_entered[i].valid = 0;
      ring_entered[i].skip = 1;
      ring_entered[i].packet = null;
      outstanding_history[i] = 0;
    end
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 256; i++)
        exact_used[w][i] = 0;
    begin
      longint no_refill [$];
      for (int h = 0; h < HYPOTHESES; h++) begin
        hypothesis_alive[h] = 1;
        no_refill.push_back(1 << 40);
      end
      model.core_reset(no_refill);
    end
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period);

    wait_core_ready();
    wait_mgmt_ready();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_mgmt": test_reset_mgmt();
      "reset_both": test_reset_both();
      "maxlen": test_maxlen();
      "tracker": test_tracker();
      "config_hazard": test_config_hazard();
      "mirror_full": test_mirror_full();
      "ring": test_ring();
      "policer": test_policer();
      "events": test_events();
      "arcs": test_arcs();
      default: fail({"unknown test ", test_name});
    endcase
    run_helper(JOB_COUNTERS, 0);
    foreach (response_queue[i])
      if (!response_queue[i].optional)
        fail($sformatf("read of 0x%05h (tag %0d) taken at mgmt cycle %0d was never answered",
                       response_queue[i].address, response_queue[i].tag, response_queue[i].taken_mgmt));
    finished = 1;
    $display("checked %0d verdicts, %0d capture records, %0d mirrored frames, %0d tracker events, %0d read responses",
             checked_verdicts, checked_records, checked_mirrored, checked_events, checked_responses);
    $display("admission: capture %0d admitted and %0d dropped as predicted, %0d free; mirror %0d, %0d and %0d free; %0d lost unseen",
             room_admits[0], room_drops[0], room_free[0], room_admits[1], room_drops[1], room_free[1], room_unseen);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatch(es) in test %s", errors, test_name);
    $finish;
  end

endmodule
