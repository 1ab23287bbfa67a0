// ============================================================================
// matcher_model.sv : reference model and scoreboard of the matcher
// ============================================================================

package matcher_model;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int PARTITIONS   = 8;
  localparam int ATTRIBUTES   = 16;
  localparam int DIR_WORDS    = 64;
  localparam int LEAF_WORDS   = 1024;
  localparam int BANKS        = 4;
  localparam int DEDUP_LIMIT  = 32;

  localparam int TABLE_INDEX     = 0;
  localparam int TABLE_DIRECTORY = 1;
  localparam int TABLE_LEAF      = 2;

  typedef bit [383:0] event_t;
  typedef bit [255:0] table_word_t;
  typedef bit [127:0] leaf_word_t;

  // --------------------------------------------------------------------------
  // Field builders
  // --------------------------------------------------------------------------
  function automatic bit [9:0] index_entry(int first, int count);
    return {count[3:0], first[5:0]};
  endfunction

  function automatic bit [63:0] descriptor(int low, int high, int base, int count);
    return {count[5:0], base[9:0], high[23:0], low[23:0]};
  endfunction

  function automatic table_word_t directory_word(bit [63:0] d0, bit [63:0] d1,
                                                 bit [63:0] d2, bit [63:0] d3);
    return {d3, d2, d1, d0};
  endfunction

  function automatic leaf_word_t leaf_entry(bit valid, int subscriber,
                                            int attribute0, int low0, int high0,
                                            int attribute1, int low1, int high1);
    leaf_word_t word;
    word          = '0;
    word[0]       = valid;
    word[12:1]    = subscriber[11:0];
    word[16:13]   = attribute0[3:0];
    word[40:17]   = low0[23:0];
    word[64:41]   = high0[23:0];
    word[68:65]   = attribute1[3:0];
    word[92:69]   = low1[23:0];
    word[116:93]  = high1[23:0];
    return word;
  endfunction

  function automatic int attribute_value(event_t bits, int attribute);
    return int'(bits[24*attribute +: 24]);
  endfunction

  function automatic void set_attribute(ref event_t bits, input int attribute, input int value);
    bits[24*attribute +: 24] = value[23:0];
  endfunction

  function automatic string id_list(int ids[$]);
    string text;
    text = "{";
    foreach (ids[i]) text = {text, $sformatf("%0s%0d", (i == 0) ? "" : " ", ids[i])};
    return {text, "}"};
  endfunction

  // --------------------------------------------------------------------------
  // Expected outcome of one event
  // --------------------------------------------------------------------------
  class event_result;
    int ids[$];
    bit overflow;
    bit unknown;
    int partition_ids[PARTITIONS];
    int directory_reads[PARTITIONS];
    int leaf_reads[PARTITIONS][BANKS];
    int reported;

    function new();
      overflow = 0;
      unknown  = 0;
      reported = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_ids[p]   = 0;
        directory_reads[p] = 0;
        for (int b = 0; b < BANKS; b++) leaf_reads[p][b] = 0;
      end
    endfunction

    // rated case: at most 8 directory words and 8 leaf words per bank in
    // every partition, and few enough reported IDs for 16 partition beats
    function bit rated(int beat_ids);
      int beats;
      beats = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (directory_reads[p] > 8) return 0;
        for (int b = 0; b < BANKS; b++) begin
          if (leaf_reads[p][b] > 8) return 0;
        end
        beats += (partition_ids[p] + beat_ids - 1) / beat_ids;
        if (partition_ids[p] == 0) beats += 1;
      end
      return beats <= 16;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // One table write, with the values it replaced
  // --------------------------------------------------------------------------
  class table_write;
    int          seq;
    int          table_sel;
    int          target;
    bit          all;
    int          address;
    table_word_t data;
    table_word_t old_value[PARTITIONS];
    bit          old_known[PARTITIONS];
    realtime     issue_time;
    realtime     clear_time;
    bit          cleared;

    function new();
      cleared    = 0;
      clear_time = 0;
      issue_time = 0;
    endfunction

    function bit reaches(int partition, int sel, int word);
      return table_sel == sel && address == word && (all || target == partition);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Tables of the eight partitions and the descent
  // --------------------------------------------------------------------------
  class matcher_reference;
    bit [9:0]    index_table     [PARTITIONS][ATTRIBUTES];
    table_word_t directory       [PARTITIONS][DIR_WORDS];
    bit          directory_known [PARTITIONS][DIR_WORDS];
    leaf_word_t  leaf            [PARTITIONS][LEAF_WORDS];
    bit          leaf_known      [PARTITIONS][LEAF_WORDS];

    table_write  writes[$];
    table_write  lost_writes[$];
    int          barrier;
    int          quiet_mark;

    function new();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int a = 0; a < ATTRIBUTES; a++) index_table[p][a] = '0;
        for (int w = 0; w < DIR_WORDS; w++) directory_known[p][w] = 0;
        for (int l = 0; l < LEAF_WORDS; l++) leaf_known[p][l] = 0;
      end
      barrier    = 0;
      quiet_mark = 0;
    endfunction

    function int version();
      return writes.size();
    endfunction

    // head state, after every write issued so far
    function void head_value(int partition, int sel, int word,
                             output table_word_t value, output bit known);
      value = '0;
      known = 1;
      case (sel)
        TABLE_INDEX:     value = table_word_t'(index_table[partition][word]);
        TABLE_DIRECTORY: begin
          value = directory[partition][word];
          known = directory_known[partition][word];
        end
        default: begin
          value = table_word_t'(leaf[partition][word]);
          known = leaf_known[partition][word];
        end
      endcase
    endfunction

    function void set_head(int partition, int sel, int word, table_word_t value, bit known);
      case (sel)
        TABLE_INDEX:     index_table[partition][word] = value[9:0];
        TABLE_DIRECTORY: begin
          directory[partition][word]       = value;
          directory_known[partition][word] = known;
        end
        default: begin
          leaf[partition][word]       = value[127:0];
          leaf_known[partition][word] = known;
        end
      endcase
    endfunction

    // a write enters the order when software issues its COMMAND
    function table_write issue(int sel, int target, bit all, int address,
                               table_word_t data, realtime issue_time);
      table_write w;
      w            = new();
      w.seq        = writes.size() + 1;
      w.table_sel  = sel;
      w.target     = target;
      w.all        = all;
      w.address    = address;
      w.issue_time = issue_time;
      w.cleared    = 0;
      case (sel)
        TABLE_INDEX:     w.data = data & table_word_t'(10'h3ff);
        TABLE_DIRECTORY: w.data = data;
        default:         w.data = data & table_word_t'({128{1'b1}});
      endcase
      for (int p = 0; p < PARTITIONS; p++) begin
        head_value(p, sel, address, w.old_value[p], w.old_known[p]);
        if (all || target == p) set_head(p, sel, address, w.data, 1);
      end
      writes.push_back(w);
      return w;
    endfunction

    function void mark_cleared(table_write w, realtime clear_time);
      w.cleared    = 1;
      w.clear_time = clear_time;
    endfunction

    // no event or command in flight: every write so far has been applied
    function void mark_quiet();
      quiet_mark = writes.size();
    endfunction

    // core reset: indexes cleared, recent writes may or may not have landed
    function void core_reset();
      for (int s = quiet_mark; s < writes.size(); s++) begin
        if (writes[s].table_sel != TABLE_INDEX) lost_writes.push_back(writes[s]);
        for (int p = 0; p < PARTITIONS; p++) begin
          if (writes[s].all || writes[s].target == p) begin
            if (writes[s].table_sel == TABLE_DIRECTORY) directory_known[p][writes[s].address] = 0;
            if (writes[s].table_sel == TABLE_LEAF)      leaf_known[p][writes[s].address]      = 0;
          end
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int a = 0; a < ATTRIBUTES; a++) index_table[p][a] = '0;
      end
      barrier    = writes.size();
      quiet_mark = writes.size();
    endfunction

    // the test settles a write of uncertain outcome from what an event showed
    function void settle(int partition, int sel, int word, table_word_t value);
      set_head(partition, sel, word, value, 1);
    endfunction

    // table word as seen by an event placed after the first `ver` writes
    function void lookup(int partition, int sel, int word, int ver,
                         output table_word_t value, output bit known);
      for (int s = ver; s < writes.size(); s++) begin
        if (writes[s].reaches(partition, sel, word)) begin
          value = writes[s].old_value[partition];
          known = writes[s].old_known[partition];
          return;
        end
      end
      head_value(partition, sel, word, value, known);
    endfunction

    // --------------------------------------------------------------------
    // Descent of one partition
    // --------------------------------------------------------------------
    function void descend(int partition, event_t bits, int ver, event_result result,
                          ref bit found[int]);
      table_word_t entry;
      table_word_t word;
      table_word_t leaf_value;
      bit          known;
      bit          seen[int];

      for (int a = 0; a < ATTRIBUTES; a++) begin
        int first;
        int words;
        int value;
        lookup(partition, TABLE_INDEX, a, ver, entry, known);
        first = int'(entry[5:0]);
        words = int'(entry[9:6]);
        value = attribute_value(bits, a);
        for (int i = 0; i < words; i++) begin
          int address;
          address = (first + i) % DIR_WORDS;
          lookup(partition, TABLE_DIRECTORY, address, ver, word, known);
          result.directory_reads[partition]++;
          if (!known) begin
            result.unknown = 1;
            continue;
          end
          for (int d = 0; d < 4; d++) begin
            bit [63:0] desc;
            int        low;
            int        high;
            int        base;
            int        count;
            desc  = word[64*d +: 64];
            low   = int'(desc[23:0]);
            high  = int'(desc[47:24]);
            base  = int'(desc[57:48]);
            count = int'(desc[63:58]);
            if (count == 0 || value < low || value > high) continue;
            for (int j = 0; j < count; j++) begin
              int         leaf_address;
              leaf_word_t entry_bits;
              leaf_address = (base + j) % LEAF_WORDS;
              lookup(partition, TABLE_LEAF, leaf_address, ver, leaf_value, known);
              result.leaf_reads[partition][leaf_address % BANKS]++;
              if (!known) begin
                result.unknown = 1;
                continue;
              end
              entry_bits = leaf_value[127:0];
              if (leaf_matches(entry_bits, bits)) begin
                seen[int'(entry_bits[12:1])] = 1;
              end
            end
          end
        end
      end

      result.partition_ids[partition] = seen.num();
      result.reported += seen.num();
      foreach (seen[id]) found[id] = 1;
    endfunction

    static function bit leaf_matches(leaf_word_t entry, event_t bits);
      int value0;
      int value1;
      if (!entry[0]) return 0;
      value0 = attribute_value(bits, int'(entry[16:13]));
      value1 = attribute_value(bits, int'(entry[68:65]));
      return value0 >= int'(entry[40:17]) && value0 <= int'(entry[64:41]) &&
             value1 >= int'(entry[92:69]) && value1 <= int'(entry[116:93]);
    endfunction

    // expected outcome of an event at table version `ver`
    function event_result expect_event(event_t bits, int ver);
      event_result result;
      bit          found[int];
      result = new();
      for (int p = 0; p < PARTITIONS; p++) descend(p, bits, ver, result, found);
      foreach (found[id]) result.ids.push_back(id);
      result.ids.sort();
      result.overflow = result.ids.size() > DEDUP_LIMIT;
      return result;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Event ingress: beat count, malformed events and tags
  // --------------------------------------------------------------------------
  class ingress_model;
    int     position;
    bit     dropping;
    int     tag;
    int     events;
    int     malformed;
    event_t bits;
    realtime first_time;

    function new();
      reset();
    endfunction

    function void reset();
      position  = 0;
      dropping  = 0;
      tag       = 0;
      events    = 0;
      malformed = 0;
      bits      = '0;
    endfunction

    // returns 1 when the beat completes a well-formed event
    function bit accept(bit last, bit [127:0] data, realtime now);
      if (dropping) begin
        if (last) dropping = 0;
        return 0;
      end
      if (position == 0) first_time = now;
      bits[128*position +: 128] = data;
      if (position < 2) begin
        if (last) begin
          malformed++;
          position = 0;
        end else begin
          position++;
        end
        return 0;
      end
      position = 0;
      if (!last) begin
        malformed++;
        dropping = 1;
        return 0;
      end
      events++;
      return 1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Expected event and its delivery
  // --------------------------------------------------------------------------
  class expected_event;
    int          serial;
    int          tag;
    event_t      bits;
    realtime     first_time;
    realtime     last_time;
    longint      last_cycle;
    bit          measure_latency;
    longint      latency;
    bit          custom;
    event_result alternatives[$];
    int          chosen;
    int          delivered[$];
    int          beats;
    bit          seen_id;
    bit          done;

    function new();
      measure_latency = 0;
      latency         = -1;
      custom          = 0;
      chosen          = -1;
      beats           = 0;
      seen_id         = 0;
      done            = 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard of the match stream
  // --------------------------------------------------------------------------
  class match_scoreboard;
    matcher_reference reference;
    expected_event    pending[$];
    expected_event    history[$];
    int               last_version;
    int               serial;
    int               errors;
    int               events_checked;
    int               beats_checked;
    int               ids_checked;
    int               overflow_events;
    int               ambiguous_events;
    int               empty_events;
    longint           worst_latency;
    bit               quiet;

    function new(matcher_reference reference);
      this.reference = reference;
      last_version   = 0;
      serial         = 0;
      errors         = 0;
      events_checked = 0;
      beats_checked  = 0;
      ids_checked    = 0;
      overflow_events  = 0;
      ambiguous_events = 0;
      empty_events     = 0;
      worst_latency    = 0;
      quiet            = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (!quiet && errors <= 30) $display("CHECK FAILED at %0t: %s", $realtime, text);
    endfunction

    function expected_event add(int tag, event_t bits, realtime first_time,
                                realtime last_time, longint last_cycle);
      expected_event e;
      e                 = new();
      e.serial          = serial++;
      e.tag             = tag;
      e.bits            = bits;
      e.first_time      = first_time;
      e.last_time       = last_time;
      e.last_cycle      = last_cycle;
      e.chosen          = -1;
      e.latency         = -1;
      pending.push_back(e);
      history.push_back(e);
      if (history.size() > 4096) void'(history.pop_front());
      return e;
    endfunction

    // core reset: events not delivered whole are lost
    function void core_reset();
      pending.delete();
      last_version = reference.barrier;
    endfunction

    function bit idle();
      return pending.size() == 0;
    endfunction

    // one match beat taken at the port
    function void take_beat(bit [63:0] beat, longint cycle);
      expected_event e;
      bit [3:0]      slot_valid;
      beats_checked++;
      if (pending.size() == 0) begin
        fail($sformatf("match beat %h with no event outstanding", beat));
        return;
      end
      e = pending[0];
      if (int'(beat[63:56]) != e.tag) begin
        fail($sformatf("event %0d: tag %0d, expected %0d", e.serial, beat[63:56], e.tag));
      end
      if (beat[54:52] != 0) fail($sformatf("event %0d: reserved bits %b", e.serial, beat[54:52]));
      slot_valid = beat[51:48];
      for (int k = 0; k < 4; k++) begin
        if (slot_valid[k]) begin
          e.delivered.push_back(int'(beat[12*k +: 12]));
          ids_checked++;
        end else if (beat[12*k +: 12] != 0) begin
          fail($sformatf("event %0d: invalid slot %0d carries ID %0d", e.serial, k, beat[12*k +: 12]));
        end
      end
      e.beats++;
      if (beat[55]) begin
        void'(pending.pop_front());
        finish(e);
      end
    endfunction

    // first sight of an ID of the head event, for the latency figure
    function void note_valid(bit [63:0] beat, longint cycle);
      expected_event e;
      if (pending.size() == 0) return;
      e = pending[0];
      if (e.seen_id || beat[51:48] == 0 || int'(beat[63:56]) != e.tag) return;
      e.seen_id = 1;
      e.latency = cycle - e.last_cycle;
      if (e.measure_latency && e.latency > worst_latency) worst_latency = e.latency;
    endfunction

    // delivered IDs against one expected result
    static function bit agrees(int delivered[$], event_result expected);
      bit seen[int];
      bit wanted[int];
      foreach (expected.ids[i]) wanted[expected.ids[i]] = 1;
      foreach (delivered[i]) begin
        if (!wanted.exists(delivered[i])) return 0;
        if (seen.exists(delivered[i]) && !expected.overflow) return 0;
        seen[delivered[i]] = 1;
      end
      return seen.num() == wanted.num();
    endfunction

    function void finish(expected_event e);
      int lowest;
      int highest;
      int delivered_sorted[$];

      e.done = 1;
      events_checked++;
      delivered_sorted = e.delivered;
      delivered_sorted.sort();

      // alternatives given by the test
      if (e.custom) begin
        foreach (e.alternatives[i]) begin
          if (agrees(e.delivered, e.alternatives[i])) begin
            e.chosen = i;
            break;
          end
        end
        if (e.chosen < 0) begin
          fail($sformatf("event %0d (tag %0d): delivered %s, none of %0d allowed outcomes (first %s)",
                         e.serial, e.tag, id_list(delivered_sorted), e.alternatives.size(),
                         id_list(e.alternatives[0].ids)));
        end
        return;
      end

      // table versions the event may see: writes cleared before its first
      // beat come before it, writes issued after its last beat come after
      lowest  = last_version > reference.barrier ? last_version : reference.barrier;
      highest = reference.barrier;
      for (int s = reference.barrier; s < reference.writes.size(); s++) begin
        if (reference.writes[s].cleared && reference.writes[s].clear_time < e.first_time &&
            s + 1 > lowest) begin
          lowest = s + 1;
        end
        if (reference.writes[s].issue_time < e.last_time) highest = s + 1;
      end
      if (highest < lowest) begin
        fail($sformatf("event %0d: order of table writes broken (versions %0d to %0d)",
                       e.serial, lowest, highest));
        highest = lowest;
      end
      if (highest > lowest) ambiguous_events++;

      for (int v = lowest; v <= highest; v++) begin
        event_result expected;
        expected = reference.expect_event(e.bits, v);
        e.alternatives.push_back(expected);
        if (expected.unknown) begin
          fail($sformatf("event %0d: the bench let it reach a table word never written", e.serial));
          return;
        end
        if (agrees(e.delivered, expected)) begin
          e.chosen     = v;
          last_version = v;
          if (expected.overflow) overflow_events++;
          if (expected.ids.size() == 0) begin
            empty_events++;
            if (e.beats != 1) fail($sformatf("event %0d: no match, but %0d beats", e.serial, e.beats));
          end
          return;
        end
      end
      fail($sformatf("event %0d (tag %0d): delivered %s, expected %s%s", e.serial, e.tag,
                     id_list(delivered_sorted), id_list(e.alternatives[0].ids),
                     (highest > lowest) ? $sformatf(" or %0d later table versions", highest - lowest) : ""));
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Unit checks of the model, worked by hand
  // --------------------------------------------------------------------------
  function automatic int self_check();
    matcher_reference reference;
    match_scoreboard  board;
    ingress_model     ingress;
    event_result      result;
    event_t           bits;
    table_write       write;
    int               failures;
    int               delivered[$];

    failures  = 0;
    reference = new();

    // one cluster of two words, attribute 3 in 100..200, leaf words 8 and 9
    void'(reference.issue(TABLE_LEAF, 0, 1, 8, leaf_entry(1, 77, 3, 0, 500, 5, 10, 20), 1.0));
    void'(reference.issue(TABLE_LEAF, 0, 1, 9, leaf_entry(1, 78, 3, 0, 500, 5, 30, 40), 2.0));
    void'(reference.issue(TABLE_DIRECTORY, 2, 0, 7,
                          directory_word(descriptor(100, 200, 8, 2), 0, 0, 0), 3.0));
    void'(reference.issue(TABLE_INDEX, 2, 0, 3, index_entry(7, 1), 4.0));
    bits = '0;
    set_attribute(bits, 3, 150);
    set_attribute(bits, 5, 15);
    result = reference.expect_event(bits, reference.version());
    if (result.ids.size() != 1 || result.ids[0] != 77) begin
      $display("MODEL CHECK descent: got %s, expected {77}", id_list(result.ids));
      failures++;
    end
    if (result.directory_reads[2] != 1 || result.leaf_reads[2][0] != 1 || result.leaf_reads[2][1] != 1) begin
      $display("MODEL CHECK reads: wrong read counts");
      failures++;
    end

    // range edges are inclusive, other partitions have no index
    set_attribute(bits, 3, 200);
    set_attribute(bits, 5, 40);
    result = reference.expect_event(bits, reference.version());
    if (result.ids.size() != 1 || result.ids[0] != 78) begin
      $display("MODEL CHECK inclusive range: got %s, expected {78}", id_list(result.ids));
      failures++;
    end
    set_attribute(bits, 3, 201);
    result = reference.expect_event(bits, reference.version());
    if (result.ids.size() != 0) begin
      $display("MODEL CHECK outside range: got %s, expected {}", id_list(result.ids));
      failures++;
    end

    // the same cluster in every partition reports one ID at the top
    void'(reference.issue(TABLE_DIRECTORY, 0, 1, 7,
                          directory_word(descriptor(100, 200, 8, 2), descriptor(0, 50, 9, 1), 0, 0), 5.0));
    void'(reference.issue(TABLE_INDEX, 0, 1, 3, index_entry(7, 1), 6.0));
    set_attribute(bits, 3, 150);
    set_attribute(bits, 5, 15);
    result = reference.expect_event(bits, reference.version());
    if (result.ids.size() != 1 || result.reported != 8) begin
      $display("MODEL CHECK repeats: got %s from %0d reports", id_list(result.ids), result.reported);
      failures++;
    end

    // the version before the last index write sees partition 2 alone
    result = reference.expect_event(bits, reference.version() - 1);
    if (result.reported != 1) begin
      $display("MODEL CHECK versions: %0d reports before the write, expected 1", result.reported);
      failures++;
    end

    // directory wraps from word 63 to word 0
    void'(reference.issue(TABLE_DIRECTORY, 4, 0, 63, directory_word(0, 0, 0, 0), 7.0));
    void'(reference.issue(TABLE_DIRECTORY, 4, 0, 0,
                          directory_word(0, 0, 0, descriptor(0, 1000, 1023, 2)), 8.0));
    void'(reference.issue(TABLE_LEAF, 4, 0, 1023, leaf_entry(1, 900, 0, 0, 9, 0, 0, 9), 9.0));
    void'(reference.issue(TABLE_LEAF, 4, 0, 0, leaf_entry(1, 901, 0, 0, 9, 0, 0, 9), 10.0));
    void'(reference.issue(TABLE_INDEX, 4, 0, 0, index_entry(63, 2), 11.0));
    bits = '0;
    result = reference.expect_event(bits, reference.version());
    if (result.ids.size() != 2 || result.ids[0] != 900 || result.ids[1] != 901) begin
      $display("MODEL CHECK wrap: got %s, expected {900 901}", id_list(result.ids));
      failures++;
    end

    // 33 distinct IDs overflow, 32 do not
    reference = new();
    for (int l = 0; l < 33; l++) begin
      void'(reference.issue(TABLE_LEAF, 6, 0, 100 + l, leaf_entry(1, 2000 + l, 1, 0, 9, 1, 0, 9), 12.0));
    end
    void'(reference.issue(TABLE_DIRECTORY, 6, 0, 20,
                          directory_word(descriptor(5, 5, 100, 32), descriptor(6, 6, 100, 33), 0, 0), 13.0));
    void'(reference.issue(TABLE_INDEX, 6, 0, 1, index_entry(20, 1), 14.0));
    bits = '0;
    set_attribute(bits, 1, 5);
    result = reference.expect_event(bits, reference.version());
    if (result.ids.size() != 32 || result.overflow) begin
      $display("MODEL CHECK 32 IDs: %0d IDs, overflow %0d", result.ids.size(), result.overflow);
      failures++;
    end
    set_attribute(bits, 1, 6);
    result = reference.expect_event(bits, reference.version());
    if (result.ids.size() != 33 || !result.overflow) begin
      $display("MODEL CHECK 33 IDs: %0d IDs, overflow %0d", result.ids.size(), result.overflow);
      failures++;
    end

    // repeats are allowed only beyond 32 distinct IDs
    delivered = '{2000, 2000};
    for (int l = 1; l < 33; l++) delivered.push_back(2000 + l);
    if (!match_scoreboard::agrees(delivered, result)) begin
      $display("MODEL CHECK overflow repeats refused");
      failures++;
    end
    set_attribute(bits, 1, 5);
    result = reference.expect_event(bits, reference.version());
    delivered = '{2000, 2000};
    for (int l = 1; l < 32; l++) delivered.push_back(2000 + l);
    if (match_scoreboard::agrees(delivered, result)) begin
      $display("MODEL CHECK exact repeats accepted");
      failures++;
    end

    // malformed events: short at beat 1 and 2, long with two extra beats
    ingress = new();
    if (ingress.accept(1, '0, 0) || ingress.malformed != 1) failures++;
    void'(ingress.accept(0, '0, 0));
    if (ingress.accept(1, '0, 0) || ingress.malformed != 2) failures++;
    void'(ingress.accept(0, '0, 0));
    void'(ingress.accept(0, '0, 0));
    if (ingress.accept(0, '0, 0) || ingress.malformed != 3) failures++;
    void'(ingress.accept(0, '0, 0));
    if (ingress.accept(1, '0, 0)) failures++;
    void'(ingress.accept(0, '0, 0));
    void'(ingress.accept(0, '0, 0));
    if (!ingress.accept(1, '0, 0) || ingress.events != 1 || ingress.malformed != 3) begin
      $display("MODEL CHECK malformed: %0d events, %0d malformed", ingress.events, ingress.malformed);
      failures++;
    end

    // order rule: a write cleared before the first beat is always seen,
    // a write issued after the last beat never, and no event goes back
    reference = new();
    board     = new(reference);
    board.quiet = 1;
    write = reference.issue(TABLE_LEAF, 0, 0, 0, leaf_entry(1, 5, 0, 0, 9, 0, 0, 9), 1.0);
    reference.mark_cleared(write, 1.5);
    write = reference.issue(TABLE_DIRECTORY, 0, 0, 0, directory_word(descriptor(0, 9, 0, 1), 0, 0, 0), 2.0);
    reference.mark_cleared(write, 2.5);
    write = reference.issue(TABLE_INDEX, 0, 0, 0, index_entry(0, 1), 3.0);
    reference.mark_cleared(write, 4.0);
    bits = '0;
    void'(board.add(0, bits, 3.2, 3.5, 4));
    board.take_beat({8'd0, 1'b1, 3'b0, 4'b0000, 48'd0}, 10);
    void'(board.add(1, bits, 5.0, 6.0, 6));
    board.take_beat({8'd1, 1'b1, 3'b0, 4'b0001, 36'd0, 12'd5}, 10);
    write = reference.issue(TABLE_INDEX, 0, 0, 0, index_entry(0, 0), 7.0);
    void'(board.add(2, bits, 6.5, 7.5, 8));
    board.take_beat({8'd2, 1'b1, 3'b0, 4'b0000, 48'd0}, 12);
    void'(board.add(3, bits, 8.5, 9.5, 10));
    board.take_beat({8'd3, 1'b1, 3'b0, 4'b0010, 24'd0, 12'd5, 12'd0}, 14);
    if (board.errors != 1 || board.ambiguous_events != 2) begin
      $display("MODEL CHECK order rule: %0d errors (expected 1), %0d open events (expected 2)",
               board.errors, board.ambiguous_events);
      failures++;
    end

    return failures;
  endfunction

endpackage
