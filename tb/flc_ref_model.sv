// Transaction-level reference model of the flush coalescer.
// Events are kept per key in acceptance order and applied lazily: a full
// bucket is predicted exactly, while an aged, evicted or flushed descriptor
// is matched against the bucket after some prefix of its key's events. The
// in-flight table keeps each stripe's records and the sequence number of the
// youngest event that it holds, and notices are judged against the events
// of each page that follow it.
`timescale 1ns / 1ps

package flc_ref_pkg;

  // Usable in-flight entries, and the entry numbers that a tag can name
  localparam int ENTRIES = 48;
  localparam int TAG_ENTRIES = 64;

  // An event accepted this many unstalled cycles before a descriptor must be
  // in that descriptor's bucket. No bound is stated at the ports, so we take
  // 16 queued events at two cycles each, the pipeline and a margin.
  localparam longint LATE_CYCLES = 96;

  // The ageing bound adds this to two periods for the walk through the sets
  localparam longint AGE_REACH_CYCLES = 512;

  localparam int NOTHING = 0;
  localparam int INSERTED = 1;
  localparam int ABSORBED = 2;
  localparam int REMOVED = 3;

  localparam int ACTION_CLEAN = 0;
  localparam int ACTION_DIRTY = 1;
  localparam int ACTION_DROPPED = 2;
  localparam int ACTION_REQUEUE = 3;

  localparam int REASON_FULL = 0;
  localparam int REASON_AGED = 1;
  localparam int REASON_EVICTED = 2;
  localparam int REASON_FLUSH = 3;

  typedef struct packed {
    longint seq;
    longint cycle;
    longint flow;
    bit inval;
    bit [15:0] key;
    bit [31:0] record;
  } event_t;

  // Sorted bucket row
  class bucket_row;
    bit [31:0] records[$];

    function bucket_row copy();
      bucket_row other = new();
      other.records = records;
      return other;
    endfunction

    function int apply(event_t item);
      int position;
      position = records.size();
      for (int i = 0; i < records.size(); i++) begin
        if (records[i][31:22] == item.record[31:22]) begin
          if (item.inval) begin
            records.delete(i);
            return REMOVED;
          end
          records[i] = item.record;
          return ABSORBED;
        end
      end
      if (item.inval)
        return NOTHING;
      for (int i = 0; i < records.size(); i++) begin
        if (records[i][31:22] > item.record[31:22]) begin
          position = i;
          break;
        end
      end
      records.insert(position, item.record);
      return INSERTED;
    endfunction

    function bit same(bit [31:0] other[16], int count);
      if (count != records.size())
        return 0;
      for (int i = 0; i < count; i++) begin
        if (other[i] != records[i])
          return 0;
      end
      return 1;
    endfunction

    function string text();
      string line;
      line = "";
      foreach (records[i])
        line = {line, $sformatf(" %0d@%0h", records[i][31:22], records[i][21:0])};
      return line;
    endfunction
  endclass

  class key_state;
    bucket_row row;
    event_t pending[$];
    longint open_cycle;
    longint open_flow;
    longint last_seq;
    bit overdue_reported;

    function new();
      row = new();
      last_seq = -1;
    endfunction
  endclass

  class page_history;
    event_t list[$];
  endclass

  class stripe;
    bit [15:0] key;
    bit [7:0] tag;
    int count;
    bit [31:0] records[16];
    longint snap_seq;
  endclass

  class flc_ref_model;
    key_state keys[bit [15:0]];
    page_history history[bit [25:0]];
    stripe inflight[TAG_ENTRIES];
    int last_generation[TAG_ENTRIES];
    int inflight_count;

    // Completion being answered
    stripe active;
    bit active_failed;
    bit [7:0] active_tag;
    int notice_index;

    // Configuration as written over APB
    bit age_enable;
    int age_period;
    longint age_config_cycle;
    bit flush_seen;
    bit flush_keys[bit [15:0]];

    // Counters
    longint events;
    longint stripes;
    longint cpl_dropped;
    longint notices;
    longint repeats;
    longint next_seq;

    // Outcome counts, for the run's summary
    int reason_count[4];
    int action_count[4];
    int window_choices;

    function new();
      reset();
    endfunction

    function void reset();
      keys.delete();
      history.delete();
      // Generations restart, so the first use of every entry is generation 0
      foreach (inflight[i]) begin
        inflight[i] = null;
        last_generation[i] = 3;
      end
      inflight_count = 0;
      active = null;
      age_enable = 1;
      age_period = 'h400;
      age_config_cycle = 0;
      flush_seen = 0;
      flush_keys.delete();
      events = 0;
      stripes = 0;
      cpl_dropped = 0;
      notices = 0;
      repeats = 0;
    endfunction

    // End of BIST: every bucket is gone, the table must already be empty
    function void clear_buckets();
      keys.delete();
      flush_keys.delete();
    endfunction

    function void set_ageing(bit enable, int period, longint cycle);
      age_enable = enable;
      age_period = period < 4 ? 4 : period;
      age_config_cycle = cycle;
    endfunction

    function key_state state_of(bit [15:0] key);
      if (!keys.exists(key))
        keys[key] = new();
      return keys[key];
    endfunction

    // Intake
    function void accept(bit inval, bit [63:0] data, longint cycle, longint flow);
      event_t item;
      key_state state;
      bit [25:0] page_key;
      item.seq = next_seq;
      item.cycle = cycle;
      item.flow = flow;
      item.inval = inval;
      item.key = data[47:32];
      item.record = inval ? {data[31:22], 22'h0} : data[31:0];
      next_seq++;
      events++;

      state = state_of(item.key);
      state.pending.push_back(item);

      page_key = {item.key, item.record[31:22]};
      if (!history.exists(page_key))
        history[page_key] = new();
      history[page_key].list.push_back(item);
      if (history[page_key].list.size() > 16)
        void'(history[page_key].list.pop_front());
    endfunction

    // Apply the oldest pending event of a key for good
    function int commit_one(key_state state);
      event_t item;
      int result;
      item = state.pending.pop_front();
      if (state.row.records.size() == 0) begin
        state.open_cycle = item.cycle;
        state.open_flow = item.flow;
        state.overdue_reported = 0;
      end
      result = state.row.apply(item);
      if (result == ABSORBED)
        repeats++;
      state.last_seq = item.seq;
      return result;
    endfunction

    // Events old enough must be applied by now; returns the errors found
    function string sweep(longint cycle, longint flow);
      string errors;
      longint period_cycles;
      errors = "";
      period_cycles = longint'(age_period) * 16;
      foreach (keys[key]) begin
        key_state state = keys[key];
        while (state.pending.size() > 0 && state.pending[0].flow + LATE_CYCLES < flow) begin
          void'(commit_one(state));
          if (state.row.records.size() == 16) begin
            errors = {errors, $sformatf("key %04h reached 16 records at event %0d and no full descriptor followed; ", key, state.last_seq)};
            state.row.records.delete();
          end
        end
        if (state.row.records.size() > 0 && age_enable && age_config_cycle < state.open_cycle
            && !state.overdue_reported
            && flow > state.open_flow + 2 * period_cycles + AGE_REACH_CYCLES + LATE_CYCLES) begin
          errors = {errors, $sformatf("key %04h open since cycle %0d was not issued aged; ", key, state.open_cycle)};
          state.overdue_reported = 1;
        end
      end
      return errors;
    endfunction

    // Number of keys of a set that hold records or have events on the way
    function int set_occupancy(bit [6:0] set_index);
      int total;
      total = 0;
      foreach (keys[key]) begin
        if (key[6:0] == set_index && (keys[key].row.records.size() > 0 || keys[key].pending.size() > 0))
          total++;
      end
      return total;
    endfunction

    // A descriptor after its fifth beat; returns "" or the error
    function string descriptor(bit [127:0] beats[5], longint header_cycle, longint header_flow);
      bit [15:0] key;
      bit [7:0] tag;
      int count;
      int reason;
      bit [31:0] records[16];
      key_state state;
      bucket_row trial;
      int prefix;
      longint snap_seq;
      longint open_cycle;
      int must_include;
      stripe entry;
      int index;
      int generation;

      key = beats[0][15:0];
      tag = beats[0][23:16];
      count = beats[0][28:24];
      reason = beats[0][30:29];
      stripes++;
      reason_count[reason]++;
      for (int i = 0; i < 16; i++)
        records[i] = beats[1 + i / 4][32 * (i % 4) +: 32];

      // Format
      if (beats[0][127:31] != 0)
        return $sformatf("header %032h has nonzero bits 127:31", beats[0]);
      if (count < 1 || count > 16)
        return $sformatf("key %04h record count %0d", key, count);
      for (int i = count; i < 16; i++) begin
        if (records[i] != 0)
          return $sformatf("key %04h record %0d beyond count %0d is %08h", key, i, count, records[i]);
      end
      for (int i = 1; i < count; i++) begin
        if (records[i][31:22] <= records[i - 1][31:22])
          return $sformatf("key %04h records %0d and %0d out of page order", key, i - 1, i);
      end
      if (!keys.exists(key))
        return $sformatf("descriptor for key %04h that never had an event", key);
      state = keys[key];
      if (flush_keys.exists(key))
        flush_keys.delete(key);

      if (reason == REASON_FULL) begin
        // Exact: the bucket fills at one definite event
        while (state.row.records.size() < 16) begin
          if (state.pending.size() == 0)
            return $sformatf("full descriptor for key %04h, model holds %0d records:%s", key, state.row.records.size(), state.row.text());
          void'(commit_one(state));
        end
        if (!state.row.same(records, count))
          return $sformatf("full descriptor for key %04h differs, model:%s", key, state.row.text());
        snap_seq = state.last_seq;
        state.row.records.delete();
      end else begin
        // Some prefix of the pending events, at least those that are late
        must_include = 0;
        foreach (state.pending[i]) begin
          if (state.pending[i].flow + LATE_CYCLES < header_flow)
            must_include = i + 1;
        end
        // The shortest match is taken. A longer one differs only by events
        // that add and remove the same pages, and those stay pending so that
        // a later descriptor may still hold part of them.
        trial = state.row.copy();
        prefix = -1;
        if (must_include == 0 && trial.same(records, count))
          prefix = 0;
        for (int i = 0; i < state.pending.size() && prefix < 0; i++) begin
          if (state.pending[i].cycle >= header_cycle)
            break;
          void'(trial.apply(state.pending[i]));
          if (trial.records.size() == 16)
            break;
          if (i + 1 >= must_include && trial.same(records, count))
            prefix = i + 1;
        end
        if (prefix < 0)
          return $sformatf("reason %0d descriptor for key %04h matches no prefix of its %0d pending events that holds the %0d accepted more than %0d cycles earlier, model:%s",
                           reason, key, state.pending.size(), must_include, LATE_CYCLES, state.row.text());
        if (reason == REASON_EVICTED && set_occupancy(key[6:0]) < 5)
          return $sformatf("key %04h evicted while its set held %0d keys", key, set_occupancy(key[6:0]));
        if (reason == REASON_FLUSH && !flush_seen)
          return $sformatf("key %04h issued for a flush that was never requested", key);
        for (int i = 0; i < prefix; i++)
          void'(commit_one(state));
        open_cycle = state.open_cycle;
        if (reason == REASON_AGED) begin
          if (!age_enable && age_config_cycle < open_cycle)
            return $sformatf("key %04h issued aged with ageing off", key);
          if (age_config_cycle < open_cycle && header_cycle - open_cycle < longint'(age_period) * 16)
            return $sformatf("key %04h issued aged %0d cycles after its first record, period %0d cycles",
                             key, header_cycle - open_cycle, age_period * 16);
        end
        snap_seq = state.last_seq;
        state.row.records.delete();
      end

      // In-flight entry
      index = tag[5:0];
      generation = tag[7:6];
      if (index >= ENTRIES)
        return $sformatf("tag %02h names entry %0d of %0d", tag, index, ENTRIES);
      if (inflight[index] != null)
        return $sformatf("tag %02h given while entry %0d is in flight", tag, index);
      if (generation != (last_generation[index] + 1) % 4)
        return $sformatf("tag %02h follows generation %0d of entry %0d", tag, last_generation[index], index);
      if (inflight_count >= ENTRIES)
        return "more stripes in flight than entries";
      entry = new();
      entry.key = key;
      entry.tag = tag;
      entry.count = count;
      entry.records = records;
      entry.snap_seq = snap_seq;
      inflight[index] = entry;
      inflight_count++;
      return "";
    endfunction

    // True when a completion with this tag would be taken
    function bit in_flight(bit [7:0] tag);
      return inflight[tag[5:0]] != null && inflight[tag[5:0]].tag == tag;
    endfunction

    function string completion(bit [31:0] data);
      if (active != null)
        return $sformatf("completion %08h accepted before the last notice of tag %02h", data, active_tag);
      if (in_flight(data[7:0])) begin
        active = inflight[data[5:0]];
        active_failed = data[8];
        active_tag = data[7:0];
        notice_index = 0;
      end else begin
        cpl_dropped++;
      end
      return "";
    endfunction

    // Actions that a notice transferring in cycle T may carry
    function bit [3:0] allowed_actions(bit [15:0] key, bit [31:0] record, longint snap_seq, bit failed, longint cycle);
      bit [3:0] allowed;
      bit [25:0] page_key;
      int base;
      page_key = {key, record[31:22]};
      allowed = 0;
      base = failed ? ACTION_REQUEUE : ACTION_CLEAN;
      if (history.exists(page_key)) begin
        for (int i = history[page_key].list.size() - 1; i >= 0; i--) begin
          event_t item = history[page_key].list[i];
          if (item.seq <= snap_seq)
            break;
          if (item.cycle > cycle - 7) begin
            allowed[item.inval ? ACTION_DROPPED : ACTION_DIRTY] = 1;
          end else begin
            base = item.inval ? ACTION_DROPPED : ACTION_DIRTY;
            break;
          end
        end
      end
      allowed[base] = 1;
      return allowed;
    endfunction

    function string notice(bit [63:0] data, longint cycle);
      bit [15:0] key;
      bit [7:0] tag;
      int count;
      bit [31:0] record;
      bit [3:0] allowed;
      int action;
      bit last;
      if (active == null)
        return $sformatf("notice %016h with no completion being answered", data);
      record = active.records[notice_index];
      key = active.key;
      tag = active_tag;
      count = active.count;
      last = notice_index == count - 1;
      action = data[49:48];
      allowed = allowed_actions(key, record, active.snap_seq, active_failed, cycle);
      notices++;
      action_count[action]++;
      if ($countones(allowed) > 1)
        window_choices++;

      // The notice is taken as sent even when it is wrong, so that one fault
      // gives one error
      notice_index++;
      if (last) begin
        last_generation[active_tag[5:0]] = active_tag[7:6];
        inflight[active_tag[5:0]] = null;
        inflight_count--;
        active = null;
      end
      if (data[47:0] != {key, record})
        return $sformatf("notice %0d of tag %02h carries %012h, expected %04h%08h", notice_index - 1, tag, data[47:0], key, record);
      if (data[50] != last)
        return $sformatf("notice %0d of %0d of tag %02h has last=%0d", notice_index - 1, count, tag, data[50]);
      if (data[58:51] != tag)
        return $sformatf("notice of tag %02h carries tag %02h", tag, data[58:51]);
      if (data[63:59] != 0)
        return $sformatf("notice %016h has nonzero bits 63:59", data);
      if (!allowed[action])
        return $sformatf("notice for key %04h page %0d of tag %02h has action %0d, allowed mask %04b", key, record[31:22], tag, action, allowed);
      return "";
    endfunction

    // Flush written: note every bucket that is open whatever the pending events do
    function void flush_request();
      bucket_row trial;
      bit keeps_open;
      flush_seen = 1;
      flush_keys.delete();
      foreach (keys[key]) begin
        key_state state = keys[key];
        trial = state.row.copy();
        keeps_open = trial.records.size() > 0;
        foreach (state.pending[i]) begin
          void'(trial.apply(state.pending[i]));
          if (trial.records.size() == 0 || trial.records.size() == 16)
            keeps_open = 0;
        end
        if (keeps_open)
          flush_keys[key] = 1;
      end
    endfunction

    // Flush write ended: keep the keys that stayed open throughout
    function void flush_confirm();
      bucket_row trial;
      bit keeps_open;
      foreach (flush_keys[key]) begin
        keeps_open = keys.exists(key);
        if (keeps_open) begin
          key_state state = keys[key];
          trial = state.row.copy();
          keeps_open = trial.records.size() > 0;
          foreach (state.pending[i]) begin
            void'(trial.apply(state.pending[i]));
            if (trial.records.size() == 0 || trial.records.size() == 16)
              keeps_open = 0;
          end
        end
        if (!keeps_open)
          flush_keys.delete(key);
      end
    endfunction

    function string flush_missed();
      string text;
      text = "";
      foreach (flush_keys[key])
        text = {text, $sformatf(" %04h", key)};
      return text;
    endfunction

    // A tag that is certain to be out of flight for a while
    function bit entry_used(bit [5:0] index);
      return index < ENTRIES;
    endfunction

    function bit [7:0] stale_tag(bit [5:0] index);
      if (inflight[index] != null)
        return {inflight[index].tag[7:6] - 2'd1, index};
      return {2'(last_generation[index]), index};
    endfunction

    function bit notices_pending();
      return active != null;
    endfunction
  endclass

endpackage
