`timescale 1ns/1ps
package lar_ref_pkg;
  import lar_pkg::*;

  typedef bit [255:0] word_t;
  typedef bit [127:0] slot_t;

  // REQUEST AND BURST STATES
  localparam int REQ_NEW     = 0;
  localparam int REQ_TAKEN   = 1;
  localparam int REQ_REFUSED = 2;  // bad or dropped burst, never taken
  localparam int REQ_OLD     = 3;  // sent before a core reset, taken or flushed

  localparam int BURST_PENDING  = 0;
  localparam int BURST_ACCEPTED = 1;
  localparam int BURST_DROPPED  = 2;
  localparam int BURST_BAD      = 3;
  localparam int BURST_OLD      = 4;

  // FAILURE
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // CRC24
  function automatic bit [23:0] crc24_step(bit [23:0] crc, word_t data);
    bit feedback;
    for (int i = 255; i >= 0; i--) begin
      feedback = crc[23] ^ data[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC24_POLY;
      end
    end
    return crc;
  endfunction

  function automatic bit [23:0] crc24(word_t words[$]);
    bit [23:0] crc;
    crc = CRC24_INIT;
    foreach (words[i]) begin
      crc = crc24_step(crc, words[i]);
    end
    return crc;
  endfunction

  function automatic void crc24_check_values();
    word_t words[$];
    bit [23:0] crc;

    words.push_back(256'd0);
    crc = crc24(words);
    if (crc != 24'h4F417A) bench_fail($sformatf("CRC24 of one zero word is %06h, expected 4F417A", crc));

    words[0] = 256'd1;
    crc = crc24(words);
    if (crc != 24'h7DCA19) bench_fail($sformatf("CRC24 of bit 0 is %06h, expected 7DCA19", crc));

    words[0] = {4{64'h0123456789ABCDEF}};
    crc = crc24(words);
    if (crc != 24'h8E078C) bench_fail($sformatf("CRC24 of the 0123456789ABCDEF word is %06h, expected 8E078C", crc));

    words[0] = 256'd0;
    words.push_back({256{1'b1}});
    crc = crc24(words);
    if (crc != 24'hA04835) bench_fail($sformatf("CRC24 of zeros then ones is %06h, expected A04835", crc));
  endfunction

  // FIELD ACCESS
  function automatic word_t control_word(bit [1:0] kind, bit xoff, bit [23:0] crc);
    word_t word;
    word = '0;
    word[1:0] = kind;
    word[CTRL_XOFF_BIT] = xoff;
    if (kind == CTRL_END) begin
      word[31:8] = crc;
    end
    return word;
  endfunction

  function automatic int slot_id(slot_t slot);
    return int'(slot[87:56]);
  endfunction

  function automatic string result_text(word_t data);
    return $sformatf("status %02h tag %02h id %0d", data[255:248], data[247:240], data[239:208]);
  endfunction

  // RANGE TABLE VERSION
  class lar_range_version;
    bit [23:0] low [128];
    bit [23:0] high [128];
    bit [1:0]  action [128];
    bit        valid [128];
    longint    cycle;

    function lar_range_version copy();
      lar_range_version other;
      other = new();
      for (int i = 0; i < 128; i++) begin
        other.low[i] = low[i];
        other.high[i] = high[i];
        other.action[i] = action[i];
        other.valid[i] = valid[i];
      end
      return other;
    endfunction

    function int classify(bit [23:0] dbid);
      for (int i = 0; i < 128; i++) begin
        if (valid[i] && low[i] <= dbid && dbid <= high[i]) begin
          if (action[i] == ACTION_LOCAL) return int'(KIND_LOCAL);
          if (action[i] == ACTION_FORWARD) return int'(KIND_FORWARD);
          return int'(KIND_REJECTED);
        end
      end
      return int'(KIND_NO_MATCH);
    endfunction
  endclass

  // REQUEST
  class lar_request;
    int         id;
    int         burst;
    int         word;
    int         slot;
    slot_t      bits;
    longint     arrival;
    int         state;
    int         epoch;
    int         seq;
    int         order;
    int         kind = -1;
    lar_request partner;

    bit         seen_local;
    bit         seen_forward;
    longint     forward_cycle;
    bit [7:0]   router_tag;
    int         downstream_word = -1;

    bit         engine_taken;
    word_t      engine_data;

    word_t      response_data [$];
    longint     response_cycle [$];
    bit         response_may_lose [$];

    bit         done;
    bit         timed_out;    // ended with the router's timeout result
    bit         lost;
    bit         flushed;      // dropped from the downstream transmit FIFO by a tx reset
    longint     result_cycle;
  endclass

  // BURST
  class lar_burst;
    int          index;
    bit          good;
    bit          may_drop;
    bit          counted;
    int          rx_epoch;
    int          state;
    longint      end_cycle;
    lar_request  requests [$];
  endclass

  // REFERENCE MODEL
  class lar_ref_model;
    lar_request       requests [$];
    lar_burst         bursts [$];
    lar_burst         pending [$];
    lar_request       expect_q [$];
    lar_range_version versions [$];
    lar_request       seq_list [512][$];
    lar_request       tag_owner [256];

    int     epoch;
    int     rx_up_epoch;
    int     next_seq;
    int     accepted;
    int     last_engine_id = -1;
    int     last_forward_id = -1;
    int     downstream_words;
    longint old_deadline;
    int     skip_budget;

    // timeout bounds in core cycles, over the whole run
    bit     timeout_on_ever;
    longint timeout_min_cycles = 64'h7fff_ffff_ffff;
    longint timeout_max_cycles;
    longint take_latency = 96;
    longint timeout_off_start = -1;
    longint timeout_off_end = -1;

    // counter tallies since each domain's reset
    longint tally_lo [string];
    longint tally_hi [string];

    // statistics
    int results_seen;
    int results_lost;
    int timeouts_seen;
    int responses_used;
    int engine_requests;

    function new();
      lar_range_version empty;
      empty = new();
      empty.cycle = 0;
      versions.push_back(empty);
    endfunction

    // TALLIES
    function void tally(string name, longint low_step, longint high_step);
      if (!tally_lo.exists(name)) begin
        tally_lo[name] = 0;
        tally_hi[name] = 0;
      end
      tally_lo[name] += low_step;
      tally_hi[name] += high_step;
    endfunction

    function void tally_clear(string name);
      tally_lo[name] = 0;
      tally_hi[name] = 0;
    endfunction

    function void rx_dn_reset();
      tally_clear("DN_RX_GOOD");
      tally_clear("DN_RX_BAD");
      tally_clear("DN_RX_DROPPED");
      tally_clear("DN_RX_STRAY");
      tally_clear("DN_RX_TOTAL");
    endfunction

    function void tally_range(string name, output longint low, output longint high);
      tally(name, 0, 0);
      low = tally_lo[name];
      high = tally_hi[name];
    endfunction

    // TIMEOUT SETTINGS
    function void timeout_settings(int ticks, int period, longint now = 0);
      if (ticks == 0 || period == 0) begin
        timeout_off_start = now;
        timeout_off_end = 64'h7fff_ffff_ffff;
        return;
      end
      if (timeout_off_end > now) timeout_off_end = now;
      timeout_on_ever = 1;
      if (longint'(ticks - 1) * period < timeout_min_cycles) timeout_min_cycles = longint'(ticks - 1) * period;
      if (longint'(ticks) * period + 16 > timeout_max_cycles) timeout_max_cycles = longint'(ticks) * period + 16;
    endfunction

    // RANGE TABLE
    function void range_commit(int index, bit [23:0] low, bit [23:0] high, bit [1:0] action, bit valid, longint now);
      lar_range_version next;
      next = versions[versions.size() - 1].copy();
      next.low[index] = low;
      next.high[index] = high;
      next.action[index] = action;
      next.valid[index] = valid;
      next.cycle = now;
      versions.push_back(next);
    endfunction

    function lar_range_version current_table();
      return versions[versions.size() - 1];
    endfunction

    function int first_version(longint arrival);
      for (int v = versions.size() - 1; v > 0; v--) begin
        if (versions[v].cycle + 8 < arrival) return v;
      end
      return 0;
    endfunction

    function bit [3:0] allowed_kinds(lar_request r, longint now);
      bit [3:0] kinds;
      kinds = 0;
      for (int v = first_version(r.arrival); v < versions.size(); v++) begin
        if (versions[v].cycle <= now) kinds[versions[v].classify(r.bits[111:88])] = 1;
      end
      return kinds;
    endfunction

    // Both slots of one word are classified against one table.
    function void check_pair(lar_request r, longint now);
      lar_request p;
      int first;
      bit found;
      p = r.partner;
      if (p == null) return;
      if (r.kind < 0 || p.kind < 0) return;
      first = first_version(r.arrival < p.arrival ? r.arrival : p.arrival);
      found = 0;
      for (int v = first; v < versions.size(); v++) begin
        if (versions[v].cycle <= now && versions[v].classify(r.bits[111:88]) == r.kind && versions[v].classify(p.bits[111:88]) == p.kind) found = 1;
      end
      if (!found) bench_fail($sformatf("requests %0d and %0d of one word were classified against different tables (kinds %0d and %0d)", r.id, p.id, r.kind, p.kind));
    endfunction

    // HOST REQUESTS
    function lar_request new_request(slot_t bits, int burst, int word, int slot);
      lar_request r;
      r = new();
      r.id = requests.size();
      r.bits = bits;
      r.bits[87:56] = r.id;
      r.burst = burst;
      r.word = word;
      r.slot = slot;
      r.state = REQ_NEW;
      requests.push_back(r);
      return r;
    endfunction

    function lar_burst new_burst(bit good, bit may_drop);
      lar_burst b;
      b = new();
      b.index = bursts.size();
      b.good = good;
      b.may_drop = may_drop;
      b.state = BURST_PENDING;
      bursts.push_back(b);
      return b;
    endfunction

    function void burst_sent(lar_burst b, longint now, bit counted);
      b.end_cycle = now;
      b.counted = counted;
      b.rx_epoch = rx_up_epoch;
      foreach (b.requests[i]) begin
        b.requests[i].arrival = now;
      end
      if (!b.good) begin
        b.state = BURST_BAD;
        foreach (b.requests[i]) b.requests[i].state = REQ_REFUSED;
        return;
      end
      if (b.may_drop || pending.size() > 0) begin
        pending.push_back(b);
      end else begin
        accept_burst(b, now);
      end
    endfunction

    function void accept_burst(lar_burst b, longint now);
      b.state = BURST_ACCEPTED;
      if (b.counted && b.rx_epoch == rx_up_epoch) begin
        tally("UP_RX_GOOD", 1, 1);
        tally("UP_RX_TOTAL", 1, 1);
      end
      foreach (b.requests[i]) begin
        lar_request r;
        r = b.requests[i];
        r.state = REQ_TAKEN;
        r.epoch = epoch;
        r.seq = next_seq;
        r.order = accepted;
        accepted++;
        next_seq = (next_seq + 1) % WINDOW;
        seq_list[r.seq].push_back(r);
        expect_q.push_back(r);
        tally("REQUESTS", 1, 1);
      end
    endfunction

    function void drop_burst(lar_burst b, string cause);
      if (!b.may_drop) bench_fail($sformatf("burst %0d was not taken (%s)", b.index, cause));
      b.state = BURST_DROPPED;
      if (b.counted && b.rx_epoch == rx_up_epoch) begin
        tally("UP_RX_DROPPED", 1, 1);
        tally("UP_RX_TOTAL", 1, 1);
      end
      foreach (b.requests[i]) begin
        if (b.requests[i].seen_forward) bench_fail($sformatf("request %0d was forwarded, but its burst %0d was not taken (%s)", b.requests[i].id, b.index, cause));
        b.requests[i].state = REQ_REFUSED;
      end
    endfunction

    // Engine requests leave in request order, so the first request of a later
    // burst on se_req settles every burst before it.
    function void resolve_to(lar_burst b, longint now);
      if (b.state != BURST_PENDING) return;
      while (pending.size() > 0 && pending[0] != b) begin
        drop_burst(pending.pop_front(), $sformatf("burst %0d reached the engine first", b.index));
      end
      if (pending.size() == 0) bench_fail($sformatf("burst %0d is not pending", b.index));
      void'(pending.pop_front());
      accept_burst(b, now);
      while (pending.size() > 0 && !pending[0].may_drop) begin
        accept_burst(pending.pop_front(), now);
      end
    endfunction

    function void flush_pending(string cause);
      while (pending.size() > 0) begin
        drop_burst(pending.pop_front(), cause);
      end
    endfunction

    // UPSTREAM RECEIVE RESET
    function void rx_up_reset();
      rx_up_epoch++;
      tally_clear("UP_RX_GOOD");
      tally_clear("UP_RX_BAD");
      tally_clear("UP_RX_DROPPED");
      tally_clear("UP_RX_STRAY");
      tally_clear("UP_RX_TOTAL");
    endfunction

    // CORE RESET
    // Everything sent before the reset is either lost or already answered.
    function void core_reset(longint now, longint deadline);
      lar_range_version cleared;
      foreach (pending[i]) begin
        pending[i].state = BURST_OLD;
        foreach (pending[i].requests[j]) pending[i].requests[j].state = REQ_OLD;
        if (pending[i].counted && pending[i].rx_epoch == rx_up_epoch) begin
          tally("UP_RX_GOOD", 0, 1);
          tally("UP_RX_DROPPED", 0, 1);
          tally("UP_RX_TOTAL", 1, 1);
        end
      end
      pending.delete();
      epoch++;
      next_seq = 0;
      for (int s = 0; s < WINDOW; s++) seq_list[s].delete();
      for (int t = 0; t < TAGS; t++) tag_owner[t] = null;
      old_deadline = deadline;
      cleared = current_table().copy();
      for (int i = 0; i < 128; i++) cleared.valid[i] = 0;
      cleared.cycle = now;
      versions.push_back(cleared);
      tally_clear("REQUESTS");
      tally_clear("LOCAL");
      tally_clear("FORWARDED");
      tally_clear("REJECTED");
      tally_clear("TIMEOUTS");
      tally_clear("MERGE_RESULTS");
      tally_clear("ENGINE_DROPPED");
      tally_clear("RESPONSES_LO");
      tally_clear("RESPONSES_HI");
      tally_clear("USED_LO");
      tally_clear("USED_HI");
    endfunction

    function bit is_stale(lar_request r, longint now);
      return (r.state == REQ_OLD || (r.state == REQ_TAKEN && r.epoch != epoch)) && now > old_deadline;
    endfunction

    // TX RESET
    function void tx_reset(int budget);
      skip_budget = budget;
      tally_clear("UP_TX_BURSTS");
      tally_clear("UP_TX_RESULTS");
      tally_clear("DN_TX_BURSTS");
      tally_clear("DN_TX_WORDS");
    endfunction

    function lar_request lookup(slot_t slot, string where);
      int id;
      lar_request r;
      id = slot_id(slot);
      if (id < 0 || id >= requests.size()) bench_fail($sformatf("%s: slot with unknown request id %0d", where, id));
      r = requests[id];
      return r;
    endfunction

    // SEARCH ENGINE REQUEST
    function void engine_request(bit [15:0] seq, word_t data, longint now);
      lar_request r;
      bit [3:0] kinds;
      if (data[255:128] != 0) bench_fail($sformatf("se_req_data[255:128] is %h, not zero", data[255:128]));
      if (seq[15:9] != 0) bench_fail($sformatf("se_req_seq %h has upper bits set", seq));
      r = lookup(data[127:0], "se_req");
      if (data[127:0] != r.bits) bench_fail($sformatf("se_req slot of request %0d changed: %h, expected %h", r.id, data[127:0], r.bits));
      if (r.state == REQ_NEW || r.state == REQ_TAKEN) resolve_to(bursts[r.burst], now);
      if (r.state == REQ_OLD || (r.state == REQ_TAKEN && r.epoch != epoch)) begin
        if (now > old_deadline) bench_fail($sformatf("request %0d from before the core reset reached the engine", r.id));
        return;
      end
      if (r.state != REQ_TAKEN) bench_fail($sformatf("request %0d of a refused burst reached the engine", r.id));
      if (r.seq != seq[8:0]) bench_fail($sformatf("request %0d went to the engine with sequence %0d, expected %0d", r.id, seq, r.seq));
      if (r.seen_local || r.seen_forward) bench_fail($sformatf("request %0d reached the engine twice or was also forwarded", r.id));
      if (r.id <= last_engine_id) bench_fail($sformatf("engine request %0d after request %0d: not in sequence order", r.id, last_engine_id));
      kinds = allowed_kinds(r, now);
      if (!kinds[KIND_LOCAL]) bench_fail($sformatf("request %0d (database %h) went to the engine, table allows %b", r.id, r.bits[111:88], kinds));
      r.seen_local = 1;
      r.kind = KIND_LOCAL;
      last_engine_id = r.id;
      engine_requests++;
      check_pair(r, now);
    endfunction

    // The router reuses a sequence once the older holder's result is in the host
    // transmit FIFO, which can be before the host sees it, so the newest holder
    // already seen at a port is the router's current one.
    function lar_request sequence_owner(int seq);
      while (seq_list[seq].size() > 1 && seq_list[seq][0].done) void'(seq_list[seq].pop_front());
      for (int i = seq_list[seq].size() - 1; i >= 0; i--) begin
        if (seq_list[seq][i].seen_local || seq_list[seq][i].seen_forward || seq_list[seq][i].done) return seq_list[seq][i];
      end
      if (seq_list[seq].size() == 0) return null;
      return seq_list[seq][0];
    endfunction

    // Requests sent after this one, an upper bound on sequence numbers used since.
    function int requests_after(lar_request r);
      return requests.size() - 1 - r.id;
    endfunction

    // SEARCH ENGINE RESULT
    function bit engine_result(bit [15:0] seq, word_t data, longint now);
      lar_request r;
      if (seq[15:9] != 0) begin
        tally("ENGINE_DROPPED", 1, 1);
        return 0;
      end
      r = sequence_owner(seq[8:0]);
      if (r == null) begin
        tally("ENGINE_DROPPED", 1, 1);
        return 0;
      end
      if (!r.seen_local || r.engine_taken) begin
        if (!r.seen_local && !r.seen_forward && r.kind < 0) begin
          string owners;
          owners = "";
          foreach (seq_list[seq[8:0]][i]) owners = {owners, $sformatf(" %0d(%0d%0d)", seq_list[seq[8:0]][i].id, seq_list[seq[8:0]][i].seen_local, seq_list[seq[8:0]][i].done)};
          bench_fail($sformatf("bench: engine result for sequence %0d whose request %0d is not settled, holders%s", seq, r.id, owners));
        end
        tally("ENGINE_DROPPED", 1, 1);
        return 0;
      end
      r.engine_taken = 1;
      r.engine_data = data;
      return 1;
    endfunction

    // A request that lived only while the timeout was off cannot time out.
    function bit timeout_possible(lar_request r, longint now);
      if (!timeout_on_ever) return 0;
      if (timeout_off_start >= 0 && r.arrival >= timeout_off_start && now <= timeout_off_end) return 0;
      return now >= r.arrival + timeout_min_cycles;
    endfunction

    // DOWNSTREAM TRANSMIT
    function bit tag_may_be_free(lar_request previous, longint now);
      if (previous.state == REQ_OLD || (previous.state == REQ_TAKEN && previous.epoch != epoch)) return 1;
      if (previous.response_cycle.size() > 0 && previous.response_cycle[0] <= now) return 1;
      if (timeout_possible(previous, now)) return 1;
      return 0;
    endfunction

    function void forward_one(lar_request r, bit [7:0] tag, int dn_word, longint now);
      lar_request previous;
      bit [3:0] kinds;
      if (r.state == REQ_REFUSED) bench_fail($sformatf("request %0d of a bad or dropped burst was forwarded", r.id));
      if (r.flushed) bench_fail($sformatf("request %0d was sent to the next device after a tx reset flushed it", r.id));
      if (is_stale(r, now)) bench_fail($sformatf("request %0d from before the core reset was forwarded", r.id));
      if (r.state == REQ_OLD || (r.state == REQ_TAKEN && r.epoch != epoch)) return;
      if (r.seen_forward || r.seen_local) bench_fail($sformatf("request %0d forwarded twice or also sent to the engine", r.id));
      if (r.id <= last_forward_id) bench_fail($sformatf("forward of request %0d after request %0d: not in request order", r.id, last_forward_id));
      kinds = allowed_kinds(r, now);
      if (!kinds[KIND_FORWARD]) bench_fail($sformatf("request %0d (database %h) was forwarded, table allows %b", r.id, r.bits[111:88], kinds));
      previous = tag_owner[tag];
      if (previous != null) begin
        if (previous != r && !tag_may_be_free(previous, now))
          bench_fail($sformatf("tag %0d given to request %0d while request %0d still holds it", tag, r.id, previous.id));
      end
      if (r.partner != null) begin
        if (r.partner.seen_forward && r.partner.downstream_word != dn_word)
          bench_fail($sformatf("forwards of requests %0d and %0d from one word went into different downstream words", r.partner.id, r.id));
      end
      tag_owner[tag] = r;
      r.router_tag = tag;
      r.seen_forward = 1;
      r.forward_cycle = now;
      r.downstream_word = dn_word;
      r.kind = KIND_FORWARD;
      last_forward_id = r.id;
      check_pair(r, now);
    endfunction

    // One data word of a good downstream burst.
    function void forward_word(word_t data, longint now);
      slot_t slot0;
      slot_t slot1;
      lar_request r0;
      lar_request r1;
      slot_t expected;
      slot0 = data[127:0];
      slot1 = data[255:128];
      downstream_words++;
      if (slot0[127:120] == OPCODE_IDLE) bench_fail("downstream data word with an empty slot 0");
      r0 = lookup(slot0, "dn_tx slot 0");
      expected = r0.bits;
      expected[119:112] = slot0[119:112];
      if (slot0 != expected) bench_fail($sformatf("forwarded slot of request %0d changed: %h, expected %h", r0.id, slot0, expected));
      if (slot1[127:120] != OPCODE_IDLE) begin
        r1 = lookup(slot1, "dn_tx slot 1");
        expected = r1.bits;
        expected[119:112] = slot1[119:112];
        if (slot1 != expected) bench_fail($sformatf("forwarded slot of request %0d changed: %h, expected %h", r1.id, slot1, expected));
        if (r0.word != r1.word || r0.slot != 0 || r1.slot != 1)
          bench_fail($sformatf("downstream word holds requests %0d and %0d, which are not slots 0 and 1 of one word", r0.id, r1.id));
        if (slot0[112] == slot1[112]) bench_fail($sformatf("two forwards of one word got tags %0d and %0d of one bank", slot0[119:112], slot1[119:112]));
        forward_one(r0, slot0[119:112], downstream_words, now);
        forward_one(r1, slot1[119:112], downstream_words, now);
      end else begin
        forward_one(r0, slot0[119:112], downstream_words, now);
      end
    endfunction

    // DOWNSTREAM RESPONSES
    function void response_delivered(int id, word_t data, longint now, bit may_lose);
      tally("RESPONSES_HI", 1, 1);
      if (!may_lose) tally("RESPONSES_LO", 1, 1);
      if (id >= 0) begin
        requests[id].response_data.push_back(data);
        requests[id].response_cycle.push_back(now);
        requests[id].response_may_lose.push_back(may_lose);
      end
    endfunction

    // Responses whose burst ended just before an rx_dn reset may still be lost.
    function void responses_at_risk(longint since);
      for (int id = requests.size() - 1; id >= 0 && id >= requests.size() - 4096; id--) begin
        foreach (requests[id].response_cycle[i]) begin
          if (requests[id].response_cycle[i] >= since && !requests[id].response_may_lose[i]) begin
            requests[id].response_may_lose[i] = 1;
            tally("RESPONSES_LO", -1, -1);
          end
        end
      end
    endfunction

    // HOST RESULTS
    function bit result_ok(lar_request r, word_t data, longint now, output string why, output int source);
      bit [7:0] status;
      bit [7:0] host_tag;
      bit [3:0] kinds;
      word_t expected;
      status = data[255:248];
      host_tag = r.bits[119:112];
      kinds = allowed_kinds(r, now);
      source = -1;
      why = "";

      if (status == STATUS_REJECTED || status == STATUS_NO_MATCH || status == STATUS_TIMEOUT) begin
        if (data[247:240] != host_tag || data[239:0] != 0) begin
          why = "router result with a wrong tag or a payload";
          return 0;
        end
        if (status != STATUS_TIMEOUT) begin
          source = (status == STATUS_REJECTED) ? int'(KIND_REJECTED) : int'(KIND_NO_MATCH);
          if (r.seen_local || r.seen_forward) why = "error result for a request that was sent on";
          else if (!kinds[source]) why = $sformatf("error result that the table does not allow (allowed %b)", kinds);
          else return 1;
          return 0;
        end
        source = 4;
        if (r.seen_local) why = "timeout for a local request";
        else if (!r.seen_forward && !kinds[KIND_FORWARD]) why = "timeout for a request that is not forwarded";
        else if (!timeout_possible(r, now)) why = $sformatf("timeout %0d cycles after arrival", now - r.arrival);
        else begin
          foreach (r.response_cycle[i]) begin
            if (!r.response_may_lose[i]) begin
              if (r.response_cycle[i] + take_latency < r.arrival + timeout_min_cycles) begin
                why = $sformatf("timeout although the response came %0d cycles after arrival (cycle %0d)", r.response_cycle[i] - r.arrival, r.response_cycle[i]);
                return 0;
              end
              break;
            end
          end
          return 1;
        end
        return 0;
      end

      if (r.flushed) begin
        why = "result other than a timeout for a request flushed from the downstream transmit FIFO";
        return 0;
      end

      if (r.seen_local) begin
        source = 5;
        if (!r.engine_taken) why = "local result before the engine answered";
        else if (data != r.engine_data) why = $sformatf("local result differs from the engine result (%s)", result_text(r.engine_data));
        else return 1;
        return 0;
      end

      if (r.seen_forward) begin
        source = 6;
        foreach (r.response_data[i]) begin
          expected = r.response_data[i];
          expected[247:240] = host_tag;
          if (!(timeout_on_ever && r.response_cycle[i] > r.forward_cycle + timeout_max_cycles)) begin
            if (data == expected) return 1;
            if (!r.response_may_lose[i]) break;
          end
        end
        why = (r.response_data.size() == 0) ? "forwarded result without a response" : "forwarded result differs from the response";
        return 0;
      end

      why = "result for a request that was neither sent to the engine nor forwarded";
      return 0;
    endfunction

    function void count_result(lar_request r, int source);
      if (r.epoch != epoch) return;
      tally("MERGE_RESULTS", 1, 1);
      case (source)
        int'(KIND_REJECTED), int'(KIND_NO_MATCH): tally("REJECTED", 1, 1);
        // A forward lost at a tx reset may have left the core before or
        // after it was counted.
        4: begin
          tally("FORWARDED", r.seen_forward ? 1 : 0, 1);
          tally("TIMEOUTS", 1, 1);
        end
        5: tally("LOCAL", 1, 1);
        6: begin
          tally("FORWARDED", 1, 1);
          tally("USED_LO", 1, 1);
          tally("USED_HI", 1, 1);
        end
        default: ;
      endcase
    endfunction

    // A result lost at a tx reset, in the host transmit FIFO or still on its
    // way there, so it may or may not have been counted as written.
    function void retire_lost(lar_request r);
      r.done = 1;
      r.lost = 1;
      results_lost++;
      if (r.epoch != epoch) return;
      tally("MERGE_RESULTS", 0, 1);
      if (r.seen_local) begin
        tally("LOCAL", 1, 1);
      end else if (r.seen_forward) begin
        tally("FORWARDED", 1, 1);
        tally("TIMEOUTS", 0, 1);
        tally("USED_HI", 1, 1);
      end else begin
        tally("FORWARDED", 0, 1);
        tally("TIMEOUTS", 0, 1);
        tally("REJECTED", 0, 1);
      end
    endfunction

    function void take_result(lar_request r, word_t data, int source, longint now);
      r.done = 1;
      r.result_cycle = now;
      if (source == 4) begin
        r.kind = KIND_FORWARD;
        r.timed_out = 1;
        timeouts_seen++;
      end else if (source == int'(KIND_REJECTED) || source == int'(KIND_NO_MATCH)) begin
        r.kind = source;
      end else if (source == 6) begin
        responses_used++;
      end
      results_seen++;
      count_result(r, source);
      check_pair(r, now);
    endfunction

    // A tx reset with the host link held: every result still expected was in
    // the host transmit FIFO and is lost.
    function void lose_expected();
      while (expect_q.size() > 0) retire_lost(expect_q.pop_front());
    endfunction

    // A tx reset with the downstream link held: forwards not yet sent are lost
    // from the downstream transmit FIFO and can only end as timeouts.
    function int flush_forwards(longint now);
      int flushed;
      bit [3:0] kinds;
      flushed = 0;
      foreach (expect_q[i]) begin
        kinds = allowed_kinds(expect_q[i], now);
        if (kinds == 4'(1 << KIND_FORWARD) && !expect_q[i].seen_forward) begin
          expect_q[i].flushed = 1;
          flushed++;
        end
      end
      return flushed;
    endfunction

    function void host_result(word_t data, longint now);
      string why;
      string other;
      int source;
      lar_request r;

      while (expect_q.size() > 0 && expect_q[0].epoch != epoch) begin
        if (now <= old_deadline && result_ok(expect_q[0], data, now, why, source)) begin
          take_result(expect_q.pop_front(), data, source, now);
          return;
        end
        retire_lost(expect_q.pop_front());
      end

      if (expect_q.size() == 0) bench_fail($sformatf("host result (%s) with no request waiting", result_text(data)));
      r = expect_q[0];
      if (result_ok(r, data, now, why, source)) begin
        take_result(expect_q.pop_front(), data, source, now);
        skip_budget = 0;
        return;
      end

      for (int i = 1; i < expect_q.size() && i <= skip_budget; i++) begin
        if (result_ok(expect_q[i], data, now, other, source)) begin
          for (int j = 0; j < i; j++) retire_lost(expect_q.pop_front());
          take_result(expect_q.pop_front(), data, source, now);
          skip_budget = 0;
          return;
        end
      end

      bench_fail($sformatf("host result (%s) for request %0d (sequence %0d, host tag %02h): %s",
                           result_text(data), r.id, r.seq, r.bits[119:112], why));
    endfunction

    function int outstanding();
      return expect_q.size() + pending.size();
    endfunction
  endclass

endpackage
