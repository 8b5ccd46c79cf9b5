// Four-state run through reset with idle inputs: every control output must be known soon after its domain's reset.
`timescale 1ns/1fs
module xcheck_tb;

  localparam realtime RESET_TIME = 20ns;
  localparam realtime RUN_TIME = 600ns;
  localparam int SETTLE_EDGES = 6;  // two synchronizer stages, the reset itself, and margin

  // CLOCKS
  // hclk rises with every second core_clk edge; the three line clocks start at unrelated phases.
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic rx_up_clk = 1'b0;
  logic rx_dn_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial forever #320ps core_clk = ~core_clk;
  initial begin
    #320ps hclk = 1'b1;
    forever #640ps hclk = ~hclk;
  end
  initial begin
    #90ps;
    forever #324.85ps rx_up_clk = ~rx_up_clk;
  end
  initial begin
    #170ps;
    forever #324.85ps rx_dn_clk = ~rx_dn_clk;
  end
  initial begin
    #230ps;
    forever #324.85ps tx_clk = ~tx_clk;
  end

  // RESETS
  logic reset_n = 1'b0;

  initial begin
    #(RESET_TIME) reset_n = 1'b1;
  end

  // ROUTER WITH IDLE INPUTS
  logic up_tx_valid;
  logic up_tx_ctrl;
  logic dn_tx_valid;
  logic dn_tx_ctrl;
  logic se_req_valid;
  logic se_rsp_ready;
  logic ahb_readyout;
  logic ahb_resp;

  lar_router dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .rx_up_clk    (rx_up_clk),
    .rx_dn_clk    (rx_dn_clk),
    .tx_clk       (tx_clk),
    .core_rst_n   (reset_n),
    .hrst_n       (reset_n),
    .rx_up_rst_n  (reset_n),
    .rx_dn_rst_n  (reset_n),
    .tx_rst_n     (reset_n),
    .up_rx_valid  (1'b0),
    .up_rx_ctrl   (1'b0),
    .up_rx_data   ('0),
    .up_tx_valid  (up_tx_valid),
    .up_tx_ctrl   (up_tx_ctrl),
    .up_tx_data   (),
    .up_tx_ready  (1'b1),
    .dn_rx_valid  (1'b0),
    .dn_rx_ctrl   (1'b0),
    .dn_rx_data   ('0),
    .dn_tx_valid  (dn_tx_valid),
    .dn_tx_ctrl   (dn_tx_ctrl),
    .dn_tx_data   (),
    .dn_tx_ready  (1'b1),
    .se_req_valid (se_req_valid),
    .se_req_seq   (),
    .se_req_data  (),
    .se_req_ready (1'b1),
    .se_rsp_valid (1'b0),
    .se_rsp_seq   ('0),
    .se_rsp_data  ('0),
    .se_rsp_ready (se_rsp_ready),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // CHECKS
  int samples [string];
  int unknown [string];
  realtime first_unknown [string];

  function automatic void sample(string name, logic value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (!unknown[name]) begin
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  int core_edges;
  int hclk_edges;
  int tx_edges;

  always @(posedge core_clk) core_edges++;
  always @(posedge hclk) hclk_edges++;
  always @(posedge tx_clk) tx_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      sample("se_req_valid", se_req_valid);
      sample("se_rsp_ready", se_rsp_ready);
    end
  end

  always @(negedge hclk) begin
    if (hclk_edges >= SETTLE_EDGES) begin
      sample("ahb_readyout", ahb_readyout);
      sample("ahb_resp", ahb_resp);
    end
  end

  always @(negedge tx_clk) begin
    if (tx_edges >= SETTLE_EDGES) begin
      sample("up_tx_valid", up_tx_valid);
      sample("up_tx_ctrl", up_tx_ctrl);
      sample("dn_tx_valid", dn_tx_valid);
      sample("dn_tx_ctrl", dn_tx_ctrl);
    end
  end

  // RESULTS
  initial begin
    int failures;

    #(RESET_TIME + RUN_TIME);
    failures = 0;
    foreach (samples[name]) begin
      if (unknown[name]) begin
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.3f ns", name, unknown[name], samples[name],
                 first_unknown[name] / 1ns);
        failures++;
      end else begin
        $display("PASS %s: known in all %0d samples", name, samples[name]);
      end
    end
    if (samples.num() != 8) begin
      $display("FAIL %0d of 8 control outputs sampled", samples.num());
      failures++;
    end
    if (failures) begin
      $error("x check: %0d control outputs unknown after reset", failures);
    end else begin
      $display("x check: all 8 control outputs known from %0d cycles after reset on", SETTLE_EDGES);
    end
    $finish;
  end

endmodule
