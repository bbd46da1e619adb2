// Reference model of the FMC unit, written from the interface specification
package fmc_model_pkg;

  localparam int WC_ENTRIES = 20;
  localparam int MAX_BEATS = 68;
  localparam int RING_BEATS = 1024;
  localparam int STAGING_BEATS = 16;
  localparam int MIRROR_BEATS = 128;
  localparam int POLICERS = 32;
  localparam int MIN_LEVEL = -2176;
  localparam int AGE_MARGIN = 16;

  // Register map
  localparam bit [19:0] ADDR_ID = 20'h00000;
  localparam bit [19:0] ADDR_CONTROL = 20'h00001;
  localparam bit [19:0] ADDR_AGE_PERIOD = 20'h00002;
  localparam bit [19:0] ADDR_CAPTURE_STATUS = 20'h00003;
  localparam bit [19:0] ADDR_FRAMES = 20'h00010;
  localparam bit [19:0] ADDR_DRAIN_RESTARTS = 20'h00017;
  localparam bit [19:0] BASE_EXACT = 20'h10000;
  localparam bit [19:0] BASE_TRACKER = 20'h20000;
  localparam bit [19:0] BASE_ACTION = 20'h30000;
  localparam bit [19:0] BASE_WILDCARD = 20'h40000;
  localparam bit [19:0] BASE_POLICER = 20'h50000;
  localparam bit [63:0] ID_VALUE = 64'h0000_0000_464D_4301;

  // CONTROL bits
  localparam int CONTROL_CAPTURE = 0;
  localparam int CONTROL_MIRROR = 1;
  localparam int CONTROL_INSERT = 2;
  localparam int CONTROL_EVENTS = 3;

  // Counters, in address order from FRAMES
  localparam int COUNT_FRAMES = 0;
  localparam int COUNT_CAPTURED = 1;
  localparam int COUNT_CAPTURE_DROPS = 2;
  localparam int COUNT_MIRRORED = 3;
  localparam int COUNT_MIRROR_DROPS = 4;
  localparam int COUNT_POLICED = 5;
  localparam int COUNT_EVENT_DROPS = 6;
  localparam int COUNT_DRAIN_RESTARTS = 7;

  // Address regions
  typedef enum int {
    REGION_UNMAPPED,
    REGION_REGISTER,
    REGION_EXACT,
    REGION_TRACKER,
    REGION_ACTION,
    REGION_WILDCARD,
    REGION_POLICER_SETTINGS,
    REGION_POLICER_LEVEL
  } region_t;

  localparam bit [7:0] TYPE_FCP = 8'h08;
  localparam bit [7:0] RCTL_COMMAND = 8'h06;
  localparam bit [7:0] RCTL_STATUS = 8'h07;

  function automatic region_t region_of(bit [19:0] address);
    if (address <= ADDR_CAPTURE_STATUS || (address >= ADDR_FRAMES && address <= ADDR_DRAIN_RESTARTS))
      return REGION_REGISTER;
    if (address >= BASE_EXACT && address < BASE_EXACT + 20'h400)
      return REGION_EXACT;
    if (address >= BASE_TRACKER && address < BASE_TRACKER + 20'h200)
      return REGION_TRACKER;
    if (address >= BASE_ACTION && address < BASE_ACTION + 20'h80)
      return REGION_ACTION;
    if (address >= BASE_WILDCARD && address < BASE_WILDCARD + WC_ENTRIES)
      return REGION_WILDCARD;
    if (address >= BASE_POLICER && address < BASE_POLICER + 2 * POLICERS)
      return address[0] ? REGION_POLICER_LEVEL : REGION_POLICER_SETTINGS;
    return REGION_UNMAPPED;
  endfunction

  function automatic bit is_table(bit [19:0] address);
    region_t region = region_of(address);
    return region == REGION_EXACT || region == REGION_TRACKER || region == REGION_ACTION ||
           region == REGION_WILDCARD;
  endfunction

  // Hashes
  function automatic bit [7:0] rotate_left(bit [7:0] value, int amount);
    bit [15:0] doubled = {value, value};
    return doubled[15 - (amount % 8) -: 8];
  endfunction

  function automatic bit [7:0] exact_hash(bit [47:0] key, int way);
    bit [7:0] hash = 8'h00;
    for (int k = 0; k < 6; k++)
      hash ^= rotate_left(key[8*k +: 8], (way * (k + 1)) % 8);
    return hash;
  endfunction

  // OX_ID[7:0] sits in byte 6 of the exchange key, so the index is the XOR of all eight bytes
  function automatic bit [7:0] tracker_index(bit [63:0] exchange_key);
    bit [7:0] index = 8'h00;
    for (int k = 0; k < 8; k++)
      index ^= exchange_key[8*k +: 8];
    return index;
  endfunction

  // Entry words
  function automatic bit [63:0] exact_word(bit [47:0] key, bit [6:0] rule);
    return {1'b1, 8'h00, rule, key};
  endfunction

  function automatic bit [63:0] wildcard_word(bit [47:0] key, bit [5:0] mask, bit [6:0] rule);
    return {1'b1, 2'b00, rule, mask, key};
  endfunction

  function automatic bit [63:0] action_word(bit [15:0] lun_low, bit [15:0] lun_high, bit [1:0] destination,
                                            bit lun_check, bit [4:0] policer, bit policer_enable,
                                            bit [6:0] truncation, bit track);
    return {15'h0000, track, truncation, policer_enable, policer, lun_check, destination, lun_high, lun_low};
  endfunction

  function automatic bit [63:0] tracker_word(bit [63:0] exchange_key, bit [6:0] rule);
    return {1'b1, rule, exchange_key[63:56], exchange_key[47:0]};
  endfunction

  function automatic bit [63:0] policer_settings_word(bit [23:0] burst, bit [15:0] rate);
    return {24'h000000, rate, burst};
  endfunction

  // Drain transfers
  function automatic bit [127:0] response_transfer(bit [7:0] tag, bit unmapped, bit [19:0] address,
                                                   bit [63:0] data);
    return {data, 12'h000, address, 15'h0000, unmapped, tag, 8'h02};
  endfunction

  function automatic bit [127:0] event_transfer(bit insert, bit way, bit [7:0] index, bit [6:0] rule,
                                                bit [63:0] exchange_key);
    return {exchange_key, 33'h0, rule, index, 6'h00, way, insert, 8'h03};
  endfunction

  // One frame as driven on the tap
  class fmc_frame;
    bit [255:0] beat [$];
    bit [4:0] empty;
    bit [1:0] port;
    bit error;
    int gap_before;
    int gap_inside;
    bit accepted;
    longint not_before;
    int unsigned number;
    longint sof_cycle;
    longint last_cycle;
    longint beat_cycle [$];
    bit [63:0] tod;

    function int beats();
      return beat.size();
    endfunction

    function int length();
      return 32 * beat.size() - int'(empty);
    endfunction

    function bit [7:0] byte_of(int k);
      return beat[0][8*k +: 8];
    endfunction

    function bit [7:0] r_ctl();
      return byte_of(0);
    endfunction

    function bit [23:0] d_id();
      return {byte_of(1), byte_of(2), byte_of(3)};
    endfunction

    function bit [23:0] s_id();
      return {byte_of(5), byte_of(6), byte_of(7)};
    endfunction

    function bit [7:0] frame_type();
      return byte_of(8);
    endfunction

    function bit exchange_context();
      return byte_of(9)[7];
    endfunction

    function bit [15:0] ox_id();
      return {byte_of(16), byte_of(17)};
    endfunction

    function bit [15:0] lun();
      return {byte_of(24), byte_of(25)};
    endfunction

    function bit [47:0] flow_key();
      return {s_id(), d_id()};
    endfunction

    function bit [63:0] exchange_key();
      if (exchange_context())
        return {ox_id(), s_id(), d_id()};
      return {ox_id(), d_id(), s_id()};
    endfunction

    function bit is_fcp();
      return frame_type() == TYPE_FCP;
    endfunction

    function bit is_command();
      return is_fcp() && r_ctl() == RCTL_COMMAND;
    endfunction

    function bit is_status();
      return is_fcp() && r_ctl() == RCTL_STATUS;
    endfunction
  endclass

  // Result of one lookup, before the policer
  typedef struct {
    bit hit;
    bit [1:0] source;
    bit [6:0] rule;
    bit lun_fail;
    bit [1:0] rule_destination;
    bit policer_enable;
    bit [4:0] policer_index;
    bit [6:0] truncation;
    bit insert;
    bit delete;
    bit touch;
    bit way;
    bit [7:0] index;
    bit [63:0] word;
    bit [6:0] event_rule;
    bit [63:0] exchange_key;
  } lookup_t;

  function automatic bit [15:0] verdict_of(lookup_t result, bit non_conforming);
    bit [1:0] destination;
    destination = (result.hit && !result.lun_fail && !non_conforming) ? result.rule_destination : 2'd0;
    return {result.delete, result.insert, result.lun_fail, non_conforming, destination, result.source,
            result.hit, result.hit ? result.rule : 7'd0};
  endfunction

  function automatic bit same_lookup(lookup_t a, lookup_t b);
    return a.hit == b.hit && a.source == b.source && a.rule == b.rule && a.lun_fail == b.lun_fail &&
           a.rule_destination == b.rule_destination && a.policer_enable == b.policer_enable &&
           a.policer_index == b.policer_index && a.truncation == b.truncation && a.insert == b.insert &&
           a.delete == b.delete && a.touch == b.touch && a.way == b.way && a.index == b.index &&
           a.word == b.word && a.event_rule == b.event_rule;
  endfunction

  function automatic bit same_tracker_effect(lookup_t a, lookup_t b);
    if (a.insert != b.insert || a.delete != b.delete || a.touch != b.touch)
      return 0;
    if (!(a.insert || a.delete || a.touch))
      return 1;
    return a.way == b.way && a.index == b.index && a.word == b.word && a.event_rule == b.event_rule;
  endfunction

  // Capture record and mirror frame contents
  function automatic int stored_beats(fmc_frame frame, bit [6:0] truncation);
    if (truncation != 0 && frame.beats() > int'(truncation))
      return int'(truncation);
    return frame.beats();
  endfunction

  function automatic int largest_beats(bit [6:0] truncation);
    if (truncation != 0 && int'(truncation) < MAX_BEATS)
      return int'(truncation);
    return MAX_BEATS;
  endfunction

  function automatic bit [255:0] timestamp_beat(fmc_frame frame, bit [15:0] verdict);
    bit [255:0] beat = '0;
    beat[63:0] = frame.tod;
    beat[79:64] = verdict;
    beat[81:80] = frame.port;
    beat[127:96] = frame.number;
    return beat;
  endfunction

  function automatic bit [255:0] record_header(fmc_frame frame, bit [6:0] truncation);
    bit [255:0] beat = '0;
    int data_beats = stored_beats(frame, truncation);
    beat[7:0] = 8'h01;
    beat[15:8] = 8'(data_beats + 2);
    beat[27:16] = 12'(frame.length());
    beat[28] = data_beats < frame.beats();
    beat[29] = frame.error;
    beat[31:30] = frame.port;
    beat[63:32] = frame.number;
    return beat;
  endfunction

  // Bytes of a beat that the specification defines: all, except above the frame in its last beat
  function automatic bit [255:0] defined_bytes(fmc_frame frame, int data_index);
    bit [255:0] mask = '1;
    if (data_index == frame.beats() - 1)
      for (int k = 0; k < 32; k++)
        if (k >= 32 - int'(frame.empty))
          mask[8*k +: 8] = 8'h00;
    return mask;
  endfunction

  // Destination room at admission
  localparam int DECIDE_FIRST = 10;
  localparam int DECIDE_LAST = 13;
  localparam int LENGTH_OPEN = 3;
  localparam int DRAIN_AHEAD = 11;
  localparam int EGRESS_AHEAD = 3;
  localparam int STAGING_LIMIT = STAGING_BEATS - 3;
  localparam int STAGING_ARRIVAL = 13;
  localparam int STAGING_OPEN = 3;
  localparam int STAGING_HISTORY = 100;

  typedef enum int {
    ROOM_ADMIT,
    ROOM_DROP,
    ROOM_FREE
  } room_t;

  typedef enum int {
    COPY_OPEN,
    COPY_ADMITTED,
    COPY_DROPPED
  } copy_state_t;

  // One copy as its destination counts it, in drain transfers or egress beats
  class room_entry;
    fmc_frame frame;
    int need;
    int size;
    int largest;
    int units;
    bit enabled;
    bit enabled_open;
    copy_state_t state;
    int first_unit;
    longint lost_cycle;

    function new(fmc_frame observed, int room_need, int room_size, int room_largest, int port_units,
                 bit destination_enabled);
      frame = observed;
      need = room_need;
      size = room_size;
      largest = room_largest;
      units = port_units;
      enabled = destination_enabled;
      enabled_open = 0;
      state = COPY_OPEN;
      first_unit = -1;
      lost_cycle = -1;
    endfunction
  endclass

  // Capture ring or staging FIFO and mirror buffer, in the cycles of clk
  class fmc_room;
    int capacity;
    bit whole_record;
    int ahead;
    room_entry entry [$];
    longint unit_cycle [$];
    longint staging_cycle;
    int staging_fill;
    string reason;

    function new(bit capture);
      whole_record = capture;
      capacity = capture ? RING_BEATS : STAGING_BEATS + MIRROR_BEATS;
      ahead = capture ? DRAIN_AHEAD : EGRESS_AHEAD;
      reset();
    endfunction

    function void reset();
      entry.delete();
      unit_cycle.delete();
      staging_cycle = -1;
      staging_fill = 0;
    endfunction

    function room_entry add_capture(fmc_frame frame, bit [6:0] truncation, bit enabled);
      room_entry added;
      int size, largest;
      size = stored_beats(frame, truncation) + 2;
      largest = largest_beats(truncation) + 2;
      added = new(frame, largest, size, largest, 2 * size, enabled);
      entry.push_back(added);
      return added;
    endfunction

    // A mirrored frame takes whole beat pairs in the buffer
    function room_entry add_mirror(fmc_frame frame, bit [6:0] truncation, bit enabled);
      room_entry added;
      int beats, largest;
      beats = stored_beats(frame, truncation) + 1;
      largest = largest_beats(truncation) + 1;
      added = new(frame, largest + 2, beats + beats % 2, largest + largest % 2, beats, enabled);
      entry.push_back(added);
      return added;
    endfunction

    // Port side
    function void unit_moved(room_entry moved, int index, longint cycle);
      if (index == 0)
        moved.first_unit = unit_cycle.size();
      unit_cycle.push_back(cycle);
    endfunction

    function longint port_cycle(int unit);
      if (unit < 0)
        return -(longint'(1) << 40);
      if (unit >= unit_cycle.size())
        return longint'(1) << 40;
      return unit_cycle[unit];
    endfunction

    // Window in which the room lets go of one beat (or of the whole record)
    function void free_window(room_entry held, int slot, output longint earliest, output longint latest);
      int last_unit;
      if (held.first_unit < 0) begin
        earliest = held.lost_cycle >= 0 ? held.frame.last_cycle + DECIDE_LAST : longint'(1) << 40;
        latest = held.lost_cycle >= 0 ? held.lost_cycle : longint'(1) << 40;
        return;
      end
      last_unit = whole_record ? held.units - 1 : (slot < held.units ? slot : held.units - 1);
      earliest = port_cycle(held.first_unit + last_unit - ahead);
      if (earliest < held.frame.last_cycle + DECIDE_LAST)
        earliest = held.frame.last_cycle + DECIDE_LAST;
      latest = port_cycle(held.first_unit + last_unit) + 1;
    endfunction

    // Beats held at the decision of entry `position`, at least and at most
    function void held_range(int position, output int low, output int high);
      room_entry current = entry[position];
      longint first = current.frame.sof_cycle + DECIDE_FIRST;
      longint last = current.frame.sof_cycle + DECIDE_LAST;
      low = 0;
      high = 0;
      for (int i = 0; i < position; i++) begin
        room_entry held = entry[i];
        int slots = whole_record ? 1 : held.size;
        int low_here = 0;
        int high_here = 0;
        if (held.state == COPY_DROPPED)
          continue;
        for (int s = 0; s < slots; s++) begin
          longint earliest, latest;
          int beats = whole_record ? held.size : 1;
          free_window(held, s, earliest, latest);
          if (earliest > last)
            low_here += beats;
          if (latest > first)
            high_here += beats;
        end

        // Its length may not have reached the formatter yet
        if (current.frame.sof_cycle - held.frame.last_cycle <= LENGTH_OPEN && high_here > 0)
          high_here += held.largest - held.size;
        if (held.state == COPY_ADMITTED)
          low += low_here;
        high += high_here;
      end
    endfunction

    function room_t judge(int position);
      room_entry current = entry[position];
      room_t outcome;
      if (!current.enabled && !current.enabled_open) begin
        reason = "destination disabled";
        return ROOM_DROP;
      end
      outcome = room_outcome(position);
      if (current.enabled_open && outcome == ROOM_ADMIT) begin
        reason = {reason, ", CONTROL write on its way"};
        return ROOM_FREE;
      end
      return outcome;
    endfunction

    function room_t room_outcome(int position);
      room_entry current = entry[position];
      int low, high;
      int staging_low, staging_high;
      held_range(position, low, high);
      reason = $sformatf("needs %0d beats, %0d to %0d of %0d held", current.need, low, high, capacity);
      if (whole_record) begin
        if (current.need <= capacity - high)
          return ROOM_ADMIT;
        if (current.need > capacity - low)
          return ROOM_DROP;
        return ROOM_FREE;
      end

      staging_range(position, staging_low, staging_high);
      if (staging_low < low - MIRROR_BEATS)
        staging_low = low - MIRROR_BEATS;
      if (staging_high < high - MIRROR_BEATS)
        staging_high = high - MIRROR_BEATS;
      if (staging_high > high)
        staging_high = high;
      reason = {reason, $sformatf(", staging %0d to %0d", staging_low, staging_high)};
      if (current.need <= capacity - high && staging_high <= STAGING_LIMIT)
        return ROOM_ADMIT;
      if (current.need > capacity - low || staging_low > STAGING_LIMIT)
        return ROOM_DROP;
      return ROOM_FREE;
    endfunction

    // Staging fill, one beat in with each data beat and one out per cycle. A full buffer stops the outflow,
    // but then the rule for staging and buffer together is the tighter one, so the count ignores it.
    function void staging_range(int position, output int low, output int high);
      room_entry current = entry[position];
      longint first = current.frame.sof_cycle + DECIDE_FIRST;
      longint last = current.frame.sof_cycle + DECIDE_LAST;
      longint start;
      int arrivals [longint];
      int fill;
      start = staging_cycle >= 0 ? staging_cycle : current.frame.sof_cycle - STAGING_HISTORY;
      fill = staging_cycle >= 0 ? staging_fill : 0;
      low = 1 << 30;
      high = 0;
      for (int i = 0; i < position; i++) begin
        room_entry held = entry[i];
        fmc_frame frame = held.frame;
        if (held.state == COPY_DROPPED || frame.beat_cycle.size() == 0)
          continue;
        for (int slot = 0; slot < held.size; slot++) begin
          int beat = slot == 0 ? 0 : (slot - 1 < held.units - 1 ? slot - 1 : held.units - 2);
          longint arrival = frame.beat_cycle[beat] + STAGING_ARRIVAL;
          if (arrival >= start && arrival <= last) begin
            if (!arrivals.exists(arrival))
              arrivals[arrival] = 0;
            arrivals[arrival] += 1;
          end
        end
      end
      for (longint cycle = start; cycle <= last; cycle++) begin
        if (cycle == first) begin
          staging_cycle = cycle;
          staging_fill = fill;
        end
        if (arrivals.exists(cycle))
          fill += arrivals[cycle];
        if (cycle >= first) begin
          if (fill < low)
            low = fill;
          if (fill > high)
            high = fill;
        end
        if (fill > 0)
          fill--;
      end
      low -= STAGING_OPEN;
      high += STAGING_OPEN;
      if (low < 0)
        low = 0;
    endfunction

    function int position_of(room_entry wanted);
      foreach (entry[i])
        if (entry[i] == wanted)
          return i;
      return -1;
    endfunction

    // Entries that no undecided copy can count any more
    function void prune(longint cycle);
      longint limit = cycle;
      foreach (entry[i])
        if (entry[i].state == COPY_OPEN) begin
          if (entry[i].frame.sof_cycle >= 0 && entry[i].frame.sof_cycle + DECIDE_FIRST < limit)
            limit = entry[i].frame.sof_cycle + DECIDE_FIRST;
          break;
        end
      while (entry.size() > 0 && entry[0].state != COPY_OPEN) begin
        longint earliest, latest;
        if (entry[0].frame.last_cycle + STAGING_HISTORY >= limit ||
            entry[0].frame.last_cycle + STAGING_ARRIVAL >= staging_cycle)
          break;
        if (entry[0].state == COPY_ADMITTED) begin
          free_window(entry[0], entry[0].size - 1, earliest, latest);
          if (latest >= limit)
            break;
        end
        void'(entry.pop_front());
      end
    endfunction
  endclass

  // One refill-phase reading of the 32 token buckets
  class fmc_policer;
    longint first_refill;
    int level [POLICERS];
    bit known [POLICERS];
    bit [23:0] burst [POLICERS];
    bit [15:0] rate [POLICERS];
    bit settings_pending [POLICERS];
    bit [23:0] next_burst [POLICERS];
    bit [15:0] next_rate [POLICERS];
    bit level_pending [POLICERS];
    int next_level [POLICERS];
    longint settings_issue [POLICERS];
    longint level_issue [POLICERS];

    function new(longint first_refill_edge);
      reset(first_refill_edge);
    endfunction

    function void reset(longint first_refill_edge);
      first_refill = first_refill_edge;
      for (int b = 0; b < POLICERS; b++) begin
        level[b] = 0;
        known[b] = 1;
        burst[b] = '0;
        rate[b] = '0;
        settings_pending[b] = 0;
        level_pending[b] = 0;
      end
    endfunction

    // 1 conforms, 0 does not, -1 cannot be told
    function int conformance(int bucket);
      if (!known[bucket])
        return -1;
      return level[bucket] >= 0 ? 1 : 0;
    endfunction

    function int refilled(int value, bit [23:0] limit, bit [15:0] amount);
      int sum = value + int'(amount);
      return sum < int'(limit) ? sum : int'(limit);
    endfunction

    // Debit state 0 none, 1 known bytes, 2 unknown
    function void step(longint cycle, int debit_bucket, int debit_bytes, int debit_state);
      int refill_bucket = -1;
      if (cycle >= first_refill)
        refill_bucket = int'((cycle - first_refill) % POLICERS);
      for (int b = 0; b < POLICERS; b++) begin
        if (b == refill_bucket) begin
          if (settings_pending[b] || level_pending[b]) begin
            if (known[b] && !level_pending[b] &&
                refilled(level[b], burst[b], rate[b]) == refilled(level[b], next_burst[b], next_rate[b]))
              level[b] = refilled(level[b], burst[b], rate[b]);
            else
              known[b] = 0;
          end
          else if (known[b]) begin
            level[b] = refilled(level[b], burst[b], rate[b]);
          end
          else if (int'(rate[b]) >= int'(burst[b]) - MIN_LEVEL) begin
            level[b] = int'(burst[b]);
            known[b] = 1;
          end
        end
        if (b == debit_bucket) begin
          if (debit_state == 2)
            known[b] = 0;
          else if (debit_state == 1)
            level[b] -= debit_bytes;
        end
      end
    endfunction

    function void settings_issued(int bucket, bit [23:0] new_burst, bit [15:0] new_rate, longint cycle);
      if (settings_pending[bucket])
        settings_done(bucket, cycle);
      settings_pending[bucket] = 1;
      settings_issue[bucket] = cycle;
      next_burst[bucket] = new_burst;
      next_rate[bucket] = new_rate;
    endfunction

    function void settings_done(int bucket, longint taken_cycle);
      if (!settings_pending[bucket] || settings_issue[bucket] > taken_cycle)
        return;
      settings_pending[bucket] = 0;
      burst[bucket] = next_burst[bucket];
      rate[bucket] = next_rate[bucket];
    endfunction

    function void level_issued(int bucket, int value, longint cycle);
      level_pending[bucket] = 1;
      level_issue[bucket] = cycle;
      next_level[bucket] = value;
      known[bucket] = 0;
    endfunction

    // A written level is known where no later refill can change it: rate 0, or a level at the burst
    function void level_done(int bucket, longint taken_cycle);
      bit steady;
      if (!level_pending[bucket] || level_issue[bucket] > taken_cycle)
        return;
      level_pending[bucket] = 0;
      steady = rate[bucket] == 0 ? next_level[bucket] <= int'(burst[bucket]) : next_level[bucket] == int'(burst[bucket]);
      if (!settings_pending[bucket] && steady) begin
        level[bucket] = next_level[bucket];
        known[bucket] = 1;
      end
    endfunction
  endclass

  // A table write taken from the ring and not yet known to have reached the core
  typedef struct {
    bit [19:0] address;
    bit [63:0] data;
    longint issue_cycle;
    longint done_cycle;
  } table_write_t;

  // A table entry whose last write may have been lost in a reset
  typedef struct {
    bit [19:0] address;
    bit [63:0] values [$];
  } doubtful_t;

  class fmc_model;
    bit [63:0] exact [4][256];
    bit [63:0] tracker [2][256];
    longint touch_early [2][256];
    longint touch_late [2][256];
    bit touch_by_frame [2][256];
    bit [63:0] action [128];
    bit action_known [128];
    bit [63:0] wildcard_entry [WC_ENTRIES];
    bit [3:0] control;
    bit [3:0] control_before;
    longint control_cycle;
    longint control_settled;
    bit [15:0] age_period;
    longint age_segment_start [$];
    int age_segment_period [$];
    bit [31:0] counter [8];
    int unsigned frame_number;
    table_write_t pending [$];
    int retired;
    bit [19:0] doubtful_address [$];
    bit [63:0] doubtful_value [$];
    fmc_policer policer [$];
    bit [127:0] events [$];
    string problem;

    function new();
      for (int r = 0; r < 128; r++) begin
        action[r] = '0;
        action_known[r] = 0;
      end
      problem = "";
      retired = 0;
    endfunction

    // Core reset: everything but the action table returns to 0
    function void core_reset(longint first_refill_edge [$]);
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 256; i++)
          exact[w][i] = '0;
      for (int w = 0; w < 2; w++)
        for (int i = 0; i < 256; i++) begin
          tracker[w][i] = '0;
          touch_early[w][i] = 0;
          touch_late[w][i] = 0;
          touch_by_frame[w][i] = 0;
        end
      for (int i = 0; i < WC_ENTRIES; i++)
        wildcard_entry[i] = '0;
      control = '0;
      control_before = '0;
      control_cycle = -(longint'(1) << 40);
      control_settled = control_cycle;
      age_period = '0;
      age_segment_start.delete();
      age_segment_period.delete();
      for (int c = 0; c < 8; c++)
        counter[c] = '0;
      frame_number = 0;
      for (int i = 0; i < pending.size(); i++)
        if (region_of(pending[i].address) == REGION_ACTION) begin
          if (pending[i].done_cycle >= 0)
            commit(pending[i].address, pending[i].data, 0, 0);
          else
            make_doubtful(pending[i].address, pending[i].data);
        end
      retired += pending.size();
      pending.delete();
      for (int i = doubtful_address.size() - 1; i >= 0; i--)
        if (region_of(doubtful_address[i]) != REGION_ACTION) begin
          doubtful_address.delete(i);
          doubtful_value.delete(i);
        end
      policer.delete();
      foreach (first_refill_edge[h]) begin
        fmc_policer reading = new(first_refill_edge[h]);
        policer.push_back(reading);
      end
      events.delete();
    endfunction

    // Committed state
    function bit [63:0] committed(bit [19:0] address);
      case (region_of(address))
        REGION_EXACT: return exact[address[9:8]][address[7:0]];
        REGION_TRACKER: return tracker[address[8]][address[7:0]];
        REGION_ACTION: return action[address[6:0]];
        REGION_WILDCARD: return wildcard_entry[address[4:0]];
        default: return '0;
      endcase
    endfunction

    function void commit(bit [19:0] address, bit [63:0] data, longint early, longint late);
      case (region_of(address))
        REGION_EXACT: exact[address[9:8]][address[7:0]] = data;
        REGION_TRACKER: begin
          tracker[address[8]][address[7:0]] = data;
          touch_early[address[8]][address[7:0]] = early;
          touch_late[address[8]][address[7:0]] = late;
          touch_by_frame[address[8]][address[7:0]] = 0;
        end
        REGION_ACTION: begin
          action[address[6:0]] = data;
          action_known[address[6:0]] = 1;
        end
        REGION_WILDCARD: wildcard_entry[address[4:0]] = data;
        default: ;
      endcase
    endfunction

    function int doubtful_index(bit [19:0] address);
      foreach (doubtful_address[i])
        if (doubtful_address[i] == address)
          return i;
      return -1;
    endfunction

    function void make_doubtful(bit [19:0] address, bit [63:0] data);
      if (doubtful_index(address) < 0) begin
        doubtful_address.push_back(address);
        doubtful_value.push_back(committed(address));
      end
      commit(address, data, 0, 0);
    endfunction

    // Entry seen with the first `prefix` pending writes applied
    function bit [63:0] entry(bit [19:0] address, int prefix, int line);
      bit [63:0] value = committed(address);
      for (int i = 0; i < prefix && i < pending.size(); i++)
        if (pending[i].address == address)
          value = pending[i].data;
      if (line >= 0 && doubtful_index(address) >= 0 && problem == "")
        problem = $sformatf("lookup reads entry 0x%05h whose write may have been lost (model line %0d)",
                            address, line);
      return value;
    endfunction

    // Writes that a lookup in `cycle` may or must see
    function int must_see(longint sof_cycle);
      int count = 0;
      foreach (pending[i])
        if (pending[i].done_cycle >= 0 && pending[i].done_cycle < sof_cycle)
          count = i + 1;
      return count;
    endfunction

    function int may_see(longint lookup_cycle);
      int count = 0;
      foreach (pending[i])
        if (pending[i].issue_cycle <= lookup_cycle)
          count = i + 1;
      return count;
    endfunction

    // Register and table writes taken from the ring, in the order taken
    function void write_issued(bit [19:0] address, bit [63:0] data, longint cycle);
      region_t region = region_of(address);
      table_write_t write;
      if (is_table(address)) begin
        write.address = address;
        write.data = data;
        write.issue_cycle = cycle;
        write.done_cycle = -1;
        pending.push_back(write);
        return;
      end
      case (region)
        REGION_REGISTER: begin
          if (address == ADDR_CONTROL) begin
            control_before = control;
            control_cycle = cycle;
            control_settled = -1;
            control = data[3:0];
          end
          else if (address == ADDR_AGE_PERIOD) begin
            age_period = data[15:0];
            age_segment_start.push_back(cycle);
            age_segment_period.push_back(int'(data[15:0]) * 256);
          end
          else if (address >= ADDR_FRAMES)
            counter[address - ADDR_FRAMES] = '0;
        end
        REGION_POLICER_SETTINGS:
          foreach (policer[h])
            policer[h].settings_issued(int'(address[5:1]), data[23:0], data[39:24], cycle);
        REGION_POLICER_LEVEL:
          foreach (policer[h])
            policer[h].level_issued(int'(address[5:1]), int'($signed(data[24:0])), cycle);
        default: ;
      endcase
    endfunction

    // Every write taken before a read has been executed once that read answers
    function void writes_done(longint taken_cycle, longint now);
      foreach (pending[i])
        if (pending[i].issue_cycle <= taken_cycle && pending[i].done_cycle < 0)
          pending[i].done_cycle = now;
      if (control_settled < 0 && control_cycle <= taken_cycle)
        control_settled = now;
      foreach (policer[h])
        for (int b = 0; b < POLICERS; b++) begin
          policer[h].settings_done(b, taken_cycle);
          policer[h].level_done(b, taken_cycle);
        end
    endfunction

    // Drop pending writes that every lookup now sees
    function void retire(longint now);
      while (pending.size() > 0 && pending[0].done_cycle >= 0 && pending[0].done_cycle + 24 < now) begin
        commit(pending[0].address, pending[0].data, pending[0].issue_cycle, pending[0].done_cycle);
        void'(pending.pop_front());
        retired++;
      end
    endfunction

    // Writes whose packet may have been emptied from the command FIFO
    function void writes_maybe_lost(longint before_cycle);
      table_write_t keep [$];
      retired += pending.size();
      foreach (pending[i]) begin
        if (pending[i].done_cycle >= 0 || pending[i].issue_cycle < before_cycle)
          commit(pending[i].address, pending[i].data, pending[i].issue_cycle, pending[i].issue_cycle + 200);
        else
          make_doubtful(pending[i].address, pending[i].data);
      end
      pending.delete();
    endfunction

    // Tracker ages
    function void ticks(longint from_cycle, longint to_cycle, output int low, output int high);
      low = 0;
      high = 0;
      foreach (age_segment_start[s]) begin
        longint start = age_segment_start[s];
        longint stop = (s + 1 < age_segment_start.size()) ? age_segment_start[s + 1] : to_cycle;
        longint span;
        int period = age_segment_period[s];
        if (start < from_cycle)
          start = from_cycle;
        if (stop > to_cycle)
          stop = to_cycle;
        if (period == 0 || stop <= start)
          continue;
        span = stop - start;
        low += int'(span / period);
        high += int'((span + period - 1) / period);
      end
    endfunction

    function void age_range(int way, int index, longint now, output int low, output int high);
      int unused;
      ticks(touch_late[way][index] + AGE_MARGIN, now - AGE_MARGIN, low, unused);
      ticks(touch_early[way][index] - AGE_MARGIN, now + AGE_MARGIN, unused, high);
      if (low > 3)
        low = 3;
      if (high > 3)
        high = 3;
    endfunction

    // 1 live, 0 free or expired
    function bit live(int way, int index, bit [63:0] word, longint now);
      int low, high;
      if (!word[63])
        return 0;
      age_range(way, index, now, low, high);
      if (low != high && (low == 3 || high == 3) && problem == "")
        problem = $sformatf("tracker way %0d index %0d may or may not have expired at cycle %0d", way, index, now);
      return high < 3;
    endfunction

    // Lookup of one frame against the tables seen with `prefix` pending writes
    function lookup_t lookup(fmc_frame frame, int prefix, longint now);
      lookup_t result;
      bit [63:0] word;
      bit [63:0] rule_action;
      bit [63:0] exchange_key = frame.exchange_key();
      bit [7:0] index = tracker_index(exchange_key);
      bit [47:0] flow_key = frame.flow_key();
      bit [63:0] tracked [2];
      bit key_live [2];
      int hit_way = -1;

      result = '{default: '0};
      result.exchange_key = exchange_key;
      result.index = index;

      // Ages are asked only where they decide something, so an open age elsewhere is no problem
      for (int w = 0; w < 2; w++) begin
        tracked[w] = entry(BASE_TRACKER + 20'(256 * w) + 20'(index), prefix, `__LINE__);
        key_live[w] = 0;
        if (frame.is_fcp() && tracked[w][63] && tracked[w][55:0] == {exchange_key[63:56], exchange_key[47:0]})
          key_live[w] = live(w, int'(index), tracked[w], now);
      end

      // Tracker hit for followers and status frames
      if (frame.is_fcp() && !frame.is_command())
        for (int w = 1; w >= 0; w--)
          if (key_live[w])
            hit_way = w;
      if (hit_way >= 0) begin
        result.hit = 1;
        result.source = 2'd1;
        result.rule = tracked[hit_way][62:56];
      end

      // Exact match, lowest way
      if (!result.hit)
        for (int w = 3; w >= 0; w--) begin
          word = entry(BASE_EXACT + 20'(256 * w) + 20'(exact_hash(flow_key, w)), prefix, `__LINE__);
          if (word[63] && word[47:0] == flow_key) begin
            result.hit = 1;
            result.source = 2'd2;
            result.rule = word[54:48];
          end
        end

      // Wildcard, lowest index
      if (!result.hit)
        for (int i = WC_ENTRIES - 1; i >= 0; i--) begin
          bit matched = 1;
          word = entry(BASE_WILDCARD + 20'(i), prefix, `__LINE__);
          for (int k = 0; k < 6; k++)
            if (word[48 + k] && word[8*k +: 8] != flow_key[8*k +: 8])
              matched = 0;
          if (word[63] && matched) begin
            result.hit = 1;
            result.source = 2'd3;
            result.rule = word[60:54];
          end
        end

      // Action
      if (result.hit) begin
        rule_action = entry(BASE_ACTION + 20'(result.rule), prefix, `__LINE__);
        if (!action_known[result.rule] && problem == "")
          problem = $sformatf("frame %0d selects rule %0d, whose action entry was never written",
                              frame.number, result.rule);
        result.rule_destination = rule_action[33:32] == 2'd3 ? 2'd0 : rule_action[33:32];
        result.policer_enable = rule_action[40];
        result.policer_index = rule_action[39:35];
        result.truncation = rule_action[47:41];
        if (frame.is_command() && rule_action[34])
          result.lun_fail = frame.lun() < rule_action[15:0] || frame.lun() > rule_action[31:16];
      end

      // Tracker insert, replace, delete and refresh
      if (frame.is_command()) begin
        int live_way = key_live[0] ? 0 : (key_live[1] ? 1 : -1);
        if ((result.source == 2'd2 || result.source == 2'd3) && rule_action[48] && !result.lun_fail &&
            control[CONTROL_INSERT]) begin
          result.insert = 1;
          result.event_rule = result.rule;
          result.word = tracker_word(exchange_key, result.rule);
          if (live_way >= 0)
            result.way = live_way[0];
          else if (!live(0, int'(index), tracked[0], now))
            result.way = 0;
          else if (!live(1, int'(index), tracked[1], now))
            result.way = 1;
          else
            result.way = older_way(int'(index), now);
        end
        else if (live_way >= 0) begin
          result.delete = 1;
          result.way = live_way[0];
          result.word = tracked[live_way];
          result.event_rule = tracked[live_way][62:56];
        end
      end
      else if (hit_way >= 0) begin
        result.way = hit_way[0];
        result.word = tracked[hit_way];
        result.event_rule = tracked[hit_way][62:56];
        if (frame.is_status())
          result.delete = 1;
        else
          result.touch = 1;
      end
      return result;
    endfunction

    // Way 1 only when it is certainly older than way 0; ticks are common to both, so order of touch helps
    function bit older_way(int index, longint now);
      int low [2];
      int high [2];
      int between_low, between_high;
      for (int w = 0; w < 2; w++)
        age_range(w, index, now, low[w], high[w]);
      if (low[1] > high[0])
        return 1;
      if (high[1] <= low[0])
        return 0;
      if (touch_by_frame[0][index] && touch_by_frame[1][index]) begin
        // Frames touch in tap order with one pipeline offset, so lookup cycles order the touches exactly
        if (touch_early[1][index] > touch_early[0][index])
          return 0;
        ticks(touch_early[1][index], touch_early[0][index], between_low, between_high);
        if (between_low >= 1)
          return 1;
        if (between_high == 0)
          return 0;
      end
      else if (touch_early[1][index] >= touch_late[0][index])
        return 0;
      else if (touch_early[0][index] >= touch_late[1][index]) begin
        ticks(touch_late[1][index] + AGE_MARGIN, touch_early[0][index] - AGE_MARGIN, between_low, between_high);
        if (between_low >= 1)
          return 1;
        ticks(touch_early[1][index] - AGE_MARGIN, touch_late[0][index] + AGE_MARGIN, between_low, between_high);
        if (between_high == 0)
          return 0;
      end
      if (problem == "")
        problem = $sformatf("tracker index %0d: ages %0d..%0d and %0d..%0d leave the victim open at cycle %0d",
                            index, low[0], high[0], low[1], high[1], now);
      return 0;
    endfunction

    // State changes of one lookup
    function void apply_tracker(lookup_t result, longint lookup_cycle);
      bit [19:0] address = BASE_TRACKER + 20'(256 * result.way) + 20'(result.index);

      // A configuration write this lookup already saw is overtaken by its update
      if (result.insert || result.delete || result.touch)
        for (int i = 0; i < pending.size(); i++)
          if (pending[i].address == address) begin
            if (pending[i].done_cycle < 0 && problem == "")
              problem = $sformatf("tracker entry 0x%05h is written while a frame updates it", address);
            commit(address, pending[i].data, pending[i].issue_cycle, pending[i].done_cycle);
            pending.delete(i);
            retired++;
            i--;
          end

      if (result.insert)
        tracker[result.way][result.index] = result.word;
      else if (result.delete)
        tracker[result.way][result.index] = '0;
      if (result.insert || result.touch) begin
        touch_early[result.way][result.index] = lookup_cycle;
        touch_late[result.way][result.index] = lookup_cycle + 10;
        touch_by_frame[result.way][result.index] = 1;
      end

      if ((result.insert || result.delete) && control[CONTROL_EVENTS])
        events.push_back(event_transfer(result.insert, result.way, result.index, result.event_rule,
                                        result.exchange_key));
    endfunction

    // Register value as a read taken in `taken_cycle` returns it
    function bit [63:0] read_value(bit [19:0] address, longint taken_cycle, output bit unmapped);
      int prefix = 0;
      foreach (pending[i])
        if (pending[i].issue_cycle <= taken_cycle)
          prefix = i + 1;
      unmapped = 0;
      case (region_of(address))
        REGION_REGISTER: begin
          case (address)
            ADDR_ID: return ID_VALUE;
            ADDR_CONTROL: return {60'h0, control};
            ADDR_AGE_PERIOD: return {48'h0, age_period};
            ADDR_CAPTURE_STATUS: return '0;
            default: return {32'h0, counter[address - ADDR_FRAMES]};
          endcase
        end
        REGION_EXACT, REGION_TRACKER, REGION_ACTION, REGION_WILDCARD:
          return entry(address, prefix, -1);
        REGION_POLICER_SETTINGS: begin
          int bucket = int'(address[5:1]);
          if (policer[0].settings_pending[bucket] && policer[0].settings_issue[bucket] <= taken_cycle)
            return policer_settings_word(policer[0].next_burst[bucket], policer[0].next_rate[bucket]);
          return policer_settings_word(policer[0].burst[bucket], policer[0].rate[bucket]);
        end
        REGION_POLICER_LEVEL:
          return 64'($signed(policer[0].level[address[5:1]]));
        default: begin
          unmapped = 1;
          return '0;
        end
      endcase
    endfunction
  endclass

endpackage
