// Test sequences of fmc_tb, one task per run

  //--------------------------------------------------------------------------
  // Configuration shared by the runs
  //--------------------------------------------------------------------------

  localparam bit [7:0] WILDCARD_DOMAIN = 8'hE1;
  localparam bit [23:0] WILDCARD_SOURCE = 24'h0A0B0C;
  localparam bit [15:0] LUN_LOW = 16'h5AB5;
  localparam bit [15:0] LUN_HIGH = 16'hA54A;

  // A LUN one bit away from a bound of rule 6, so that any wrong LUN bit can move it across
  function automatic bit [15:0] lun_near_bound();
    bit [15:0] bound = chance(50) ? LUN_LOW : LUN_HIGH;
    return chance(80) ? bound ^ (16'd1 << random_range(0, 15)) : bound;
  endfunction

  bit [23:0] flow_s [$];
  bit [23:0] flow_d [$];
  bit [23:0] tracked_s [$];
  bit [23:0] tracked_d [$];
  bit exact_used [4][256];

  // Open exchanges
  bit [23:0] exchange_originator [$];
  bit [23:0] exchange_responder [$];
  bit [15:0] exchange_ox [$];

  bit traffic_running = 0;
  bit traffic_stop = 0;

  function automatic bit [23:0] random_id();
    bit [23:0] id;
    do
      id = 24'(random_word());
    while (id[23:16] == WILDCARD_DOMAIN || id == WILDCARD_SOURCE);
    return id;
  endfunction

  task automatic confirm(bit [19:0] address);
    read_check_now(address);
  endtask

  // Action entries from `first`, four to a packet
  task automatic set_actions(int first, bit [63:0] words [$]);
    int rule = first;
    while (words.size() > 0) begin
      bit [63:0] group [$];
      while (group.size() < 4 && words.size() > 0)
        group.push_back(words.pop_front());
      write(BASE_ACTION + 20'(rule), group);
      rule += group.size();
    end
    confirm(BASE_ACTION + 20'(rule - 1));
  endtask

  task automatic put_exact(int way, bit [47:0] key, int rule);
    bit [63:0] words [$];
    exact_used[way][exact_hash(key, way)] = 1;
    words.push_back(exact_word(key, 7'(rule)));
    write(BASE_EXACT + 20'(256 * way) + 20'(exact_hash(key, way)), words);
  endtask

  task automatic put_wildcard(int index, bit [47:0] key, bit [5:0] mask, int rule);
    bit [63:0] words [$];
    words.push_back(wildcard_word(key, mask, 7'(rule)));
    write(BASE_WILDCARD + 20'(index), words);
  endtask

  // Flow in a free bucket
  task automatic add_flow(int rule, bit tracked, int way = -1);
    bit [23:0] s_id, d_id;
    int chosen;
    do begin
      s_id = random_id();
      d_id = random_id();
      chosen = way >= 0 ? way : random_range(0, 3);
    end while (exact_used[chosen][exact_hash({s_id, d_id}, chosen)]);
    exact_used[chosen][exact_hash({s_id, d_id}, chosen)] = 1;
    put_exact(chosen, {s_id, d_id}, rule);
    flow_s.push_back(s_id);
    flow_d.push_back(d_id);
    if (tracked) begin
      tracked_s.push_back(s_id);
      tracked_d.push_back(d_id);
    end
  endtask

  // A saturating rate first sets the level to the burst, so the slower rate starts from a known level
  task automatic prime_policer(int bucket, int burst, int rate);
    set_policer(bucket, burst, 65535);
    wait_core(40);
    set_policer(bucket, burst, rate);
  endtask

  task automatic standard_rules();
    bit [63:0] rules [$];
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd3, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd2, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd0, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(LUN_LOW, LUN_HIGH, 2'd1, 1'b1, 5'd0, 1'b0, 7'd0, 1'b1));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd3, 1'b1, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd3, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd0, 1'b1));
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd0, 1'b0, 5'd0, 1'b0, 7'd0, 1'b1));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd1, 1'b0));
    set_actions(1, rules);
  endtask

  // Standard configuration
  task automatic standard_setup(bit [3:0] control_bits);
    int untracked [8] = '{1, 2, 3, 4, 5, 7, 8, 12};
    bit [23:0] shared_s, shared_d;
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 256; i++)
        exact_used[w][i] = 0;
    flow_s.delete();
    flow_d.delete();
    tracked_s.delete();
    tracked_d.delete();
    exchange_originator.delete();
    exchange_responder.delete();
    exchange_ox.delete();

    standard_rules();
    prime_policer(3, 2000, 40);
    for (int i = 0; i < 12; i++)
      add_flow(untracked[i % 8], 1'b0);
    add_flow(6, 1'b1);
    add_flow(6, 1'b1);
    add_flow(9, 1'b1);
    add_flow(9, 1'b1);

    // One key in ways 1 and 3, where way 1 must win
    do begin
      shared_s = random_id();
      shared_d = random_id();
    end while (exact_used[1][exact_hash({shared_s, shared_d}, 1)] ||
               exact_used[3][exact_hash({shared_s, shared_d}, 3)]);
    exact_used[1][exact_hash({shared_s, shared_d}, 1)] = 1;
    exact_used[3][exact_hash({shared_s, shared_d}, 3)] = 1;
    put_exact(3, {shared_s, shared_d}, 1);
    put_exact(1, {shared_s, shared_d}, 2);
    flow_s.push_back(shared_s);
    flow_d.push_back(shared_d);

    put_wildcard(2, {24'h0, WILDCARD_DOMAIN, 16'h0}, 6'b000100, 10);
    put_wildcard(7, {WILDCARD_SOURCE, 24'h0}, 6'b111000, 11);
    put_wildcard(9, {24'h0, WILDCARD_DOMAIN, 16'h0}, 6'b000100, 1);
    put_wildcard(15, {24'h5A0000, 24'hE12233}, 6'b100111, 12);
    confirm(BASE_WILDCARD + 20'd15);
    set_control(control_bits);
  endtask

  // Mixed background frame
  function automatic fmc_frame random_frame(int min_beats, int max_beats);
    int beats = random_range(min_beats, max_beats);
    int choice = random_range(0, 99);
    bit [23:0] s_id = random_id();
    bit [23:0] d_id = random_id();
    fmc_frame frame;
    if (choice < 30 && flow_s.size() > 0) begin
      int f = random_range(0, flow_s.size() - 1);
      frame = new_frame(chance(50) ? 8'h01 : 8'h22, chance(50) ? 8'h08 : 8'h01, flow_d[f], flow_s[f], 1'b0,
                        16'(random_word()), 16'(random_word()), beats);
    end
    else if (choice < 42)
      frame = new_frame(8'h22, 8'h01, {WILDCARD_DOMAIN, d_id[15:0]}, s_id, 1'b0, 16'(random_word()),
                        16'(random_word()), beats);
    else if (choice < 46)
      frame = new_frame(8'h06, 8'h08, d_id, WILDCARD_SOURCE, 1'b0, 16'(random_word()), 16'(random_word()), beats);
    else if (choice < 48)
      frame = new_frame(8'h22, 8'h01, 24'hE12233, {8'h5A, s_id[15:0]}, 1'b0, 16'(random_word()),
                        16'(random_word()), beats);
    else if (choice < 70 && tracked_s.size() > 0)
      frame = exchange_frame(beats);
    else
      frame = new_frame(8'(random_word()), chance(30) ? 8'h08 : 8'(random_word()), d_id, s_id,
                        random_word() % 2 == 1, 16'(random_word()), 16'(random_word()), beats);
    return frame;
  endfunction

  // Commands open exchanges; data, transfer-ready and status frames follow in either direction
  function automatic fmc_frame exchange_frame(int beats);
    int choice = random_range(0, 99);
    if (exchange_ox.size() == 0 || choice < 35) begin
      int f = random_range(0, tracked_s.size() - 1);
      bit [15:0] ox = 16'(random_word());
      exchange_originator.push_back(tracked_s[f]);
      exchange_responder.push_back(tracked_d[f]);
      exchange_ox.push_back(ox);
      if (exchange_ox.size() > 12) begin
        void'(exchange_originator.pop_front());
        void'(exchange_responder.pop_front());
        void'(exchange_ox.pop_front());
      end
      return new_frame(RCTL_COMMAND, TYPE_FCP, tracked_d[f], tracked_s[f], 1'b0, ox, lun_near_bound(), beats);
    end
    else begin
      int e = random_range(0, exchange_ox.size() - 1);
      bit from_responder = random_word() % 2 == 1;
      bit [7:0] r_ctl = choice < 80 ? 8'h01 : (choice < 88 ? 8'h05 : RCTL_STATUS);
      fmc_frame frame;
      if (r_ctl == RCTL_STATUS)
        from_responder = 1;
      if (from_responder)
        frame = new_frame(r_ctl, TYPE_FCP, exchange_originator[e], exchange_responder[e], 1'b1, exchange_ox[e],
                          16'(random_word()), beats);
      else
        frame = new_frame(r_ctl, TYPE_FCP, exchange_responder[e], exchange_originator[e], 1'b0, exchange_ox[e],
                          16'(random_word()), beats);
      if (r_ctl == RCTL_STATUS) begin
        exchange_originator.delete(e);
        exchange_responder.delete(e);
        exchange_ox.delete(e);
      end
      return frame;
    end
  endfunction

  // Background traffic
  task automatic traffic(int min_beats, int max_beats, int gap_percent, int max_gap);
    traffic_running = 1;
    traffic_stop = 0;
    while (!traffic_stop) begin
      if (tap_queue.size() < 4) begin
        fmc_frame frame = random_frame(min_beats, max_beats);
        if (chance(gap_percent))
          frame.gap_before = random_range(1, max_gap);
        send_frame(frame);
      end
      else
        wait_core(1);
    end
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running)
      @(posedge clk);
  endtask

  task automatic send_frames(int count, int min_beats, int max_beats, int gap);
    for (int i = 0; i < count; i++) begin
      fmc_frame frame = random_frame(min_beats, max_beats);
      frame.gap_before = gap;
      while (tap_queue.size() >= 4)
        wait_core(1);
      send_frame(frame);
    end
  endtask

  // Pipelined reads
  task automatic read_many(bit [19:0] addresses [$]);
    ring_packet packets [$];
    foreach (addresses[i]) begin
      ring_packet packet = read_packet(addresses[i]);
      packets.push_back(packet);
      send_packet(packet);
    end
    foreach (packets[i]) begin
      wait_packet(packets[i]);
      if (packets[i].state == PACKET_LOST)
        run_packet(packets[i], 0);
      wait_response(packets[i]);
    end
  endtask

  // Every table that a core reset clears reads 0; the action table keeps its entries
  task automatic check_cleared();
    bit [19:0] addresses [$];
    for (int i = 0; i < 6 && i < flow_s.size(); i++)
      for (int w = 0; w < 4; w++)
        addresses.push_back(BASE_EXACT + 20'(256 * w) + 20'(exact_hash({flow_s[i], flow_d[i]}, w)));
    addresses.push_back(BASE_WILDCARD + 20'd2);
    addresses.push_back(BASE_WILDCARD + 20'd7);
    addresses.push_back(BASE_WILDCARD + 20'd15);
    addresses.push_back(BASE_TRACKER + 20'(random_range(0, 511)));
    for (int i = 0; i < 64; i++)
      addresses.push_back(BASE_POLICER + 20'(i));
    addresses.push_back(ADDR_CONTROL);
    addresses.push_back(ADDR_AGE_PERIOD);
    addresses.push_back(BASE_ACTION + 20'd6);
    addresses.push_back(BASE_ACTION + 20'd9);
    read_many(addresses);
  endtask

  //--------------------------------------------------------------------------
  // 1. Sustained workload
  //--------------------------------------------------------------------------

  task automatic test_workload();
    int frames = 2200;
    longint span;
    run_helper(JOB_SETUP, 4'hF);
    mir_ready_percent = 95;
    drn_ready_percent = 90;
    window_start = core_cycle + 400;
    window_end = window_start + 3000;
    fork
      send_frames(frames, 2, 2, 0);
      begin
        bit [19:0] addresses [$];
        addresses.push_back(ADDR_ID);
        addresses.push_back(BASE_ACTION + 20'd7);
        addresses.push_back(BASE_WILDCARD + 20'd7);
        addresses.push_back(BASE_POLICER + 20'd6);
        for (int i = 0; i < 4; i++)
          addresses.push_back(BASE_EXACT + 20'(256 * i) + 20'(exact_hash({flow_s[i], flow_d[i]}, i)));
        while (core_cycle < window_end) begin
          read_many(addresses);
          wait_mgmt(40);
        end
      end
    join
    wait_tap_idle();
    span = window_end - window_start;
    $display("FIGURE lookups_per_kcycle %0d", window_verdicts * 1000 / span);
    $display("FIGURE beats_per_kcycle %0d", window_beats * 1000 / span);
    $display("FIGURE verdict_latency_max %0d", latency_max);
  endtask

  //--------------------------------------------------------------------------
  // 2. Core reset alone
  //--------------------------------------------------------------------------

  task automatic start_core_reset();
    @(posedge clk);
    core_hold_edges = 0;
    core_hold = 1;
  endtask

  task automatic test_reset_core();
    run_helper(JOB_SETUP, 4'hF);

    // Every exact-match and tracker entry valid before the first reset, so that its sweep must reach them all
    fill_exact();
    frames_on_filled_exact(0);
    set_control(4'b0111);
    fill_tracker(WILDCARD_SOURCE);
    set_control(4'hF);
    for (int round = 0; round < 3; round++) begin
      longint release_edge;
      ring_packet pending [$];
      fork
        traffic(2, 24, 30, 6);
      join_none
      wait_core(random_range(150, 500));

      // Ring commands in flight and a capture packet on the drain
      for (int i = 0; i < 3; i++) begin
        ring_packet packet = read_packet(BASE_ACTION + 20'(random_range(1, 12)));
        pending.push_back(packet);
        send_packet(packet);
      end
      begin
        bit [63:0] words [$];
        words.push_back(wildcard_word(48'(random_long()), 6'h3F, 7'd5) & ~(64'd1 << 63));
        pending.push_back(write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 2), words));
        send_packet(pending[$]);
      end
      for (int i = 0; i < 3000 && drain_open == null; i++)
        wait_mgmt(1);
      wait_mgmt(random_range(0, 5));

      start_core_reset();
      wait_core(120);
      stop_traffic();
      begin
        ring_packet refused = read_packet(ADDR_ID);
        refused.expect_outcome = OUTCOME_REFUSE;
        refused.stop_at_refusal = 1;
        send_packet(refused);
        wait_packet(refused);
      end
      wait (core_hold == 0);
      release_edge = core_cycle;

      // Accesses around the release: rst_n is first sampled high at release_edge + 2
      begin
        fmc_frame ignored = random_frame(round == 1 ? 12 : 2, round == 1 ? 12 : 2);
        fmc_frame first = random_frame(2, 3);
        int ignored_at [3] = '{2, 1, 3};
        ignored.not_before = release_edge + ignored_at[round];
        first.not_before = round == 1 ? release_edge + 13 : release_edge + ignored_at[round] + 2;
        send_frame(ignored);
        send_frame(first);
        wait_tap_idle();
        if (ignored.accepted || !first.accepted || (round != 1 && first.sof_cycle != core_rise + 2 + round / 2))
          fail($sformatf("tap frames around the core reset release: sof %0d accepted %b, sof %0d accepted %b, rst_n first high at %0d",
                         ignored.sof_cycle, ignored.accepted, first.sof_cycle, first.accepted, core_rise));
      end
      wait_core_ready();
      wait_tap_idle();
      foreach (pending[i])
        wait_packet(pending[i]);
      if (round == 0) begin
        frames_on_filled_exact(0);
        followers_on_filled_tracker();
      end
      run_helper(JOB_CLEARED, 0);
      run_helper(JOB_COUNTERS, 0);
      run_helper(JOB_SETUP, 4'hF);
    end
    fork
      traffic(2, 8, 20, 4);
    join_none
    wait_core(800);
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------
  // 3. Management reset alone
  //--------------------------------------------------------------------------

  task automatic start_mgmt_reset();
    @(posedge mgmt_clk);
    mgmt_hold_edges = 0;
    mgmt_hold = 1;
  endtask

  // A packet whose first word enters `delay` edges after the third edge of mgmt_rst_n high is parsed and taken
  function automatic void check_first_after_reset(ring_packet packet, int delay);
    if (packet.header_mgmt != mgmt_rise + 2 + delay || packet.state != PACKET_TAKEN)
      fail($sformatf("packet at mgmt edge %0d after mgmt_rst_n first high at %0d ended in state %s",
                     packet.header_mgmt, mgmt_rise, packet.state.name()));
  endfunction

  // Four reads of one policer level each wait for their bucket's refill slot, so the decoder stays busy for
  // about four refill turns and several of the reset delays end the reset while a read still waits. Its
  // response must be dropped, because the reset has already returned its credit.
  task automatic slow_reads_at_reset();
    for (int delay = 0; delay < 50; delay += 2) begin
      ring_packet slow [$];
      ring_packet after [$];
      for (int i = 0; i < 4; i++) begin
        ring_packet packet = read_packet(BASE_POLICER + 20'd35);
        slow.push_back(packet);
        send_packet(packet);
      end
      foreach (slow[i])
        wait_packet(slow[i]);
      wait_mgmt(delay);
      start_mgmt_reset();
      wait (mgmt_hold == 0);
      wait_mgmt_ready();

      // Every credit takes a read again
      for (int i = 0; i < 4; i++) begin
        ring_packet packet = read_packet(i == 0 ? ADDR_ID : BASE_ACTION + 20'(i));
        packet.expect_outcome = OUTCOME_TAKE;
        after.push_back(packet);
        send_packet(packet);
      end
      foreach (after[i]) begin
        wait_packet(after[i]);
        wait_response(after[i]);
      end
    end
  endtask

  task automatic test_reset_mgmt();
    bit [63:0] old_entries [$];
    run_helper(JOB_SETUP, 4'hF);
    fork
      traffic(2, 20, 30, 6);
    join_none

    // Cut a four-word write in its third word; its rest arrives after the reset without a first word
    for (int round = 0; round < 2; round++) begin
      ring_packet cut;
      ring_packet rest = new();
      ring_packet first;
      bit [63:0] words [$];
      longint release_edge;
      for (int i = 0; i < 4; i++)
        words.push_back(wildcard_word(48'(random_long()), 6'(random_word()), 7'd5) & ~(64'd1 << 63));
      cut = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 4), words);
      rest.raw = 1;
      rest.word.push_back(words[2]);
      rest.word.push_back(header_word(BASE_WILDCARD + 20'(WC_ENTRIES - 4), 4'd1, 4, 8'hEE));
      rest.word.push_back(words[3]);
      wait_core(random_range(100, 400));
      send_packet(cut);
      while (!(ring_current_sampled == cut && ring_index_sampled == 1))
        @(posedge mgmt_clk);
      start_mgmt_reset();
      wait (mgmt_hold == 0);
      release_edge = mgmt_cycle;
      rest.not_before = release_edge + 4;
      first = read_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 4));
      first.expect_outcome = OUTCOME_TAKE;
      send_packet(rest);
      send_packet(first);
      wait_packet(rest);
      wait_packet(first);
      check_first_after_reset(first, rest.word.size());
      wait_response(first);
      read_check_now(BASE_WILDCARD + 20'(WC_ENTRIES - 1));
    end

    // Management reset while a capture record is on the drain, with reads outstanding
    for (int round = 0; round < 3; round++) begin
      ring_packet reads [$];
      ring_packet first;
      longint release_edge;
      for (int i = 0; i < 5000 && !(drain_open != null && drain_index >= 2 + 2 * round); i++)
        wait_mgmt(1);
      for (int i = 0; i < 2; i++) begin
        ring_packet packet = read_packet(BASE_ACTION + 20'(random_range(1, 12)));
        reads.push_back(packet);
        send_packet(packet);
      end
      wait_mgmt(round);
      start_mgmt_reset();
      wait (mgmt_hold == 0);
      release_edge = mgmt_cycle;
      first = read_packet(ADDR_ID);
      first.not_before = release_edge + 4;
      first.expect_outcome = OUTCOME_TAKE;
      ring_queue.push_front(first);
      wait_packet(first);
      check_first_after_reset(first, 0);
      wait_response(first);
      foreach (reads[i])
        wait_packet(reads[i]);
      wait_core(random_range(200, 600));
    end

    // Slow reads in the decoder when the reset comes
    slow_reads_at_reset();
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------
  // 4. Both resets, and each swept across the clock-crossing transfers
  //--------------------------------------------------------------------------

  task automatic capture_everything_setup();
    bit [63:0] rules [$];
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    set_actions(40, rules);
    put_wildcard(WC_ENTRIES - 1, 48'h0, 6'h00, 40);
    set_control(4'b1001);
  endtask

  task automatic test_reset_both();
    // Together, at minimum length, mid-traffic, from several random starts
    for (int variant = 0; variant < 3; variant++) begin
      stimulus.reseed(seed + 17 * variant);
      run_helper(JOB_SETUP, 4'hF);
      fork
        traffic(2, 12, 30, 5);
      join_none
      wait_core(random_range(200, 700));
      fork
        start_core_reset();
        start_mgmt_reset();
      join
      wait_core(100);
      stop_traffic();
      wait (core_hold == 0 && mgmt_hold == 0);
      wait_core_ready();
      wait_mgmt_ready();
      run_helper(JOB_CLEARED, 0);
    end

    // Management reset in each cycle around a command FIFO transfer
    for (int offset = 0; offset < 8; offset++) begin
      bit [63:0] words [$];
      ring_packet packet;
      words.push_back(wildcard_word(48'(random_long()), 6'h2A, 7'(offset)) & ~(64'd1 << 63));
      packet = write_packet(BASE_WILDCARD + 20'(28 + offset % 4), words);
      send_packet(packet);
      while (!packet.complete)
        @(posedge mgmt_clk);
      wait_mgmt(offset);
      start_mgmt_reset();
      wait (mgmt_hold == 0);
      wait_mgmt_ready();
      read_check_now(BASE_WILDCARD + 20'(28 + offset % 4));
      write_one(BASE_WILDCARD + 20'(28 + offset % 4), words[0] ^ 64'h0000_0000_0000_FF00);
    end

    // Management reset in each cycle around a response FIFO transfer
    for (int offset = 0; offset < 8; offset++) begin
      ring_packet packet = read_packet(BASE_WILDCARD + 20'(28 + offset % 4));
      send_packet(packet);
      wait_packet(packet);
      wait_mgmt(offset * 2);
      start_mgmt_reset();
      wait (mgmt_hold == 0);
      wait_mgmt_ready();
      read_check_now(BASE_WILDCARD + 20'(28 + offset % 4));
    end

    // Core reset in each cycle around a command FIFO transfer to the action table, which it does not clear;
    // the entries are written first because a RAM starts with any content
    begin
      bit [63:0] words [$];
      for (int k = 0; k < 4; k++)
        words.push_back(action_word(16'(k), 16'(k), 2'd0, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
      set_actions(120, words);
    end
    for (int offset = 0; offset < 10; offset++) begin
      bit [63:0] words [$];
      ring_packet packet;
      words.push_back(action_word(16'(random_word()), 16'(random_word()), 2'(random_word()), 1'b0, 5'd0, 1'b0,
                                  7'(random_word()), 1'b0));
      packet = write_packet(BASE_ACTION + 20'(120 + offset % 4), words);
      send_packet(packet);
      while (!packet.complete)
        @(posedge mgmt_clk);
      wait_core(offset);
      start_core_reset();
      wait (core_hold == 0);
      wait_core_ready();
      read_check_now(BASE_ACTION + 20'(120 + offset % 4));
    end

    // Core reset in each cycle around a capture record leaving through the drain FIFO
    for (int offset = 0; offset < 8; offset++) begin
      fmc_frame frame = random_frame(4, 4);
      capture_everything_setup();
      send_frame(frame);
      wait_core(14 + 3 * offset);
      start_core_reset();
      wait (core_hold == 0);
      wait_core_ready();
    end

    // Management reset in each cycle around the same record
    capture_everything_setup();
    for (int offset = 0; offset < 8; offset++) begin
      fmc_frame frame = random_frame(4, 4);
      send_frame(frame);
      wait_core(14 + 3 * offset);
      start_mgmt_reset();
      wait (mgmt_hold == 0);
      wait_mgmt_ready();
      wait_core(300);
    end
  endtask

  //--------------------------------------------------------------------------
  // 5. Maximum-length frames
  //--------------------------------------------------------------------------

  task automatic test_maxlen();
    bit [63:0] rules [$];
    bit [23:0] s_id [8];
    bit [23:0] d_id [8];
    int truncation [8] = '{0, 67, 68, 127, 0, 5, 68, 1};
    for (int i = 0; i < 8; i++) begin
      rules.push_back(action_word(16'h0, 16'h0, i < 4 ? 2'd1 : 2'd2, 1'b0, 5'd0, 1'b0, 7'(truncation[i]), 1'b0));
      s_id[i] = random_id();
      d_id[i] = {8'h30 + 8'(i), 16'(random_word())};
    end
    set_actions(20, rules);
    for (int i = 0; i < 8; i++)
      put_exact(0, {s_id[i], d_id[i]}, 20 + i);
    confirm(BASE_EXACT + 20'(exact_hash({s_id[7], d_id[7]}, 0)));
    set_control(4'b0011);

    // Each rule with 68, 67 and 66 beats, spaced so both destinations have room
    for (int beats = 68; beats >= 66; beats--)
      for (int i = 0; i < 8; i++) begin
        fmc_frame frame = new_frame(8'h01, 8'h08, d_id[i], s_id[i], 1'b0, 16'(random_word()),
                                    16'(random_word()), beats);
        frame.gap_before = 8;
        if (beats == 67 && i == 0)
          frame.gap_inside = 1;
        send_frame(frame);
        if (i >= 4)
          wait_tap_idle();
      end
    wait_tap_idle();

    // Back to back, with the drain held off so that the ring fills
    drn_ready_percent = 0;
    mir_ready_percent = 60;
    for (int n = 0; n < 24; n++) begin
      int i = random_range(0, 7);
      fmc_frame frame = new_frame(8'h01, 8'h08, d_id[i], s_id[i], 1'b0, 16'(random_word()), 16'(random_word()),
                                  random_range(60, 68));
      send_frame(frame);
    end
    wait_tap_idle();
    wait_core(200);
    drn_ready_percent = 100;
    mir_ready_percent = 100;

    // Ring filled to its last beat with the drain held off. The first record is longer than the drain reads
    // ahead, so nothing is freed, and first beats come four cycles after the last beat before, the least that
    // lets the stored length count: 44 records of 22 beats leave 56 beats, less than the 70 an untruncated
    // frame asks for, and 11 truncated records of 5 beats then leave one.
    settle();
    begin
      bit [63:0] short_rule [$];
      bit [23:0] short_s = random_id();
      bit [23:0] short_d = {8'h38, 16'(random_word())};
      int records_before = checked_records;
      int free_before = room_free[0];
      int read_pointer = capture_beats_total % RING_BEATS;
      bit [63:0] status;
      ring_packet packet;
      short_rule.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd3, 1'b0));
      set_actions(28, short_rule);
      put_exact(1, {short_s, short_d}, 28);
      confirm(BASE_EXACT + 20'd256 + 20'(exact_hash({short_s, short_d}, 1)));
      drn_ready_percent = 0;
      for (int n = 0; n < 46; n++) begin
        fmc_frame frame = new_frame(8'h01, 8'h08, d_id[0], s_id[0], 1'b0, 16'(n), 16'h0, 20);
        frame.gap_before = 3;
        send_frame(frame);
      end
      for (int n = 0; n < 13; n++) begin
        fmc_frame frame = new_frame(8'h01, 8'h08, short_d, short_s, 1'b0, 16'(n), 16'h0, random_range(3, 9));
        frame.gap_before = 3;
        send_frame(frame);
      end
      wait_tap_idle();
      wait_core(100);

      // The read is answered behind the first record, with the ring as it stood when the read was executed
      packet = read_packet(ADDR_CAPTURE_STATUS);
      send_packet(packet);
      wait_packet(packet);
      wait_mgmt(50);
      drn_ready_percent = 100;
      wait_response(packet);
      status = {21'h0, 11'd1, 6'h0, 10'(read_pointer), 6'h0, 10'(read_pointer + RING_BEATS - 1)};
      if (packet.response != null && packet.response.data !== status)
        fail($sformatf("CAPTURE_STATUS with the ring full to one beat: expected %h, seen %h", status,
                       packet.response.data));
      settle();
      if (checked_records - records_before != 55)
        fail($sformatf("ring held off: %0d records captured, expected 55", checked_records - records_before));
      if (room_free[0] != free_before)
        fail("ring held off: an admission was left free");
    end
  endtask

  //--------------------------------------------------------------------------
  // 6. Exchange tracker
  //--------------------------------------------------------------------------

  // A flow key that way `way` stores at `index`: byte 0 is solved for, the rest are random
  function automatic bit [47:0] key_at_hash(int way, bit [7:0] index);
    bit [47:0] key = {random_id(), random_id()};
    bit [7:0] rest;
    key[7:0] = 8'h00;
    rest = exact_hash(key, way) ^ index;
    key[7:0] = rotate_left(rest, (8 - way % 8) % 8);
    return key;
  endfunction

  // Every exact-match entry of every way, each hit once
  bit [47:0] filled_exact [4][256];

  task automatic fill_exact();
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 256; i += 4) begin
        bit [63:0] words [$];
        for (int k = 0; k < 4; k++) begin
          filled_exact[w][i + k] = key_at_hash(w, 8'(i + k));
          words.push_back(exact_word(filled_exact[w][i + k], 7'(1 + (w + i + k) % 12)));
          exact_used[w][i + k] = 1;
        end
        write(BASE_EXACT + 20'(256 * w + i), words);
      end
    confirm(BASE_EXACT + 20'h3FF);
  endtask

  task automatic frames_on_filled_exact(int gap);
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 256; i++) begin
        while (tap_queue.size() >= 4)
          wait_core(1);
        send_now(new_frame(8'h22, 8'h01, filled_exact[w][i][23:0], filled_exact[w][i][47:24], 1'b0, 16'(i),
                           16'h0, 2), gap);
      end
    wait_tap_idle();
  endtask

  // Both ways of every tracker index, through commands on a tracked wildcard rule
  bit [63:0] filled_tracker [2][256];

  task automatic fill_tracker(bit [23:0] originator);
    for (int i = 0; i < 256; i++)
      for (int w = 0; w < 2; w++) begin
        filled_tracker[w][i] = key_at_index(8'(i), originator, random_id());
        while (tap_queue.size() >= 4)
          wait_core(1);
        send_now(exchange_member(RCTL_COMMAND, filled_tracker[w][i], 1'b0, 16'h0, 2), 0);
      end
    wait_tap_idle();
  endtask

  task automatic followers_on_filled_tracker();
    for (int i = 0; i < 256; i++)
      for (int w = 0; w < 2; w++) begin
        while (tap_queue.size() >= 4)
          wait_core(1);
        send_now(exchange_member(8'h01, filled_tracker[w][i], 1'b1, 16'h0, 2), 0);
      end
    wait_tap_idle();
  endtask

  // An exchange key whose tracker index is `index`
  function automatic bit [63:0] key_at_index(bit [7:0] index, bit [23:0] originator, bit [23:0] responder);
    bit [63:0] key = {8'(random_word()), 8'h00, responder, originator};
    key[55:48] = index ^ tracker_index(key);
    return key;
  endfunction

  function automatic fmc_frame exchange_member(bit [7:0] r_ctl, bit [63:0] key, bit from_responder, bit [15:0] lun,
                                               int beats);
    if (from_responder)
      return new_frame(r_ctl, TYPE_FCP, key[23:0], key[47:24], 1'b1, key[63:48], lun, beats);
    return new_frame(r_ctl, TYPE_FCP, key[47:24], key[23:0], 1'b0, key[63:48], lun, beats);
  endfunction

  task automatic send_now(fmc_frame frame, int gap);
    frame.gap_before = gap;
    send_frame(frame);
  endtask

  // Tracked flow with indices 0 to 127 cleared, and fixed entries at 128 to 159 for reads that no frame touches
  bit [23:0] queue_originator;
  bit [23:0] queue_responder;

  task automatic tracker_queue_setup();
    bit [63:0] rules [$];
    rules.push_back(action_word(16'h0, 16'h0, 2'd0, 1'b0, 5'd0, 1'b0, 7'd0, 1'b1));
    set_actions(36, rules);
    do begin
      queue_originator = random_id();
      queue_responder = random_id();
    end while (exact_used[2][exact_hash({queue_originator, queue_responder}, 2)]);
    put_exact(2, {queue_originator, queue_responder}, 36);
    for (int w = 0; w < 2; w++)
      for (int i = 0; i < 160; i += 4) begin
        bit [63:0] words [$];
        for (int k = 0; k < 4; k++)
          words.push_back(i < 128 ? 64'h0 :
                          tracker_word(key_at_index(8'(i + k), random_id(), random_id()), 7'(1 + (i + k + w) % 12)));
        write(BASE_TRACKER + 20'(256 * w + i), words);
      end
    confirm(BASE_TRACKER + 20'd256 + 20'd159);
    set_control(4'b0100);
  endtask

  function automatic fmc_frame queue_member(bit [7:0] r_ctl, bit [63:0] key);
    return exchange_member(r_ctl, key, r_ctl == RCTL_STATUS, 16'h0, 2);
  endfunction

  // Both ways of every index that the frames may have changed
  task automatic tracker_readback(bit [7:0] first, bit [7:0] last);
    bit [19:0] addresses [$];
    for (int i = first; i <= last; i++)
      for (int w = 0; w < 2; w++)
        addresses.push_back(BASE_TRACKER + 20'(256 * w + i));
    read_many(addresses);
  endtask

  // Back-to-back inserting commands with four tracker reads sent during the burst
  task automatic tracker_queue_burst();
    ring_packet reads [$];
    fmc_frame last;
    for (int n = 0; n < 96; n++) begin
      last = queue_member(RCTL_COMMAND, key_at_index(8'(random_range(0, 63)), queue_originator, queue_responder));
      send_now(last, 0);
    end
    wait_core(40);
    for (int i = 0; i < 4; i++) begin
      ring_packet packet = read_packet(BASE_TRACKER + 20'(256 * (i % 2) + 128 + random_range(0, 31)));
      reads.push_back(packet);
      send_packet(packet);
    end
    foreach (reads[i]) begin
      wait_packet(reads[i]);
      wait_response(reads[i]);
    end
    wait_tap_idle();
    foreach (reads[i])
      if (reads[i].header_core + 60 > last.sof_cycle)
        fail($sformatf("tracker read %0d taken at cycle %0d, too close to the end of the burst at %0d", i,
                       reads[i].header_core, last.sof_cycle));
    tracker_readback(8'd0, 8'd63);
  endtask

  // Frames four or five cycles apart leave the tracker memory two free cycles in a row, often right after a read
  task automatic tracker_read_way();
    bit [63:0] live [$];
    bit [19:0] addresses [$];
    bit reads_done = 0;
    for (int i = 0; i < 32; i++)
      addresses.push_back(BASE_TRACKER + 20'(256 * (i % 2) + 128 + random_range(0, 31)));
    fork
      begin
        foreach (addresses[i]) begin
          wait_core(random_range(0, 9));
          read_check_now(addresses[i]);
        end
        reads_done = 1;
      end
      while (!reads_done) begin
        fmc_frame frame;
        if (live.size() < 8 || chance(50)) begin
          live.push_back(key_at_index(8'(random_range(64, 71)), queue_originator, queue_responder));
          frame = queue_member(RCTL_COMMAND, live[$]);
        end
        else begin
          int e = random_range(0, live.size() - 1);
          frame = queue_member(RCTL_STATUS, live[e]);
          live.delete(e);
        end
        frame.gap_before = chance(75) ? 2 : 3;
        while (tap_queue.size() >= 2)
          wait_core(1);
        send_frame(frame);
      end
    join
    wait_tap_idle();
    tracker_readback(8'd64, 8'd71);
  endtask

  task automatic test_tracker();
    bit [63:0] rules [$];
    bit [23:0] initiator = 24'h010203;
    bit [23:0] target = 24'h040506;
    bit [23:0] second_initiator = 24'h0A0A01;
    bit [23:0] second_target = 24'h0B0B02;
    bit [63:0] key_a, key_b, key_c, key_d, key_e, key_f;
    bit [7:0] index;

    rules.push_back(action_word(16'h0100, 16'h01FF, 2'd1, 1'b1, 5'd0, 1'b0, 7'd0, 1'b1));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd2, 1'b1));
    rules.push_back(action_word(16'h0, 16'h0, 2'd0, 1'b0, 5'd0, 1'b0, 7'd0, 1'b1));
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    set_actions(20, rules);
    put_exact(0, {initiator, target}, 20);
    put_exact(2, {second_initiator, second_target}, 21);
    put_exact(1, {target, initiator}, 23);
    confirm(BASE_EXACT + 20'(256 * 1) + 20'(exact_hash({target, initiator}, 1)));
    write_one(ADDR_AGE_PERIOD, 64'd8);
    set_control(4'hF);

    // Both directions of one exchange, then its status deletes it
    key_a = {16'h1234, target, initiator};
    send_now(exchange_member(RCTL_COMMAND, key_a, 1'b0, 16'h0150, 2), 0);
    send_now(exchange_member(8'h01, key_a, 1'b0, 16'h0, 3), 0);
    send_now(exchange_member(8'h05, key_a, 1'b1, 16'h0, 2), 4);
    send_now(exchange_member(8'h01, key_a, 1'b1, 16'h0, 4), 0);
    send_now(exchange_member(RCTL_STATUS, key_a, 1'b1, 16'h0, 2), 3);
    send_now(exchange_member(8'h01, key_a, 1'b1, 16'h0, 2), 0);
    send_now(exchange_member(RCTL_STATUS, key_a, 1'b1, 16'h0, 2), 0);
    wait_tap_idle();

    // LUN out of range: no insert, then a live key meets a failing command
    key_b = {16'h2222, target, initiator};
    send_now(exchange_member(RCTL_COMMAND, key_b, 1'b0, 16'h0050, 2), 6);
    send_now(exchange_member(8'h01, key_b, 1'b0, 16'h0, 2), 0);
    send_now(exchange_member(RCTL_COMMAND, key_b, 1'b0, 16'h0100, 2), 6);
    send_now(exchange_member(RCTL_COMMAND, key_b, 1'b0, 16'h0200, 2), 0);
    send_now(exchange_member(8'h01, key_b, 1'b1, 16'h0, 2), 0);
    wait_tap_idle();

    // Three keys on one index, back to back; first-burst data two cycles behind its command
    index = 8'(random_word());
    key_c = key_at_index(index, initiator, target);
    key_d = key_at_index(index, initiator, target);
    key_e = key_at_index(index, initiator, target);
    send_now(exchange_member(RCTL_COMMAND, key_c, 1'b0, 16'h0180, 2), 10);
    send_now(exchange_member(8'h01, key_c, 1'b0, 16'h0, 2), 0);
    send_now(exchange_member(RCTL_COMMAND, key_d, 1'b0, 16'h0181, 2), 0);
    send_now(exchange_member(8'h01, key_d, 1'b0, 16'h0, 2), 0);
    send_now(exchange_member(RCTL_COMMAND, key_e, 1'b0, 16'h0182, 2), 0);
    send_now(exchange_member(8'h01, key_c, 1'b1, 16'h0, 2), 0);
    send_now(exchange_member(8'h01, key_d, 1'b1, 16'h0, 2), 0);
    send_now(exchange_member(8'h01, key_e, 1'b1, 16'h0, 2), 0);
    wait_tap_idle();
    read_check_now(BASE_TRACKER + 20'(index));
    read_check_now(BASE_TRACKER + 20'd256 + 20'(index));

    // Mirror rule on a second pair, and a command whose rule does not track deletes a live key
    key_f = {16'h0F0F, second_target, second_initiator};
    send_now(exchange_member(RCTL_COMMAND, key_f, 1'b0, 16'h0, 5), 4);
    send_now(exchange_member(8'h01, key_f, 1'b1, 16'h0, 5), 0);
    send_now(exchange_member(8'h01, key_f, 1'b0, 16'h0, 2), 0);
    wait_tap_idle();

    // A reused OX_ID never inherits the old rule: the flow's rule changes before the reuse
    key_b = {16'h3333, target, initiator};
    send_now(exchange_member(RCTL_COMMAND, key_b, 1'b0, 16'h0120, 2), 2);
    wait_tap_idle();
    put_exact(0, {initiator, target}, 21);
    confirm(BASE_EXACT + 20'(exact_hash({initiator, target}, 0)));
    send_now(exchange_member(RCTL_COMMAND, key_b, 1'b0, 16'h0999, 2), 2);
    send_now(exchange_member(8'h01, key_b, 1'b1, 16'h0, 3), 0);
    wait_tap_idle();
    put_exact(0, {initiator, target}, 20);
    confirm(BASE_EXACT + 20'(exact_hash({initiator, target}, 0)));
    send_now(exchange_member(RCTL_COMMAND, key_b, 1'b0, 16'h0999, 2), 2);
    send_now(exchange_member(8'h01, key_b, 1'b1, 16'h0, 2), 0);
    wait_tap_idle();

    // Inserts disabled: a tracked command still deletes its live key
    key_c = {16'h4444, target, initiator};
    send_now(exchange_member(RCTL_COMMAND, key_c, 1'b0, 16'h0120, 2), 2);
    wait_tap_idle();
    set_control(4'b1011);
    send_now(exchange_member(RCTL_COMMAND, key_c, 1'b0, 16'h0120, 2), 2);
    send_now(exchange_member(8'h01, key_c, 1'b1, 16'h0, 2), 0);
    wait_tap_idle();
    set_control(4'hF);

    // Software installs an exchange seen by another unit
    key_d = {16'h5555, 24'h777777, 24'h666666};
    index = tracker_index(key_d);
    write_one(BASE_TRACKER + 20'd256 + 20'(index), tracker_word(key_d, 7'd21));
    send_now(exchange_member(8'h01, key_d, 1'b1, 16'h0, 2), 2);
    send_now(exchange_member(RCTL_STATUS, key_d, 1'b1, 16'h0, 2), 0);
    wait_tap_idle();
    read_check_now(BASE_TRACKER + 20'd256 + 20'(index));

    // Ages: the older of two live entries is replaced, and an exchange without status ages out
    write_one(ADDR_AGE_PERIOD, 64'd1);
    index = 8'(random_word());
    key_c = key_at_index(index, initiator, target);
    key_d = key_at_index(index, initiator, target);
    key_e = key_at_index(index, initiator, target);
    key_f = key_at_index(index, initiator, target);
    send_now(exchange_member(RCTL_COMMAND, key_c, 1'b0, 16'h0100, 2), 2);
    send_now(exchange_member(RCTL_COMMAND, key_d, 1'b0, 16'h0101, 2), 0);
    wait_tap_idle();
    wait_core(300);
    send_now(exchange_member(RCTL_STATUS, key_c, 1'b1, 16'h0, 2), 0);
    send_now(exchange_member(RCTL_COMMAND, key_e, 1'b0, 16'h0102, 2), 0);
    send_now(exchange_member(RCTL_COMMAND, key_f, 1'b0, 16'h0103, 2), 0);
    send_now(exchange_member(8'h01, key_d, 1'b1, 16'h0, 2), 0);
    send_now(exchange_member(8'h01, key_e, 1'b1, 16'h0, 2), 0);
    send_now(exchange_member(8'h01, key_f, 1'b1, 16'h0, 2), 0);
    wait_tap_idle();
    wait_core(1100);
    send_now(exchange_member(8'h01, key_e, 1'b1, 16'h0, 2), 0);
    send_now(exchange_member(RCTL_STATUS, key_f, 1'b1, 16'h0, 2), 0);
    send_now(exchange_member(RCTL_COMMAND, key_f, 1'b0, 16'h0104, 2), 0);
    send_now(exchange_member(8'h01, key_f, 1'b0, 16'h0, 2), 0);
    wait_tap_idle();
    read_check_now(BASE_TRACKER + 20'(index));
    read_check_now(BASE_TRACKER + 20'd256 + 20'(index));

    // Inserted, hit and written entries stay live for two age steps and are gone after three
    key_d = {16'h7777, 24'h121212, 24'h343434};
    write_one(BASE_TRACKER + 20'(tracker_index(key_d)), tracker_word(key_d, 7'd23));
    for (int j = 0; j < 6; j++)
      send_now(exchange_member(RCTL_COMMAND, {16'h6000 + 16'(j), target, initiator}, 1'b0, 16'h0100, 2), 40);
    wait_tap_idle();
    wait_core(180);
    send_now(exchange_member(8'h01, key_d, 1'b1, 16'h0, 2), 0);
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 6; j++)
        send_now(exchange_member(8'h01, {16'h6000 + 16'(j), target, initiator}, 1'b1, 16'h0, 2), 40);
      wait_tap_idle();
      wait_core(180);
    end
    wait_core(1000);
    send_now(exchange_member(8'h01, key_d, 1'b1, 16'h0, 2), 0);
    for (int j = 0; j < 6; j++)
      send_now(exchange_member(8'h01, {16'h6000 + 16'(j), target, initiator}, 1'b0, 16'h0, 2), 2);
    wait_tap_idle();
    inflight_victims();
    wait_core(1100);
    tracker_age_sweep();
    write_one(ADDR_AGE_PERIOD, 64'd0);

    // Tracker reads among inserts and deletes
    tracker_queue_setup();
    tracker_read_way();
  endtask

  // Way 0 emptied and way 1 aged but live: a command fills way 0, and the next command two cycles later
  // must see that entry as the younger one and replace way 1
  task automatic inflight_victims();
    bit [23:0] originator = 24'h0A0B0C;
    bit [63:0] old_key [8];
    bit [63:0] aged_key [8];
    bit [7:0] index [8];
    put_wildcard(7, {originator, 24'h0}, 6'b111000, 22);
    confirm(BASE_WILDCARD + 20'd7);
    for (int j = 0; j < 8; j++) begin
      bit [63:0] empty [$];
      index[j] = 8'(16 + 29 * j);
      empty.push_back(64'h0);
      write(BASE_TRACKER + 20'(index[j]), empty);
      write(BASE_TRACKER + 20'd256 + 20'(index[j]), empty);
    end
    confirm(BASE_TRACKER + 20'd256 + 20'(index[7]));
    for (int j = 0; j < 8; j++) begin
      old_key[j] = key_at_index(index[j], originator, random_id());
      aged_key[j] = key_at_index(index[j], originator, random_id());
      send_now(exchange_member(RCTL_COMMAND, old_key[j], 1'b0, 16'h0, 2), 2);
      send_now(exchange_member(RCTL_COMMAND, aged_key[j], 1'b0, 16'h0, 2), 0);
    end
    wait_tap_idle();
    wait_core(300);
    for (int j = 0; j < 8; j++) begin
      bit [63:0] first = key_at_index(index[j], originator, random_id());
      bit [63:0] second = key_at_index(index[j], originator, random_id());
      send_now(exchange_member(RCTL_STATUS, old_key[j], 1'b1, 16'h0, 2), 4);
      send_now(exchange_member(RCTL_COMMAND, first, 1'b0, 16'h0, 2), 0);
      send_now(exchange_member(RCTL_COMMAND, second, 1'b0, 16'h0, 2), j % 4);
      send_now(exchange_member(8'h01, first, 1'b1, 16'h0, 2), 0);
      send_now(exchange_member(8'h01, second, 1'b1, 16'h0, 2), 0);
      send_now(exchange_member(8'h01, aged_key[j], 1'b1, 16'h0, 2), 0);
    end
    wait_tap_idle();
  endtask

  // Ages of all 512 entries: a slot left expired is filled again and must start at age 0, a hit must
  // bring it back to 0, and nothing survives three age steps. Probes run about 420 cycles behind.
  task automatic tracker_age_sweep();
    bit [23:0] originator = 24'h0A0B0C;
    bit [63:0] second [2][256];
    bit [19:0] addresses [$];
    put_wildcard(7, {originator, 24'h0}, 6'b111000, 22);
    confirm(BASE_WILDCARD + 20'd7);
    set_control(4'b0100);
    fill_tracker(originator);
    wait_core(1100);
    for (int i = 0; i < 256; i++)
      for (int w = 0; w < 2; w++)
        second[w][i] = key_at_index(8'(i), originator, random_id());
    for (int step = 0; step < 256 + 70; step++) begin
      int probe = step - 35;
      int again = step - 70;
      for (int w = 0; w < 2; w++) begin
        if (step < 256)
          send_now(exchange_member(RCTL_COMMAND, second[w][step], 1'b0, 16'h0, 2), 0);
        if (probe >= 0 && probe < 256)
          send_now(exchange_member(8'h01, second[w][probe], 1'b1, 16'h0, 2), 0);
        if (again >= 0 && again < 256)
          send_now(exchange_member(8'h05, second[w][again], 1'b0, 16'h0, 2), 0);
      end
      while (tap_queue.size() >= 4)
        wait_core(1);
    end
    wait_tap_idle();
    for (int i = 0; i < 256; i += 37) begin
      addresses.push_back(BASE_TRACKER + 20'(i));
      addresses.push_back(BASE_TRACKER + 20'd256 + 20'(i));
    end
    read_many(addresses);

    // Both ways expire, then way 0 of every index is filled again: way 1 must not come back with it
    wait_core(1100);
    for (int step = 0; step < 256 + 60; step++) begin
      if (step < 256) begin
        bit [63:0] third = key_at_index(8'(step), originator, random_id());
        send_now(exchange_member(RCTL_COMMAND, third, 1'b0, 16'h0, 2), 0);
        send_now(exchange_member(8'h01, third, 1'b1, 16'h0, 2), 0);
      end
      if (step >= 60)
        send_now(exchange_member(8'h01, second[1][step - 60], 1'b1, 16'h0, 2), 0);
      while (tap_queue.size() >= 4)
        wait_core(1);
    end
    wait_tap_idle();
    addresses.delete();
    for (int i = 3; i < 256; i += 29) begin
      addresses.push_back(BASE_TRACKER + 20'(i));
      addresses.push_back(BASE_TRACKER + 20'd256 + 20'(i));
    end
    read_many(addresses);
    wait_core(1100);
    for (int i = 0; i < 256; i++)
      for (int w = 0; w < 2; w++) begin
        while (tap_queue.size() >= 4)
          wait_core(1);
        send_now(exchange_member(i % 2 == 0 ? 8'h01 : RCTL_STATUS, second[w][i], 1'b1, 16'h0, 2), 0);
      end
    wait_tap_idle();
    set_control(4'hF);
  endtask

  //--------------------------------------------------------------------------
  // 7. Configuration writes that meet lookups
  //--------------------------------------------------------------------------

  bit [23:0] hazard_s [8];
  bit [23:0] hazard_d [8];

  bit hazard_wildcard_only = 0;

  function automatic fmc_frame hazard_frame(int beats);
    int h = hazard_wildcard_only ? (chance(50) ? 3 : 6) : random_range(0, 9);
    if (h < 8)
      return new_frame(8'h22, 8'h01, hazard_d[h], hazard_s[h], 1'b0, 16'(random_word()), 16'(random_word()), beats);
    return random_frame(beats, beats);
  endfunction

  task automatic hazard_traffic();
    traffic_running = 1;
    traffic_stop = 0;
    while (!traffic_stop) begin
      if (tap_queue.size() < 4)
        send_frame(hazard_frame(random_range(2, 3)));
      else
        wait_core(1);
    end
    traffic_running = 0;
  endtask

  task automatic test_config_hazard();
    bit [63:0] rules [$];
    int way [5] = '{0, 2, 0, 0, 3};
    run_helper(JOB_SETUP, 4'b1011);
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd1, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd2, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd0, 1'b0, 5'd9, 1'b1, 7'd0, 1'b0));
    set_actions(30, rules);
    for (int h = 0; h < 8; h++) begin
      hazard_s[h] = random_id();
      hazard_d[h] = random_id();
    end
    hazard_d[3] = {8'h77, hazard_d[3][15:0]};
    hazard_d[6] = {8'h66, hazard_d[6][15:0]};
    begin
      bit [47:0] twin = key_at_hash(1, exact_hash({hazard_s[5], hazard_d[5]}, 1));
      {hazard_s[7], hazard_d[7]} = twin;
    end
    put_exact(way[0], {hazard_s[0], hazard_d[0]}, 30);
    put_exact(way[1], {hazard_s[1], hazard_d[1]}, 32);
    put_exact(way[2], {hazard_s[2], hazard_d[2]}, 32);
    put_exact(way[4], {hazard_s[4], hazard_d[4]}, 35);
    put_wildcard(12, {24'h0, 8'h77, 16'h0}, 6'b000100, 33);
    put_exact(1, {hazard_s[5], hazard_d[5]}, 30);
    confirm(BASE_WILDCARD + 20'd12);

    fork
      hazard_traffic();
    join_none
    for (int round = 0; round < 3; round++) begin
      wait_core(random_range(100, 300));
      write_one(BASE_EXACT + 20'(256 * way[0]) + 20'(exact_hash({hazard_s[0], hazard_d[0]}, way[0])),
                exact_word({hazard_s[0], hazard_d[0]}, round % 2 == 0 ? 7'd31 : 7'd30));
      wait_core(random_range(50, 200));
      write_one(BASE_EXACT + 20'(256 * way[1]) + 20'(exact_hash({hazard_s[1], hazard_d[1]}, way[1])),
                round % 2 == 0 ? 64'h0 : exact_word({hazard_s[1], hazard_d[1]}, 7'd32));
      wait_core(random_range(50, 200));
      write_one(BASE_ACTION + 20'd32, round % 2 == 0 ?
                action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd1, 1'b0) :
                action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd0, 1'b0, 7'd2, 1'b0));
      wait_core(random_range(50, 200));
      // Key and rule change together, so a torn entry would show as a third outcome
      put_wildcard(12, {24'h0, round % 2 == 0 ? 8'h66 : 8'h77, 16'h0}, 6'b000100, round % 2 == 0 ? 34 : 33);
      confirm(BASE_WILDCARD + 20'd12);
      wait_core(random_range(50, 200));
      write_one(BASE_EXACT + 20'd256 + 20'(exact_hash({hazard_s[5], hazard_d[5]}, 1)),
                round % 2 == 0 ? exact_word({hazard_s[7], hazard_d[7]}, 7'd31) : exact_word({hazard_s[5], hazard_d[5]}, 7'd30));
      wait_core(random_range(50, 200));
      set_policer(9, round % 2 == 0 ? 20000 : 0, round % 2 == 0 ? 65535 : 0);
    end

    // Four-word writes to each table while every other cycle holds a lookup
    for (int round = 0; round < 3; round++) begin
      bit [63:0] words [$];
      bit [19:0] addresses [$];
      int index = random_range(0, 252);
      for (int k = 0; k < 4; k++)
        words.push_back(exact_word({random_id(), random_id()}, 7'(random_range(1, 12))));
      write(BASE_EXACT + 20'(512 + index), words);
      words.delete();
      for (int k = 0; k < 4; k++)
        words.push_back(action_word(16'(random_word()), 16'(random_word()), 2'(k), 1'b0, 5'd0, 1'b0,
                                    7'(random_word()), 1'b0));
      write(BASE_ACTION + 20'(100 + 4 * round), words);
      words.delete();
      for (int k = 0; k < 4; k++)
        words.push_back(wildcard_word({random_id(), random_id()}, 6'h3F, 7'(random_range(1, 12))));
      write(BASE_WILDCARD + 20'(24 + 2 * round), words);
      for (int k = 0; k < 4; k++) begin
        addresses.push_back(BASE_EXACT + 20'(512 + index + k));
        addresses.push_back(BASE_ACTION + 20'(100 + 4 * round + k));
        addresses.push_back(BASE_WILDCARD + 20'(24 + 2 * round + k));
      end
      read_many(addresses);
    end

    // Wildcard entry 12 flips between two domains many times under traffic of both
    hazard_wildcard_only = 1;
    for (int flip = 0; flip < 16; flip++) begin
      wait_core(random_range(5, 40));
      put_wildcard(12, {24'h0, flip % 2 == 0 ? 8'h66 : 8'h77, 16'h0}, 6'b000100, flip % 2 == 0 ? 34 : 33);
      confirm(BASE_WILDCARD + 20'd12);
    end
    hazard_wildcard_only = 0;

    // A write followed by no other packet still reaches its table; 256 cycles is our bound for that
    begin
      bit [63:0] words [$];
      words.push_back(exact_word({hazard_s[0], hazard_d[0]}, 7'd30));
      write(BASE_EXACT + 20'(256 * way[0]) + 20'(exact_hash({hazard_s[0], hazard_d[0]}, way[0])), words);
      wait_core(256);
      model.writes_done(core_cycle - 256, core_cycle);
    end
    wait_core(300);
    stop_traffic();
    wait_tap_idle();

    // Tracker reads during a burst of inserts
    tracker_queue_setup();
    tracker_queue_burst();
  endtask

  //--------------------------------------------------------------------------
  // 8. Mirror destination full
  //--------------------------------------------------------------------------

  task automatic test_mirror_full();
    bit [63:0] rules [$];
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd0, 1'b0, 7'd3, 1'b0));
    set_actions(40, rules);
    put_wildcard(0, {24'h0, WILDCARD_DOMAIN, 16'h0}, 6'b000100, 41);
    put_wildcard(WC_ENTRIES - 1, 48'h0, 6'h00, 40);
    confirm(BASE_WILDCARD + 20'(WC_ENTRIES - 1));
    set_control(4'b0010);

    mir_ready_percent = 100;
    send_frames(500, 2, 2, 0);
    wait_tap_idle();
    mir_ready_percent = 50;
    send_frames(300, 2, 6, 0);
    wait_tap_idle();
    mir_ready_percent = 90;
    send_frames(80, 2, 5, 6);
    wait_tap_idle();

    // Egress held off until the buffer and staging are full, so a frame admitted beyond the room loses beats
    mir_ready_percent = 0;
    send_frames(40, 8, 20, 0);
    wait_tap_idle();
    wait_core(50);
    mir_ready_percent = 100;
    send_frames(40, 8, 20, 0);
    wait_tap_idle();

    // Egress held off with gaps long enough for staging to empty into the buffer. Nothing leaves, so the room at
    // each first beat is exact, and an untruncated frame asks for 71 beats. A ten-beat frame takes 12 beats
    // (timestamp, data and the padding of its last pair), so seven are admitted from an empty buffer. An
    // eight-beat frame takes 10, so eight are admitted, where nine would fit without the padding.
    for (int beats = 10; beats >= 8; beats -= 2) begin
      int mirrored_before;
      int free_before;
      int expected = beats == 10 ? 7 : 8;
      settle();
      mirrored_before = checked_mirrored;
      free_before = room_free[1];
      mir_ready_percent = 0;
      for (int i = 0; i < 12; i++) begin
        fmc_frame frame = new_frame(8'h22, 8'h01, {~WILDCARD_DOMAIN, 16'(random_word())}, random_id(), 1'b0,
                                    16'(i), 16'h0, beats);
        frame.gap_before = 40;
        send_frame(frame);
      end
      wait_tap_idle();
      wait_core(100);
      settle();
      if (checked_mirrored - mirrored_before != expected)
        fail($sformatf("egress held off: %0d of 12 %0d-beat frames mirrored, expected %0d",
                       checked_mirrored - mirrored_before, beats, expected));
      if (room_free[1] != free_before)
        fail("egress held off: an admission was left free");
    end

    // Egress held off again: six ten-beat frames and an eight-beat one hold 82 beats, and then frames truncated
    // to 3 beats, which ask for 6 and take 4, are admitted up to 142 beats. The egress stage may hold up to
    // 3 of the first beats outside the buffer, and these counts keep every decision clear of that.
    settle();
    begin
      int mirrored_before = checked_mirrored;
      int free_before = room_free[1];
      mir_ready_percent = 0;
      for (int i = 0; i < 23; i++) begin
        bit [7:0] domain = i < 7 ? ~WILDCARD_DOMAIN : WILDCARD_DOMAIN;
        fmc_frame frame = new_frame(8'h22, 8'h01, {domain, 16'(random_word())}, random_id(), 1'b0, 16'(i), 16'h0,
                                    i < 6 ? 10 : (i == 6 ? 8 : random_range(5, 8)));
        frame.gap_before = 40;
        send_frame(frame);
      end
      wait_tap_idle();
      wait_core(100);
      settle();
      if (checked_mirrored - mirrored_before != 22)
        fail($sformatf("egress held off: %0d of 23 frames mirrored, expected 22", checked_mirrored - mirrored_before));
      if (room_free[1] != free_before)
        fail("egress held off: an admission was left free");
    end
    mir_ready_percent = 100;
    set_control(4'b0000);
    send_frames(20, 2, 4, 2);
  endtask

  //--------------------------------------------------------------------------
  // 9. Management ring
  //--------------------------------------------------------------------------

  task automatic expect_forwarded(ring_packet packet);
    packet.stop_at_refusal = 1;
    run_packet(packet, 0);
    if (packet.state != PACKET_FORWARDED)
      fail($sformatf("packet %h not addressed to the unit was not passed on", packet.word[0]));
  endtask

  // Every wildcard entry and every compared byte, hit and missed by one byte
  task automatic wildcard_sweep();
    bit [47:0] key [WC_ENTRIES];
    bit [5:0] mask [WC_ENTRIES];
    bit [63:0] words [$];
    bit [19:0] addresses [$];

    // The second pass complements every key, so that each compared bit hits once at 0 and once at 1.
    // Partial masks are complemented too, so every byte of every entry is compared in one of the passes.
    // The catch-all entry's rule differs from every other entry's, so a near miss can never look like a hit.
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < WC_ENTRIES; i++) begin
        key[i] = pass == 0 ? {random_id(), random_id()} : ~key[i];
        mask[i] = i < WC_ENTRIES - 8 ? 6'h3F : (i == WC_ENTRIES - 1 ? 6'h00 : (pass == 0 ? 6'(random_range(1, 62)) : ~mask[i]));
      end
      for (int i = 0; i < WC_ENTRIES; i += 4) begin
        words.delete();
        for (int k = 0; k < 4 && i + k < WC_ENTRIES; k++)
          words.push_back(wildcard_word(key[i + k], mask[i + k], i + k == WC_ENTRIES - 1 ? 7'd12 : 7'(1 + (i + k) % 11)));
        write(BASE_WILDCARD + 20'(i), words);
      end
      addresses.delete();
      for (int i = 0; i < WC_ENTRIES; i++)
        addresses.push_back(BASE_WILDCARD + 20'(i));
      read_many(addresses);
      for (int i = 0; i < WC_ENTRIES; i++) begin
        send_frame(new_frame(8'h22, 8'h01, key[i][23:0], key[i][47:24], 1'b0, 16'(i), 16'h0, 2));
        for (int k = 0; k < 6; k++) begin
          bit [47:0] near = key[i];
          near[8*k +: 8] ^= 8'(random_range(1, 255));
          while (tap_queue.size() >= 4)
            wait_core(1);
          send_frame(new_frame(8'h22, 8'h01, near[23:0], near[47:24], 1'b0, 16'(k), 16'h0, 2));
        end
      end
      wait_tap_idle();
    end
  endtask

  // Keys in every way, one key in two ways, and an entry that is not valid
  task automatic exact_sweep();
    bit [47:0] key [24];
    bit [19:0] addresses [$];
    for (int i = 0; i < 24; i++) begin
      int way = i % 4;
      do
        key[i] = {random_id(), random_id()};
      while (exact_used[way][exact_hash(key[i], way)] || exact_used[(way + 1) % 4][exact_hash(key[i], (way + 1) % 4)]);
      put_exact(way, key[i], 1 + i % 12);
      addresses.push_back(BASE_EXACT + 20'(256 * way) + 20'(exact_hash(key[i], way)));
      if (i % 6 == 5) begin
        put_exact((way + 1) % 4, key[i], 1 + (i + 5) % 12);
        addresses.push_back(BASE_EXACT + 20'(256 * ((way + 1) % 4)) + 20'(exact_hash(key[i], (way + 1) % 4)));
      end
    end
    begin
      bit [63:0] words [$];
      words.push_back(exact_word(key[0], 7'd3) & ~(64'd1 << 63));
      write(BASE_EXACT + 20'(exact_hash(key[0], 0)), words);
    end
    read_many(addresses);
    for (int i = 0; i < 24; i++) begin
      bit [47:0] near = key[i];
      near[8 * (i % 6) +: 8] ^= 8'h01;
      while (tap_queue.size() >= 4)
        wait_core(1);
      send_frame(new_frame(8'h22, 8'h01, key[i][23:0], key[i][47:24], 1'b0, 16'(i), 16'h0, 2));
      send_frame(new_frame(8'h22, 8'h01, near[23:0], near[47:24], 1'b0, 16'(i), 16'h0, 2));
    end
    wait_tap_idle();
  endtask

  // Writes to distinct entries behind four slow policer reads. Each refused write is followed by a read of the
  // entry last written, while a credit is free.
  task automatic command_fifo_full();
    ring_packet writes [$];
    ring_packet reads [$];
    bit [19:0] addresses [$];
    int refusals = 0;
    wait_mgmt(50);
    ring_gap_percent = 0;
    for (int i = 0; i < 4; i++) begin
      ring_packet packet = read_packet(BASE_POLICER + 20'd35);
      reads.push_back(packet);
      send_packet(packet);
    end
    for (int i = 0; i < 3; i++) begin
      bit [63:0] words [$];
      for (int k = 0; k < 4; k++)
        words.push_back(wildcard_word(48'(random_long()), 6'h3F, 7'(1 + k)) & ~(64'd1 << 63));
      writes.push_back(write_packet(BASE_WILDCARD + 20'(4 * i), words));
    end
    for (int i = 0; i < 16; i++) begin
      bit [63:0] words [$];
      words.push_back(exact_word(48'(random_long()), 7'(1 + i % 12)) & ~(64'd1 << 63));
      writes.push_back(write_packet(BASE_EXACT + 20'h3F0 + 20'(i), words));
    end
    foreach (writes[i])
      send_packet(writes[i]);
    while (ring_queue.size() > 0) begin
      int seen = 0;
      int outstanding = 0;
      longint latest = -1;
      bit [19:0] address = BASE_WILDCARD;
      @(posedge mgmt_clk);
      foreach (writes[i]) begin
        seen += writes[i].attempts;
        if (writes[i].state == PACKET_TAKEN && writes[i].header_mgmt > latest) begin
          latest = writes[i].header_mgmt;
          address = writes[i].address() + 20'(writes[i].word.size() - 2);
        end
      end
      foreach (response_queue[i])
        outstanding += !response_queue[i].optional;
      if (seen > refusals && outstanding < 4 && reads.size() < 8) begin
        ring_packet packet = read_packet(address);
        reads.push_back(packet);
        ring_queue.push_front(packet);
      end
      refusals = seen;
    end
    if (refusals == 0)
      fail("command FIFO never refused a write");
    foreach (writes[i])
      wait_packet(writes[i]);
    foreach (reads[i]) begin
      wait_packet(reads[i]);
      wait_response(reads[i]);
    end
    for (int i = 0; i < 12; i++)
      addresses.push_back(BASE_WILDCARD + 20'(i));
    for (int i = 0; i < 16; i++)
      addresses.push_back(BASE_EXACT + 20'h3F0 + 20'(i));
    read_many(addresses);
  endtask

  task automatic test_ring();
    bit [19:0] unmapped [$] = '{20'h00004, 20'h0000F, 20'h00018, 20'h0FFFF, 20'h10400, 20'h1FFFF, 20'h20200,
                                20'h2FFFF, 20'h30080, 20'h3FFFF, 20'h40020, 20'h4FFFF, 20'h50040, 20'h5FFFF,
                                20'h60000, 20'hFFFFF};
    bit [63:0] words [$];
    ring_packet packet;
    ring_packet reads [$];

    run_helper(JOB_SETUP, 4'b1011);
    ring_gap_percent = 30;
    wildcard_sweep();
    exact_sweep();

    // Read-only, unmapped and mapped addresses
    read_many(unmapped);
    words.push_back(64'hDEAD_BEEF_0000_0001);
    write(ADDR_ID, words);
    write(ADDR_CAPTURE_STATUS, words);
    write(20'h00005, words);
    write(20'h60000, words);
    read_check_now(ADDR_ID);
    read_check_now(ADDR_CAPTURE_STATUS);

    // Packets for other units, and packets already answered
    words.delete();
    words.push_back(wildcard_word(48'h123456789ABC, 6'h3F, 7'd3));
    for (int hops = 1; hops < 4; hops++) begin
      packet = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 12), words);
      packet.word[0][63:56] = hops == 3 ? 8'hFF : 8'(hops);
      expect_forwarded(packet);
    end
    packet = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 12), words);
    packet.word[0][54] = 1'b1;
    expect_forwarded(packet);
    packet = read_packet(ADDR_ID);
    packet.word[0][53] = 1'b1;
    expect_forwarded(packet);
    read_check_now(BASE_WILDCARD + 20'(WC_ENTRIES - 12));

    // Commands other than write and read are refused
    for (int command = 0; command < 16; command += 3) begin
      if (command == 1 || command == 2)
        continue;
      packet = read_packet(ADDR_ID);
      packet.word[0][47:44] = 4'(command);
      packet.expect_outcome = OUTCOME_REFUSE;
      packet.stop_at_refusal = 1;
      run_packet(packet, 0);
    end

    // Malformed packets are refused; a taken write with another number of words than its count is dropped
    begin
      ring_packet bad [$];
      words.delete();
      words.push_back(wildcard_word(48'h0A0A0A0A0A0A, 6'h3F, 7'd2) & ~(64'd1 << 63));
      for (int count = 0; count < 8; count += 5) begin
        packet = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 9), words);
        packet.word[0][42:40] = 3'(count);
        bad.push_back(packet);
      end
      packet = new();
      packet.word.push_back(header_word(BASE_WILDCARD + 20'(WC_ENTRIES - 9), 4'd1, 2, 8'h51));
      bad.push_back(packet);
      packet = read_packet(ADDR_ID);
      packet.word[0][42:40] = 3'd1;
      bad.push_back(packet);
      packet = read_packet(ADDR_ID);
      packet.word.push_back(64'h0);
      bad.push_back(packet);
      foreach (bad[i]) begin
        bad[i].expect_outcome = OUTCOME_REFUSE;
        bad[i].stop_at_refusal = 1;
        run_packet(bad[i], 0);
      end
      words.push_back(words[0] ^ 64'hFF);
      words.push_back(words[0] ^ 64'hFF00);
      packet = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 9), words);
      packet.word[0][42:40] = 3'd2;
      run_packet(packet, 0);
      packet = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 9), words);
      packet.word[0][42:40] = 3'd4;
      run_packet(packet, 0);
      read_check_now(BASE_WILDCARD + 20'(WC_ENTRIES - 9));
      read_check_now(BASE_WILDCARD + 20'(WC_ENTRIES - 8));
    end

    // Broadcasts, including one an earlier unit refused
    words.delete();
    words.push_back(wildcard_word(48'h0000_0000_0000, 6'h00, 7'd5) & ~(64'd1 << 63));
    words.push_back(wildcard_word(48'hFFFF_FFFF_FFFF, 6'h21, 7'd6) & ~(64'd1 << 63));
    packet = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 11), words);
    packet.word[0][55] = 1'b1;
    packet.word[0][63:56] = 8'd7;
    packet.expect_outcome = OUTCOME_TAKE;
    run_packet(packet, 0);
    words[1] = words[1] ^ 64'h0000_00FF_0000_0000;
    packet = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 11), words);
    packet.word[0][55] = 1'b1;
    packet.word[0][53] = 1'b1;
    packet.expect_outcome = OUTCOME_TAKE;
    run_packet(packet, 0);
    packet = read_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 10));
    packet.word[0][55] = 1'b1;
    packet.word[0][63:56] = 8'd11;
    packet.expect_outcome = OUTCOME_TAKE;
    run_packet(packet, 0);
    wait_response(packet);

    // Four reads outstanding with the drain held off; the fifth is refused
    wait_mgmt(50);
    drn_ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      packet = read_packet(BASE_ACTION + 20'(i + 1));
      packet.expect_outcome = OUTCOME_TAKE;
      reads.push_back(packet);
      send_packet(packet);
    end
    foreach (reads[i])
      wait_packet(reads[i]);
    packet = read_packet(ADDR_ID);
    packet.expect_outcome = OUTCOME_REFUSE;
    packet.stop_at_refusal = 1;
    run_packet(packet, 0);
    send_frames(6, 4, 4, 0);
    wait_tap_idle();
    wait_mgmt(200);
    drn_ready_percent = 100;
    foreach (reads[i])
      wait_response(reads[i]);

    // Back-to-back four-word writes, some refused for command FIFO room, all applied once in taken order
    ring_gap_percent = 0;
    reads.delete();
    for (int i = 0; i < 12; i++) begin
      words.delete();
      for (int k = 0; k < 4; k++)
        words.push_back(wildcard_word(48'(random_long()), 6'(random_word()), 7'(i)) & ~(64'd1 << 63));
      packet = write_packet(BASE_WILDCARD + 20'(16 + 4 * (i % 3)), words);
      reads.push_back(packet);
      send_packet(packet);
    end
    foreach (reads[i])
      wait_packet(reads[i]);
    for (int i = 16; i < 28; i++)
      read_check_now(BASE_WILDCARD + 20'(i));

    // Command FIFO full, reads close behind the refusals
    command_fifo_full();

    // A packet cut by the next first word is dropped whole
    words.delete();
    for (int k = 0; k < 4; k++)
      words.push_back(64'h0123_4567_89AB_CDEF ^ 64'(k));
    packet = write_packet(BASE_WILDCARD + 20'd16, words);
    packet.cut_after = 3;
    send_packet(packet);
    packet = read_packet(BASE_WILDCARD + 20'd16);
    send_packet(packet);
    wait_packet(packet);
    wait_response(packet);
    read_check_now(BASE_WILDCARD + 20'd17);

    // Core reset: the node refuses, then takes the same packets again
    fork
      start_core_reset();
      begin
        wait_mgmt(8);
        for (int i = 0; i < 6; i++) begin
          packet = read_packet(ADDR_CONTROL);
          packet.expect_outcome = OUTCOME_REFUSE;
          packet.stop_at_refusal = 1;
          run_packet(packet, 0);
          wait_mgmt(10);
        end
      end
    join
    wait (core_hold == 0);
    wait_core_ready();
    read_check_now(ADDR_CONTROL);

    // Management reset in the middle of a packet
    run_helper(JOB_SETUP, 4'b1011);
    words.delete();
    for (int k = 0; k < 4; k++)
      words.push_back(wildcard_word(48'(random_long()), 6'h15, 7'd9) & ~(64'd1 << 63));
    packet = write_packet(BASE_WILDCARD + 20'(WC_ENTRIES - 8), words);
    send_packet(packet);
    while (!(ring_current_sampled == packet && ring_index_sampled == 2))
      @(posedge mgmt_clk);
    start_mgmt_reset();
    wait (mgmt_hold == 0);
    wait_mgmt_ready();
    for (int i = 24; i < 28; i++)
      read_check_now(BASE_WILDCARD + 20'(i));
    ring_gap_percent = 0;
  endtask

  //--------------------------------------------------------------------------
  // 10. Policers at their limit
  //--------------------------------------------------------------------------

  // Every bucket behind its own rule, each at another limit; a level written equal to the burst stays known
  task automatic policer_sweep();
    bit [63:0] words [$];
    bit [23:0] s_id [32];
    bit [23:0] d_id [32];
    int way [32];
    bit [19:0] levels [$];
    for (int b = 0; b < 32; b++)
      words.push_back(action_word(16'h0, 16'h0, 2'(b % 3), 1'b0, 5'(b), 1'b1, 7'(b % 4), 1'b0));
    set_actions(64, words);

    // Rate 0 and a level of its own in every bucket: a level write must reach one bucket only
    for (int b = 0; b < 32; b += 2) begin
      words.delete();
      for (int k = 0; k < 2; k++) begin
        words.push_back(policer_settings_word(24'(160 + 37 * (b + k)), 16'h0));
        words.push_back(64'(100 + 3 * (b + k)));
      end
      write(BASE_POLICER + 20'(2 * b), words);
    end
    for (int b = 0; b < 32; b++)
      levels.push_back(BASE_POLICER + 20'(2 * b + 1));
    read_many(levels);

    for (int b = 0; b < 32; b += 2) begin
      words.delete();
      for (int k = 0; k < 2; k++) begin
        words.push_back(policer_settings_word(24'(160 + 37 * (b + k)), 16'(8 + 5 * (b + k))));
        words.push_back(64'(160 + 37 * (b + k)));
      end
      write(BASE_POLICER + 20'(2 * b), words);
    end
    for (int b = 0; b < 32; b++) begin
      do begin
        s_id[b] = random_id();
        d_id[b] = random_id();
        way[b] = b % 4;
      end while (exact_used[way[b]][exact_hash({s_id[b], d_id[b]}, way[b])]);
      exact_used[way[b]][exact_hash({s_id[b], d_id[b]}, way[b])] = 1;
      put_exact(way[b], {s_id[b], d_id[b]}, 64 + b);
    end
    confirm(BASE_POLICER + 20'd63);
    set_control(4'b0011);
    mir_ready_percent = 70;
    for (int i = 0; i < 640; i++) begin
      int b = (i * 7 + i / 32) % 32;
      while (tap_queue.size() >= 4)
        wait_core(1);
      send_frame(new_frame(8'h22, 8'h01, d_id[b], s_id[b], 1'b0, 16'(i), 16'h0,
                           i % 5 == 0 ? random_range(8, 14) : random_range(2, 4)));
    end
    wait_tap_idle();
    mir_ready_percent = 100;
    read_many(levels);

    // Each bucket refilled to its burst by a write and then drained, before any other bucket is written
    for (int b = 0; b < 32; b++) begin
      words.delete();
      words.push_back(64'(160 + 37 * b));
      write(BASE_POLICER + 20'(2 * b + 1), words);
      confirm(BASE_POLICER + 20'(2 * b + 1));
      for (int i = 0; i < 16; i++) begin
        while (tap_queue.size() >= 4)
          wait_core(1);
        send_frame(new_frame(8'h22, 8'h01, d_id[b], s_id[b], 1'b0, 16'(i), 16'h0, 3));
      end
      wait_tap_idle();
    end
  endtask

  task automatic test_policer();
    bit [63:0] rules [$];
    bit [23:0] s_id = random_id();
    bit [23:0] d_id = random_id();
    bit [23:0] s_other = random_id();
    bit [23:0] d_other = random_id();
    rules.push_back(action_word(16'h0, 16'h0, 2'd1, 1'b0, 5'd3, 1'b1, 7'd0, 1'b0));
    rules.push_back(action_word(16'h0, 16'h0, 2'd2, 1'b0, 5'd17, 1'b1, 7'd1, 1'b0));
    set_actions(50, rules);
    put_exact(1, {s_id, d_id}, 50);
    put_exact(2, {s_other, d_other}, 51);
    confirm(BASE_EXACT + 20'd512 + 20'(exact_hash({s_other, d_other}, 2)));
    set_control(4'b0010);
    prime_policer(3, 256, 200);
    prime_policer(17, 5000, 1000);
    read_check_now(BASE_POLICER + 20'd6);
    read_check_now(BASE_POLICER + 20'd7);

    // Back-to-back two-beat frames on bucket 3 at its limit
    for (int i = 0; i < 240; i++)
      send_now(new_frame(8'h22, 8'h01, d_id, s_id, 1'b0, 16'(i), 16'h0, 2), 0);
    wait_tap_idle();

    // Two buckets interleaved; frames past eight beats are debited after their last beat
    for (int i = 0; i < 160; i++) begin
      int beats = chance(30) ? random_range(8, 20) : random_range(2, 5);
      if (chance(50))
        send_now(new_frame(8'h22, 8'h01, d_id, s_id, 1'b0, 16'(i), 16'h0, beats), 0);
      else
        send_now(new_frame(8'h22, 8'h01, d_other, s_other, 1'b0, 16'(i), 16'h0, beats), 0);
    end
    wait_tap_idle();
    wait_core(100);

    // Level writes with the rate at 0, so that the level stays as written
    set_policer(3, 256, 0);
    set_level(3, 100);
    for (int i = 0; i < 4; i++)
      send_now(new_frame(8'h22, 8'h01, d_id, s_id, 1'b0, 16'(i), 16'h0, 2), 40);
    wait_tap_idle();
    read_check_now(BASE_POLICER + 20'd7);
    set_level(3, -1000);
    for (int i = 0; i < 3; i++)
      send_now(new_frame(8'h22, 8'h01, d_id, s_id, 1'b0, 16'(i), 16'h0, 3), 10);
    wait_tap_idle();
    read_check_now(BASE_POLICER + 20'd7);
    set_level(3, 300);
    read_check_now(BASE_POLICER + 20'd7);
    for (int i = 0; i < 8; i++)
      send_now(new_frame(8'h22, 8'h01, d_id, s_id, 1'b0, 16'(i), 16'h0, 2), 0);
    wait_tap_idle();
    read_check_now(BASE_POLICER + 20'd7);
    read_check_now(BASE_POLICER + 20'd35);
    policer_sweep();
    for (int h = 0; h < HYPOTHESES; h++)
      if (hypothesis_alive[h])
        $display("policer refill phase: bucket 0 first refilled %0d edges after rst_n was first sampled high",
                 h + 1);
  endtask

  //--------------------------------------------------------------------------
  // 11. Tracker events against the drain
  //--------------------------------------------------------------------------

  task automatic test_events();
    bit [63:0] rules [$];
    bit [23:0] s_id = random_id();
    bit [23:0] d_id = random_id();
    ring_packet reads [$];
    ring_packet packet;
    bit [63:0] keys [$];
    rules.push_back(action_word(16'h0, 16'h0, 2'd0, 1'b0, 5'd0, 1'b0, 7'd0, 1'b1));
    set_actions(60, rules);
    put_exact(3, {s_id, d_id}, 60);
    confirm(BASE_EXACT + 20'd768 + 20'(exact_hash({s_id, d_id}, 3)));
    set_control(4'b1100);
    events_may_drop = 1;

    // Commands back to back with the drain held off: events fill their share of the FIFO
    drn_ready_percent = 0;
    wait_mgmt(4);
    event_drop_seen = 0;
    events_before_drop = 0;
    for (int i = 0; i < 60; i++) begin
      bit [63:0] key = {16'(i * 7 + 1), d_id, s_id};
      keys.push_back(key);
      send_now(exchange_member(RCTL_COMMAND, key, 1'b0, 16'h0, 2), 0);
    end
    wait_tap_idle();
    wait_mgmt(50);

    // Four reads still find room and are answered once the drain runs
    for (int i = 0; i < 4; i++) begin
      packet = read_packet(i == 0 ? ADDR_ID : BASE_ACTION + 20'd60);
      packet.expect_outcome = OUTCOME_TAKE;
      reads.push_back(packet);
      send_packet(packet);
    end
    foreach (reads[i])
      wait_packet(reads[i]);
    packet = read_packet(ADDR_ID);
    packet.expect_outcome = OUTCOME_REFUSE;
    packet.stop_at_refusal = 1;
    run_packet(packet, 0);
    wait_mgmt(100);
    drn_ready_percent = 100;
    foreach (reads[i])
      wait_response(reads[i]);
    wait_mgmt(50);

    // Sixteen entries less the four kept for responses, less one that the synchronizer may hide
    if (debug)
      $display("DEBUG %0d tracker events held before the first drop", events_before_drop);
    if (events_before_drop < 11)
      fail($sformatf("only %0d tracker events were held before the first was dropped", events_before_drop));

    // Status frames delete with the drain toggling
    drn_ready_percent = 40;
    foreach (keys[i])
      send_now(exchange_member(RCTL_STATUS, keys[i], 1'b1, 16'h0, 2), 0);
    wait_tap_idle();
    drn_ready_percent = 100;
  endtask

  //--------------------------------------------------------------------------
  // 12. Command and frame sequence from tests/cases/arcs.txt
  //--------------------------------------------------------------------------

  // One command per line, numbers in hexadecimal, '#' starts a comment:
  //   write ADDRESS DATA [DATA ...]   up to four words to consecutive addresses, then read back the last
  //   read ADDRESS
  //   frame R_CTL TYPE D_ID S_ID CONTEXT OX_ID LUN BEATS [GAP]
  //   idle CYCLES
  //   settle
  // Register writes wait for the tap to go idle, because their effect on traffic is timed only there.
  task automatic test_arcs();
    int file;
    string line;
    string command;
    int line_number = 0;
    file = $fopen("tests/cases/arcs.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/arcs.txt");
      return;
    end
    while ($fgets(line, file) > 0) begin
      int fields;
      bit [63:0] value [9];
      line_number++;
      command = "";
      // $sscanf gives -1 on a short line in this simulator, so the fields are counted by hand
      void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h", command, value[0], value[1], value[2], value[3],
                    value[4], value[5], value[6], value[7], value[8]));
      fields = 0;
      for (int i = 0; i < line.len(); i++)
        if (!(line[i] inside {" ", "\t", "\n", "\r"}) && (i == 0 || line[i - 1] inside {" ", "\t"}))
          fields++;
      if (fields > 10)
        fields = 10;
      if (fields <= 0 || command.len() == 0 || command.substr(0, 0) == "#")
        continue;
      case (command)
        "write": begin
          bit [63:0] words [$];
          for (int i = 1; i < fields - 1 && i <= 4; i++)
            words.push_back(value[i]);
          if (words.size() == 0)
            fail($sformatf("arcs.txt line %0d: write without data", line_number));
          else begin
            if (region_of(value[0][19:0]) == REGION_REGISTER || region_of(value[0][19:0]) ==
                REGION_POLICER_SETTINGS || region_of(value[0][19:0]) == REGION_POLICER_LEVEL)
              wait_tap_idle();
            write_confirm(value[0][19:0], words);
          end
        end
        "read": read_check_now(value[0][19:0]);
        "frame": begin
          fmc_frame frame;
          if (fields < 9)
            fail($sformatf("arcs.txt line %0d: frame needs eight fields", line_number));
          else begin
            frame = new_frame(value[0][7:0], value[1][7:0], value[2][23:0], value[3][23:0], value[4][0],
                              value[5][15:0], value[6][15:0], 2);
            while (frame.beat.size() < int'(value[7]) && frame.beat.size() < MAX_BEATS)
              frame.beat.push_back(random_beat());
            if (frame.beats() == 2)
              frame.empty = 5'd0;
            frame.gap_before = fields > 9 ? int'(value[8]) : 0;
            send_frame(frame);
          end
        end
        "idle": begin
          wait_tap_idle();
          wait_core(int'(value[0]));
        end
        "settle": run_helper(JOB_SETTLE, 0);
        default: fail($sformatf("arcs.txt line %0d: unknown command %s", line_number, command));
      endcase
    end
    $fclose(file);
    wait_tap_idle();
  endtask
