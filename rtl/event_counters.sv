// Event counters of one asynchronous domain, copied on request for hclk.
module event_counters #(
  parameter int COUNT = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [COUNT-1:0]    increment,

  // SNAPSHOT HANDSHAKE
  input  logic                snapshot_request,
  output logic                snapshot_acknowledge,
  output logic [COUNT*32-1:0] snapshot_value
);

  // COUNTERS
  // Each counter is two 16-bit halves behind their own clock gates. The
  // upper half steps only as the lower one wraps, which halves the carry
  // chain and leaves the upper half unclocked nearly all the time.
  logic [COUNT*32-1:0] count;

  // Plus one with the carries looked ahead in nibbles. Left as a plain add,
  // the half was built as a ripple chain that missed the clock once placed.
  function automatic logic [15:0] plus_one(input logic [15:0] value);
    logic [3:0] nibble_full;
    logic       carry_in;
    for (int n = 0; n < 4; n++) begin
      nibble_full[n] = &value[n*4 +: 4];
    end
    for (int k = 0; k < 16; k++) begin
      carry_in = 1'b1;
      for (int n = 0; n < k / 4; n++) begin
        carry_in = carry_in & nibble_full[n];
      end
      for (int j = (k / 4) * 4; j < k; j++) begin
        carry_in = carry_in & value[j];
      end
      plus_one[k] = value[k] ^ carry_in;
    end
  endfunction

  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    logic        carry;
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low;
    logic [15:0] high;

    assign carry = increment[i] && (low == 16'hFFFF);

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (increment[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (carry || reset),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset) begin
        low <= '0;
      end else begin
        low <= plus_one(low);
      end
    end

    always_ff @(posedge high_clk) begin
      if (reset) begin
        high <= '0;
      end else begin
        high <= plus_one(high);
      end
    end

    assign count[i*32 +: 32] = {high, low};
  end

  // SNAPSHOT REQUEST
  logic request_sync;
  logic request_seen;
  logic copy;

  sync_bit u_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  // The handshake runs through reset as well. The acknowledge then always
  // follows a real copy, and hclk sees the reset through its own flag.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    snapshot_acknowledge <= request_seen;
  end

  assign copy = request_sync != request_seen;

  // SNAPSHOT REGISTERS
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_value <= count;
  end

endmodule
