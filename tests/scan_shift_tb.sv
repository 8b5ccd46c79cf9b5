// Scan shift through all sixteen chains of the netlist at once.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;

  // SHIFT MODE
  logic        test_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #2.5 test_clk = ~test_clk;

  lar_router dut (
    .core_clk     (test_clk),
    .hclk         (test_clk),
    .rx_up_clk    (test_clk),
    .rx_dn_clk    (test_clk),
    .tx_clk       (test_clk),
    .core_rst_n   (1'b0),
    .hrst_n       (1'b0),
    .rx_up_rst_n  (1'b0),
    .rx_dn_rst_n  (1'b0),
    .tx_rst_n     (1'b0),
    .up_rx_valid  (1'b0),
    .up_rx_ctrl   (1'b0),
    .up_rx_data   ('0),
    .up_tx_valid  (),
    .up_tx_ctrl   (),
    .up_tx_data   (),
    .up_tx_ready  (1'b0),
    .dn_rx_valid  (1'b0),
    .dn_rx_ctrl   (1'b0),
    .dn_rx_data   ('0),
    .dn_tx_valid  (),
    .dn_tx_ctrl   (),
    .dn_tx_data   (),
    .dn_tx_ready  (1'b0),
    .se_req_valid (),
    .se_req_seq   (),
    .se_req_data  (),
    .se_req_ready (1'b0),
    .se_rsp_valid (1'b0),
    .se_rsp_seq   ('0),
    .se_rsp_data  ('0),
    .se_rsp_ready (),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (),
    .ahb_readyout (),
    .ahb_resp     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit inverts [CHAINS];
  int scan_flops;
  int spare_flops;     // spare_*, outside the chains
  int spare_stitched;  // spare flops found on a chain
  int spare_untied;    // spare flops whose SI or SE is not tied off
  int longest;
  int fill_cycles;
  int total_cycles;

  // PATTERN
  // 0011 repeated, a quarter turn later on each chain, for somewhat more than the longest chain, then zeros with
  // a single one at a different cycle on each chain, so that a chain that takes another chain's input shows it.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < fill_cycles) begin
      return ((cycle + chain) >> 1) & 1;
    end
    return cycle == fill_cycles + 16 + 3 * chain;
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int stitched;
    int failures;
    bit expected;

    stitched = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverts_%0d=%%d", chain), inverts[chain])) begin
        $fatal(1, "no length or parity for chain %0d", chain);
      end
      stitched += length[chain];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no scan flop count");
    end
    if (!$value$plusargs("spare_flops=%d", spare_flops) || !$value$plusargs("spare_stitched=%d", spare_stitched) ||
        !$value$plusargs("spare_untied=%d", spare_untied)) begin
      $fatal(1, "no spare flop counts");
    end
    fill_cycles = longest + 8;
    total_cycles = fill_cycles + longest + 64;

    // SHIFT
    // On each falling edge the output of the last shift is read, then the next input bit is set.
    for (int cycle = 0; cycle <= total_cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 0 || cycle < length[chain]) begin
          continue;
        end
        expected = pattern(chain, cycle - length[chain]) ^ inverts[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d: shift %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // RESULTS
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", mismatches[chain] || !length[chain] ?
               "FAIL" : "PASS", chain, length[chain], inverts[chain] ? "inverting" : "not inverting",
               compared[chain], mismatches[chain]);
      failures += mismatches[chain] || !length[chain];
    end
    if (stitched - spare_stitched != scan_flops) begin
      $display("FAIL %0d of %0d scan flops on the chains", stitched - spare_stitched, scan_flops);
      failures++;
    end
    if (spare_stitched || spare_untied) begin
      $display("FAIL spare flops: %0d of %0d on a chain, %0d not tied off", spare_stitched, spare_flops, spare_untied);
      failures++;
    end else if (spare_flops) begin
      $display("PASS spare flops: %0d outside the chains, SI and SE tied off", spare_flops);
    end
    if (failures) begin
      $error("scan shift: %0d failures", failures);
    end else begin
      $display("scan shift: all %0d chains pass, %0d scan flops, %0d shift cycles", CHAINS, scan_flops,
               total_cycles);
    end
    $finish;
  end

endmodule
