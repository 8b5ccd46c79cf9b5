`timescale 1ns/1ps
module lar_router_tb;
  import lar_pkg::*;
  import lar_ref_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_XOFF_LEVEL    = 12'h008;
  localparam bit [11:0] REG_TICK_PERIOD   = 12'h00C;
  localparam bit [11:0] REG_TIMEOUT       = 12'h010;
  localparam bit [11:0] REG_DRAIN         = 12'h014;
  localparam bit [11:0] REG_RANGE_INDEX   = 12'h020;
  localparam bit [11:0] REG_RANGE_LOW     = 12'h024;
  localparam bit [11:0] REG_RANGE_HIGH    = 12'h028;
  localparam bit [11:0] REG_RANGE_ACTION  = 12'h02C;
  localparam bit [11:0] REG_RANGE_COMMIT  = 12'h030;
  localparam bit [11:0] REG_RANGE_LOAD    = 12'h034;
  localparam bit [11:0] REG_PERF_SNAPSHOT = 12'h040;
  localparam bit [11:0] REG_MERGE_RESULTS_SNAP = 12'h164;
  localparam bit [11:0] REG_MERGE_OPEN_SNAP    = 12'h168;

  string COUNTER_NAMES [23] = '{
    "UP_RX_GOOD", "UP_RX_BAD", "UP_RX_DROPPED", "UP_RX_STRAY",
    "DN_RX_GOOD", "DN_RX_BAD", "DN_RX_DROPPED", "DN_RX_STRAY",
    "UP_TX_BURSTS", "UP_TX_RESULTS", "DN_TX_BURSTS", "DN_TX_WORDS",
    "REQUESTS", "LOCAL", "FORWARDED", "REJECTED", "UNKNOWN_RESPONSES", "ENGINE_DROPPED",
    "TIMEOUTS", "MERGE_RESULTS", "MERGE_OPEN_CYCLES", "MERGE_RESULTS_SNAP", "MERGE_OPEN_SNAP"};

  function automatic bit [11:0] counter_address(string name);
    for (int i = 0; i < 23; i++) begin
      if (COUNTER_NAMES[i] == name) return (i < 12) ? 12'h100 + 12'(4 * i) : 12'h140 + 12'(4 * (i - 12));
    end
    bench_fail($sformatf("bench: no counter %s", name));
    return 0;
  endfunction

  // RUN SETTINGS
  string  test_name = "workload";
  int     seed = 1;
  real    core_period_ns = 0.64;
  real    link_half_ns = 0.325;
  longint watchdog_cycles = 200000;
  lar_ref_model model = new();

  // CLOCKS
  logic core_clk = 0;
  logic hclk = 0;
  logic rx_up_clk = 0;
  logic rx_dn_clk = 0;
  logic tx_clk = 0;
  bit rx_dn_clock_stopped = 0;
  bit core_clock_stopped = 0;

  // A stop holds core_clk low and hclk at its level, as a stop of their common
  // generator would, so that their rising edges stay aligned.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2);
      core_clk = 1;
      hclk = ~hclk;
      #(core_period_ns / 2);
      core_clk = 0;
      if (core_clock_stopped) wait (!core_clock_stopped);
    end
  end

  initial begin
    int s;
    s = 1;
    void'($value$plusargs("seed=%d", s));
    #(0.051 + 0.013 * (s % 11));
    forever #(link_half_ns) rx_up_clk = ~rx_up_clk;
  end

  initial begin
    int s;
    s = 1;
    void'($value$plusargs("seed=%d", s));
    #(0.197 + 0.017 * (s % 7));
    forever begin
      #(link_half_ns);
      if (!rx_dn_clock_stopped || rx_dn_clk) rx_dn_clk = ~rx_dn_clk;
    end
  end

  initial begin
    int s;
    s = 1;
    void'($value$plusargs("seed=%d", s));
    #(0.133 + 0.011 * (s % 13));
    forever #(link_half_ns) tx_clk = ~tx_clk;
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) bench_fail($sformatf("watchdog: run %s still busy after %0d core cycles", test_name, core_cycle));
  end

  // DESIGN
  logic         core_rst_n = 0;
  logic         hrst_n = 0;
  logic         rx_up_rst_n = 0;
  logic         rx_dn_rst_n = 0;
  logic         tx_rst_n = 0;
  logic         up_rx_valid = 0;
  logic         up_rx_ctrl = 0;
  logic [255:0] up_rx_data = '0;
  logic up_tx_valid = 0;
  logic up_tx_ctrl = 0;
  logic [255:0] up_tx_data = 0;
  logic         up_tx_ready = 1;
  logic         dn_rx_valid = 0;
  logic         dn_rx_ctrl = 0;
  logic [255:0] dn_rx_data = '0;
  logic dn_tx_valid = 0;
  logic dn_tx_ctrl = 0;
  logic [255:0] dn_tx_data = 0;
  logic         dn_tx_ready = 1;
  logic se_req_valid = 0;
  logic [15:0] se_req_seq = 0;
  logic [255:0] se_req_data = 0;
  logic         se_req_ready = 1;
  logic         se_rsp_valid = 0;
  logic [15:0]  se_rsp_seq = '0;
  logic [255:0] se_rsp_data = '0;
  logic se_rsp_ready = 0;
  logic         ahb_sel = 0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic ahb_ready = 0;
  logic [31:0] ahb_rdata = 0;
  logic ahb_readyout = 0;
  logic ahb_resp = 0;
  logic [15:0] scan_out = 0;

  assign ahb_ready = ahb_readyout;

  lar_router dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .rx_up_clk    (rx_up_clk),
    .rx_dn_clk    (rx_dn_clk),
    .tx_clk       (tx_clk),
    .core_rst_n   (core_rst_n),
    .hrst_n       (hrst_n),
    .rx_up_rst_n  (rx_up_rst_n),
    .rx_dn_rst_n  (rx_dn_rst_n),
    .tx_rst_n     (tx_rst_n),
    .up_rx_valid  (up_rx_valid),
    .up_rx_ctrl   (up_rx_ctrl),
    .up_rx_data   (up_rx_data),
    .up_tx_valid  (up_tx_valid),
    .up_tx_ctrl   (up_tx_ctrl),
    .up_tx_data   (up_tx_data),
    .up_tx_ready  (up_tx_ready),
    .dn_rx_valid  (dn_rx_valid),
    .dn_rx_ctrl   (dn_rx_ctrl),
    .dn_rx_data   (dn_rx_data),
    .dn_tx_valid  (dn_tx_valid),
    .dn_tx_ctrl   (dn_tx_ctrl),
    .dn_tx_data   (dn_tx_data),
    .dn_tx_ready  (dn_tx_ready),
    .se_req_valid (se_req_valid),
    .se_req_seq   (se_req_seq),
    .se_req_data  (se_req_data),
    .se_req_ready (se_req_ready),
    .se_rsp_valid (se_rsp_valid),
    .se_rsp_seq   (se_rsp_seq),
    .se_rsp_data  (se_rsp_data),
    .se_rsp_ready (se_rsp_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // RESET STATE PER DOMAIN
  // high_edges is the number of the last edge after a reset (edge 1 first samples
  // the pin high); running follows the spec's two-flop entry and exit.
  int core_high_edges = 0, core_low_edges = 0;
  int hclk_high_edges = 0, hclk_low_edges = 0;
  int rx_up_high_edges = 0, rx_up_low_edges = 0;
  int rx_dn_high_edges = 0, rx_dn_low_edges = 0;
  int tx_high_edges = 0, tx_low_edges = 0;
  bit core_running = 0, tx_running = 0;
  bit core_reset_acted = 0, tx_reset_acted = 0;  // outputs are judged only once reset has acted
  longint core_reset_cycle = -1000000;   // cycle at which the last core reset took effect
  longint core_release_edge3 = -1000000; // cycle of edge 3 after it

  always @(posedge hclk) begin
    if (!hrst_n) begin
      hclk_low_edges <= hclk_low_edges + 1;
      hclk_high_edges <= 0;
    end else begin
      hclk_high_edges <= hclk_high_edges + 1;
      hclk_low_edges <= 0;
    end
  end

  always @(posedge rx_up_clk) begin
    if (!rx_up_rst_n) begin
      rx_up_low_edges <= rx_up_low_edges + 1;
      rx_up_high_edges <= 0;
    end else begin
      rx_up_high_edges <= rx_up_high_edges + 1;
      rx_up_low_edges <= 0;
    end
  end

  always @(posedge rx_dn_clk) begin
    if (!rx_dn_rst_n) begin
      rx_dn_low_edges <= rx_dn_low_edges + 1;
      rx_dn_high_edges <= 0;
    end else begin
      rx_dn_high_edges <= rx_dn_high_edges + 1;
      rx_dn_low_edges <= 0;
    end
  end

  // AHB MASTER
  bit [31:0] ahb_last_rdata = 0;
  bit ahb_last_error = 0;
  int ahb_last_waits = 0;
  longint ahb_last_end_cycle = 0;
  int ahb_errors_seen = 0;

  // One transfer at a time, run by a single process so that callers stay small.
  // With drive_edge set, the address phase is driven for hclk edge drive_edge
  // after the reset and must be taken there.
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [2:0]  size;
    int        drive_edge;
    bit        check_error;
    bit        expect_error;
    bit        check_data;
    bit [31:0] expected;
    string     what;
  } ahb_request_t;

  // Requests are queued by a class method so that the many register accesses
  // of a run stay small once the simulator inlines them.
  class ahb_queue;
    ahb_request_t requests [$];
    int           issued;

    function int post(bit write, bit [11:0] addr, bit [31:0] wdata, bit check_error, bit expect_error,
                      bit check_data = 0, bit [31:0] expected = 0, string what = "", bit [2:0] size = 3'd2, int drive_edge = 0);
      ahb_request_t request;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      request.size = size;
      request.drive_edge = drive_edge;
      request.check_error = check_error;
      request.expect_error = expect_error;
      request.check_data = check_data;
      request.expected = expected;
      request.what = what;
      requests.push_back(request);
      issued++;
      return issued - 1;
    endfunction
  endclass

  ahb_queue ahb_bus = new();
  int ahb_done = 0;

  task automatic ahb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, int drive_edge = 0);
    int ticket;
    ticket = ahb_bus.post(write, addr, wdata, 0, 0, 0, 0, "", size, drive_edge);
    wait (ahb_done > ticket);
  endtask

  initial begin
    ahb_request_t request;
    bit last_wait_error;
    int waits;
    forever begin
      @(posedge hclk);
      if (ahb_bus.requests.size() == 0) continue;
      request = ahb_bus.requests.pop_front();
      while (request.drive_edge > 0 && !(hrst_n === 1'b1 && hclk_high_edges + 2 == request.drive_edge)) @(posedge hclk);
      ahb_sel <= 1;
      ahb_trans <= 2'b10;
      ahb_addr <= request.addr;
      ahb_write <= request.write;
      ahb_size <= request.size;
      waits = 0;
      forever begin
        @(posedge hclk);
        if (ahb_readyout === 1'b1 && hrst_n === 1'b1) break;
        if (request.drive_edge > 0) bench_fail($sformatf("AHB address phase at hclk edge %0d after reset was not taken", hclk_high_edges + 1));
        waits++;
        if (waits > 400) bench_fail("AHB address phase never taken");
      end
      ahb_sel <= 0;
      ahb_trans <= 2'b00;
      ahb_wdata <= request.wdata;
      waits = 0;
      last_wait_error = 0;
      forever begin
        @(posedge hclk);
        if (ahb_readyout === 1'b1) break;
        if (ahb_readyout !== 1'b0) bench_fail("ahb_readyout unknown in a data phase");
        last_wait_error = (ahb_resp === 1'b1);
        waits++;
        if (waits > 300) bench_fail($sformatf("AHB data phase at %03h never ends", request.addr));
      end
      if (ahb_resp !== 1'b0 && ahb_resp !== 1'b1) bench_fail("ahb_resp unknown at the end of a data phase");
      ahb_last_error = ahb_resp;
      ahb_last_rdata = ahb_rdata;
      ahb_last_waits = waits;
      ahb_last_end_cycle = core_cycle;
      if (ahb_last_error && !last_wait_error) bench_fail($sformatf("AHB ERROR at %03h without its first cycle (readyout low, resp high)", request.addr));
      if (!ahb_last_error && last_wait_error) bench_fail($sformatf("AHB ERROR first cycle at %03h not followed by the second", request.addr));
      if (ahb_last_error) ahb_errors_seen++;
      if (!request.write && !ahb_last_error && $isunknown(ahb_rdata)) bench_fail($sformatf("AHB read of %03h returned unknown bits", request.addr));
      if (request.check_error && ahb_last_error != request.expect_error)
        bench_fail($sformatf("AHB %s of %03h ended with %s, expected %s", request.write ? "write" : "read", request.addr,
                             ahb_last_error ? "ERROR" : "OKAY", request.expect_error ? "ERROR" : "OKAY"));
      if (request.check_data && ahb_last_error)
        bench_fail($sformatf("%s: read of register %03h ended with ERROR", request.what, request.addr));
      if (request.check_data && ahb_last_rdata !== request.expected)
        bench_fail($sformatf("%s: register %03h reads %08h, expected %08h", request.what, request.addr, ahb_last_rdata, request.expected));
      ahb_done++;
    end
  end

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0);
    int ticket;
    ticket = ahb_bus.post(1, addr, data, 1, expect_error);
    wait (ahb_done > ticket);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    int ticket;
    ticket = ahb_bus.post(0, addr, 0, 1, expect_error);
    wait (ahb_done > ticket);
    data = ahb_last_rdata;
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
    int ticket;
    ticket = ahb_bus.post(0, addr, 0, 0, 0, 1, expected, what);
    wait (ahb_done > ticket);
  endtask

  int timeout_ticks = 15;
  int tick_period = 256;

  task automatic set_timeout(int ticks, int period);
    reg_write(REG_TICK_PERIOD, period);
    reg_write(REG_TIMEOUT, ticks);
    timeout_ticks = ticks;
    tick_period = period;
    model.timeout_settings(ticks, period, core_cycle);
  endtask

  task automatic range_stage(bit [6:0] index, bit [23:0] low, bit [23:0] high, bit [1:0] action, bit valid);
    reg_write(REG_RANGE_INDEX, index);
    reg_write(REG_RANGE_LOW, low);
    reg_write(REG_RANGE_HIGH, high);
    reg_write(REG_RANGE_ACTION, {27'd0, valid, 2'd0, action});
  endtask

  task automatic range_write(bit [6:0] index, bit [23:0] low, bit [23:0] high, bit [1:0] action, bit valid);
    range_stage(index, low, high, action, valid);
    reg_write(REG_RANGE_COMMIT, 32'h1);
    model.range_commit(index, low, high, action, valid, ahb_last_end_cycle);
  endtask

  // Local below 0x100000, forward to 0x200000, reject to 0x300000, no match
  // above. Entry 4 overlaps entry 0 and loses, entry 5 is not valid.
  task automatic program_standard_table();
    range_write(0, 24'h000000, 24'h0FFFFF, ACTION_LOCAL, 1);
    range_write(1, 24'h100000, 24'h1FFFFF, ACTION_FORWARD, 1);
    range_write(2, 24'h200000, 24'h27FFFF, ACTION_REJECT, 1);
    range_write(3, 24'h280000, 24'h2FFFFF, 2'd3, 1);
    range_write(4, 24'h0F0000, 24'h10FFFF, ACTION_REJECT, 1);
    range_write(5, 24'h300000, 24'h3FFFFF, ACTION_LOCAL, 0);
  endtask

  // COUNTER CHECKS
  task automatic counter_expect(string name, longint low, longint high);
    bit [31:0] value;
    reg_read(counter_address(name), value);
    if (value < low || value > high) bench_fail($sformatf("counter %s is %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic counter_check(string name);
    longint low, high;
    model.tally_range(name, low, high);
    counter_expect(name, low, high);
  endtask

  task automatic check_counters(bit rx_up = 1, bit rx_dn = 1, bit tx = 1, bit core = 1);
    longint low, high, used_low, used_high;
    bit [31:0] good, dropped;
    for (int i = 0; i < 20; i++) begin
      if (COUNTER_NAMES[i] == "UNKNOWN_RESPONSES") continue;
      if ((i < 4 && rx_up) || (i >= 4 && i < 8 && rx_dn) || (i >= 8 && i < 12 && tx) || (i >= 12 && core)) counter_check(COUNTER_NAMES[i]);
    end
    for (int side = 0; side < 2; side++) begin
      if (side == 0 ? !rx_up : !rx_dn) continue;
      reg_read(counter_address(side == 0 ? "UP_RX_GOOD" : "DN_RX_GOOD"), good);
      reg_read(counter_address(side == 0 ? "UP_RX_DROPPED" : "DN_RX_DROPPED"), dropped);
      model.tally_range(side == 0 ? "UP_RX_TOTAL" : "DN_RX_TOTAL", low, high);
      if (good + dropped < low || good + dropped > high) bench_fail($sformatf("%s GOOD + DROPPED is %0d, expected %0d", side == 0 ? "UP_RX" : "DN_RX", good + dropped, low));
    end
    if (core) begin
      model.tally_range("RESPONSES_LO", low, high);
      model.tally_range("USED_HI", used_low, used_high);
      low = low - used_high;
      model.tally_range("RESPONSES_HI", high, high);
      model.tally_range("USED_LO", used_low, used_low);
      high = high - used_low;
      counter_expect("UNKNOWN_RESPONSES", low < 0 ? 0 : low, high);
    end
  endtask

  // LINK WORDS
  typedef struct {
    bit    valid;
    bit    ctrl;
    word_t data;
    int    burst;        // model burst ended by this word, or -1
    int    burst_last;   // last of a run of model bursts ended by this word
    bit    start;
    string tally_name;   // counter that this word moves, if any
    int    tally_low;
    int    tally_high;
    string stray_name;   // an over-long burst may leave its end word as a stray
    int    responses;    // device: responses delivered by this end word
  } link_word_t;

  function automatic link_word_t link_word(bit ctrl, word_t data);
    link_word_t w;
    w.valid = 1;
    w.ctrl = ctrl;
    w.data = data;
    w.burst = -1;
    w.burst_last = -1;
    w.start = ctrl && data[1:0] == CTRL_START;
    w.tally_name = "";
    w.tally_low = 0;
    w.tally_high = 0;
    w.stray_name = "";
    w.responses = 0;
    return w;
  endfunction

  // HOST: REQUESTS ON UP_RX
  link_word_t host_q [$];
  bit     host_honour_xoff = 1;
  bit host_xoff = 0;             // xoff that the host sends to the router
  bit host_pause = 0;            // hold the next start word
  bit host_counting = 0;         // rx_up counters count from the last reset
  int host_start_edge = 0;       // hold every word until it lands on this edge after the reset
  int host_gap_pct = 0;
  int host_start_gap = 0;        // idle words before every start word
  int host_idle_count = 0;
  int host_word_index = 0;
  bit router_xoff_up = 0;        // last xoff seen on up_tx
  bit router_xoff_up_seen = 0;
  bit host_sent_xoff = 0;        // xoff value of the last control word sampled by the router
  realtime host_xoff_time = 0;
  link_word_t host_last;
  bit host_last_valid = 0;
  bit host_first_edge_hit = 0;
  longint host_bursts_sent = 0;

  always @(posedge rx_up_clk) begin
    link_word_t w;
    if (host_last_valid && host_last.valid && host_last.ctrl && host_last.data[2] != host_sent_xoff) begin
      host_sent_xoff = host_last.data[2];
      host_xoff_time = $realtime;
    end

    if (host_start_edge > 0 && rx_up_rst_n && rx_up_high_edges + 2 >= host_start_edge) begin
      if (rx_up_high_edges + 2 != host_start_edge) bench_fail("bench: start word missed its edge");
      host_start_edge = 0;
      host_first_edge_hit = 1;
      w = host_q.pop_front();
    end else if (host_start_edge == 0 && host_q.size() > 0 && !(host_q[0].start && (host_pause || (host_honour_xoff && router_xoff_up)
                 || $urandom_range(99) < host_gap_pct || host_idle_count < host_start_gap))) begin
      w = host_q.pop_front();
    end else begin
      w = link_word(1, control_word(CTRL_IDLE, 0, 0));
    end
    host_idle_count = (w.ctrl && w.data[1:0] == CTRL_IDLE) ? host_idle_count + 1 : 0;
    if (w.valid && w.ctrl) w.data[CTRL_XOFF_BIT] = host_xoff;
    up_rx_valid <= w.valid;
    up_rx_ctrl <= w.ctrl;
    up_rx_data <= w.data;
    host_last = w;
    host_last_valid = 1;
    if (w.tally_name != "" && host_counting) model.tally(w.tally_name, w.tally_low, w.tally_high);
    if (w.stray_name != "" && host_counting) model.tally(w.stray_name, 0, 1);
    if (w.burst >= 0) begin
      for (int i = w.burst; i <= (w.burst_last > w.burst ? w.burst_last : w.burst); i++) model.burst_sent(model.bursts[i], core_cycle, host_counting);
      host_bursts_sent++;
    end
  end

  // Mix of request kinds, in percent; the rest find no entry.
  int mix_local = 45;
  int mix_forward = 35;
  int mix_reject = 15;
  int mix_empty = 3;
  bit host_tag_from_id = 0;
  bit host_single_slot = 0;      // slot 1 of every word empty
  int host_pair_local = -1;      // slot of the local request in local and forward pairs
  bit [23:0] dbid_queue [$];     // database IDs for the next requests, ahead of the mix

  function automatic bit [23:0] pick_dbid(int kind);
    case (kind)
      0: return 24'($urandom_range(24'h0FFFFF, 0));
      1: return 24'($urandom_range(24'h1FFFFF, 24'h100000));
      2: return 24'($urandom_range(24'h2FFFFF, 24'h200000));
      default: return 24'($urandom_range(24'hFFFFFF, 24'h300000));
    endcase
  endfunction

  function automatic int pick_kind();
    int roll;
    roll = $urandom_range(99);
    if (roll < mix_local) return 0;
    if (roll < mix_local + mix_forward) return 1;
    if (roll < mix_local + mix_forward + mix_reject) return 2;
    return 3;
  endfunction

  function automatic slot_t random_slot(int kind);
    slot_t slot;
    slot = {$urandom(), $urandom(), $urandom(), $urandom()};
    slot[127:120] = 8'($urandom_range(255, 1));
    slot[111:88] = pick_dbid(kind);
    return slot;
  endfunction

  // Flaws: 0 good, 1 bad CRC, 2 ninth data word, 3 cut by a start word, 4 good
  // with an idle or reserved control word inside, 5 ninth data word and then a
  // start word.
  function automatic lar_burst build_burst(int words, bit may_drop, bit local_first, int flaw, output word_t data[$]);
    lar_burst b;
    b = model.new_burst(flaw == 0 || flaw == 4, may_drop);
    data.delete();
    for (int w = 0; w < words; w++) begin
      word_t word;
      lar_request slots [2];
      for (int s = 0; s < 2; s++) begin
        bit empty;
        int kind;
        slot_t bits;
        empty = $urandom_range(99) < mix_empty;
        kind = pick_kind();
        if (host_pair_local >= 0) kind = (s == host_pair_local) ? 0 : 1;
        if (host_single_slot) empty = s == 1;
        if (local_first && w == 0 && s == 0) begin
          empty = 0;
          kind = 0;
        end
        bits = random_slot(kind);
        if (!empty && dbid_queue.size() > 0) bits[111:88] = dbid_queue.pop_front();
        if (empty) begin
          bits[127:120] = OPCODE_IDLE;
          slots[s] = null;
          word[s * 128 +: 128] = bits;
        end else begin
          slots[s] = model.new_request(bits, b.index, host_word_index, s);
          if (host_tag_from_id) slots[s].bits[119:112] = 8'(slots[s].id);
          word[s * 128 +: 128] = slots[s].bits;
          b.requests.push_back(slots[s]);
        end
      end
      if (slots[0] != null && slots[1] != null) begin
        slots[0].partner = slots[1];
        slots[1].partner = slots[0];
      end
      host_word_index++;
      data.push_back(word);
    end
    return b;
  endfunction

  task automatic host_burst(int words, bit may_drop = 0, bit local_first = 0, int flaw = 0);
    lar_burst b;
    word_t data[$];
    link_word_t w;
    bit [23:0] crc;
    int idle_position;
    b = build_burst(words, may_drop, local_first, flaw, data);
    idle_position = $urandom_range(words - 1);
    host_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
    foreach (data[i]) begin
      if (flaw == 4 && i == idle_position) host_q.push_back(link_word(1, control_word($urandom_range(1) ? CTRL_IDLE : 2'd3, 0, 0)));
      host_q.push_back(link_word(0, data[i]));
    end
    if (flaw == 2 || flaw == 5) begin
      host_q.push_back(link_word(0, {$urandom(), $urandom(), 192'd0}));
      data.push_back(host_q[host_q.size() - 1].data);
    end
    crc = crc24(data);
    if (flaw == 3 || flaw == 5) begin
      w = link_word(1, control_word(CTRL_START, 0, 0));
      w.tally_name = "UP_RX_BAD";
      w.tally_low = 1;
      w.tally_high = 1;
      w.burst = b.index;
      host_q.push_back(w);
      host_burst_after_cut(1 + $urandom_range(7), may_drop, local_first);
      return;
    end
    w = link_word(1, control_word(CTRL_END, 0, flaw == 1 ? crc ^ 24'h000100 : crc));
    w.burst = b.index;
    if (flaw != 0 && flaw != 4) begin
      w.tally_name = "UP_RX_BAD";
      w.tally_low = 1;
      w.tally_high = 1;
    end
    if (flaw == 2) w.stray_name = "UP_RX_STRAY";
    host_q.push_back(w);
  endtask

  // An rx_up reset flushes the upstream receive FIFO at a word boundary, so a
  // burst may be taken in part. Each word then starts with a local request and
  // is settled on its own; the counters of such bursts are not checked.
  task automatic host_burst_words(int words);
    lar_burst b;
    word_t data[$];
    word_t all[$];
    link_word_t w;
    int first;
    first = -1;
    for (int i = 0; i < words; i++) begin
      b = build_burst(1, 1, 1, 0, data);
      if (first < 0) first = b.index;
      all.push_back(data[0]);
    end
    host_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
    foreach (all[i]) host_q.push_back(link_word(0, all[i]));
    w = link_word(1, control_word(CTRL_END, 0, crc24(all)));
    w.burst = first;
    w.burst_last = b.index;
    host_q.push_back(w);
  endtask

  // The interrupting start word of flaw 3 is already queued, so the burst that
  // follows it must not add its own.
  task automatic host_burst_after_cut(int words, bit may_drop, bit local_first);
    int start_index;
    start_index = host_q.size();
    host_burst(words, may_drop, local_first, 0);
    host_q.delete(start_index);
  endtask

  task automatic host_stray(bit end_word);
    link_word_t w;
    if (end_word) w = link_word(1, control_word(CTRL_END, 0, 24'($urandom())));
    else w = link_word(0, {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    w.tally_name = "UP_RX_STRAY";
    w.tally_low = 1;
    w.tally_high = 1;
    host_q.push_back(w);
  endtask

  task automatic host_empty_burst();
    link_word_t w;
    host_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
    w = link_word(1, control_word(CTRL_END, 0, 24'hFFFFFF));
    w.tally_name = "UP_RX_BAD";
    w.tally_low = 1;
    w.tally_high = 1;
    host_q.push_back(w);
  endtask

  // Queue traffic, keeping the host queue short so that arrival times stay close
  // to the time the words are built.
  task automatic host_traffic(int bursts, int words_min = 1, int words_max = 8, bit may_drop = 0, bit local_first = 0);
    for (int i = 0; i < bursts; i++) begin
      while (host_q.size() > 24) @(posedge rx_up_clk);
      host_burst($urandom_range(words_max, words_min), may_drop, local_first);
    end
  endtask

  bit host_background = 0;
  int host_background_min = 1;
  int host_background_max = 8;
  bit host_background_may_drop = 0;
  bit host_background_words = 0;

  task automatic host_background_run();
    while (host_background) begin
      while (host_background && host_q.size() > 24) @(posedge rx_up_clk);
      if (host_background && host_background_words) host_burst_words($urandom_range(host_background_max, host_background_min));
      else if (host_background) host_burst($urandom_range(host_background_max, host_background_min), host_background_may_drop, host_background_may_drop);
    end
  endtask

  // HOST: RESULTS ON UP_TX
  bit host_ready_random = 0;
  int host_ready_low_pct = 0;
  bit host_ready_block = 0;
  bit up_in_burst = 0;
  word_t  up_words [$];
  bit up_valid_high_seen = 0;
  logic up_prev_valid = 0, up_prev_ready = 0, up_prev_ctrl = 0;
  logic [255:0] up_prev_data = 0;
  longint up_data_words = 0;      // data words taken on up_tx, for occupancy
  longint tx_edges = 0;
  longint core_cut_until = -1;  // bursts cut by a core reset may end with an inverted CRC until then
  bit tx_cut_window = 0;        // tx reset in progress: bursts may stop without an end word
  longint up_bad_bursts_seen = 0;

  always @(posedge tx_clk) begin
    tx_edges <= tx_edges + 1;
    if (!tx_rst_n && tx_low_edges >= 2) tx_reset_acted <= 1;
    if (!tx_rst_n) begin
      tx_low_edges <= tx_low_edges + 1;
      tx_high_edges <= 0;
    end else begin
      tx_high_edges <= tx_high_edges + 1;
      tx_low_edges <= 0;
    end
  end

  always @(posedge tx_clk) begin
    bit taken;
    taken = tx_reset_acted && up_tx_valid === 1'b1 && up_tx_ready === 1'b1;

    if (tx_running) begin
      if ($isunknown(up_tx_valid)) bench_fail("up_tx_valid unknown out of reset");
      if (up_tx_valid === 1'b1) up_valid_high_seen = 1;
      else if (up_valid_high_seen) bench_fail("up_tx_valid low after the port sent its first word");
      if (up_prev_valid === 1'b1 && up_prev_ready === 1'b0 && (up_tx_valid !== 1'b1 || up_tx_ctrl !== up_prev_ctrl || up_tx_data !== up_prev_data))
        bench_fail("up_tx word changed while up_tx_ready was low");
    end else if (tx_low_edges >= 3 && up_tx_valid !== 1'b0) begin
      bench_fail("up_tx_valid high while tx is in reset");
    end

    if (tx_running && up_tx_valid === 1'b1 && up_tx_ctrl === 1'b1 && up_tx_data[1:0] == CTRL_START && !(up_prev_valid === 1'b1 && up_prev_ready === 1'b0)) begin
      if (host_sent_xoff && $realtime > host_xoff_time + 5 * 2 * link_half_ns + 2 * link_half_ns + 0.001)
        bench_fail($sformatf("up_tx started a burst %0.3f ns after the host sent xoff", $realtime - host_xoff_time));
    end

    if (taken) begin
      if ($isunknown({up_tx_ctrl, up_tx_data})) bench_fail("unknown bits in a word taken from up_tx");
      if (up_tx_ctrl) begin
        router_xoff_up <= up_tx_data[CTRL_XOFF_BIT];
        if (up_tx_data[CTRL_XOFF_BIT]) router_xoff_up_seen = 1;
        if (up_tx_data[7:3] != 0 || up_tx_data[255:32] != 0 || (up_tx_data[1:0] != CTRL_END && up_tx_data[31:8] != 0))
          bench_fail($sformatf("up_tx control word with reserved bits set: %h", up_tx_data[63:0]));
        case (up_tx_data[1:0])
          CTRL_START: begin
            if (up_in_burst) bench_fail("up_tx start word inside a burst");
            up_in_burst = 1;
            up_words.delete();
            model.tally("UP_TX_BURSTS", 1, 1);
          end
          CTRL_END: begin
            if (!up_in_burst) bench_fail("up_tx end word outside a burst");
            if ((up_words.size() < 1 && !(core_cycle <= core_cut_until && up_tx_data[31:8] == ~crc24(up_words))) || up_words.size() > BURST_MAX)
              bench_fail($sformatf("up_tx burst of %0d results", up_words.size()));
            up_in_burst = 0;
            if (up_tx_data[31:8] == crc24(up_words)) begin
              foreach (up_words[i]) model.host_result(up_words[i], core_cycle);
            end else if (core_cycle <= core_cut_until && up_tx_data[31:8] == ~crc24(up_words)) begin
              up_bad_bursts_seen++;
            end else begin
              bench_fail($sformatf("up_tx burst with CRC %06h, expected %06h", up_tx_data[31:8], crc24(up_words)));
            end
          end
          CTRL_IDLE: if (up_in_burst) bench_fail("up_tx idle word inside a burst");
          default: bench_fail("up_tx control word of the reserved type");
        endcase
      end else begin
        if (!up_in_burst) bench_fail("up_tx data word outside a burst");
        up_words.push_back(up_tx_data);
        up_data_words++;
        model.tally("UP_TX_RESULTS", 1, 1);
        if (up_words.size() > BURST_MAX) bench_fail("up_tx burst longer than 8 results");
      end
    end

    if (tx_low_edges >= 3 && !tx_rst_n) begin
      up_in_burst = 0;
      up_valid_high_seen = 0;
    end

    up_prev_valid = up_tx_valid;
    up_prev_ready = up_tx_ready;
    up_prev_ctrl = up_tx_ctrl;
    up_prev_data = up_tx_data;
    if (host_ready_block) up_tx_ready <= 0;
    else if (host_ready_random) up_tx_ready <= $urandom_range(99) >= host_ready_low_pct;
    else up_tx_ready <= 1;
  end

  // NEXT DEVICE: FORWARDED REQUESTS ON DN_TX
  typedef struct {
    bit [7:0] tag;
    int       id;
    longint   due;
    word_t    data;
  } device_item_t;

  device_item_t device_pending [$];
  bit device_ready_random = 0;
  int device_ready_low_pct = 0;
  bit device_ready_block = 0;
  int     device_delay_min = 8;
  int     device_delay_max = 40;
  bit     device_in_order = 1;
  bit device_hold_even = 0;
  bit device_hold_all = 0;
  int device_lose_pct = 0;
  int device_corrupt_pct = 0;
  int device_duplicate_pct = 0;
  bit dn_in_burst = 0;
  word_t  dn_words [$];
  bit dn_valid_high_seen = 0;
  logic dn_prev_valid = 0, dn_prev_ready = 0, dn_prev_ctrl = 0;
  logic [255:0] dn_prev_data = 0;
  bit router_xoff_dn = 0;
  bit router_xoff_dn_seen = 0;
  bit device_sent_xoff = 0;
  realtime device_xoff_time = 0;
  longint dn_forwards_seen = 0;
  longint dn_bad_bursts_seen = 0;

  function automatic word_t device_response(int id, bit [7:0] tag);
    word_t data;
    data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    data[255:248] = 8'($urandom_range(8'hDF, 0));
    data[247:240] = tag;
    data[239:208] = id;
    return data;
  endfunction

  task automatic device_take(word_t data);
    for (int s = 0; s < 2; s++) begin
      slot_t slot;
      device_item_t item;
      slot = data[s * 128 +: 128];
      if (slot[127:120] != OPCODE_IDLE) begin
        item.tag = slot[119:112];
        item.id = slot_id(slot);
        item.due = core_cycle + $urandom_range(device_delay_max, device_delay_min);
        item.data = device_response(item.id, item.tag);
        device_pending.push_back(item);
        dn_forwards_seen++;
      end
    end
  endtask

  always @(posedge tx_clk) begin
    bit taken;
    taken = tx_reset_acted && dn_tx_valid === 1'b1 && dn_tx_ready === 1'b1;

    if (tx_running) begin
      if ($isunknown(dn_tx_valid)) bench_fail("dn_tx_valid unknown out of reset");
      if (dn_tx_valid === 1'b1) dn_valid_high_seen = 1;
      else if (dn_valid_high_seen) bench_fail("dn_tx_valid low after the port sent its first word");
      if (dn_prev_valid === 1'b1 && dn_prev_ready === 1'b0 && (dn_tx_valid !== 1'b1 || dn_tx_ctrl !== dn_prev_ctrl || dn_tx_data !== dn_prev_data))
        bench_fail("dn_tx word changed while dn_tx_ready was low");
    end else if (tx_low_edges >= 3 && dn_tx_valid !== 1'b0) begin
      bench_fail("dn_tx_valid high while tx is in reset");
    end

    if (tx_running && dn_tx_valid === 1'b1 && dn_tx_ctrl === 1'b1 && dn_tx_data[1:0] == CTRL_START && !(dn_prev_valid === 1'b1 && dn_prev_ready === 1'b0)) begin
      if (device_sent_xoff && $realtime > device_xoff_time + 5 * 2 * link_half_ns + 2 * link_half_ns + 0.001)
        bench_fail($sformatf("dn_tx started a burst %0.3f ns after the next device sent xoff", $realtime - device_xoff_time));
    end

    if (taken) begin
      if ($isunknown({dn_tx_ctrl, dn_tx_data})) bench_fail("unknown bits in a word taken from dn_tx");
      if (dn_tx_ctrl) begin
        router_xoff_dn <= dn_tx_data[CTRL_XOFF_BIT];
        if (dn_tx_data[CTRL_XOFF_BIT]) router_xoff_dn_seen = 1;
        if (dn_tx_data[7:3] != 0 || dn_tx_data[255:32] != 0 || (dn_tx_data[1:0] != CTRL_END && dn_tx_data[31:8] != 0))
          bench_fail($sformatf("dn_tx control word with reserved bits set: %h", dn_tx_data[63:0]));
        case (dn_tx_data[1:0])
          CTRL_START: begin
            if (dn_in_burst) bench_fail("dn_tx start word inside a burst");
            dn_in_burst = 1;
            dn_words.delete();
            model.tally("DN_TX_BURSTS", 1, 1);
          end
          CTRL_END: begin
            if (!dn_in_burst) bench_fail("dn_tx end word outside a burst");
            if ((dn_words.size() < 1 && !(core_cycle <= core_cut_until && dn_tx_data[31:8] == ~crc24(dn_words))) || dn_words.size() > BURST_MAX)
              bench_fail($sformatf("dn_tx burst of %0d words", dn_words.size()));
            dn_in_burst = 0;
            if (dn_tx_data[31:8] == crc24(dn_words)) begin
              foreach (dn_words[i]) begin
                model.forward_word(dn_words[i], core_cycle);
                device_take(dn_words[i]);
              end
            end else if (core_cycle <= core_cut_until && dn_tx_data[31:8] == ~crc24(dn_words)) begin
              dn_bad_bursts_seen++;
            end else begin
              bench_fail($sformatf("dn_tx burst with CRC %06h, expected %06h", dn_tx_data[31:8], crc24(dn_words)));
            end
          end
          CTRL_IDLE: if (dn_in_burst) bench_fail("dn_tx idle word inside a burst");
          default: bench_fail("dn_tx control word of the reserved type");
        endcase
      end else begin
        if (!dn_in_burst) bench_fail("dn_tx data word outside a burst");
        dn_words.push_back(dn_tx_data);
        model.tally("DN_TX_WORDS", 1, 1);
        if (dn_words.size() > BURST_MAX) bench_fail("dn_tx burst longer than 8 words");
      end
    end

    if (tx_low_edges >= 3 && !tx_rst_n) begin
      dn_in_burst = 0;
      dn_valid_high_seen = 0;
    end

    dn_prev_valid = dn_tx_valid;
    dn_prev_ready = dn_tx_ready;
    dn_prev_ctrl = dn_tx_ctrl;
    dn_prev_data = dn_tx_data;
    if (device_ready_block) dn_tx_ready <= 0;
    else if (device_ready_random) dn_tx_ready <= $urandom_range(99) >= device_ready_low_pct;
    else dn_tx_ready <= 1;
  end

  always @(posedge tx_clk) begin
    if (!tx_rst_n && tx_low_edges >= 1) tx_running <= 0;
    else if (tx_rst_n && tx_high_edges >= 1) tx_running <= 1;
  end

  // NEXT DEVICE: RESPONSES ON DN_RX
  link_word_t device_q [$];
  word_t      device_burst_data [$][$];
  int         device_burst_ids [$][$];
  bit         device_honour_xoff = 1;
  bit device_xoff = 0;
  bit device_counting = 0;
  bit device_may_lose = 0;      // responses sent now may be lost without a count
  bit device_pause = 0;
  int         device_burst_max = 8;
  link_word_t device_last;
  bit device_last_valid = 0;
  longint device_responses_sent = 0;

  function automatic bit device_item_ready(device_item_t item);
    if (item.due > core_cycle) return 0;
    if (device_hold_all) return 0;
    if (device_hold_even && !item.tag[0]) return 0;
    return 1;
  endfunction

  // Build the next response burst from the due responses.
  task automatic device_form_burst();
    word_t data[$];
    int ids[$];
    int limit;
    link_word_t w;
    bit corrupt;
    limit = $urandom_range(device_burst_max, 1);
    for (int i = 0; i < device_pending.size() && data.size() < limit; ) begin
      if (device_item_ready(device_pending[i])) begin
        device_item_t item;
        item = device_pending[i];
        device_pending.delete(i);
        if ($urandom_range(99) < device_lose_pct) continue;
        data.push_back(item.data);
        ids.push_back(item.id);
        if ($urandom_range(99) < device_duplicate_pct) begin
          data.push_back(item.data);
          ids.push_back(item.id);
        end
      end else if (device_in_order) begin
        break;
      end else begin
        i++;
      end
    end
    if (data.size() == 0) return;
    while (data.size() > 8) begin
      device_item_t item;
      item.data = data.pop_back();
      item.id = ids.pop_back();
      item.tag = item.data[247:240];
      item.due = core_cycle;
      device_pending.push_front(item);
    end
    corrupt = $urandom_range(99) < device_corrupt_pct;
    device_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
    foreach (data[i]) device_q.push_back(link_word(0, data[i]));
    w = link_word(1, control_word(CTRL_END, 0, corrupt ? ~crc24(data) : crc24(data)));
    if (corrupt) begin
      w.tally_name = "DN_RX_BAD";
      w.tally_low = 1;
      w.tally_high = 1;
    end else begin
      w.responses = device_burst_data.size() + 1;
      device_burst_data.push_back(data);
      device_burst_ids.push_back(ids);
    end
    device_q.push_back(w);
  endtask

  task automatic device_deliver(int index);
    foreach (device_burst_data[index][i]) begin
      model.response_delivered(device_burst_ids[index][i], device_burst_data[index][i], core_cycle, device_may_lose);
      device_responses_sent++;
    end
    if (device_counting) begin
      // A burst that meets the reset of the other side of its FIFO may be
      // counted good, dropped or bad.
      if (device_may_lose) begin
        model.tally("DN_RX_GOOD", 0, 1);
        model.tally("DN_RX_DROPPED", 0, 1);
        model.tally("DN_RX_BAD", 0, 1);
        model.tally("DN_RX_TOTAL", 0, 1);
      end else begin
        model.tally("DN_RX_GOOD", 1, 1);
        model.tally("DN_RX_TOTAL", 1, 1);
      end
    end
  endtask

  always @(posedge rx_dn_clk) begin
    link_word_t w;
    if (device_last_valid && device_last.valid && device_last.ctrl && device_last.data[2] != device_sent_xoff) begin
      device_sent_xoff = device_last.data[2];
      device_xoff_time = $realtime;
    end

    if (device_q.size() == 0 && !device_pause && !(device_honour_xoff && router_xoff_dn)) device_form_burst();
    if (device_q.size() > 0) w = device_q.pop_front();
    else w = link_word(1, control_word(CTRL_IDLE, 0, 0));
    if (w.valid && w.ctrl) w.data[CTRL_XOFF_BIT] = device_xoff;
    dn_rx_valid <= w.valid;
    dn_rx_ctrl <= w.ctrl;
    dn_rx_data <= w.data;
    device_last = w;
    device_last_valid = 1;
    if (w.tally_name != "" && device_counting) model.tally(w.tally_name, w.tally_low, w.tally_high);
    if (w.stray_name != "" && device_counting) model.tally(w.stray_name, 0, 1);
    if (w.responses > 0) device_deliver(w.responses - 1);
  end

  // Scripted faults on dn_rx. Responses in a bad burst are lost.
  task automatic device_script_burst(int flaw, int responses);
    word_t data[$];
    link_word_t w;
    for (int i = 0; i < responses; i++) begin
      data.push_back({8'h55, 8'($urandom()), 32'h7FFF_FFFF, 208'd0});
    end
    device_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
    foreach (data[i]) device_q.push_back(link_word(0, data[i]));
    if (flaw == 3) begin
      w = link_word(1, control_word(CTRL_START, 0, 0));
      w.tally_name = "DN_RX_BAD";
      w.tally_low = 1;
      w.tally_high = 1;
      device_q.push_back(w);
      device_q.push_back(link_word(0, {8'h55, 8'h00, 32'h7FFF_FFFF, 208'd0}));
      data.delete();
      data.push_back({8'h55, 8'h00, 32'h7FFF_FFFF, 208'd0});
      flaw = 1;
    end
    w = link_word(1, control_word(CTRL_END, 0, flaw == 1 ? ~crc24(data) : crc24(data)));
    w.tally_name = "DN_RX_BAD";
    w.tally_low = 1;
    w.tally_high = 1;
    if (flaw == 2) w.stray_name = "DN_RX_STRAY";
    device_q.push_back(w);
  endtask

  // With the core clock stopped nothing reads the downstream receive FIFO, so
  // fifteen bursts of 8 leave 8 of its 128 entries free. A bad burst of 8 still
  // starts there, and the burst right behind its end word starts on the entries
  // that the bad burst gives back. The next burst finds none free and is
  // dropped. No tag awaits a response here.
  task automatic downstream_fifo_full();
    word_t data[$];
    link_word_t w;
    realtime stopped_at;
    wait_quiet("before the core clock stop", 20000);
    device_pause = 1;
    core_clock_stopped = 1;
    stopped_at = $realtime;
    repeat (8) @(posedge rx_dn_clk);
    device_unknown_flood(15 * BURST_MAX);
    device_script_burst(1, BURST_MAX);
    device_unknown_flood(BURST_MAX);
    data.push_back(device_response(-1, 8'($urandom())));
    w = link_word(1, control_word(CTRL_START, 0, 0));
    w.tally_name = "DN_RX_TOTAL";
    w.tally_low = 1;
    w.tally_high = 1;
    device_q.push_back(w);
    device_q.push_back(link_word(0, data[0]));
    w = link_word(1, control_word(CTRL_END, 0, crc24(data)));
    w.tally_name = "DN_RX_DROPPED";
    w.tally_low = 1;
    w.tally_high = 1;
    device_q.push_back(w);
    while (device_q.size() > 0) @(posedge rx_dn_clk);
    repeat (8) @(posedge rx_dn_clk);
    core_clock_stopped = 0;
    $display("core clock stopped for %0.1f ns", $realtime - stopped_at);
    device_pause = 0;
    wait_quiet("downstream receive FIFO full", 20000);
  endtask

  task automatic device_stray(bit end_word);
    link_word_t w;
    if (end_word) w = link_word(1, control_word(CTRL_END, 0, 24'($urandom())));
    else w = link_word(0, {8'h66, 8'($urandom()), 32'h7FFF_FFFF, 208'd0});
    w.tally_name = "DN_RX_STRAY";
    w.tally_low = 1;
    w.tally_high = 1;
    device_q.push_back(w);
  endtask

  // A response that the router must drop: an invented tag, or a tag after its result.
  task automatic device_send_unknown(bit [7:0] tag, int id);
    word_t data[$];
    int ids[$];
    link_word_t w;
    data.push_back(device_response(id, tag));
    device_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
    device_q.push_back(link_word(0, data[0]));
    w = link_word(1, control_word(CTRL_END, 0, crc24(data)));
    w.responses = device_burst_data.size() + 1;
    ids.push_back(id);
    device_burst_data.push_back(data);
    device_burst_ids.push_back(ids);
    device_q.push_back(w);
  endtask

  // SEARCH ENGINE
  typedef struct {
    bit [15:0] seq;
    word_t     data;
    longint    due;
  } engine_item_t;

  engine_item_t engine_pending [$];
  engine_item_t engine_inject [$];
  bit     engine_busy [512] = '{default: 0};
  int     engine_delay_min = 4;
  int     engine_delay_max = 60;
  int engine_ready_low_pct = 0;
  bit engine_ready_block = 0;
  bit engine_hold = 0;
  int engine_duplicate_pct = 0;
  bit engine_edge3_inject = 0;
  bit engine_edge3_done = 0;
  bit engine_offer_in_reset = 0;  // keep offering a result at the edge after the core enters reset
  bit rsp_active = 0;
  longint se_req_count = 0;
  longint se_rsp_count = 0;
  longint engine_stale_sent = 0;

  function automatic word_t engine_answer(word_t request);
    word_t data;
    data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    data[255:248] = 8'($urandom_range(8'hDF, 0));
    data[247:240] = request[119:112];
    data[239:208] = request[87:56];
    return data;
  endfunction

  always @(posedge core_clk) begin
    bit edge_low_effective;
    // Port levels around a reset. "Edge 3" may name the edge that samples
    // se_rsp_ready high or the edge that drives it high, so edge 3 itself (and
    // the third edge sampling the pin low) may show either level.
    if (core_running && !(core_rst_n && core_high_edges == 2)) begin
      if ($isunknown(se_req_valid) || se_rsp_ready !== 1'b1) bench_fail($sformatf("se_rsp_ready is %b out of core reset", se_rsp_ready));
    end else if (!core_running && !(!core_rst_n && core_low_edges == 2) && (core_low_edges >= 2 || (core_rst_n && core_high_edges < 2))) begin
      if (se_rsp_ready !== 1'b0 || se_req_valid !== 1'b0) bench_fail($sformatf("se_req_valid %b, se_rsp_ready %b while the core is in reset", se_req_valid, se_rsp_ready));
    end

    if (!core_rst_n && core_low_edges >= 2) core_reset_acted <= 1;

    if (core_reset_acted && se_req_valid === 1'b1 && se_req_ready === 1'b1) begin
      engine_item_t item;
      if ($isunknown({se_req_seq, se_req_data})) bench_fail("unknown bits on se_req");
      model.engine_request(se_req_seq, se_req_data, core_cycle);
      if (engine_busy[se_req_seq[8:0]]) bench_fail($sformatf("se_req sequence %0d reused while the engine still holds it", se_req_seq));
      engine_busy[se_req_seq[8:0]] = 1;
      item.seq = se_req_seq;
      item.data = engine_answer(se_req_data);
      item.due = core_cycle + $urandom_range(engine_delay_max, engine_delay_min);
      engine_pending.push_back(item);
      se_req_count++;
    end

    if (core_reset_acted && se_rsp_valid && se_rsp_ready === 1'b1) begin
      bit taken;
      taken = model.engine_result(se_rsp_seq, se_rsp_data, core_cycle);
      se_rsp_count++;
      rsp_active = 0;
    end

    // core reset tracking
    edge_low_effective = !core_rst_n && core_low_edges == 1;
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
    if (edge_low_effective) begin
      core_running <= 0;
      se_rsp_valid <= 0;
      core_reset_cycle = core_cycle;
      core_cut_until = core_cycle + 64;
      model.core_reset(core_cycle, core_cycle + 64);
      for (int s = 0; s < 512; s++) engine_busy[s] = 0;
      engine_stale_sent += engine_pending.size();
      rsp_active = 0;
    end
    if (core_rst_n && core_high_edges == 1) begin
      core_running <= 1;
      core_release_edge3 = core_cycle + 1;
    end

    // next engine result
    if (!rsp_active && !((core_running && !edge_low_effective) || (core_rst_n && core_high_edges == 1))) begin
      se_rsp_valid <= 0;
    end else if (!rsp_active) begin
      int pick;
      pick = -1;
      if (core_rst_n && core_high_edges == 1 && engine_edge3_inject) begin
        engine_item_t item;
        item.seq = 16'($urandom_range(511));
        item.data = '0;
        engine_inject.push_front(item);
        engine_edge3_inject = 0;
        engine_edge3_done = 1;
      end
      if (engine_inject.size() > 0) begin
        se_rsp_seq <= engine_inject[0].seq;
        se_rsp_data <= engine_inject[0].data;
        se_rsp_valid <= 1;
        void'(engine_inject.pop_front());
        rsp_active = 1;
      end else if (!engine_hold) begin
        for (int i = 0; i < engine_pending.size(); i++) begin
          if (engine_pending[i].due <= core_cycle && (pick < 0 || $urandom_range(3) == 0)) pick = i;
        end
        if (pick >= 0) begin
          engine_item_t item;
          item = engine_pending[pick];
          engine_pending.delete(pick);
          engine_busy[item.seq[8:0]] = 0;
          se_rsp_seq <= item.seq;
          se_rsp_data <= item.data;
          se_rsp_valid <= 1;
          rsp_active = 1;
          if ($urandom_range(99) < engine_duplicate_pct) engine_duplicate(item);
        end else begin
          se_rsp_valid <= 0;
        end
      end else begin
        se_rsp_valid <= 0;
      end
    end

    // The engine does not see the core reset, so it goes on offering results
    // at the edge after the reset takes effect.
    if (edge_low_effective && engine_offer_in_reset) begin
      if (se_rsp_valid === 1'b1 && se_rsp_ready === 1'b0) begin
        se_rsp_valid <= 1;
      end else if (engine_pending.size() > 0) begin
        se_rsp_seq <= engine_pending[0].seq;
        se_rsp_data <= engine_pending[0].data;
        se_rsp_valid <= 1;
        void'(engine_pending.pop_front());
      end
      engine_offer_in_reset = 0;
    end

    if (engine_ready_block) se_req_ready <= 0;
    else se_req_ready <= $urandom_range(99) >= engine_ready_low_pct;
  end

  // A second result for a sequence is safe to send while the sequence cannot
  // have been handed to a newer request.
  function automatic void engine_duplicate(engine_item_t item);
    int id;
    id = int'(item.data[239:208]);
    if (id < 0 || id >= model.requests.size()) return;
    if (model.requests_after(model.requests[id]) > 400) return;
    item.data[31:0] = $urandom();
    engine_inject.push_back(item);
  endfunction

  // PORTS AT THE EDGE AFTER A RESET TAKES EFFECT
  // Edge E is the second edge to sample the pin low. From E + 1 on, no port
  // of the domain may complete a transfer, so its valid or ready must be low.
  bit     reset_ports_checked = 0;
  bit     core_reset_offer_seen = 0;   // a request waiting at E and a result offered at E + 1
  bit     tx_reset_sending_seen = 0;   // both transmit ports sending at E
  bit     core_request_waiting = 0;

  function automatic string reset_edge_name(string clock, string pin, int low_edges);
    return $sformatf("%s edge E+%0d (sample %0d of %s low)", clock, low_edges - 1, low_edges + 1, pin);
  endfunction

  always @(posedge core_clk) begin
    string problems;
    if (reset_ports_checked && !core_rst_n && core_low_edges == 1) core_request_waiting = se_req_valid === 1'b1;
    if (reset_ports_checked && !core_rst_n && core_low_edges == 2 && core_request_waiting && se_rsp_valid === 1'b1) core_reset_offer_seen = 1;
    if (reset_ports_checked && !core_rst_n && core_low_edges >= 2) begin
      problems = "";
      if (se_rsp_ready !== 1'b0)
        problems = {problems, $sformatf("; se_rsp_ready is %b%s", se_rsp_ready,
                                        se_rsp_valid === 1'b1 ? $sformatf(" with se_rsp_valid high, so the engine result for sequence %0d is taken and lost", se_rsp_seq) : "")};
      if (se_req_valid !== 1'b0)
        problems = {problems, $sformatf("; se_req_valid is %b%s", se_req_valid,
                                        se_req_ready === 1'b1 ? $sformatf(" with se_req_ready high, so the request with sequence %0d goes to the engine and is lost", se_req_seq) : "")};
      if (problems != "") bench_fail($sformatf("core reset, %s: %s", reset_edge_name("core_clk", "core_rst_n", core_low_edges), problems.substr(2, problems.len() - 1)));
    end
  end

  always @(posedge tx_clk) begin
    string problems, up_kind, dn_kind;
    if (reset_ports_checked && !tx_rst_n && tx_low_edges == 1
        && up_tx_valid === 1'b1 && up_tx_ready === 1'b1 && dn_tx_valid === 1'b1 && dn_tx_ready === 1'b1) tx_reset_sending_seen = 1;
    if (reset_ports_checked && !tx_rst_n && tx_low_edges >= 2) begin
      problems = "";
      up_kind = up_tx_ctrl ? "control" : "data";
      dn_kind = dn_tx_ctrl ? "control" : "data";
      if (up_tx_valid !== 1'b0)
        problems = {problems, $sformatf("; up_tx_valid is %b%s", up_tx_valid, up_tx_ready === 1'b1 ? $sformatf(" with up_tx_ready high, so the host takes a %s word", up_kind) : "")};
      if (dn_tx_valid !== 1'b0)
        problems = {problems, $sformatf("; dn_tx_valid is %b%s", dn_tx_valid, dn_tx_ready === 1'b1 ? $sformatf(" with dn_tx_ready high, so the next device takes a %s word", dn_kind) : "")};
      if (problems != "") bench_fail($sformatf("tx reset, %s: %s", reset_edge_name("tx_clk", "tx_rst_n", tx_low_edges), problems.substr(2, problems.len() - 1)));
    end
  end

  // STATUS AND SETTINGS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_status_clear(int limit);
    bit [31:0] status;
    int waited;
    waited = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status == 0) break;
      wait_core(32);
      waited += 32;
      if (waited > limit) bench_fail($sformatf("STATUS stays %08h", status));
    end
  endtask

  // Wait until every request sent has its result and the engine and next device are idle.
  task automatic wait_quiet(string what, int limit);
    longint start;
    int stable;
    start = core_cycle;
    stable = 0;
    while (stable < 200) begin
      @(posedge core_clk);
      if (host_q.size() == 0 && model.expect_q.size() == 0 && engine_pending.size() == 0 && engine_inject.size() == 0
          && !rsp_active && device_pending.size() == 0 && device_q.size() == 0 && !up_in_burst && !dn_in_burst) stable++;
      else stable = 0;
      if (core_cycle - start > limit) begin
        int head;
        head = -1;
        if (model.expect_q.size() > 0) head = model.expect_q[0].id;
        bench_fail($sformatf("%s: traffic not complete after %0d cycles (%0d results waiting, head request %0d, %0d engine and %0d device answers pending)",
                             what, limit, model.expect_q.size(), head, engine_pending.size(), device_pending.size()));
      end
    end
  endtask

  // Let pending bursts settle with one burst that must be taken, then wait.
  task automatic settle(string what, int limit);
    if (model.pending.size() > 0) host_burst(1, 0, 1);
    wait_quiet(what, limit);
    model.flush_pending(what);
  endtask

  // START OF RUN
  task automatic release_resets(int drain);
    repeat (12) @(posedge hclk);
    @(posedge hclk);
    hrst_n <= 1;
    repeat (4) @(posedge hclk);
    reg_expect(REG_ID, 32'h4C415201, "ID");
    reg_expect(REG_STATUS, 32'h0000000F, "STATUS with four domains in reset");
    reg_expect(REG_DRAIN, 32'd4096, "DRAIN reset value");
    reg_write(REG_DRAIN, drain);
    fork
      begin @(posedge core_clk); core_rst_n <= 1; end
      begin @(posedge rx_up_clk); rx_up_rst_n <= 1; end
      begin @(posedge rx_dn_clk); rx_dn_rst_n <= 1; end
      begin @(posedge tx_clk); tx_rst_n <= 1; end
    join
    host_counting = 1;
    device_counting = 1;
    wait_status_clear(drain + 400);
  endtask

  task automatic start_run(int drain = 64);
    model.timeout_settings(15, 256);
    crc24_check_values();
    framing_self_test();
    release_resets(drain);
  endtask

  // The burst encoder and the monitor's CRC see the same words.
  task automatic framing_self_test();
    word_t data[$];
    lar_burst b;
    int saved;
    for (int n = 1; n <= 8; n++) begin
      word_t words[$];
      bit [23:0] crc;
      for (int i = 0; i < n; i++) words.push_back({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      crc = crc24(words);
      words.push_back(0);
      if (crc24_step(crc, 0) != crc24(words)) bench_fail("CRC24 does not chain over words");
    end
    saved = model.requests.size();
    b = build_burst(3, 0, 1, 0, data);
    if (data.size() != 3 || b.requests.size() < 1 || slot_id(data[0][127:0]) != saved || data[0][111:88] > 24'h0FFFFF)
      bench_fail("burst builder self-test");
    b.state = BURST_BAD;
    foreach (b.requests[i]) b.requests[i].state = REQ_REFUSED;
  endtask

  task automatic pass();
    if (model.expect_q.size() != 0 || model.pending.size() != 0) bench_fail("results still expected at the end of the run");
    $display("run %s: %0d requests, %0d results checked, %0d lost to resets, %0d timeouts, %0d engine requests, %0d forwards, %0d responses, %0d core cycles",
             test_name, model.requests.size(), model.results_seen, model.results_lost, model.timeouts_seen,
             model.engine_requests, dn_forwards_seen, device_responses_sent, core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // WORKLOAD
  task automatic run_workload();
    bit [31:0] results_a, open_a, results_b, open_b, again;
    longint seen_a0, seen_a1, seen_b0, seen_b1, cycle_a, cycle_b;
    longint up_words_a, tx_edges_a, se_req_a;
    longint results, cycles;
    real gbps, occupancy, engine_rate;

    start_run();
    program_standard_table();
    mix_local = 45;
    mix_forward = 35;
    mix_reject = 15;
    mix_empty = 2;
    device_delay_min = 20;
    device_delay_max = 120;
    device_in_order = 0;
    engine_delay_min = 8;
    engine_delay_max = 120;
    host_background = 1;
    host_background_min = 4;
    host_background_max = 8;
    fork host_background_run(); join_none

    wait_core(1500);
    seen_a0 = model.results_seen;
    reg_write(REG_PERF_SNAPSHOT, 1);
    seen_a1 = model.results_seen;
    cycle_a = core_cycle;
    up_words_a = up_data_words;
    tx_edges_a = tx_edges;
    se_req_a = se_req_count;
    reg_read(REG_MERGE_RESULTS_SNAP, results_a);
    reg_read(REG_MERGE_OPEN_SNAP, open_a);

    wait_core(2500);
    seen_b0 = model.results_seen;
    reg_write(REG_PERF_SNAPSHOT, 1);
    seen_b1 = model.results_seen;
    cycle_b = core_cycle;
    reg_read(REG_MERGE_RESULTS_SNAP, results_b);
    reg_read(REG_MERGE_OPEN_SNAP, open_b);
    reg_read(REG_MERGE_RESULTS_SNAP, again);
    if (again != results_b) bench_fail("MERGE_RESULTS_SNAP changed without a snapshot");

    // Results written lead those seen on the host link by the host transmit FIFO.
    if (results_a < seen_a0 || results_a > seen_a1 + 144) bench_fail($sformatf("MERGE_RESULTS_SNAP %0d with %0d to %0d results seen on the host link", results_a, seen_a0, seen_a1));
    if (results_b < seen_b0 || results_b > seen_b1 + 144) bench_fail($sformatf("MERGE_RESULTS_SNAP %0d with %0d to %0d results seen on the host link", results_b, seen_b0, seen_b1));
    results = longint'(results_b) - longint'(results_a);
    cycles = longint'(open_b) - longint'(open_a);
    if (results <= 0 || cycles <= 0) bench_fail($sformatf("merge counters did not move: %0d results in %0d open cycles", results, cycles));
    if (results > cycles + 5 || results + 5 < cycles) bench_fail($sformatf("%0d results written in %0d open cycles, not one in each", results, cycles));
    if (cycles > cycle_b - cycle_a + 64) bench_fail($sformatf("%0d open cycles in a window of %0d cycles", cycles, cycle_b - cycle_a));
    if (!router_xoff_up_seen) bench_fail("the router never sent xoff to the host under sustained traffic");

    gbps = 256.0 * results / (cycles * core_period_ns);
    occupancy = 100.0 * (up_data_words - up_words_a) / (tx_edges - tx_edges_a);
    engine_rate = 1.0 * (se_req_count - se_req_a) / (cycle_b - cycle_a);
    $display("FIGURE merge_gbps %0.1f", gbps);
    $display("merge window %0d core cycles, %0d results in %0d open cycles", cycle_b - cycle_a, results, cycles);
    $display("host link occupancy %0.1f %% of tx cycles carry a result", occupancy);
    $display("engine interface rate %0.3f requests per core cycle (%0.1f Gb/s)", engine_rate, engine_rate * 256.0 / core_period_ns);

    // One request per word: requests now arrive no faster than the host link
    // returns results, so the link stays busy only if every word is taken in time.
    host_background = 0;
    settle("workload", 20000);
    host_single_slot = 1;
    mix_empty = 0;
    host_background_min = 8;
    host_background = 1;
    fork host_background_run(); join_none
    wait_core(400);
    up_words_a = up_data_words;
    tx_edges_a = tx_edges;
    wait_core(1500);
    occupancy = 100.0 * (up_data_words - up_words_a) / (tx_edges - tx_edges_a);
    $display("host link occupancy %0.1f %% with one request per word", occupancy);
    if (occupancy < 70.0) bench_fail($sformatf("host link carries results in %0.1f %% of tx cycles with one request per word at line rate", occupancy));
    host_single_slot = 0;

    host_background = 0;
    settle("workload with one request per word", 20000);
    check_counters();
    pass();
  endtask

  // BURSTS
  task automatic run_bursts();
    start_run();
    set_timeout(4, 32);
    program_standard_table();
    mix_empty = 10;

    for (int n = 1; n <= 8; n++) host_burst(n);
    for (int n = 8; n >= 1; n--) host_burst(n);
    for (int i = 0; i < 120; i++) begin
      int pick;
      while (host_q.size() > 30) @(posedge rx_up_clk);
      pick = $urandom_range(11);
      case (pick)
        0: host_burst($urandom_range(8, 1), 0, 0, 1);
        1: host_burst(8, 0, 0, 2);
        2: host_empty_burst();
        3: begin
          host_burst($urandom_range(4, 1), 0, 0, 3);
        end
        4: host_stray(0);
        5: host_stray(1);
        6: host_burst($urandom_range(8, 1), 0, 0, 4);
        7: host_burst(8, 0, 0, 5);
        default: host_burst($urandom_range(8, 1));
      endcase
    end

    device_in_order = 0;
    for (int i = 0; i < 40; i++) begin
      wait_core(40);
      case ($urandom_range(5))
        0: device_script_burst(1, $urandom_range(8, 1));
        1: device_script_burst(2, 9);
        2: device_script_burst(0, 0);
        3: device_script_burst(3, $urandom_range(4, 1));
        4: device_stray(0);
        default: device_stray(1);
      endcase
    end
    device_corrupt_pct = 5;
    host_traffic(40);
    device_corrupt_pct = 0;
    settle("bursts", 40000);
    check_counters();

    downstream_fifo_full();
    check_counters();
    pass();
  endtask

  // XOFF
  task automatic run_xoff();
    bit [31:0] dropped;
    start_run();
    program_standard_table();

    // host that ignores xoff, so that whole bursts are dropped
    host_honour_xoff = 0;
    mix_empty = 0;
    engine_delay_max = 30;
    for (int i = 0; i < 160; i++) begin
      while (host_q.size() > 24) @(posedge rx_up_clk);
      host_burst(8, 1, 1);
    end
    host_honour_xoff = 1;
    settle("host ignoring xoff", 30000);
    reg_read(counter_address("UP_RX_DROPPED"), dropped);
    if (dropped == 0) bench_fail("no burst was dropped while the host ignored xoff");
    if (!router_xoff_up_seen) bench_fail("the router never sent xoff while the host ignored it");
    check_counters();

    // host sends xoff: the result bursts stop, idle words go on
    host_background = 1;
    fork host_background_run(); join_none
    for (int round = 0; round < 2; round++) begin
      longint results_before;
      wait_core(300 + $urandom_range(200));
      host_xoff = 1;
      wait_core(60);
      results_before = model.results_seen;
      wait_core(400);
      if (model.results_seen != results_before) bench_fail("results reached the host long after it sent xoff");
      host_xoff = 0;
      wait_core(100);
      if (model.results_seen == results_before) bench_fail("results did not resume after the host cleared xoff");
    end

    // next device sends xoff: forwarded bursts pause
    for (int round = 0; round < 2; round++) begin
      longint forwards_before;
      wait_core(300 + $urandom_range(200));
      device_xoff = 1;
      wait_core(60);
      forwards_before = dn_forwards_seen;
      wait_core(400);
      if (dn_forwards_seen != forwards_before) bench_fail("forwards reached the next device long after it sent xoff");
      device_xoff = 0;
      wait_core(100);
      if (dn_forwards_seen == forwards_before) bench_fail("forwards did not resume after the next device cleared xoff");
    end
    host_background = 0;
    settle("xoff", 30000);
    check_counters();
    pass();
  endtask

  // CORE RESET
  task automatic run_core_reset();
    bit [31:0] status, value;
    start_run(600);
    reset_ports_checked = 1;
    program_standard_table();
    engine_delay_min = 50;
    engine_delay_max = 200;
    device_delay_min = 50;
    device_delay_max = 200;
    device_in_order = 0;
    host_background = 1;
    host_background_may_drop = 1;
    fork host_background_run(); join_none
    wait_core(1200 + $urandom_range(400));

    // An even number of snapshots leaves the snapshot request at its reset
    // level, so that only the reset itself can clear the values.
    repeat (2) begin
      reg_write(REG_PERF_SNAPSHOT, 1);
      wait_core(100);
    end
    reg_read(REG_MERGE_RESULTS_SNAP, value);
    if (value == 0) bench_fail("bench: MERGE_RESULTS_SNAP is zero before the core reset");

    // quiet host for a few cycles, then reset with answers outstanding
    // The engine holds se_req_ready low meanwhile, so that requests wait at
    // se_req when the reset takes effect.
    engine_ready_block = 1;
    wait_core(30);
    host_background = 0;
    host_pause = 1;
    wait_core(20);
    if (engine_pending.size() == 0 || device_pending.size() == 0) bench_fail("bench: no engine or device answers outstanding at the core reset");
    device_may_lose = 1;
    engine_edge3_inject = 1;
    engine_offer_in_reset = 1;
    @(posedge core_clk);
    core_rst_n <= 0;
    engine_ready_block = 0;
    wait_core(4);
    reg_read(REG_STATUS, status);
    if (!status[0]) bench_fail($sformatf("STATUS %08h does not show the core in reset", status));
    reg_write(REG_RANGE_COMMIT, 1, 1);
    reg_write(REG_RANGE_LOAD, 1, 1);
    reg_read(counter_address("REQUESTS"), value, 1);
    wait_core(8);
    @(posedge core_clk);
    core_rst_n <= 1;
    wait_core(4);
    reg_read(REG_STATUS, status);
    if (!status[4]) bench_fail($sformatf("STATUS %08h does not show the drain time", status));
    wait_core(60);
    device_may_lose = 0;
    if (!engine_edge3_done) bench_fail("bench: no engine result at edge 3");

    // table again, within the drain time
    program_standard_table();
    wait_status_clear(2000);
    if (engine_pending.size() != 0) bench_fail("bench: engine answers from before the reset outlast the drain time");
    if (device_pending.size() != 0) bench_fail("bench: responses from before the reset outlast the drain time");
    counter_expect("ENGINE_DROPPED", model.tally_lo["ENGINE_DROPPED"], model.tally_hi["ENGINE_DROPPED"]);
    counter_expect("REQUESTS", 0, 0);
    reg_expect(REG_MERGE_RESULTS_SNAP, 0, "MERGE_RESULTS_SNAP after the core reset");
    reg_expect(REG_MERGE_OPEN_SNAP, 0, "MERGE_OPEN_SNAP after the core reset");

    host_pause = 0;
    host_background_may_drop = 0;
    host_background = 1;
    fork host_background_run(); join_none
    wait_core(2000);
    host_background = 0;
    settle("after the core reset", 20000);
    check_counters();
    if (!core_reset_offer_seen) bench_fail("bench: no core reset with a request waiting on se_req and a result offered on se_rsp as it took effect");
    pass();
  endtask

  // RX RESETS
  task automatic run_rx_reset();
    bit [31:0] status, value;
    start_run();
    set_timeout(5, 40);
    program_standard_table();
    device_in_order = 0;

    // rx_up reset in mid-traffic
    host_background = 1;
    host_background_words = 1;
    fork host_background_run(); join_none
    wait_core(1000 + $urandom_range(300));
    host_background = 0;
    host_background_words = 0;
    host_background_may_drop = 1;
    @(posedge rx_up_clk);
    rx_up_rst_n <= 0;
    host_q.delete();
    host_counting = 0;
    repeat (3) @(posedge rx_up_clk);
    model.rx_up_reset();
    host_stray(0);
    host_burst(2, 1, 1, 1);
    reg_read(REG_STATUS, status);
    if (!status[1]) bench_fail($sformatf("STATUS %08h does not show rx_up in reset", status));
    reg_read(counter_address("UP_RX_GOOD"), value, 1);
    repeat (12) @(posedge rx_up_clk);
    host_q.delete();
    host_counting = 1;
    host_start_edge = 23;
    host_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
    host_burst(3, 0, 1);
    rx_up_rst_n <= 1;
    repeat (30) @(posedge rx_up_clk);
    if (!host_first_edge_hit) bench_fail("bench: start word at edge 23 not sent");
    host_background = 1;
    fork host_background_run(); join_none
    wait_core(800);
    host_background = 0;
    settle("after the rx_up reset", 20000);
    check_counters();

    // rx_dn reset in mid-traffic: lost responses end as timeouts
    device_delay_min = 20;
    device_delay_max = 80;
    host_background = 1;
    host_background_may_drop = 0;
    fork host_background_run(); join_none
    wait_core(800 + $urandom_range(300));
    @(posedge rx_dn_clk);
    rx_dn_rst_n <= 0;
    model.responses_at_risk(core_cycle - 24);
    device_may_lose = 1;
    device_pause = 1;
    device_counting = 0;
    model.rx_dn_reset();
    repeat (3) @(posedge rx_dn_clk);
    reg_read(REG_STATUS, status);
    if (!status[2]) bench_fail($sformatf("STATUS %08h does not show rx_dn in reset", status));
    reg_read(counter_address("DN_RX_GOOD"), value, 1);
    repeat (12) @(posedge rx_dn_clk);
    rx_dn_rst_n <= 1;
    repeat (2) @(posedge rx_dn_clk);
    device_counting = 1;
    model.rx_dn_reset();
    repeat (22) @(posedge rx_dn_clk);
    device_pause = 0;
    repeat (40) @(posedge rx_dn_clk);
    device_may_lose = 0;
    wait_core(1000);
    host_background = 0;
    settle("after the rx_dn reset", 20000);
    check_counters();
    pass();
  endtask

  // TX AND HCLK RESETS, COUNTER READS OF A DEAD DOMAIN
  task automatic tx_reset_pulse();
    @(posedge tx_clk);
    tx_rst_n <= 0;
    repeat (4) @(posedge tx_clk);
    model.tx_reset(0);
    repeat (10) @(posedge tx_clk);
    tx_rst_n <= 1;
    repeat (30) @(posedge tx_clk);
  endtask

  task automatic run_tx_hclk();
    bit [31:0] value;
    int flushed;
    int timeouts_before;
    int accepted_before;
    start_run();
    reset_ports_checked = 1;
    set_timeout(5, 40);
    program_standard_table();
    host_tag_from_id = 1;
    device_in_order = 0;

    // tx reset in mid-traffic
    host_background = 1;
    fork host_background_run(); join_none
    wait_core(1200 + $urandom_range(300));
    @(posedge tx_clk);
    tx_rst_n <= 0;
    repeat (4) @(posedge tx_clk);
    model.tx_reset(200);
    reg_read(REG_STATUS, value);
    if (!value[3]) bench_fail($sformatf("STATUS %08h does not show tx in reset", value));
    repeat (10) @(posedge tx_clk);
    tx_rst_n <= 1;
    wait_core(1000);
    host_background = 0;
    settle("after the tx reset", 20000);
    check_counters();

    // results held in the host transmit FIFO are lost at a tx reset
    reg_read(counter_address("MERGE_RESULTS"), value);
    accepted_before = model.accepted;
    host_ready_block = 1;
    host_traffic(6, 2, 6);
    wait (host_q.size() == 0);
    wait_core(600);
    counter_expect("MERGE_RESULTS", value + model.accepted - accepted_before, value + model.accepted - accepted_before);
    tx_reset_pulse();
    model.lose_expected();
    host_ready_block = 0;
    host_traffic(6, 2, 6);
    settle("after the tx reset with the host link held", 20000);
    check_counters();

    // forwards held in the downstream transmit FIFO are lost at a tx reset
    timeouts_before = model.timeouts_seen;
    mix_local = 0;
    mix_forward = 100;
    mix_reject = 0;
    device_ready_block = 1;
    host_traffic(3, 2, 4);
    wait (host_q.size() == 0);
    wait_core(40);
    flushed = model.flush_forwards(core_cycle);
    if (flushed < 6) bench_fail($sformatf("bench: only %0d forwards held at the tx reset", flushed));
    tx_reset_pulse();
    device_ready_block = 0;
    wait_quiet("forwards flushed by a tx reset", 20000);
    if (model.timeouts_seen < timeouts_before + flushed) bench_fail($sformatf("%0d of %0d flushed forwards ended as timeouts", model.timeouts_seen - timeouts_before, flushed));
    mix_local = 45;
    mix_forward = 35;
    mix_reject = 15;
    check_counters();

    // hclk reset in mid-traffic, access at edge 3
    host_background = 1;
    fork host_background_run(); join_none
    wait_core(500);
    @(posedge hclk);
    hrst_n <= 0;
    repeat (10) @(posedge hclk);
    hrst_n <= 1;
    ahb_transfer(1, REG_XOFF_LEVEL, 32'h30, 3'd2, 3);
    if (ahb_last_error) bench_fail("AHB write at edge 3 after the hclk reset ended with ERROR");
    reg_expect(REG_XOFF_LEVEL, 32'h30, "XOFF_LEVEL written at edge 3");
    reg_expect(REG_TICK_PERIOD, 256, "TICK_PERIOD after the hclk reset");
    reg_expect(REG_TIMEOUT, 15, "TIMEOUT after the hclk reset");
    reg_expect(REG_DRAIN, 4096, "DRAIN after the hclk reset");
    reg_expect(REG_RANGE_INDEX, 0, "RANGE_INDEX after the hclk reset");
    reg_expect(REG_RANGE_LOW, 0, "RANGE_LOW after the hclk reset");
    reg_expect(REG_RANGE_HIGH, 0, "RANGE_HIGH after the hclk reset");
    reg_expect(REG_RANGE_ACTION, 0, "RANGE_ACTION after the hclk reset");
    reg_expect(REG_STATUS, 0, "STATUS after the hclk reset");
    model.timeout_settings(15, 256);
    reg_write(REG_XOFF_LEVEL, 64);
    wait_core(800);
    host_background = 0;
    settle("after the hclk reset", 20000);
    check_counters();

    // counter read with rx_dn in reset, then with its clock stopped
    @(posedge rx_dn_clk);
    rx_dn_rst_n <= 0;
    device_counting = 0;
    repeat (4) @(posedge rx_dn_clk);
    reg_read(counter_address("DN_RX_GOOD"), value, 1);
    reg_read(counter_address("DN_RX_STRAY"), value, 1);
    repeat (8) @(posedge rx_dn_clk);
    rx_dn_rst_n <= 1;
    repeat (30) @(posedge rx_dn_clk);
    model.rx_dn_reset();
    device_counting = 1;
    counter_expect("DN_RX_GOOD", 0, 0);

    rx_dn_clock_stopped = 1;
    wait_core(8);
    reg_read(counter_address("DN_RX_GOOD"), value, 1);
    if (ahb_last_waits < 64 || ahb_last_waits > 96) bench_fail($sformatf("counter read with rx_dn_clk stopped ended after %0d wait states", ahb_last_waits));
    reg_read(counter_address("DN_RX_BAD"), value, 1);
    rx_dn_clock_stopped = 0;
    wait_core(40);
    counter_expect("DN_RX_GOOD", 0, 0);
    counter_expect("DN_RX_BAD", 0, 0);

    host_background = 1;
    fork host_background_run(); join_none
    wait_core(600);
    host_background = 0;
    settle("after the rx_dn clock stop", 20000);
    check_counters();
    if (!tx_reset_sending_seen) bench_fail("bench: no tx reset with both transmit ports sending as it took effect");
    pass();
  endtask

  // TAGS
  task automatic wait_forwards_settled(int limit);
    int waited;
    waited = 0;
    while (host_q.size() > 0 || model.expect_q.size() > 0 && !all_forwards_out()) begin
      wait_core(16);
      waited += 16;
      if (waited > limit) bench_fail("forwards do not reach the next device");
    end
  endtask

  function automatic bit all_forwards_out();
    foreach (model.expect_q[i]) begin
      lar_request r;
      bit [3:0] kinds;
      r = model.expect_q[i];
      kinds = model.allowed_kinds(r, core_cycle);
      if (kinds[KIND_FORWARD] && !r.seen_forward) return 0;
      if (kinds[KIND_LOCAL] && !r.seen_local) return 0;
    end
    return 1;
  endfunction

  // One forward that is never answered. Its timeout result is made between
  // TIMEOUT - 1 and TIMEOUT tick periods after it was classified.
  localparam int TIMEOUT_LATENCY = 64;   // arrival to classification plus result to the host

  task automatic timeout_probe(int ticks, int period);
    lar_request r;
    longint elapsed;
    int waited;
    set_timeout(0, period);
    set_timeout(ticks, period);
    wait_core(4);
    host_single_slot = 1;
    mix_local = 0;
    mix_forward = 100;
    mix_reject = 0;
    mix_empty = 0;
    host_burst(1);
    r = model.requests[model.requests.size() - 1];
    host_single_slot = 0;
    waited = 0;
    while (!r.done) begin
      wait_core(8);
      waited += 8;
      if (waited > ticks * period + 1000) bench_fail($sformatf("no timeout result with TIMEOUT %0d and TICK_PERIOD %0d", ticks, period));
    end
    elapsed = r.result_cycle - r.arrival;
    $display("timeout after %0d core cycles with TIMEOUT %0d and TICK_PERIOD %0d", elapsed, ticks, period);
    if (r.response_data.size() != 0 || elapsed <= longint'(ticks - 1) * period || elapsed > longint'(ticks) * period + TIMEOUT_LATENCY)
      bench_fail($sformatf("timeout result %0d core cycles after the request with TIMEOUT %0d and TICK_PERIOD %0d", elapsed, ticks, period));
  endtask

  // With dn_tx_ready held low no forward leaves the downstream transmit FIFO,
  // so no timed-out tag can be released and none is given out twice. Almost
  // every tag is taken while the timeout is off, by forwards ending with one
  // local request, which reaches the engine only after all of them are
  // classified. The timeout is then switched on, and once every age has surely
  // reached TIMEOUT each tag value is answered twice, lowest first, while the
  // router still works through the timeouts. All these answers must be
  // dropped and every forward must end as a timeout.
  task automatic timeout_with_link_held(int ticks, int period);
    int words = 128;
    int first, marker, waited;
    longint forwards_before;
    word_t data[$];
    int ids[$];
    link_word_t w;
    set_timeout(0, period);
    wait_core(4);
    device_ready_block = 1;
    device_hold_all = 1;
    mix_local = 0;
    mix_forward = 100;
    mix_reject = 0;
    mix_empty = 0;
    for (int i = 0; i < 2 * words - 1; i++) dbid_queue.push_back(pick_dbid(1));
    dbid_queue.push_back(pick_dbid(0));
    first = model.requests.size();
    marker = first + 2 * words - 1;
    forwards_before = dn_forwards_seen;
    host_traffic(words / BURST_MAX, BURST_MAX, BURST_MAX);
    waited = 0;
    while (!model.requests[marker].seen_local) begin
      wait_core(4);
      waited += 4;
      if (waited > 4000) bench_fail("the local request behind the held forwards never reached the engine");
    end
    set_timeout(ticks, period);
    wait_core(ticks * period + 16);

    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int t = 0; t < TAGS; t++) begin
        data.push_back(device_response(-1, 8'(t)));
        ids.push_back(-1);
        if (data.size() == BURST_MAX || t == TAGS - 1) begin
          device_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
          foreach (data[k]) device_q.push_back(link_word(0, data[k]));
          w = link_word(1, control_word(CTRL_END, 0, crc24(data)));
          w.responses = device_burst_data.size() + 1;
          device_burst_data.push_back(data);
          device_burst_ids.push_back(ids);
          device_q.push_back(w);
          data.delete();
          ids.delete();
        end
      end
    end
    while (device_q.size() > 0) @(posedge rx_dn_clk);
    wait_core(64);

    device_ready_block = 0;
    waited = 0;
    while (dn_forwards_seen - forwards_before < 2 * words - 1) begin
      wait_core(16);
      waited += 16;
      if (waited > 4000) bench_fail("held forwards do not reach the next device");
    end
    device_pending.delete();
    device_hold_all = 0;
    wait_quiet("timeouts with the downstream link held", 20000);
    for (int id = first; id < marker; id++) begin
      if (!model.requests[id].timed_out)
        bench_fail($sformatf("request %0d (router tag %0d) did not end as a timeout although its tag was answered only after TIMEOUT %0d x TICK_PERIOD %0d",
                             id, model.requests[id].router_tag, ticks, period));
    end
  endtask

  task automatic device_unknown_flood(int count);
    while (count > 0) begin
      word_t data[$];
      int ids[$];
      link_word_t w;
      for (int i = 0; i < BURST_MAX && count > 0; i++, count--) begin
        data.push_back(device_response(-1, 8'($urandom())));
        ids.push_back(-1);
      end
      device_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
      foreach (data[i]) device_q.push_back(link_word(0, data[i]));
      w = link_word(1, control_word(CTRL_END, 0, crc24(data)));
      w.responses = device_burst_data.size() + 1;
      device_burst_data.push_back(data);
      device_burst_ids.push_back(ids);
      device_q.push_back(w);
    end
  endtask

  // With every answer held and the timeout off, each of the 256 tags goes out
  // once and no request gets a 257th.
  task automatic tag_capacity_check();
    longint start_forwards;
    int waited;
    set_timeout(0, tick_period);
    wait_core(400);
    device_hold_all = 1;
    mix_local = 0;
    mix_forward = 100;
    mix_reject = 0;
    mix_empty = 0;
    start_forwards = dn_forwards_seen;
    host_traffic(TAGS / 16, 8, 8);
    waited = 0;
    while (dn_forwards_seen - start_forwards < TAGS) begin
      wait_core(16);
      waited += 16;
      if (waited > 4000) bench_fail($sformatf("only %0d of %0d tags in use with every answer held", dn_forwards_seen - start_forwards, TAGS));
    end
    host_burst(1);
    wait_core(400);
    if (dn_forwards_seen - start_forwards != TAGS) bench_fail($sformatf("%0d forwards with every answer held and %0d tags", dn_forwards_seen - start_forwards, TAGS));
    device_hold_all = 0;
    settle("all tags in use", 20000);
  endtask

  task automatic run_tags();
    int timed_out[$];
    start_run();
    set_timeout(5, 40);
    program_standard_table();
    device_in_order = 0;

    // duplicates, invented tags, lost and corrupted responses
    mix_local = 20;
    mix_forward = 70;
    mix_reject = 10;
    device_hold_all = 1;
    host_traffic(12, 2, 6);
    wait_forwards_settled(4000);
    for (int t = 0; t < TAGS; t++) begin
      if (model.tag_owner[t] == null && $urandom_range(3) == 0) device_send_unknown(8'(t), -1);
    end
    device_duplicate_pct = 20;
    device_lose_pct = 10;
    device_corrupt_pct = 10;
    device_hold_all = 0;
    wait_quiet("tag faults", 20000);
    device_duplicate_pct = 0;
    device_lose_pct = 0;
    device_corrupt_pct = 0;

    // answers for timed-out tags, after their timeout results
    foreach (model.requests[i]) begin
      if (model.requests[i].seen_forward && model.requests[i].response_data.size() == 0) timed_out.push_back(i);
    end
    foreach (timed_out[i]) device_send_unknown(model.requests[timed_out[i]].router_tag, timed_out[i]);
    wait_quiet("late answers", 4000);
    check_counters();

    // timeout times, with periods whose low bits differ
    device_hold_all = 1;
    timeout_probe(15, 13);
    timeout_probe(15, 25);
    timeout_probe(4, 100);
    timeout_probe(15, 1);
    device_pending.delete();
    device_hold_all = 0;
    set_timeout(5, 40);
    mix_local = 20;
    mix_forward = 70;
    mix_reject = 10;
    mix_empty = 3;

    // enough unknown responses to carry into the counter's second byte
    device_unknown_flood(300);
    wait_quiet("unknown responses", 4000);
    check_counters();

    // every tag timed out while the downstream link is held, then answered
    timeout_with_link_held(15, 1);
    set_timeout(5, 40);
    mix_local = 20;
    mix_forward = 70;
    mix_reject = 10;
    mix_empty = 3;

    // answers near the timeout
    device_delay_min = 150;
    device_delay_max = 230;
    host_traffic(10, 2, 6);
    wait_quiet("answers near the timeout", 20000);
    wait_core(400);
    check_counters();

    // uneven banks: even tags held, timeout off
    set_timeout(0, 40);
    device_delay_min = 8;
    device_delay_max = 40;
    device_hold_even = 1;
    mix_forward = 80;
    mix_local = 10;
    host_background = 1;
    fork host_background_run(); join_none
    wait_core(1800);
    device_hold_even = 0;
    wait_core(600);
    host_background = 0;
    settle("uneven tag banks", 20000);
    check_counters();

    // downstream link blocked for more than two timeout periods
    set_timeout(4, 32);
    device_delay_min = 10;
    device_delay_max = 40;
    host_background = 1;
    fork host_background_run(); join_none
    wait_core(400);
    device_xoff = 1;
    wait_core(350);
    device_xoff = 0;
    wait_core(400);
    device_ready_block = 1;
    wait_core(350);
    device_ready_block = 0;
    wait_core(600);
    host_background = 0;
    settle("blocked downstream link", 20000);
    wait_core(300);
    check_counters();

    tag_capacity_check();
    check_counters();
    pass();
  endtask

  // COUNTER CARRY
  // UNKNOWN_RESPONSES counted through both carries of its low bytes: 65,535
  // responses to tags that are not in use leave it at 0x0000FFFF, and two more
  // take it to 0x00010001. This takes about 53 us of link time, so it is a run
  // of its own, outside the short set.
  task automatic run_counter_carry();
    start_run();
    device_unknown_flood(65535);
    wait_quiet("unknown responses up to 0xFFFF", 100000);
    counter_expect("UNKNOWN_RESPONSES", 65535, 65535);
    device_unknown_flood(2);
    wait_quiet("unknown responses past 0xFFFF", 4000);
    counter_expect("UNKNOWN_RESPONSES", 65537, 65537);
    check_counters();
    pass();
  endtask

  // WINDOW AND ENGINE
  task automatic run_engine();
    start_run();
    program_standard_table();
    mix_local = 85;
    mix_forward = 5;
    mix_reject = 5;

    // window exhaustion
    engine_hold = 1;
    host_background = 1;
    fork host_background_run(); join_none
    wait_core(1600);
    if (se_req_count > WINDOW) bench_fail($sformatf("%0d engine requests with the engine holding every result", se_req_count));
    if (model.last_engine_id < 0) bench_fail("no engine request while the window should fill");
    if (model.requests[model.last_engine_id].order + 1 - model.results_seen < WINDOW - 32)
      bench_fail($sformatf("window did not fill: %0d requests taken, %0d results", model.requests[model.last_engine_id].order + 1, model.results_seen));
    engine_hold = 0;
    wait_core(1000);

    // back-pressure and out-of-order results
    engine_ready_low_pct = 50;
    engine_delay_min = 1;
    engine_delay_max = 300;
    wait_core(1500);
    engine_ready_block = 1;
    wait_core(300);
    engine_ready_block = 0;
    engine_ready_low_pct = 10;

    // duplicates and results for wrong sequences
    engine_duplicate_pct = 15;
    mix_local = 50;
    mix_forward = 35;
    for (int i = 0; i < 200; i++) begin
      engine_item_t item;
      wait_core($urandom_range(12, 2));
      item.data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      case ($urandom_range(2))
        0: begin
          item.seq = 16'($urandom_range(511)) | 16'($urandom_range(127, 1) << 9);
          engine_inject.push_back(item);
        end
        1: begin
          int id;
          id = model.requests.size() - 1 - $urandom_range(200, 20);
          if (id >= 0 && model.requests[id].state == REQ_TAKEN && model.requests[id].seen_forward) begin
            item.seq = 16'(model.requests[id].seq);
            engine_inject.push_back(item);
          end
        end
        default: begin
          int id;
          id = model.requests.size() - 1 - $urandom_range(300, 60);
          if (id >= 0 && model.requests[id].state == REQ_TAKEN && model.requests[id].done) begin
            item.seq = 16'(model.requests[id].seq);
            engine_inject.push_back(item);
          end
        end
      endcase
    end
    engine_duplicate_pct = 0;
    host_background = 0;
    settle("engine faults", 20000);
    check_counters();

    // A fixed engine delay and spaced words make each local request wait at
    // the head of the window for its own result while responses arrive. Every
    // sequence number takes a local request once.
    engine_ready_low_pct = 0;
    engine_delay_min = 100;
    engine_delay_max = 100;
    device_delay_min = 4;
    device_delay_max = 12;
    device_in_order = 0;
    mix_empty = 0;
    host_start_gap = 5;
    for (int slot = 0; slot < 2; slot++) begin
      host_pair_local = slot;
      host_traffic(WINDOW / 2, 1, 1);
    end
    host_pair_local = -1;
    host_start_gap = 0;
    settle("engine at the head of the window", 20000);
    check_counters();
    pass();
  endtask

  // Load works below RANGE_ENTRIES and fails at and above it.
  task automatic range_entries(output int entries);
    entries = -1;
    for (int i = 0; i < 128; i++) begin
      reg_write(REG_RANGE_INDEX, i);
      ahb_transfer(1, REG_RANGE_LOAD, 1, 3'd2);
      if (ahb_last_error && entries < 0) entries = i;
      if (!ahb_last_error && entries >= 0) bench_fail($sformatf("RANGE_LOAD of entry %0d works above the first failing entry %0d", i, entries));
    end
    if (entries < 16 || entries > 80) bench_fail($sformatf("RANGE_LOAD shows %0d range entries", entries));
    $display("range table has %0d entries", entries);
  endtask

  // RANGE TABLE SWEEP
  // Entry e owns 0x20000 IDs from e * 0x20000. Its low bound sits a few
  // thousand IDs in, and every fifth entry is narrow, with both bounds in one
  // upper half, so that the half compares meet every case.
  bit [23:0] sweep_low [128];
  bit [23:0] sweep_high [128];
  bit [1:0]  sweep_action [128];
  bit        sweep_valid [128];

  task automatic sweep_entry(int entry, bit [1:0] action, bit valid, bit overlap);
    bit [23:0] base;
    base = 24'(entry) << 17;
    sweep_low[entry] = base + 24'h002000 + 24'($urandom_range(12'h7FE, 1));
    if (entry % 5 == 4) sweep_high[entry] = sweep_low[entry] + 24'($urandom_range(12'hFFE - sweep_low[entry][11:0], 1));
    else sweep_high[entry] = base + 24'h01C000 + 24'($urandom_range(12'hFFE, 1));
    if (overlap) sweep_high[entry] = base + 24'h024000;
    sweep_action[entry] = action;
    sweep_valid[entry] = valid;
    range_write(7'(entry), sweep_low[entry], sweep_high[entry], action, valid);
  endtask

  // IDs at, inside and outside both bounds, and IDs that share a bound's
  // upper half.
  task automatic sweep_ids(int entry, bit all);
    bit [23:0] low, high;
    low = sweep_low[entry];
    high = sweep_high[entry];
    dbid_queue.push_back(low);
    dbid_queue.push_back(high);
    if (!all) return;
    dbid_queue.push_back(low - 24'd1);
    dbid_queue.push_back(low + 24'd1);
    dbid_queue.push_back(high - 24'd1);
    dbid_queue.push_back(high + 24'd1);
    dbid_queue.push_back({low[23:12], 12'h000});
    dbid_queue.push_back({low[23:12], 12'hFFF});
    dbid_queue.push_back({high[23:12], 12'h000});
    dbid_queue.push_back({high[23:12], 12'hFFF});
    dbid_queue.push_back({low[23:12] + 12'd1, 12'h000});
    dbid_queue.push_back({high[23:12] - 12'd1, 12'hFFF});
    dbid_queue.push_back(24'($urandom_range(high, low)));
  endtask

  task automatic sweep_traffic(string what);
    dbid_queue.shuffle();
    mix_empty = 0;
    wait_core(16);
    while (dbid_queue.size() > 0) begin
      while (host_q.size() > 24) @(posedge rx_up_clk);
      host_burst(dbid_queue.size() >= 2 * BURST_MAX ? BURST_MAX : (dbid_queue.size() + 1) / 2);
    end
    wait_quiet(what, 20000);
  endtask

  task automatic sweep_read_back(int entries);
    for (int e = 0; e < entries; e++) begin
      reg_write(REG_RANGE_INDEX, e);
      reg_write(REG_RANGE_LOAD, 1);
      reg_expect(REG_RANGE_LOW, sweep_low[e], $sformatf("RANGE_LOW of entry %0d", e));
      reg_expect(REG_RANGE_HIGH, sweep_high[e], $sformatf("RANGE_HIGH of entry %0d", e));
      reg_expect(REG_RANGE_ACTION, {27'd0, sweep_valid[e], 2'd0, sweep_action[e]}, $sformatf("RANGE_ACTION of entry %0d", e));
    end
  endtask

  task automatic run_table();
    int entries;
    start_run();
    range_entries(entries);
    device_in_order = 0;

    // disjoint entries, local and forward alternating, every bound tried
    for (int e = 0; e < entries; e++) sweep_entry(e, 2'(e % 2), 1, 0);
    for (int e = 0; e < entries; e++) sweep_ids(e, 1);
    sweep_traffic("disjoint entries");

    // each even entry reaches over the low bound of the next, actions swapped
    for (int e = 0; e < entries; e++) sweep_entry(e, 2'((e + 1) % 2), 1, e % 2 == 0 && e + 1 < entries);
    for (int e = 0; e < entries; e++) sweep_ids(e, 0);
    sweep_traffic("overlapping entries");

    // reject actions, every third entry not valid
    for (int e = 0; e < entries; e++) sweep_entry(e, 2'(2 + e % 2), e % 3 != 0, 0);
    for (int e = 0; e < entries; e++) sweep_ids(e, 0);
    sweep_traffic("reject and invalid entries");
    sweep_read_back(entries);

    check_counters();
    pass();
  endtask

  // RANGE TABLE AND AHB
  task automatic run_range_ahb();
    bit [31:0] value;
    int entries;
    bit [11:0] unmapped [11];
    unmapped = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h044, 12'h0FC, 12'h130, 12'h13C, 12'h16C, 12'h200, 12'hFFC};
    start_run();

    // reset values, widths, write-only registers
    reg_expect(REG_XOFF_LEVEL, 64, "XOFF_LEVEL reset value");
    reg_expect(REG_TICK_PERIOD, 256, "TICK_PERIOD reset value");
    reg_expect(REG_TIMEOUT, 15, "TIMEOUT reset value");
    reg_expect(REG_RANGE_INDEX, 0, "RANGE_INDEX reset value");
    reg_expect(REG_RANGE_LOW, 0, "RANGE_LOW reset value");
    reg_expect(REG_RANGE_HIGH, 0, "RANGE_HIGH reset value");
    reg_expect(REG_RANGE_ACTION, 0, "RANGE_ACTION reset value");
    reg_write(REG_XOFF_LEVEL, 32'hFFFFFFFF);
    reg_expect(REG_XOFF_LEVEL, 32'h7F, "XOFF_LEVEL width");
    reg_write(REG_XOFF_LEVEL, 64);
    reg_write(REG_TICK_PERIOD, 32'hFFFFFFFF);
    reg_expect(REG_TICK_PERIOD, 32'hFFFF, "TICK_PERIOD width");
    reg_write(REG_TICK_PERIOD, 256);
    reg_write(REG_TIMEOUT, 32'hFFFFFFFF);
    reg_expect(REG_TIMEOUT, 32'hF, "TIMEOUT width");
    reg_write(REG_TIMEOUT, 15);
    reg_write(REG_DRAIN, 32'hFFFFFFFF);
    reg_expect(REG_DRAIN, 32'hFFFF, "DRAIN width");
    reg_write(REG_DRAIN, 64);
    reg_write(REG_RANGE_INDEX, 32'hFFFFFFFF);
    reg_expect(REG_RANGE_INDEX, 32'h7F, "RANGE_INDEX width");
    reg_write(REG_RANGE_LOW, 32'hFFFFFFFF);
    reg_expect(REG_RANGE_LOW, 32'hFFFFFF, "RANGE_LOW width");
    reg_write(REG_RANGE_HIGH, 32'hFFFFFFFF);
    reg_expect(REG_RANGE_HIGH, 32'hFFFFFF, "RANGE_HIGH width");
    reg_write(REG_RANGE_ACTION, 32'hFFFFFFFF);
    reg_expect(REG_RANGE_ACTION, 32'h13, "RANGE_ACTION width");
    reg_expect(REG_RANGE_COMMIT, 0, "RANGE_COMMIT read");
    reg_expect(REG_RANGE_LOAD, 0, "RANGE_LOAD read");
    reg_expect(REG_PERF_SNAPSHOT, 0, "PERF_SNAPSHOT read");
    model.timeout_settings(15, 256);

    range_entries(entries);

    // ERROR cases, each leaving the registers unchanged
    range_stage(7'(entries), 24'h00ABCD, 24'hFFFFFF, ACTION_REJECT, 1);
    reg_write(REG_RANGE_COMMIT, 1, 1);
    reg_write(REG_RANGE_INDEX, 127);
    reg_write(REG_RANGE_COMMIT, 1, 1);
    reg_write(REG_RANGE_LOAD, 1, 1);
    reg_expect(REG_RANGE_LOW, 24'h00ABCD, "RANGE_LOW after a failed load");
    reg_write(REG_XOFF_LEVEL, 64);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1, REG_XOFF_LEVEL, 32'h11, 3'(size));
      if (!ahb_last_error) bench_fail($sformatf("write of size %0d ended with OKAY", size));
      ahb_transfer(0, REG_ID, 0, 3'(size));
      if (!ahb_last_error) bench_fail($sformatf("read of size %0d ended with OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1, REG_XOFF_LEVEL + 12'(offset), 32'h12, 3'd2);
      if (!ahb_last_error) bench_fail($sformatf("misaligned write at offset %0d ended with OKAY", offset));
      ahb_transfer(0, REG_ID + 12'(offset), 0, 3'd2);
      if (!ahb_last_error) bench_fail($sformatf("misaligned read at offset %0d ended with OKAY", offset));
    end
    for (int i = 0; i < 11; i++) begin
      reg_read(unmapped[i], value, 1);
      reg_write(unmapped[i], 32'hFFFFFFFF, 1);
    end
    reg_write(REG_ID, 0, 1);
    reg_write(REG_STATUS, 32'hFF, 1);
    for (int i = 0; i < 23; i++) reg_write(counter_address(COUNTER_NAMES[i]), 32'h1234, 1);
    reg_expect(REG_XOFF_LEVEL, 64, "XOFF_LEVEL after refused writes");
    reg_expect(REG_ID, 32'h4C415201, "ID after a refused write");
    counter_expect("REQUESTS", 0, 0);

    // load read-back
    range_write(9, 24'h123456, 24'h234567, 2'd3, 1);
    range_stage(2, 24'h0, 24'h1, 0, 0);
    reg_write(REG_RANGE_INDEX, 9);
    reg_write(REG_RANGE_LOAD, 1);
    reg_expect(REG_RANGE_LOW, 24'h123456, "RANGE_LOW after load");
    reg_expect(REG_RANGE_HIGH, 24'h234567, "RANGE_HIGH after load");
    reg_expect(REG_RANGE_ACTION, 32'h13, "RANGE_ACTION after load");
    reg_expect(REG_RANGE_INDEX, 9, "RANGE_INDEX after load");
    range_write(9, 24'h123456, 24'h234567, 2'd3, 0);
    reg_write(REG_RANGE_LOAD, 1);
    reg_expect(REG_RANGE_ACTION, 32'h03, "RANGE_ACTION after load of an invalid entry");

    // overlapping entries and a high entry
    program_standard_table();
    range_write(7'(entries - 1), 24'hF00000, 24'hFFFFFF, ACTION_LOCAL, 1);
    range_write(6, 24'h180000, 24'h1BFFFF, ACTION_LOCAL, 1);
    range_write(7, 24'h800000, 24'h7FFFFF, ACTION_LOCAL, 1);

    // commits to an entry in use while matching requests flow
    mix_local = 40;
    mix_forward = 40;
    mix_reject = 10;
    host_background = 1;
    fork host_background_run(); join_none
    for (int i = 0; i < 40; i++) begin
      wait_core($urandom_range(60, 5));
      case ($urandom_range(3))
        0: range_write(1, 24'h100000, 24'h1FFFFF, ACTION_LOCAL, 1);
        1: range_write(1, 24'h100000, 24'h1FFFFF, ACTION_FORWARD, 1);
        2: range_write(1, 24'h100000, 24'h1FFFFF, ACTION_REJECT, 1);
        default: range_write(1, 24'h140000, 24'h1FFFFF, ACTION_FORWARD, $urandom_range(1));
      endcase
      if ($urandom_range(3) == 0) range_write(0, 24'h000000, 24'h0FFFFF, $urandom_range(1) ? ACTION_FORWARD : ACTION_LOCAL, 1);
    end
    range_write(1, 24'h100000, 24'h1FFFFF, ACTION_FORWARD, 1);
    range_write(0, 24'h000000, 24'h0FFFFF, ACTION_LOCAL, 1);
    wait_core(400);
    host_background = 0;
    settle("range commits", 20000);
    check_counters();
    pass();
  endtask

  // REGISTERS
  // Timeout settings changed while requests are in flight, range entries read
  // back after a core reset, and reads that follow the write they depend on
  // without an idle cycle.
  int     dn_watch_id = -1;
  longint dn_watch_shown = -1;

  // First tx edge with the watched request's data word on dn_tx, taken or held.
  always @(posedge tx_clk) begin
    if (dn_watch_id >= 0 && dn_watch_shown < 0 && tx_running && dn_tx_valid === 1'b1 && dn_tx_ctrl === 1'b0) begin
      if (slot_id(dn_tx_data[127:0]) == dn_watch_id || (dn_tx_data[255:248] != OPCODE_IDLE && slot_id(dn_tx_data[255:128]) == dn_watch_id))
        dn_watch_shown = core_cycle;
    end
  end

  task automatic set_tick_period(int period);
    reg_write(REG_TICK_PERIOD, period);
    tick_period = period;
    model.timeout_settings(timeout_ticks, period, core_cycle);
  endtask

  function automatic int results_in(int first, int count);
    int done;
    done = 0;
    for (int id = first; id < first + count; id++) begin
      if (model.requests[id].done) done++;
    end
    return done;
  endfunction

  // The next device's answer to one request, moved to a given core cycle.
  task automatic answer_at(int id, longint due);
    bit moved;
    int waited;
    moved = 0;
    waited = 0;
    while (!moved) begin
      foreach (device_pending[i]) begin
        if (device_pending[i].id == id) begin
          device_pending[i].due = due;
          moved = 1;
        end
      end
      if (!moved) begin
        @(posedge core_clk);
        waited++;
        if (waited > 200) bench_fail($sformatf("bench: request %0d never reached the next device", id));
      end
    end
  endtask

  // Entry i holds 0x(i+1)01111 to 0x(i+1)02222 with action i mod 4, valid
  // when i is odd. A core reset must clear the valid bits alone.
  task automatic range_load_after_core_reset();
    for (int e = 0; e < 6; e++) range_write(7'(e), {4'(e + 1), 20'h01111}, {4'(e + 1), 20'h02222}, 2'(e % 4), e % 2 == 1);

    @(posedge core_clk);
    core_rst_n <= 0;
    wait_core(20);
    @(posedge core_clk);
    core_rst_n <= 1;
    wait_core(300);

    for (int e = 0; e < 6; e++) begin
      reg_write(REG_RANGE_INDEX, e);
      reg_write(REG_RANGE_LOAD, 1);
      reg_expect(REG_RANGE_LOW, {4'(e + 1), 20'h01111}, $sformatf("RANGE_LOW of entry %0d after a core reset", e));
      reg_expect(REG_RANGE_HIGH, {4'(e + 1), 20'h02222}, $sformatf("RANGE_HIGH of entry %0d after a core reset", e));
      reg_expect(REG_RANGE_ACTION, 32'(e % 4), $sformatf("RANGE_ACTION of entry %0d after a core reset", e));
    end
  endtask

  task automatic forward_everything();
    range_write(0, 24'h000000, 24'hFFFFFF, ACTION_FORWARD, 1);
    mix_local = 0;
    mix_forward = 100;
    mix_reject = 0;
    mix_empty = 0;
  endtask

  // Four forwards that are never answered, sent right after TICK_PERIOD goes
  // from 0 back to 16, time out as any others do.
  task automatic tick_after_timeout_off();
    int first, waited;
    longint elapsed;
    set_timeout(3, 16);
    wait_core(64);

    set_tick_period(0);
    wait_core($urandom_range(500, 50));
    set_tick_period(16);

    device_hold_all = 1;
    host_single_slot = 1;
    first = model.requests.size();
    host_burst(4);
    host_single_slot = 0;
    waited = 0;
    while (results_in(first, 4) < 4) begin
      wait_core(8);
      waited += 8;
      if (waited > 3 * 16 + 1000)
        bench_fail($sformatf("%0d of 4 timeout results %0d core cycles after TICK_PERIOD went from 0 back to 16 with TIMEOUT 3", results_in(first, 4), waited));
    end
    for (int id = first; id < first + 4; id++) begin
      elapsed = model.requests[id].result_cycle - model.requests[id].arrival;
      if (elapsed <= 2 * 16 || elapsed > 3 * 16 + TIMEOUT_LATENCY)
        bench_fail($sformatf("timeout result %0d core cycles after request %0d with TIMEOUT 3 and TICK_PERIOD 16 just back from 0", elapsed, id));
    end
    device_pending.delete();
    device_hold_all = 0;
  endtask

  // A forward times out while dn_tx_ready holds it in the downstream transmit
  // FIFO. Just after it is first shown on dn_tx the timeout is turned off, and
  // the next device answers it about 20 core cycles later, while new forwards
  // are taking tags. The quarantine of its tag holds while the timeout is off,
  // so the answer is dropped and no other forward gets the tag.
  task automatic quarantine_with_timeout_off();
    lar_request held;
    int waited;
    longint on_cycle;
    set_timeout(3, 16);
    device_in_order = 0;
    device_delay_min = 60;
    device_delay_max = 100;
    device_ready_block = 1;
    wait_core(16);

    host_single_slot = 1;
    host_burst(1);
    host_single_slot = 0;
    held = model.requests[model.requests.size() - 1];
    waited = 0;
    while (!held.done) begin
      wait_core(8);
      waited += 8;
      if (waited > 3 * 16 + 400) bench_fail($sformatf("no timeout result for request %0d held in the downstream transmit FIFO", held.id));
    end

    dn_watch_id = held.id;
    dn_watch_shown = -1;
    host_background_min = 4;
    host_background_max = 8;
    host_background = 1;
    fork host_background_run(); join_none
    wait_core($urandom_range(40, 20));
    device_ready_block = 0;

    waited = 0;
    while (dn_watch_shown < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400) bench_fail($sformatf("request %0d never reached dn_tx after dn_tx_ready went high", held.id));
    end
    fork
      set_tick_period(0);
      answer_at(held.id, dn_watch_shown + 20);
    join
    $display("timeout off %0d core cycles after request %0d was shown on dn_tx", core_cycle - dn_watch_shown, held.id);

    waited = 0;
    while (held.response_cycle.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400) bench_fail($sformatf("bench: the next device never answered request %0d", held.id));
    end
    $display("answer to request %0d delivered %0d core cycles after it was shown on dn_tx", held.id, held.response_cycle[0] - dn_watch_shown);
    wait_core(100);
    host_background = 0;
    wait_core(200);

    on_cycle = core_cycle;
    set_tick_period(16);
    settle("answer to a timed-out forward with the timeout off", 20000);
    for (int id = held.id + 1; id < model.requests.size(); id++) begin
      if (model.requests[id].seen_forward && model.requests[id].forward_cycle < on_cycle && model.requests[id].router_tag == held.router_tag)
        bench_fail($sformatf("tag %0d of timed-out request %0d went to request %0d while the timeout was off", held.router_tag, held.id, id));
    end
    dn_watch_id = -1;
    host_background_min = 1;
    host_background_max = 8;
    device_delay_min = 8;
    device_delay_max = 40;
  endtask

  // 200 forwards that are never answered all reach TIMEOUT at one tick, and
  // the timeout is turned off about 60 core cycles later, while their timeout
  // results are still being made. Each must still get its result.
  task automatic expiry_with_timeout_off();
    int first, waited;
    longint restart;
    device_hold_all = 1;
    reg_write(REG_TICK_PERIOD, 4096);
    reg_write(REG_TIMEOUT, 0);
    model.timeout_settings(0, 4096, core_cycle);

    // The tick count starts again at this write.
    reg_write(REG_TIMEOUT, 1);
    restart = core_cycle;
    timeout_ticks = 1;
    tick_period = 4096;
    model.timeout_settings(1, 4096, restart);
    wait_core(50);

    first = model.requests.size();
    for (int i = 0; i < 12; i++) host_burst(8);
    host_burst(4);
    while (core_cycle < restart + 4096 + 60) @(posedge core_clk);
    $display("%0d of 200 timeout results before TICK_PERIOD 0", results_in(first, 200));
    set_tick_period(0);

    waited = 0;
    while (results_in(first, 200) < 200) begin
      wait_core(8);
      waited += 8;
      if (waited > 3000)
        bench_fail($sformatf("%0d of 200 timeout results within 3000 core cycles of TICK_PERIOD 0, written after their ages reached TIMEOUT", results_in(first, 200)));
    end
    device_pending.delete();
    device_hold_all = 0;
    set_timeout(3, 16);
    settle("timeout results with the timeout off", 20000);
  endtask

  // A forward that is never answered is classified while TIMEOUT is 0, and
  // TIMEOUT is then written 2. Its age keeps the 15 ticks it started with, and
  // the first tick after the write can come within one period. A period as
  // long as the allowed latency makes an age of 16 ticks fail as well.
  localparam int AGE_TICK_PERIOD = 64;

  task automatic age_started_with_timeout_off();
    lar_request r;
    longint written, elapsed;
    int waited;
    device_hold_all = 1;
    set_timeout(0, AGE_TICK_PERIOD);
    wait_core(16);

    host_single_slot = 1;
    host_burst(1);
    host_single_slot = 0;
    r = model.requests[model.requests.size() - 1];
    waited = 0;
    while (!r.seen_forward) begin
      wait_core(8);
      waited += 8;
      if (waited > 400) bench_fail($sformatf("request %0d never reached the next device with the timeout off", r.id));
    end

    set_timeout(2, AGE_TICK_PERIOD);
    written = core_cycle;
    waited = 0;
    while (!r.done) begin
      wait_core(8);
      waited += 8;
      if (waited > 15 * AGE_TICK_PERIOD + 1000)
        bench_fail($sformatf("no timeout result for request %0d, classified while TIMEOUT was 0", r.id));
    end
    elapsed = r.result_cycle - written;
    $display("timeout result %0d core cycles after TIMEOUT 2 was written, for a forward classified while TIMEOUT was 0", elapsed);
    if (!r.timed_out || elapsed <= longint'(14 * AGE_TICK_PERIOD) || elapsed > longint'(15 * AGE_TICK_PERIOD) + longint'(TIMEOUT_LATENCY))
      bench_fail($sformatf("timeout result %0d core cycles after TIMEOUT 2 was written, for request %0d classified while TIMEOUT was 0 (15 ticks of %0d expected)",
                           elapsed, r.id, AGE_TICK_PERIOD));
    device_pending.delete();
    device_hold_all = 0;
    set_timeout(3, 16);
  endtask

  // A forward times out while dn_tx_ready holds it in the downstream transmit
  // FIFO, and TIMEOUT is written 0 before it leaves, so its quarantine starts
  // with 15 ticks. TIMEOUT is then written 2 and the next device answers it
  // about 8 periods later, while new forwards are taking tags. The first tick
  // can come within one period of the write, so no forward may get the tag
  // until 14 periods after it.
  localparam int QUARANTINE_TICK_PERIOD = 16;

  task automatic quarantine_started_with_timeout_off();
    lar_request held;
    int waited;
    longint write_cycle, written, window_end;
    string when;
    set_timeout(3, QUARANTINE_TICK_PERIOD);
    device_in_order = 0;
    device_ready_block = 1;
    wait_core(16);

    host_single_slot = 1;
    host_burst(1);
    host_single_slot = 0;
    held = model.requests[model.requests.size() - 1];
    waited = 0;
    while (!held.done) begin
      wait_core(8);
      waited += 8;
      if (waited > 3 * QUARANTINE_TICK_PERIOD + 400) bench_fail($sformatf("no timeout result for request %0d held in the downstream transmit FIFO", held.id));
    end
    set_timeout(0, QUARANTINE_TICK_PERIOD);

    dn_watch_id = held.id;
    dn_watch_shown = -1;
    host_background_min = 4;
    host_background_max = 8;
    host_background = 1;
    fork host_background_run(); join_none
    wait_core($urandom_range(40, 20));
    device_ready_block = 0;

    waited = 0;
    while (dn_watch_shown < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400) bench_fail($sformatf("request %0d never reached dn_tx after dn_tx_ready went high", held.id));
    end

    // The answer is held back until its time is known after the write below.
    answer_at(held.id, dn_watch_shown + 100000);
    write_cycle = dn_watch_shown + $urandom_range(60, 30);
    while (core_cycle < write_cycle) @(posedge core_clk);

    set_timeout(2, QUARANTINE_TICK_PERIOD);
    written = core_cycle;
    answer_at(held.id, written + 8 * QUARANTINE_TICK_PERIOD);
    $display("TIMEOUT 2 written %0d core cycles after request %0d was shown on dn_tx with TIMEOUT 0", written - dn_watch_shown, held.id);

    // tag reuse watch
    window_end = written + 14 * QUARANTINE_TICK_PERIOD;
    while (core_cycle < window_end + 100 || held.response_cycle.size() == 0) begin
      @(posedge core_clk);
      if (core_cycle > window_end + 1000) bench_fail($sformatf("bench: the next device never answered request %0d", held.id));
      for (int id = held.id + 1; id < model.requests.size(); id++) begin
        if (model.requests[id].seen_forward && model.requests[id].forward_cycle < window_end && model.requests[id].router_tag == held.router_tag) begin
          if (model.requests[id].forward_cycle < written) when = $sformatf("%0d core cycles before", written - model.requests[id].forward_cycle);
          else when = $sformatf("%0d core cycles after", model.requests[id].forward_cycle - written);
          bench_fail($sformatf("tag %0d of timed-out request %0d went to request %0d %s TIMEOUT 2 was written, though its quarantine started while TIMEOUT was 0 (15 ticks of %0d expected)",
                               held.router_tag, held.id, id, when, QUARANTINE_TICK_PERIOD));
        end
      end
    end
    $display("answer to request %0d delivered %0d core cycles after TIMEOUT 2 was written", held.id, held.response_cycle[0] - written);
    host_background = 0;

    settle("answer to a forward whose quarantine started with TIMEOUT 0", 20000);
    dn_watch_id = -1;
    host_background_min = 1;
    host_background_max = 8;
    set_timeout(3, 16);
  endtask

  // PERF_SNAPSHOT, then reads of both snapshots in the next two address
  // phases, at rest. The master process is idle here, and the three transfers
  // are driven back to back from this task. They are driven and sampled at the
  // falling edge of hclk, away from the edges where the router samples, so that
  // the order of processes at an edge cannot move a transfer by a cycle.
  task automatic snapshot_straight_after_write();
    bit [31:0] results, open, old_results, old_open, results_snap, open_snap;
    reg_read(counter_address("MERGE_RESULTS"), results);
    reg_read(counter_address("MERGE_OPEN_CYCLES"), open);
    reg_read(REG_MERGE_RESULTS_SNAP, old_results);
    reg_read(REG_MERGE_OPEN_SNAP, old_open);
    if (old_results == results || old_open == open) bench_fail("bench: merge counters unchanged since the last PERF_SNAPSHOT");

    // write address phase
    @(negedge hclk);
    if (ahb_readyout !== 1'b1) bench_fail("ahb_readyout low before the PERF_SNAPSHOT address phase");
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_size = 3'd2;
    ahb_write = 1;
    ahb_addr = REG_PERF_SNAPSHOT;

    // write data phase, first read address phase
    @(negedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) bench_fail("PERF_SNAPSHOT write did not end with OKAY at once");
    ahb_wdata = 1;
    ahb_write = 0;
    ahb_addr = REG_MERGE_RESULTS_SNAP;

    // first read data phase, second read address phase
    @(negedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) bench_fail("MERGE_RESULTS_SNAP read did not end with OKAY at once");
    results_snap = ahb_rdata;
    ahb_addr = REG_MERGE_OPEN_SNAP;

    // second read data phase
    @(negedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) bench_fail("MERGE_OPEN_SNAP read did not end with OKAY at once");
    open_snap = ahb_rdata;
    ahb_sel = 0;
    ahb_trans = 2'b00;
    @(negedge hclk);

    if (results_snap != results || open_snap != open)
      bench_fail($sformatf("MERGE_RESULTS_SNAP %0d and MERGE_OPEN_SNAP %0d read straight after PERF_SNAPSHOT, expected %0d and %0d (%0d and %0d before)",
                           results_snap, open_snap, results, open, old_results, old_open));
    counter_expect("MERGE_RESULTS", results, results);
    counter_expect("MERGE_OPEN_CYCLES", open, open);
  endtask

  // TIMEOUT lowered after the requests have left. With TIMEOUT 8 and
  // TICK_PERIOD 128, 16 forwards and, two periods later, 240 more wait in the
  // downstream transmit FIFO and take every tag. They leave in one run five
  // periods after the first came in, and TIMEOUT is written 2 right after the
  // last has left. The first 16 time out alone at their eighth tick, and their
  // quarantines keep the 8 ticks that TIMEOUT gave when they left. No tag of
  // the 256 may go to one of the waiting forwards within 7 periods of its
  // request leaving, and the answers to the first 16, sampled just inside those
  // 7 periods, must be dropped and counted.
  localparam int LOWERED_TICK_PERIOD = 128;
  localparam int LOWERED_TIMEOUT = 8;
  localparam int LOWERED_FORWARDS = 256;
  localparam int LOWERED_ANSWERED = 16;
  localparam int LOWERED_MARGIN = 35;   // answers driven this far inside the 7 periods

  int       lowered_first = -1;
  longint   lowered_shown [int];         // first core cycle of each forward's word on dn_tx
  int       lowered_holder [int];        // tag -> forward of the first 256 that held it
  longint   lowered_write = -1;

  // A forward leaves one tx cycle before its own word is first shown, so its
  // departure is taken as 2 core cycles before that, on the early side.
  function automatic longint lowered_left(int id);
    return lowered_shown[id] - 2;
  endfunction

  always @(posedge tx_clk) begin
    slot_t slot;
    int id, holder;
    longint since;
    if (lowered_first >= 0 && tx_running && dn_tx_valid === 1'b1 && dn_tx_ctrl === 1'b0) begin
      for (int s = 0; s < 2; s++) begin
        slot = dn_tx_data[s * 128 +: 128];
        id = slot_id(slot);
        if (slot[127:120] == OPCODE_IDLE || id < lowered_first || lowered_shown.exists(id)) continue;
        lowered_shown[id] = core_cycle;
        if (id < lowered_first + LOWERED_FORWARDS) begin
          lowered_holder[slot[119:112]] = id;
        end else if (lowered_holder.exists(slot[119:112])) begin
          holder = lowered_holder[slot[119:112]];
          since = core_cycle - lowered_left(holder);
          if (since < (LOWERED_TIMEOUT - 1) * LOWERED_TICK_PERIOD)
            bench_fail($sformatf("tag %0d of timed-out request %0d went to request %0d %0d core cycles after request %0d left dn_tx, inside its quarantine of %0d ticks of %0d (TIMEOUT was %0d when it left and was written 2 %0d core cycles later), so a late answer to request %0d would be taken as the answer to request %0d",
                                 slot[119:112], holder, id, since, holder, LOWERED_TIMEOUT, LOWERED_TICK_PERIOD, LOWERED_TIMEOUT,
                                 lowered_write - lowered_left(holder), holder, id));
        end
      end
    end
  end

  task automatic lower_timeout_after_leaving();
    int waited, found, old_answers;
    longint second_write, came_in, offset, offset_min, offset_max;
    longint end_at [LOWERED_ANSWERED / BURST_MAX];
    longint bursts_before;
    device_item_t answers [int];
    bit [31:0] unknown_before, unknown_after;
    longint unknown_expected;

    set_timeout(LOWERED_TIMEOUT, LOWERED_TICK_PERIOD);
    device_ready_block = 1;
    device_hold_all = 1;
    set_tick_period(0);
    set_tick_period(LOWERED_TICK_PERIOD);
    second_write = core_cycle;
    reg_read(counter_address("UNKNOWN_RESPONSES"), unknown_before);

    // 16 forwards, then 240 that reach TIMEOUT a few ticks later, then 128 that wait for tags
    lowered_first = model.requests.size();
    bursts_before = host_bursts_sent;
    host_burst(BURST_MAX);
    while (host_bursts_sent == bursts_before) @(posedge core_clk);
    came_in = core_cycle;
    while (core_cycle < second_write + 2 * LOWERED_TICK_PERIOD + 32) @(posedge core_clk);
    for (int i = 0; i < (LOWERED_FORWARDS - LOWERED_ANSWERED + 128) / 16; i++) host_burst(BURST_MAX);
    while (core_cycle < came_in + 5 * LOWERED_TICK_PERIOD) @(posedge core_clk);
    device_ready_block = 0;

    waited = 0;
    while (!lowered_shown.exists(lowered_first + LOWERED_FORWARDS - 1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 1000) bench_fail($sformatf("bench: %0d of %0d forwards reached dn_tx after dn_tx_ready went high", lowered_shown.size(), LOWERED_FORWARDS));
    end
    reg_write(REG_TIMEOUT, 2);
    timeout_ticks = 2;
    model.timeout_settings(2, LOWERED_TICK_PERIOD, core_cycle);
    lowered_write = core_cycle;
    for (int id = lowered_first; id < lowered_first + LOWERED_FORWARDS; id++) begin
      if (!lowered_shown.exists(id)) bench_fail($sformatf("bench: forward %0d of the first %0d never shown on dn_tx", id, LOWERED_FORWARDS));
    end
    if (lowered_shown.size() > LOWERED_FORWARDS) bench_fail($sformatf("%0d more forwards sent while the first %0d held every tag", lowered_shown.size() - LOWERED_FORWARDS, LOWERED_FORWARDS));
    if (lowered_write > second_write + LOWERED_TIMEOUT * LOWERED_TICK_PERIOD - 32)
      bench_fail($sformatf("bench: TIMEOUT 2 written %0d core cycles after TICK_PERIOD, when the first forwards may have timed out", lowered_write - second_write));
    $display("%0d forwards left dn_tx %0d to %0d core cycles after the first came in, TIMEOUT 2 written %0d core cycles after the last left",
             LOWERED_FORWARDS, lowered_left(lowered_first) - came_in, lowered_left(lowered_first + LOWERED_FORWARDS - 1) - came_in,
             lowered_write - lowered_left(lowered_first + LOWERED_FORWARDS - 1));

    // Answers to the first 16 are kept for later, the others never come. The
    // next device answers nothing else until these are out, so that a tag given
    // out too early still awaits its new owner's answer.
    waited = 0;
    found = 0;
    while (found < LOWERED_FORWARDS) begin
      for (int i = device_pending.size() - 1; i >= 0; i--) begin
        if (device_pending[i].id >= lowered_first && device_pending[i].id < lowered_first + LOWERED_FORWARDS) begin
          if (device_pending[i].id < lowered_first + LOWERED_ANSWERED) answers[device_pending[i].id] = device_pending[i];
          device_pending.delete(i);
          found++;
        end
      end
      @(posedge core_clk);
      waited++;
      if (waited > 400) bench_fail($sformatf("bench: %0d of %0d forwards reached the next device", found, LOWERED_FORWARDS));
    end

    // Each burst of 8 answers takes 10 rx_dn cycles, so the bursts are placed
    // back from the last one.
    for (int b = LOWERED_ANSWERED / BURST_MAX - 1; b >= 0; b--) begin
      end_at[b] = lowered_left(lowered_first + b * BURST_MAX) + (LOWERED_TIMEOUT - 1) * LOWERED_TICK_PERIOD - LOWERED_MARGIN;
      if (b < LOWERED_ANSWERED / BURST_MAX - 1 && end_at[b + 1] - 11 < end_at[b]) end_at[b] = end_at[b + 1] - 11;
    end
    while (core_cycle < end_at[0] - 24) @(posedge core_clk);
    device_pause = 1;
    for (int b = 0; b < LOWERED_ANSWERED / BURST_MAX; b++) begin
      word_t data[$];
      int ids[$];
      link_word_t w;
      while (core_cycle < end_at[b] - 11) @(posedge core_clk);
      if (device_q.size() != 0) bench_fail("bench: the next device is still sending when the answers to the timed-out forwards are due");
      for (int id = lowered_first + b * BURST_MAX; id < lowered_first + (b + 1) * BURST_MAX; id++) begin
        if (!model.requests[id].timed_out) bench_fail($sformatf("bench: answer to request %0d due before its timeout result reached the host", id));
        data.push_back(answers[id].data);
        ids.push_back(id);
      end
      device_q.push_back(link_word(1, control_word(CTRL_START, 0, 0)));
      foreach (data[i]) device_q.push_back(link_word(0, data[i]));
      w = link_word(1, control_word(CTRL_END, 0, crc24(data)));
      w.responses = device_burst_data.size() + 1;
      device_burst_data.push_back(data);
      device_burst_ids.push_back(ids);
      device_q.push_back(w);
    end
    while (device_q.size() != 0) @(posedge core_clk);
    device_pause = 0;
    device_hold_all = 0;

    // The end word is sampled at the rx_dn edge after the one that drives it.
    offset_min = 1000000;
    offset_max = 0;
    for (int id = lowered_first; id < lowered_first + LOWERED_ANSWERED; id++) begin
      offset = model.requests[id].response_cycle[0] + 2 - lowered_left(id);
      if (offset < offset_min) offset_min = offset;
      if (offset > offset_max) offset_max = offset;
    end
    $display("answers to %0d timed-out forwards sampled %0d to %0d core cycles after they left dn_tx", LOWERED_ANSWERED, offset_min, offset_max);
    if (offset_max > (LOWERED_TIMEOUT - 1) * LOWERED_TICK_PERIOD - 20)
      bench_fail($sformatf("bench: an answer sampled %0d core cycles after its forward left, not inside the 7 periods", offset_max));

    settle("answers to forwards that left before TIMEOUT was lowered", 20000);
    reg_read(counter_address("UNKNOWN_RESPONSES"), unknown_after);
    unknown_expected = 0;
    old_answers = 0;
    for (int id = lowered_first; id < model.requests.size(); id++) begin
      if (id < lowered_first + LOWERED_FORWARDS && !model.requests[id].timed_out)
        bench_fail($sformatf("request %0d ended without a timeout result, though it was never answered in time", id));
      unknown_expected += model.requests[id].response_cycle.size();
      if (model.requests[id].done && !model.requests[id].timed_out && model.requests[id].seen_forward) unknown_expected--;
      if (id < lowered_first + LOWERED_FORWARDS) old_answers += model.requests[id].response_cycle.size();
    end
    if (unknown_after - unknown_before != unknown_expected)
      bench_fail($sformatf("UNKNOWN_RESPONSES moved by %0d, expected %0d: %0d answers to timed-out forwards whose tags were in quarantine and %0d to the forwards that took the tags next",
                           unknown_after - unknown_before, unknown_expected, old_answers, unknown_expected - old_answers));
    lowered_first = -1;
    lowered_shown.delete();
    lowered_holder.delete();
    set_timeout(3, 16);
  endtask

  task automatic run_registers();
    start_run(100);
    range_load_after_core_reset();
    forward_everything();
    tick_after_timeout_off();
    reg_write(REG_PERF_SNAPSHOT, 1);
    quarantine_with_timeout_off();
    expiry_with_timeout_off();
    age_started_with_timeout_off();
    quarantine_started_with_timeout_off();
    snapshot_straight_after_write();
    lower_timeout_after_leaving();
    check_counters();
    pass();
  endtask

  // RUN SELECTION
  // Runs and the design review findings they cover:
  //   workload     sustained two-slot traffic and the merge figure (R1, R7)
  //   bursts       burst framing and CRC on both receive links (R1, R2, R3)
  //   xoff         host ignoring xoff, host and next device sending xoff (R1)
  //   core_reset   core reset alone with results outstanding (R4, R5)
  //   rx_reset     rx_up and rx_dn resets alone (R3, R5)
  //   tx_hclk      tx and hclk resets alone, counter reads of a dead domain (R3, R5, R10)
  //   tags         tag faults, timeouts, uneven banks, blocked link (R3, R8)
  //   engine       window exhaustion and engine faults (R4)
  //   range_ahb    range table commits in use, AHB errors and registers
  //   table        every range entry, its bounds, actions and read-back
  //   registers    timeout off and on in mid-traffic, RANGE_LOAD after a core reset, snapshot reads back to back
  //   counter_carry  UNKNOWN_RESPONSES into its third byte (a long run, kept apart)
  // One process per run keeps each generated coroutine small.
  bit run_known = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    run_known = test_name inside {"workload", "bursts", "xoff", "core_reset", "rx_reset", "tx_hclk", "tags", "engine", "range_ahb", "table",
                              "registers", "counter_carry"};
    if (!run_known) bench_fail($sformatf("unknown test %s", test_name));
  end

  initial begin #1; if (test_name == "workload") run_workload(); end
  initial begin #1; if (test_name == "bursts") run_bursts(); end
  initial begin #1; if (test_name == "xoff") run_xoff(); end
  initial begin #1; if (test_name == "core_reset") run_core_reset(); end
  initial begin #1; if (test_name == "rx_reset") run_rx_reset(); end
  initial begin #1; if (test_name == "tx_hclk") run_tx_hclk(); end
  initial begin #1; if (test_name == "tags") run_tags(); end
  initial begin #1; if (test_name == "engine") run_engine(); end
  initial begin #1; if (test_name == "range_ahb") run_range_ahb(); end
  initial begin #1; if (test_name == "table") run_table(); end
  initial begin #1; if (test_name == "registers") run_registers(); end
  initial begin #1; if (test_name == "counter_carry") run_counter_carry(); end

endmodule
