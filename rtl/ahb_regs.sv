// AHB-Lite slave with the control registers, range table access and counter reads.
module ahb_regs #(
  parameter int RANGE_ENTRIES = 64
) (
  input  logic           hclk,
  input  logic           reset,
  input  logic           scan_en,

  // AHB-LITE
  input  logic           ahb_sel,
  input  logic [11:0]    ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]     ahb_trans,  // NONSEQ and SEQ alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           ahb_write,
  input  logic [2:0]     ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    ahb_wdata,  // no register is wider than 24 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           ahb_ready,
  output logic [31:0]    ahb_rdata,
  output logic           ahb_readyout,
  output logic           ahb_resp,

  // DOMAIN STATUS
  input  logic           core_in_reset,
  input  logic           rx_up_in_reset,
  input  logic           rx_dn_in_reset,
  input  logic           tx_in_reset,
  input  logic           drain_active,

  // CONFIGURATION
  output logic [6:0]     xoff_level,
  output logic [15:0]    tick_period,
  output logic [3:0]     timeout,
  output logic [15:0]    drain_cycles,

  // RANGE TABLE
  output logic [6:0]     range_index,
  output logic [23:0]    range_low,
  output logic [23:0]    range_high,
  output logic [1:0]     range_action,
  output logic           range_valid,
  output logic           range_commit_toggle,
  input  logic [23:0]    entry_low,
  input  logic [23:0]    entry_high,
  input  logic [1:0]     entry_action,
  input  logic           entry_valid,

  // CORE COUNTERS
  output logic           perf_snapshot_toggle,
  input  logic [351:0]   core_counters,

  // ASYNCHRONOUS COUNTER SNAPSHOTS
  output logic           rx_up_snapshot_request,
  input  logic           rx_up_snapshot_acknowledge,
  input  logic [127:0]   rx_up_snapshot_value,
  output logic           rx_dn_snapshot_request,
  input  logic           rx_dn_snapshot_acknowledge,
  input  logic [127:0]   rx_dn_snapshot_value,
  output logic           tx_snapshot_request,
  input  logic           tx_snapshot_acknowledge,
  input  logic [127:0]   tx_snapshot_value
);

  // REGISTER MAP, WORD ADDRESSES
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_XOFF_LEVEL   = 10'h002;
  localparam logic [9:0] WORD_TICK_PERIOD  = 10'h003;
  localparam logic [9:0] WORD_TIMEOUT      = 10'h004;
  localparam logic [9:0] WORD_DRAIN        = 10'h005;
  localparam logic [9:0] WORD_RANGE_INDEX  = 10'h008;
  localparam logic [9:0] WORD_RANGE_LOW    = 10'h009;
  localparam logic [9:0] WORD_RANGE_HIGH   = 10'h00A;
  localparam logic [9:0] WORD_RANGE_ACTION = 10'h00B;
  localparam logic [9:0] WORD_RANGE_COMMIT = 10'h00C;
  localparam logic [9:0] WORD_RANGE_LOAD   = 10'h00D;
  localparam logic [9:0] WORD_PERF_SNAP    = 10'h010;
  localparam logic [9:0] WORD_ASYNC_FIRST  = 10'h040;  // 0x100, four per domain
  localparam logic [9:0] WORD_ASYNC_LAST   = 10'h04B;
  localparam logic [9:0] WORD_CORE_FIRST   = 10'h050;  // 0x140
  localparam int         CORE_COUNTERS     = 11;

  // RESET VALUES
  localparam logic [31:0] BLOCK_ID           = 32'h4C41_5201;
  localparam logic [6:0]  XOFF_LEVEL_RESET   = 7'd64;
  localparam logic [15:0] TICK_PERIOD_RESET  = 16'd256;
  localparam logic [3:0]  TIMEOUT_RESET      = 4'd15;
  localparam logic [15:0] DRAIN_RESET        = 16'd4096;

  localparam logic [5:0]  SNAPSHOT_LAST_WAIT = 6'd63;

  // ASYNCHRONOUS DOMAIN FLAGS
  // Index 0 is rx_up, 1 is rx_dn and 2 is tx, in address order.
  logic [2:0]   domain_in_reset;
  logic [2:0]   acknowledge;
  logic [2:0]   request;
  logic [127:0] snapshot_value [3];

  sync_bit u_rx_up_reset_sync (
    .clk      (hclk),
    .async_in (rx_up_in_reset),
    .sync_out (domain_in_reset[0])
  );

  sync_bit u_rx_dn_reset_sync (
    .clk      (hclk),
    .async_in (rx_dn_in_reset),
    .sync_out (domain_in_reset[1])
  );

  sync_bit u_tx_reset_sync (
    .clk      (hclk),
    .async_in (tx_in_reset),
    .sync_out (domain_in_reset[2])
  );

  sync_bit u_rx_up_acknowledge_sync (
    .clk      (hclk),
    .async_in (rx_up_snapshot_acknowledge),
    .sync_out (acknowledge[0])
  );

  sync_bit u_rx_dn_acknowledge_sync (
    .clk      (hclk),
    .async_in (rx_dn_snapshot_acknowledge),
    .sync_out (acknowledge[1])
  );

  sync_bit u_tx_acknowledge_sync (
    .clk      (hclk),
    .async_in (tx_snapshot_acknowledge),
    .sync_out (acknowledge[2])
  );

  assign snapshot_value[0] = rx_up_snapshot_value;
  assign snapshot_value[1] = rx_dn_snapshot_value;
  assign snapshot_value[2] = tx_snapshot_value;

  assign rx_up_snapshot_request = request[0];
  assign rx_dn_snapshot_request = request[1];
  assign tx_snapshot_request = request[2];

  // DATA PHASE OF WRITES
  // Every write ends without wait states, at the edge after its address phase.
  logic       write_pending;
  logic [9:0] write_word;
  logic       write_now;
  logic       write_xoff_level;
  logic       write_tick_period;
  logic       write_timeout;
  logic       write_drain;
  logic       write_range_index;
  logic       write_range_low;
  logic       write_range_high;
  logic       write_range_action;
  logic       commit_now;
  logic       load_now;
  logic       perf_snapshot_now;

  assign write_now = write_pending && !reset;
  assign write_xoff_level = write_now && (write_word == WORD_XOFF_LEVEL);
  assign write_tick_period = write_now && (write_word == WORD_TICK_PERIOD);
  assign write_timeout = write_now && (write_word == WORD_TIMEOUT);
  assign write_drain = write_now && (write_word == WORD_DRAIN);
  assign write_range_index = write_now && (write_word == WORD_RANGE_INDEX);
  assign write_range_low = write_now && (write_word == WORD_RANGE_LOW);
  assign write_range_high = write_now && (write_word == WORD_RANGE_HIGH);
  assign write_range_action = write_now && (write_word == WORD_RANGE_ACTION);
  assign commit_now = write_now && (write_word == WORD_RANGE_COMMIT);
  assign load_now = write_now && (write_word == WORD_RANGE_LOAD);

  // ADDRESS PHASE DECODE
  logic       readyout;
  logic       accept;
  logic [9:0] word;
  logic       hit_async;
  logic       hit_core;
  logic [1:0] async_domain;
  logic       mapped;
  logic       read_only;
  logic       range_access;
  logic       transfer_error;
  logic       async_read;

  assign accept = ahb_sel && ahb_trans[1] && ahb_ready && readyout;
  assign word = ahb_addr[11:2];
  assign async_domain = ahb_addr[5:4];
  assign hit_async = (word >= WORD_ASYNC_FIRST) && (word <= WORD_ASYNC_LAST);
  assign hit_core = (word >= WORD_CORE_FIRST) && (word < WORD_CORE_FIRST + 10'(CORE_COUNTERS));

  always_comb begin
    case (word)
      WORD_ID,
      WORD_STATUS: begin
        mapped = 1'b1;
        read_only = 1'b1;
      end
      WORD_XOFF_LEVEL,
      WORD_TICK_PERIOD,
      WORD_TIMEOUT,
      WORD_DRAIN,
      WORD_RANGE_INDEX,
      WORD_RANGE_LOW,
      WORD_RANGE_HIGH,
      WORD_RANGE_ACTION,
      WORD_RANGE_COMMIT,
      WORD_RANGE_LOAD,
      WORD_PERF_SNAP: begin
        mapped = 1'b1;
        read_only = 1'b0;
      end
      default: begin
        mapped = hit_async || hit_core;
        read_only = 1'b1;
      end
    endcase
  end

  // The index is taken as it stands after a write that ends at this edge,
  // so a commit or load straight after an index write checks the new one.
  logic [6:0] range_index_next;

  assign range_index_next = write_range_index ? ahb_wdata[6:0] : range_index;
  assign range_access = (word == WORD_RANGE_COMMIT) || (word == WORD_RANGE_LOAD);
  assign async_read = !ahb_write && hit_async;

  // A snapshot is taken at the write's address phase, so that the core has copied the counters
  // before the address phase of any read that follows the write.
  assign perf_snapshot_now = accept && ahb_write && (word == WORD_PERF_SNAP) && !transfer_error && !reset;

  always_comb begin
    transfer_error = 1'b0;
    if ((ahb_size != 3'd2) || (ahb_addr[1:0] != 2'd0)) begin
      transfer_error = 1'b1;
    end
    if (!mapped || (ahb_write && read_only)) begin
      transfer_error = 1'b1;
    end
    if (ahb_write && range_access && ((32'(range_index_next) >= 32'(RANGE_ENTRIES)) || core_in_reset)) begin
      transfer_error = 1'b1;
    end
    if (!ahb_write && hit_core && core_in_reset) begin
      transfer_error = 1'b1;
    end
    if (async_read && domain_in_reset[async_domain]) begin
      transfer_error = 1'b1;
    end
  end

  // STAGING NEXT VALUES
  // A bank is clocked only for its own write or a load, so each next value
  // chooses between the two.
  logic [23:0] range_low_next;
  logic [23:0] range_high_next;
  logic [1:0]  range_action_next;
  logic        range_valid_next;

  assign range_low_next = write_range_low ? ahb_wdata[23:0] : entry_low;
  assign range_high_next = write_range_high ? ahb_wdata[23:0] : entry_high;
  assign range_action_next = write_range_action ? ahb_wdata[1:0] : entry_action;
  assign range_valid_next = write_range_action ? ahb_wdata[4] : entry_valid;

  // CONFIGURATION REGISTERS
  logic xoff_level_clk;
  logic tick_period_clk;
  logic timeout_clk;
  logic drain_clk;

  clock_gate u_xoff_level_gate (
    .clk         (hclk),
    .enable      (write_xoff_level || reset),
    .test_enable (scan_en),
    .gated_clk   (xoff_level_clk)
  );

  clock_gate u_tick_period_gate (
    .clk         (hclk),
    .enable      (write_tick_period || reset),
    .test_enable (scan_en),
    .gated_clk   (tick_period_clk)
  );

  clock_gate u_timeout_gate (
    .clk         (hclk),
    .enable      (write_timeout || reset),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  clock_gate u_drain_gate (
    .clk         (hclk),
    .enable      (write_drain || reset),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge xoff_level_clk) begin
    if (reset) begin
      xoff_level <= XOFF_LEVEL_RESET;
    end else begin
      xoff_level <= ahb_wdata[6:0];
    end
  end

  always_ff @(posedge tick_period_clk) begin
    if (reset) begin
      tick_period <= TICK_PERIOD_RESET;
    end else begin
      tick_period <= ahb_wdata[15:0];
    end
  end

  always_ff @(posedge timeout_clk) begin
    if (reset) begin
      timeout <= TIMEOUT_RESET;
    end else begin
      timeout <= ahb_wdata[3:0];
    end
  end

  always_ff @(posedge drain_clk) begin
    if (reset) begin
      drain_cycles <= DRAIN_RESET;
    end else begin
      drain_cycles <= ahb_wdata[15:0];
    end
  end

  // RANGE STAGING REGISTERS
  logic range_index_clk;
  logic range_low_clk;
  logic range_high_clk;
  logic range_action_clk;

  clock_gate u_range_index_gate (
    .clk         (hclk),
    .enable      (write_range_index || reset),
    .test_enable (scan_en),
    .gated_clk   (range_index_clk)
  );

  clock_gate u_range_low_gate (
    .clk         (hclk),
    .enable      (write_range_low || load_now || reset),
    .test_enable (scan_en),
    .gated_clk   (range_low_clk)
  );

  clock_gate u_range_high_gate (
    .clk         (hclk),
    .enable      (write_range_high || load_now || reset),
    .test_enable (scan_en),
    .gated_clk   (range_high_clk)
  );

  clock_gate u_range_action_gate (
    .clk         (hclk),
    .enable      (write_range_action || load_now || reset),
    .test_enable (scan_en),
    .gated_clk   (range_action_clk)
  );

  always_ff @(posedge range_index_clk) begin
    if (reset) begin
      range_index <= '0;
    end else begin
      range_index <= ahb_wdata[6:0];
    end
  end

  always_ff @(posedge range_low_clk) begin
    if (reset) begin
      range_low <= '0;
    end else begin
      range_low <= range_low_next;
    end
  end

  always_ff @(posedge range_high_clk) begin
    if (reset) begin
      range_high <= '0;
    end else begin
      range_high <= range_high_next;
    end
  end

  always_ff @(posedge range_action_clk) begin
    if (reset) begin
      range_action <= '0;
      range_valid <= 1'b0;
    end else begin
      range_action <= range_action_next;
      range_valid <= range_valid_next;
    end
  end

  // CORE TOGGLES
  // These toggles are cleared by the core reset, not by the hclk reset. A
  // reset of hclk alone therefore never looks like a commit or a snapshot
  // to the core, which follows the level while it is in reset itself.
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      range_commit_toggle <= 1'b0;
      perf_snapshot_toggle <= 1'b0;
    end else begin
      if (commit_now) begin
        range_commit_toggle <= !range_commit_toggle;
      end
      if (perf_snapshot_now) begin
        perf_snapshot_toggle <= !perf_snapshot_toggle;
      end
    end
  end

  // SNAPSHOT READ STATE
  logic       snapshot_busy;
  logic       snapshot_requested;
  logic [1:0] snapshot_domain;
  logic [1:0] snapshot_word;
  logic [5:0] snapshot_wait;
  logic       snapshot_settled;
  logic       snapshot_done;
  logic       snapshot_error;
  logic       snapshot_flip;

  // A request left open by an earlier timeout is first allowed to settle,
  // and only then is a new one raised, so the copy always follows it.
  assign snapshot_settled = acknowledge[snapshot_domain] == request[snapshot_domain];
  assign snapshot_done = snapshot_busy && snapshot_requested && snapshot_settled;
  assign snapshot_error = snapshot_busy && (domain_in_reset[snapshot_domain] || (!snapshot_done && (snapshot_wait == SNAPSHOT_LAST_WAIT)));
  assign snapshot_flip = snapshot_busy && !snapshot_requested && snapshot_settled && !snapshot_error && !reset;

  always_ff @(posedge hclk) begin
    if (reset) begin
      request <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        if (snapshot_flip && (snapshot_domain == 2'(d))) begin
          request[d] <= !request[d];
        end
      end
    end
  end

  // TRANSFER STATE
  logic response;
  logic error_first;

  assign error_first = response && !readyout;

  always_ff @(posedge hclk) begin
    if (reset) begin
      readyout <= 1'b1;
      response <= 1'b0;
      write_pending <= 1'b0;
      snapshot_busy <= 1'b0;
    end else if (error_first) begin
      readyout <= 1'b1;
      response <= 1'b1;
      write_pending <= 1'b0;
    end else if (snapshot_busy) begin
      write_pending <= 1'b0;
      if (snapshot_error) begin
        readyout <= 1'b0;
        response <= 1'b1;
        snapshot_busy <= 1'b0;
      end else if (snapshot_done) begin
        readyout <= 1'b1;
        response <= 1'b0;
        snapshot_busy <= 1'b0;
      end
    end else if (accept && transfer_error) begin
      readyout <= 1'b0;
      response <= 1'b1;
      write_pending <= 1'b0;
    end else if (accept && async_read) begin
      readyout <= 1'b0;
      response <= 1'b0;
      write_pending <= 1'b0;
      snapshot_busy <= 1'b1;
    end else begin
      readyout <= 1'b1;
      response <= 1'b0;
      write_pending <= accept && ahb_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      write_word <= word;
      snapshot_domain <= async_domain;
      snapshot_word <= ahb_addr[3:2];
    end
    if (snapshot_busy) begin
      snapshot_wait <= snapshot_wait + 6'd1;
      if (snapshot_flip) begin
        snapshot_requested <= 1'b1;
      end
    end else begin
      snapshot_wait <= '0;
      snapshot_requested <= 1'b0;
    end
  end

  // READ DECODE
  // Register reads are decoded in the address phase and selected in the data
  // phase, so a write that ends at the same edge has already landed. Status
  // bits and core counters can change under the data phase, so they are
  // sampled at the address phase instead.
  localparam int SHOW_ID           = 0;
  localparam int SHOW_XOFF_LEVEL   = 1;
  localparam int SHOW_TICK_PERIOD  = 2;
  localparam int SHOW_TIMEOUT      = 3;
  localparam int SHOW_DRAIN        = 4;
  localparam int SHOW_RANGE_INDEX  = 5;
  localparam int SHOW_RANGE_LOW    = 6;
  localparam int SHOW_RANGE_HIGH   = 7;
  localparam int SHOW_RANGE_ACTION = 8;
  localparam int SHOW_SAMPLE       = 9;
  localparam int SHOWS             = 10;

  logic              read_now;
  logic              read_status;
  logic              read_sampled;
  logic [SHOWS-1:0]  show_next;
  logic [SHOWS-1:0]  show;
  logic [31:0]       status_value;
  logic [31:0]       counter_value;

  assign read_now = accept && !ahb_write;
  assign read_status = word == WORD_STATUS;
  assign read_sampled = read_status || hit_core || hit_async;

  always_comb begin
    show_next = '0;
    show_next[SHOW_ID] = read_now && (word == WORD_ID);
    show_next[SHOW_XOFF_LEVEL] = read_now && (word == WORD_XOFF_LEVEL);
    show_next[SHOW_TICK_PERIOD] = read_now && (word == WORD_TICK_PERIOD);
    show_next[SHOW_TIMEOUT] = read_now && (word == WORD_TIMEOUT);
    show_next[SHOW_DRAIN] = read_now && (word == WORD_DRAIN);
    show_next[SHOW_RANGE_INDEX] = read_now && (word == WORD_RANGE_INDEX);
    show_next[SHOW_RANGE_LOW] = read_now && (word == WORD_RANGE_LOW);
    show_next[SHOW_RANGE_HIGH] = read_now && (word == WORD_RANGE_HIGH);
    show_next[SHOW_RANGE_ACTION] = read_now && (word == WORD_RANGE_ACTION);
    show_next[SHOW_SAMPLE] = (read_now && read_sampled) || snapshot_done;
  end

  // A snapshot read shows nothing in its wait states and the copy in its
  // last cycle.
  always_ff @(posedge hclk) begin
    if (reset) begin
      show <= '0;
    end else begin
      show <= show_next;
    end
  end

  assign status_value = {27'd0, drain_active & ~core_in_reset, domain_in_reset, core_in_reset};

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      counter_value = counter_value | ({32{word[3:0] == 4'(i)}} & core_counters[i*32 +: 32]);
    end
  end

  // SAMPLED READ DATA
  logic        read_load;
  logic        read_clk;
  logic [31:0] read_data;

  assign read_load = snapshot_done || (read_now && (read_status || hit_core));

  clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (snapshot_done) begin
      read_data <= snapshot_value[snapshot_domain][snapshot_word*32 +: 32];
    end else if (read_status) begin
      read_data <= status_value;
    end else begin
      read_data <= counter_value;
    end
  end

  // DATA PHASE SELECT
  always_comb begin
    ahb_rdata = '0;
    ahb_rdata = ahb_rdata | ({32{show[SHOW_ID]}} & BLOCK_ID);
    ahb_rdata = ahb_rdata | ({32{show[SHOW_XOFF_LEVEL]}} & {25'd0, xoff_level});
    ahb_rdata = ahb_rdata | ({32{show[SHOW_TICK_PERIOD]}} & {16'd0, tick_period});
    ahb_rdata = ahb_rdata | ({32{show[SHOW_TIMEOUT]}} & {28'd0, timeout});
    ahb_rdata = ahb_rdata | ({32{show[SHOW_DRAIN]}} & {16'd0, drain_cycles});
    ahb_rdata = ahb_rdata | ({32{show[SHOW_RANGE_INDEX]}} & {25'd0, range_index});
    ahb_rdata = ahb_rdata | ({32{show[SHOW_RANGE_LOW]}} & {8'd0, range_low});
    ahb_rdata = ahb_rdata | ({32{show[SHOW_RANGE_HIGH]}} & {8'd0, range_high});
    ahb_rdata = ahb_rdata | ({32{show[SHOW_RANGE_ACTION]}} & {27'd0, range_valid, 2'd0, range_action});
    ahb_rdata = ahb_rdata | ({32{show[SHOW_SAMPLE]}} & read_data);
  end

  assign ahb_readyout = readyout;
  assign ahb_resp = response;

endmodule
