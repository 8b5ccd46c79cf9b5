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
  // tag counts show its use from the next cycle, the downstream FIFO free count two cycles
  // after its write. Until then the word stays counted as in flight.
  localparam int SHORT_SPAN = CLASSIFY_STAGES + 1;
  localparam int LONG_SPAN  = CLASSIFY_STAGES + 3;
  localparam int COUNT_BITS = $clog2(LONG_SPAN + 3);

  logic                  admit;
  logic                  read;
  logic [LONG_SPAN-1:0]  read_history;
  logic [COUNT_BITS-1:0] short_count;
  logic [COUNT_BITS-1:0] long_count;
  logic [COUNT_BITS-1:0] short_need;
  logic [COUNT_BITS-1:0] long_need;
  logic [9:0]            short_words;
  logic [9:0]            long_words;
  logic [7:0]            dn_free;
  logic                  window_room;
  logic                  queue_room;
  logic                  tag_room;
  logic                  dn_room;
  logic                  words_available;

  assign read = admit & up_rx_fifo_read_ready;
  assign up_rx_fifo_read_enable = read;

  // WORDS IN FLIGHT, THIS CYCLE'S READ AND THE NEXT ONE INCLUDED
  assign short_need = short_count + COUNT_BITS'(read) + COUNT_BITS'(1);
  assign long_need = long_count + COUNT_BITS'(read) + COUNT_BITS'(1);

  assign short_words = 10'(short_need);
  assign long_words = 10'(long_need);

  // Two window entries and two queue entries a word, one tag in each bank, one FIFO word.
  assign window_room = window_free >= (short_words << 1);
  assign queue_room = 10'(queue_free) >= (short_words << 1);
  assign tag_room = (10'(bank_free[0]) >= short_words) & (10'(bank_free[1]) >= short_words);
  assign dn_room = dn_tx_fifo_write_ready & (10'(dn_free) >= long_words);
  assign words_available = up_rx_fifo_read_ready & (up_rx_fifo_read_count > 8'(read));

  always_ff @(posedge clk) begin
    dn_free <= dn_tx_fifo_write_free;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit <= 1'b0;
      read_history <= '0;
      short_count <= '0;
      long_count <= '0;
    end else begin
      admit <= ~drain_active & words_available & window_room & queue_room & tag_room & dn_room;
      read_history <= {read_history[LONG_SPAN-2:0], read};
      short_count <= short_count + COUNT_BITS'(read) - COUNT_BITS'(read_history[SHORT_SPAN-1]);
      long_count <= long_count + COUNT_BITS'(read) - COUNT_BITS'(read_history[LONG_SPAN-1]);
    end
  end

endmodule
