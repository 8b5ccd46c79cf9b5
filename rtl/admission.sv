// Admission control for the upstream receive FIFO.
module admission #(
  parameter int CLASSIFY_STAGES = 3,
  parameter int QUEUE_BITS      = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                drain_active,

  // UPSTREAM RECEIVE FIFO
  output logic                up_rx_fifo_read_enable,
  input  logic [7:0]          up_rx_fifo_read_count,
  input  logic                up_rx_fifo_read_ready,

  // RESOURCES
  input  logic [9:0]          window_free,
  input  logic [QUEUE_BITS:0] queue_free,
  input  logic [1:0][7:0]     bank_free,
  input  logic [7:0]          dn_tx_fifo_write_free,
  input  logic                dn_tx_fifo_write_ready
);

  // A word read in cycle r is allocated in cycle r+1+CLASSIFY_STAGES. The window, queue and
  // tag counts show its use from the next cycle and the room flags here one cycle after that,
  // the downstream FIFO's flags two cycles after its write. Until then the word stays counted
  // as in flight.
  localparam int SHORT_SPAN = CLASSIFY_STAGES + 2;
  localparam int LONG_SPAN  = CLASSIFY_STAGES + 3;
  localparam int COUNT_BITS = $clog2(LONG_SPAN + 3);

  // admit is kept twice, one copy at the FIFO's read enable and one here for the select
  // below.
  logic                  admit;
  logic                  admit_local;
  logic                  read_seen;     // last cycle's read
  logic [LONG_SPAN-2:0]  read_history;  // the reads before it
  logic [COUNT_BITS-1:0] short_older;
  logic [COUNT_BITS-1:0] long_older;
  logic [COUNT_BITS-1:0] short_count;
  logic [COUNT_BITS-1:0] long_count;
  logic [1:0]            fits;

  assign up_rx_fifo_read_enable = admit & up_rx_fifo_read_ready;

  // ROOM FLAGS
  // The counts come from units spread over the block, so each is compared, as it arrives,
  // against every number of words that can be in flight, and the flags are registered here.
  // A word needs two window entries and two queue entries, one tag in each bank and one
  // downstream FIFO word. The upstream FIFO's level is flagged the same way; being a cycle
  // old, it is taken less last cycle's read.
  logic [15:0] window_fits;
  logic [15:0] queue_fits;
  logic [15:0] tag_fits;
  logic [15:0] dn_fits;
  logic [2:0]  words_above;     // upstream FIFO level above 0, 1 and 2

  always_ff @(posedge clk) begin
    for (int words = 0; words < 16; words++) begin
      window_fits[words] <= window_free >= 10'(2 * words);
      queue_fits[words] <= 10'(queue_free) >= 10'(2 * words);
      tag_fits[words] <= (bank_free[0] >= 8'(words)) & (bank_free[1] >= 8'(words));
      dn_fits[words] <= dn_tx_fifo_write_free >= 8'(words);
    end
    for (int level = 0; level < 3; level++) begin
      words_above[level] <= up_rx_fifo_read_count > 8'(level);
    end
  end

  // WORDS IN FLIGHT
  // The counts take the reads from a register, so that the FIFO's ready stays off them.
  assign short_count = short_older + COUNT_BITS'(read_seen);
  assign long_count = long_older + COUNT_BITS'(read_seen);

  // ROOM FOR BOTH OUTCOMES OF THIS CYCLE'S READ
  // The words in flight count this cycle's read and the next one. The read, which waits for
  // the FIFO's ready, only selects between the outcomes.
  for (genvar outcome = 0; outcome < 2; outcome++) begin : gen_outcome
    logic [3:0] short_words;
    logic [3:0] long_words;

    assign short_words = 4'(short_count) + 4'(outcome + 1);
    assign long_words = 4'(long_count) + 4'(outcome + 1);

    assign fits[outcome] = window_fits[short_words]
                         & queue_fits[short_words]
                         & tag_fits[short_words]
                         & dn_fits[long_words]
                         & words_above[2'(outcome) + 2'(read_seen)];
  end

  // With the FIFO ready, this cycle's read is the admit itself.
  logic admit_allowed;

  assign admit_allowed = up_rx_fifo_read_ready & dn_tx_fifo_write_ready & ~drain_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      admit <= 1'b0;
      admit_local <= 1'b0;
      read_seen <= 1'b0;
      read_history <= '0;
      short_older <= '0;
      long_older <= '0;
    end else begin
      admit <= admit_allowed & (admit_local ? fits[1] : fits[0]);
      admit_local <= admit_allowed & (admit_local ? fits[1] : fits[0]);
      read_seen <= admit_local & up_rx_fifo_read_ready;
      read_history <= {read_history[LONG_SPAN-3:0], read_seen};
      short_older <= short_count - COUNT_BITS'(read_history[SHORT_SPAN-2]);
      long_older <= long_count - COUNT_BITS'(read_history[LONG_SPAN-2]);
    end
  end

endmodule
