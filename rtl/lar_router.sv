// Interlaken Look-Aside cascade router of the search coprocessor.
module lar_router #(
  parameter int RANGE_ENTRIES = 80
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         rx_up_clk,
  input  logic         rx_dn_clk,
  input  logic         tx_clk,
  input  logic         core_rst_n,
  input  logic         hrst_n,
  input  logic         rx_up_rst_n,
  input  logic         rx_dn_rst_n,
  input  logic         tx_rst_n,

  // UPSTREAM RECEIVE
  input  logic         up_rx_valid,
  input  logic         up_rx_ctrl,
  input  logic [255:0] up_rx_data,

  // UPSTREAM TRANSMIT
  output logic         up_tx_valid,
  output logic         up_tx_ctrl,
  output logic [255:0] up_tx_data,
  input  logic         up_tx_ready,

  // DOWNSTREAM RECEIVE
  input  logic         dn_rx_valid,
  input  logic         dn_rx_ctrl,
  input  logic [255:0] dn_rx_data,

  // DOWNSTREAM TRANSMIT
  output logic         dn_tx_valid,
  output logic         dn_tx_ctrl,
  output logic [255:0] dn_tx_data,
  input  logic         dn_tx_ready,

  // SEARCH ENGINE
  output logic         se_req_valid,
  output logic [15:0]  se_req_seq,
  output logic [255:0] se_req_data,
  input  logic         se_req_ready,
  input  logic         se_rsp_valid,
  input  logic [15:0]  se_rsp_seq,
  input  logic [255:0] se_rsp_data,
  output logic         se_rsp_ready,

  // AHB-LITE
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import lar_pkg::*;

  // RESET SYNCHRONIZERS
  logic core_reset;
  logic hclk_reset;
  logic rx_up_reset;
  logic rx_dn_reset;
  logic tx_reset;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset       (core_reset)
  );

  reset_sync u_hclk_reset_sync (
    .clk         (hclk),
    .reset_pin_n (hrst_n),
    .reset       (hclk_reset)
  );

  reset_sync u_rx_up_reset_sync (
    .clk         (rx_up_clk),
    .reset_pin_n (rx_up_rst_n),
    .reset       (rx_up_reset)
  );

  reset_sync u_rx_dn_reset_sync (
    .clk         (rx_dn_clk),
    .reset_pin_n (rx_dn_rst_n),
    .reset       (rx_dn_reset)
  );

  reset_sync u_tx_reset_sync (
    .clk         (tx_clk),
    .reset_pin_n (tx_rst_n),
    .reset       (tx_reset)
  );

  // UPSTREAM RECEIVE
  logic         up_rx_fifo_write_enable;
  logic [255:0] up_rx_fifo_write_data;
  logic         up_rx_fifo_write_commit;
  logic         up_rx_fifo_write_rewind;
  logic [7:0]   up_rx_fifo_write_free;
  logic         up_rx_fifo_write_ready;
  logic         up_rx_fifo_read_enable;
  logic         up_rx_fifo_read_valid;
  logic [255:0] up_rx_fifo_read_data;
  logic [7:0]   up_rx_fifo_read_count;
  logic         up_rx_fifo_read_ready;
  logic         up_xoff_received;
  logic [3:0]   rx_up_events;

  rx_framer u_up_rx_framer (
    .clk           (rx_up_clk),
    .reset         (rx_up_reset),
    .scan_en       (scan_en),
    .rx_valid      (up_rx_valid),
    .rx_ctrl       (up_rx_ctrl),
    .rx_data       (up_rx_data),
    .write_enable  (up_rx_fifo_write_enable),
    .write_data    (up_rx_fifo_write_data),
    .write_commit  (up_rx_fifo_write_commit),
    .write_rewind  (up_rx_fifo_write_rewind),
    .write_free    (up_rx_fifo_write_free),
    .write_ready   (up_rx_fifo_write_ready),
    .xoff_received (up_xoff_received),
    .count_good    (rx_up_events[0]),
    .count_bad     (rx_up_events[1]),
    .count_dropped (rx_up_events[2]),
    .count_stray   (rx_up_events[3])
  );

  cdc_fifo u_up_rx_fifo (
    .scan_en          (scan_en),
    .write_clk        (rx_up_clk),
    .write_reset      (rx_up_reset),
    .write_enable     (up_rx_fifo_write_enable),
    .write_data       (up_rx_fifo_write_data),
    .write_commit     (up_rx_fifo_write_commit),
    .write_rewind     (up_rx_fifo_write_rewind),
    .write_free       (up_rx_fifo_write_free),
    .write_ready      (up_rx_fifo_write_ready),
    .write_read_count (),
    .read_clk         (core_clk),
    .read_reset       (core_reset),
    .read_enable      (up_rx_fifo_read_enable),
    .read_valid       (up_rx_fifo_read_valid),
    .read_data        (up_rx_fifo_read_data),
    .read_count       (up_rx_fifo_read_count),
    .read_ready       (up_rx_fifo_read_ready)
  );

  // DOWNSTREAM RECEIVE
  logic         dn_rx_fifo_write_enable;
  logic [255:0] dn_rx_fifo_write_data;
  logic         dn_rx_fifo_write_commit;
  logic         dn_rx_fifo_write_rewind;
  logic [7:0]   dn_rx_fifo_write_free;
  logic         dn_rx_fifo_write_ready;
  logic         dn_rx_fifo_read_enable;
  logic         dn_rx_fifo_read_valid;
  logic [255:0] dn_rx_fifo_read_data;
  logic [7:0]   dn_rx_fifo_read_count;
  logic         dn_rx_fifo_read_ready;
  logic         dn_xoff_received;
  logic [3:0]   rx_dn_events;

  rx_framer u_dn_rx_framer (
    .clk           (rx_dn_clk),
    .reset         (rx_dn_reset),
    .scan_en       (scan_en),
    .rx_valid      (dn_rx_valid),
    .rx_ctrl       (dn_rx_ctrl),
    .rx_data       (dn_rx_data),
    .write_enable  (dn_rx_fifo_write_enable),
    .write_data    (dn_rx_fifo_write_data),
    .write_commit  (dn_rx_fifo_write_commit),
    .write_rewind  (dn_rx_fifo_write_rewind),
    .write_free    (dn_rx_fifo_write_free),
    .write_ready   (dn_rx_fifo_write_ready),
    .xoff_received (dn_xoff_received),
    .count_good    (rx_dn_events[0]),
    .count_bad     (rx_dn_events[1]),
    .count_dropped (rx_dn_events[2]),
    .count_stray   (rx_dn_events[3])
  );

  cdc_fifo u_dn_rx_fifo (
    .scan_en          (scan_en),
    .write_clk        (rx_dn_clk),
    .write_reset      (rx_dn_reset),
    .write_enable     (dn_rx_fifo_write_enable),
    .write_data       (dn_rx_fifo_write_data),
    .write_commit     (dn_rx_fifo_write_commit),
    .write_rewind     (dn_rx_fifo_write_rewind),
    .write_free       (dn_rx_fifo_write_free),
    .write_ready      (dn_rx_fifo_write_ready),
    .write_read_count (),
    .read_clk         (core_clk),
    .read_reset       (core_reset),
    .read_enable      (dn_rx_fifo_read_enable),
    .read_valid       (dn_rx_fifo_read_valid),
    .read_data        (dn_rx_fifo_read_data),
    .read_count       (dn_rx_fifo_read_count),
    .read_ready       (dn_rx_fifo_read_ready)
  );

  // HOST TRANSMIT
  logic         host_tx_fifo_write_enable;
  logic [255:0] host_tx_fifo_write_data;
  logic [7:0]   host_tx_fifo_write_free;
  logic         host_tx_fifo_write_ready;
  logic         host_tx_fifo_read_enable;
  logic         host_tx_fifo_read_valid;
  logic [255:0] host_tx_fifo_read_data;
  logic [7:0]   host_tx_fifo_read_count;
  logic         host_tx_fifo_read_ready;

  cdc_fifo u_host_tx_fifo (
    .scan_en          (scan_en),
    .write_clk        (core_clk),
    .write_reset      (core_reset),
    .write_enable     (host_tx_fifo_write_enable),
    .write_data       (host_tx_fifo_write_data),
    .write_commit     (host_tx_fifo_write_enable),
    .write_rewind     (1'b0),
    .write_free       (host_tx_fifo_write_free),
    .write_ready      (host_tx_fifo_write_ready),
    .write_read_count (),
    .read_clk         (tx_clk),
    .read_reset       (tx_reset),
    .read_enable      (host_tx_fifo_read_enable),
    .read_valid       (host_tx_fifo_read_valid),
    .read_data        (host_tx_fifo_read_data),
    .read_count       (host_tx_fifo_read_count),
    .read_ready       (host_tx_fifo_read_ready)
  );

  // DOWNSTREAM TRANSMIT
  logic         dn_tx_fifo_write_enable;
  logic [255:0] dn_tx_fifo_write_data;
  logic [7:0]   dn_tx_fifo_write_free;
  logic         dn_tx_fifo_write_ready;
  logic [7:0]   dn_tx_fifo_write_read_count;
  logic         dn_tx_fifo_read_enable;
  logic         dn_tx_fifo_read_valid;
  logic [255:0] dn_tx_fifo_read_data;
  logic [7:0]   dn_tx_fifo_read_count;
  logic         dn_tx_fifo_read_ready;

  cdc_fifo u_dn_tx_fifo (
    .scan_en          (scan_en),
    .write_clk        (core_clk),
    .write_reset      (core_reset),
    .write_enable     (dn_tx_fifo_write_enable),
    .write_data       (dn_tx_fifo_write_data),
    .write_commit     (dn_tx_fifo_write_enable),
    .write_rewind     (1'b0),
    .write_free       (dn_tx_fifo_write_free),
    .write_ready      (dn_tx_fifo_write_ready),
    .write_read_count (dn_tx_fifo_write_read_count),
    .read_clk         (tx_clk),
    .read_reset       (tx_reset),
    .read_enable      (dn_tx_fifo_read_enable),
    .read_valid       (dn_tx_fifo_read_valid),
    .read_data        (dn_tx_fifo_read_data),
    .read_count       (dn_tx_fifo_read_count),
    .read_ready       (dn_tx_fifo_read_ready)
  );

  // FLOW CONTROL INTO TX_CLK
  logic up_xoff_request;
  logic dn_xoff_request;
  logic up_xoff_to_send;
  logic dn_xoff_to_send;
  logic host_pause;
  logic dn_pause;

  sync_bit u_sync_up_xoff_request (
    .clk      (tx_clk),
    .async_in (up_xoff_request),
    .sync_out (up_xoff_to_send)
  );

  sync_bit u_sync_dn_xoff_request (
    .clk      (tx_clk),
    .async_in (dn_xoff_request),
    .sync_out (dn_xoff_to_send)
  );

  sync_bit u_sync_host_pause (
    .clk      (tx_clk),
    .async_in (up_xoff_received),
    .sync_out (host_pause)
  );

  sync_bit u_sync_dn_pause (
    .clk      (tx_clk),
    .async_in (dn_xoff_received),
    .sync_out (dn_pause)
  );

  logic [3:0] tx_events;

  tx_framer u_up_tx_framer (
    .clk          (tx_clk),
    .reset        (tx_reset),
    .scan_en      (scan_en),
    .read_enable  (host_tx_fifo_read_enable),
    .read_valid   (host_tx_fifo_read_valid),
    .read_data    (host_tx_fifo_read_data),
    .read_count   (host_tx_fifo_read_count),
    .read_ready   (host_tx_fifo_read_ready),
    .xoff_to_send (up_xoff_to_send),
    .pause        (host_pause),
    .tx_valid     (up_tx_valid),
    .tx_ctrl      (up_tx_ctrl),
    .tx_data      (up_tx_data),
    .tx_ready     (up_tx_ready),
    .count_burst  (tx_events[0]),
    .count_word   (tx_events[1])
  );

  tx_framer u_dn_tx_framer (
    .clk          (tx_clk),
    .reset        (tx_reset),
    .scan_en      (scan_en),
    .read_enable  (dn_tx_fifo_read_enable),
    .read_valid   (dn_tx_fifo_read_valid),
    .read_data    (dn_tx_fifo_read_data),
    .read_count   (dn_tx_fifo_read_count),
    .read_ready   (dn_tx_fifo_read_ready),
    .xoff_to_send (dn_xoff_to_send),
    .pause        (dn_pause),
    .tx_valid     (dn_tx_valid),
    .tx_ctrl      (dn_tx_ctrl),
    .tx_data      (dn_tx_data),
    .tx_ready     (dn_tx_ready),
    .count_burst  (tx_events[2]),
    .count_word   (tx_events[3])
  );

  // CONFIGURATION AND REGISTERS
  logic [6:0]        xoff_level;
  logic [15:0]       tick_period;
  logic [3:0]        timeout;
  logic [15:0]       drain_cycles;
  logic [6:0]        range_index;
  logic [23:0]       range_low;
  logic [23:0]       range_high;
  logic [1:0]        range_action;
  logic              range_valid;
  logic              range_commit_toggle;
  logic [23:0]       entry_low;
  logic [23:0]       entry_high;
  logic [1:0]        entry_action;
  logic              entry_valid;
  logic              perf_snapshot_toggle;
  logic [11*32-1:0]  core_counters;
  logic              drain_active;
  logic              rx_up_snapshot_request;
  logic              rx_up_snapshot_acknowledge;
  logic [4*32-1:0]   rx_up_snapshot_value;
  logic              rx_dn_snapshot_request;
  logic              rx_dn_snapshot_acknowledge;
  logic [4*32-1:0]   rx_dn_snapshot_value;
  logic              tx_snapshot_request;
  logic              tx_snapshot_acknowledge;
  logic [4*32-1:0]   tx_snapshot_value;

  ahb_regs #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_ahb_regs (
    .hclk                       (hclk),
    .reset                      (hclk_reset),
    .scan_en                    (scan_en),
    .ahb_sel                    (ahb_sel),
    .ahb_addr                   (ahb_addr),
    .ahb_trans                  (ahb_trans),
    .ahb_write                  (ahb_write),
    .ahb_size                   (ahb_size),
    .ahb_wdata                  (ahb_wdata),
    .ahb_ready                  (ahb_ready),
    .ahb_rdata                  (ahb_rdata),
    .ahb_readyout               (ahb_readyout),
    .ahb_resp                   (ahb_resp),
    .core_in_reset              (core_reset),
    .rx_up_in_reset             (rx_up_reset),
    .rx_dn_in_reset             (rx_dn_reset),
    .tx_in_reset                (tx_reset),
    .drain_active               (drain_active),
    .xoff_level                 (xoff_level),
    .tick_period                (tick_period),
    .timeout                    (timeout),
    .drain_cycles               (drain_cycles),
    .range_index                (range_index),
    .range_low                  (range_low),
    .range_high                 (range_high),
    .range_action               (range_action),
    .range_valid                (range_valid),
    .range_commit_toggle        (range_commit_toggle),
    .entry_low                  (entry_low),
    .entry_high                 (entry_high),
    .entry_action               (entry_action),
    .entry_valid                (entry_valid),
    .perf_snapshot_toggle       (perf_snapshot_toggle),
    .core_counters              (core_counters),
    .rx_up_snapshot_request     (rx_up_snapshot_request),
    .rx_up_snapshot_acknowledge (rx_up_snapshot_acknowledge),
    .rx_up_snapshot_value       (rx_up_snapshot_value),
    .rx_dn_snapshot_request     (rx_dn_snapshot_request),
    .rx_dn_snapshot_acknowledge (rx_dn_snapshot_acknowledge),
    .rx_dn_snapshot_value       (rx_dn_snapshot_value),
    .tx_snapshot_request        (tx_snapshot_request),
    .tx_snapshot_acknowledge    (tx_snapshot_acknowledge),
    .tx_snapshot_value          (tx_snapshot_value)
  );

  // COUNTERS OF THE ASYNCHRONOUS DOMAINS
  event_counters #(
    .COUNT (4)
  ) u_rx_up_counters (
    .clk                  (rx_up_clk),
    .reset                (rx_up_reset),
    .scan_en              (scan_en),
    .increment            (rx_up_events),
    .snapshot_request     (rx_up_snapshot_request),
    .snapshot_acknowledge (rx_up_snapshot_acknowledge),
    .snapshot_value       (rx_up_snapshot_value)
  );

  event_counters #(
    .COUNT (4)
  ) u_rx_dn_counters (
    .clk                  (rx_dn_clk),
    .reset                (rx_dn_reset),
    .scan_en              (scan_en),
    .increment            (rx_dn_events),
    .snapshot_request     (rx_dn_snapshot_request),
    .snapshot_acknowledge (rx_dn_snapshot_acknowledge),
    .snapshot_value       (rx_dn_snapshot_value)
  );

  event_counters #(
    .COUNT (4)
  ) u_tx_counters (
    .clk                  (tx_clk),
    .reset                (tx_reset),
    .scan_en              (scan_en),
    .increment            (tx_events),
    .snapshot_request     (tx_snapshot_request),
    .snapshot_acknowledge (tx_snapshot_acknowledge),
    .snapshot_value       (tx_snapshot_value)
  );

  // CORE
  lar_core #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_core (
    .clk                         (core_clk),
    .reset                       (core_reset),
    .scan_en                     (scan_en),
    .up_rx_fifo_read_enable      (up_rx_fifo_read_enable),
    .up_rx_fifo_read_valid       (up_rx_fifo_read_valid),
    .up_rx_fifo_read_data        (up_rx_fifo_read_data),
    .up_rx_fifo_read_count       (up_rx_fifo_read_count),
    .up_rx_fifo_read_ready       (up_rx_fifo_read_ready),
    .dn_rx_fifo_read_enable      (dn_rx_fifo_read_enable),
    .dn_rx_fifo_read_valid       (dn_rx_fifo_read_valid),
    .dn_rx_fifo_read_data        (dn_rx_fifo_read_data),
    .dn_rx_fifo_read_count       (dn_rx_fifo_read_count),
    .dn_rx_fifo_read_ready       (dn_rx_fifo_read_ready),
    .host_tx_fifo_write_enable   (host_tx_fifo_write_enable),
    .host_tx_fifo_write_data     (host_tx_fifo_write_data),
    .host_tx_fifo_write_free     (host_tx_fifo_write_free),
    .host_tx_fifo_write_ready    (host_tx_fifo_write_ready),
    .dn_tx_fifo_write_enable     (dn_tx_fifo_write_enable),
    .dn_tx_fifo_write_data       (dn_tx_fifo_write_data),
    .dn_tx_fifo_write_free       (dn_tx_fifo_write_free),
    .dn_tx_fifo_write_ready      (dn_tx_fifo_write_ready),
    .dn_tx_fifo_write_read_count (dn_tx_fifo_write_read_count),
    .up_xoff_request             (up_xoff_request),
    .dn_xoff_request             (dn_xoff_request),
    .se_req_valid                (se_req_valid),
    .se_req_seq                  (se_req_seq),
    .se_req_data                 (se_req_data),
    .se_req_ready                (se_req_ready),
    .se_rsp_valid                (se_rsp_valid),
    .se_rsp_seq                  (se_rsp_seq),
    .se_rsp_data                 (se_rsp_data),
    .se_rsp_ready                (se_rsp_ready),
    .xoff_level                  (xoff_level),
    .tick_period                 (tick_period),
    .timeout                     (timeout),
    .drain_cycles                (drain_cycles),
    .range_index                 (range_index),
    .range_low                   (range_low),
    .range_high                  (range_high),
    .range_action                (range_action),
    .range_valid                 (range_valid),
    .range_commit_toggle         (range_commit_toggle),
    .entry_low                   (entry_low),
    .entry_high                  (entry_high),
    .entry_action                (entry_action),
    .entry_valid                 (entry_valid),
    .perf_snapshot_toggle        (perf_snapshot_toggle),
    .core_counters               (core_counters),
    .drain_active                (drain_active)
  );

  // SCAN
  // Chains are stitched after placement; the ports stand here so that the
  // netlist, the abstract and the RTL agree.
  assign scan_out = '0;

endmodule
