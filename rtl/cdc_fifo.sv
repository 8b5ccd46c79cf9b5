// Crossing FIFO of 128 x 256 bits with a speculative write side and a reset handshake.
module cdc_fifo
  import lar_pkg::*;
(
  // WRITE SIDE
  input  logic                 write_clk,
  input  logic                 write_reset,
  input  logic                 write_enable,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic                 write_commit,
  input  logic                 write_rewind,
  output logic [7:0]           write_free,       // valid while write_ready
  output logic                 write_ready,
  output logic [7:0]           write_read_count,

  // READ SIDE
  input  logic                 read_clk,
  input  logic                 read_reset,
  input  logic                 read_enable,
  output logic                 read_valid,
  output logic [WORD_BITS-1:0] read_data,        // held until the next pop
  output logic [7:0]           read_count,
  output logic                 read_ready,

  // TEST
  input  logic                 scan_en
);

  localparam int POINTER_BITS = FIFO_BITS + 1;
  localparam int HOLD_CYCLES  = 6;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // CROSSING SIGNALS
  logic     write_flag;                 // write side in reset
  logic     write_ack;                  // write side has seen the read flag and cleared
  pointer_t write_gray;                 // committed pointer, one entry per step
  logic     read_flag;
  logic     read_ack;
  pointer_t read_gray;

  // WRITE SIDE
  logic     read_flag_seen;
  logic     read_ack_seen;
  pointer_t read_gray_seen;
  logic     write_clear;
  logic     write_hold_done;
  logic [2:0] write_hold_count;
  logic     write_accept;
  pointer_t write_pointer;              // speculative
  pointer_t write_pointer_next;
  pointer_t commit_pointer;
  pointer_t commit_pointer_next;
  pointer_t cross_pointer;              // steps toward commit_pointer
  pointer_t cross_pointer_next;
  pointer_t read_copy;
  pointer_t write_used;
  pointer_t write_used_rewind;
  logic [7:0] write_free_next;

  // READ SIDE
  logic     write_flag_seen;
  logic     write_ack_seen;
  pointer_t write_gray_seen;
  logic     read_clear;
  logic     read_hold_done;
  logic [2:0] read_hold_count;
  logic     read_accept;
  pointer_t read_pointer;
  pointer_t read_pointer_next;
  pointer_t write_copy;
  pointer_t read_available;
  logic [7:0] read_count_next;

  // WRITE SIDE HANDSHAKE
  sync_bit u_read_flag_sync (
    .clk      (write_clk),
    .async_in (read_flag),
    .sync_out (read_flag_seen)
  );

  sync_bit u_read_ack_sync (
    .clk      (write_clk),
    .async_in (read_ack),
    .sync_out (read_ack_seen)
  );

  // The pointer held through reset is cleared only once the reader has acknowledged.
  assign write_clear = read_flag_seen | (write_flag & read_ack_seen);
  assign write_hold_done = write_hold_count == 3'(HOLD_CYCLES);
  assign write_ready = ~write_reset & ~write_flag & ~write_ack & ~read_flag_seen & ~read_ack_seen;

  // The flag stays up for HOLD_CYCLES after the clear, so the zero pointer has passed
  // the reader's synchronizer before the flag falls there.
  always_ff @(posedge write_clk) begin
    write_flag <= write_reset | (write_flag & ~write_hold_done);
    write_ack <= read_flag_seen;
    if (write_reset | ~write_flag | ~read_ack_seen) begin
      write_hold_count <= '0;
    end else if (~write_hold_done) begin
      write_hold_count <= write_hold_count + 3'd1;
    end
  end

  // WRITE POINTERS
  assign write_accept = write_enable & write_ready;

  always_comb begin
    write_pointer_next = write_pointer;
    commit_pointer_next = commit_pointer;
    cross_pointer_next = cross_pointer;
    if (write_clear) begin
      write_pointer_next = '0;
      commit_pointer_next = '0;
      cross_pointer_next = '0;
    end else begin
      if (write_ready & write_rewind) begin
        write_pointer_next = commit_pointer;
      end else if (write_accept) begin
        write_pointer_next = write_pointer + 1'b1;
      end
      if (write_ready & write_commit) begin
        commit_pointer_next = write_pointer + POINTER_BITS'(write_accept);
      end
      if (~write_reset & ~write_flag & (cross_pointer != commit_pointer)) begin
        cross_pointer_next = cross_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    write_pointer <= write_pointer_next;
    commit_pointer <= commit_pointer_next;
    cross_pointer <= cross_pointer_next;
    write_gray <= binary_to_gray(cross_pointer_next);
  end

  // READ POINTER INTO THE WRITE SIDE
  sync_gray #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .gray_in  (read_gray),
    .gray_out (read_gray_seen)
  );

  // Free entries for each next pointer, chosen late by the writer's controls
  assign write_used = write_pointer - read_copy;
  assign write_used_rewind = commit_pointer - read_copy;

  always_comb begin
    write_free_next = 8'(FIFO_DEPTH) - write_used;
    if (write_clear) begin
      write_free_next = 8'(FIFO_DEPTH);
    end else if (write_ready & write_rewind) begin
      write_free_next = 8'(FIFO_DEPTH) - write_used_rewind;
    end else if (write_accept) begin
      write_free_next = 8'(FIFO_DEPTH) - write_used - 8'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    read_copy <= write_ready ? gray_to_binary(read_gray_seen) : '0;
    write_free <= write_free_next;
  end

  assign write_read_count = read_copy;

  // READ SIDE HANDSHAKE
  sync_bit u_write_flag_sync (
    .clk      (read_clk),
    .async_in (write_flag),
    .sync_out (write_flag_seen)
  );

  sync_bit u_write_ack_sync (
    .clk      (read_clk),
    .async_in (write_ack),
    .sync_out (write_ack_seen)
  );

  assign read_clear = write_flag_seen | (read_flag & write_ack_seen);
  assign read_hold_done = read_hold_count == 3'(HOLD_CYCLES);
  assign read_ready = ~read_reset & ~read_flag & ~read_ack & ~write_flag_seen & ~write_ack_seen;

  always_ff @(posedge read_clk) begin
    read_flag <= read_reset | (read_flag & ~read_hold_done);
    read_ack <= write_flag_seen;
    if (read_reset | ~read_flag | ~write_ack_seen) begin
      read_hold_count <= '0;
    end else if (~read_hold_done) begin
      read_hold_count <= read_hold_count + 3'd1;
    end
  end

  // READ POINTER
  assign read_accept = read_enable & read_ready;

  always_comb begin
    read_pointer_next = read_pointer;
    if (read_clear) begin
      read_pointer_next = '0;
    end else if (read_accept) begin
      read_pointer_next = read_pointer + 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    read_pointer <= read_pointer_next;
    read_gray <= binary_to_gray(read_pointer_next);
    read_valid <= read_accept;
  end

  // WRITE POINTER INTO THE READ SIDE
  sync_gray #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .gray_in  (write_gray),
    .gray_out (write_gray_seen)
  );

  assign read_available = write_copy - read_pointer;

  always_comb begin
    read_count_next = read_available;
    if (~read_ready) begin
      read_count_next = '0;
    end else if (read_accept) begin
      read_count_next = read_available - 8'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    write_copy <= read_ready ? gray_to_binary(write_gray_seen) : '0;
    read_count <= read_count_next;
  end

  // MEMORY
  sram_128x64_2clk u_memory0 (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[FIFO_BITS-1:0]),
    .write_data    (write_data[63:0]),
    .read_clk      (read_clk),
    .read_enable   (read_accept),
    .read_address  (read_pointer[FIFO_BITS-1:0]),
    .read_data     (read_data[63:0])
  );

  sram_128x64_2clk u_memory1 (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[FIFO_BITS-1:0]),
    .write_data    (write_data[127:64]),
    .read_clk      (read_clk),
    .read_enable   (read_accept),
    .read_address  (read_pointer[FIFO_BITS-1:0]),
    .read_data     (read_data[127:64])
  );

  sram_128x64_2clk u_memory2 (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[FIFO_BITS-1:0]),
    .write_data    (write_data[191:128]),
    .read_clk      (read_clk),
    .read_enable   (read_accept),
    .read_address  (read_pointer[FIFO_BITS-1:0]),
    .read_data     (read_data[191:128])
  );

  sram_128x64_2clk u_memory3 (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[FIFO_BITS-1:0]),
    .write_data    (write_data[255:192]),
    .read_clk      (read_clk),
    .read_enable   (read_accept),
    .read_address  (read_pointer[FIFO_BITS-1:0]),
    .read_data     (read_data[255:192])
  );

  // ASSERTIONS
  // Outside a handshake clear, each pointer that crosses moves one Gray bit at most.
  write_gray_one_bit : assert property (
    @(posedge write_clk) !$past(write_clear) |-> $onehot0(write_gray ^ $past(write_gray))
  );

  read_gray_one_bit : assert property (
    @(posedge read_clk) !$past(read_clear) |-> $onehot0(read_gray ^ $past(read_gray))
  );

  write_with_room : assert property (
    @(posedge write_clk) write_accept |-> write_free != 8'd0
  );

  read_with_data : assert property (
    @(posedge read_clk) read_accept |-> read_count != 8'd0
  );

  // A side leaving reset drops its flag only after its crossing pointer has been zero
  // for three of its cycles, so that the zero is through the other side's synchronizer
  // even when the flag and pointer bits resolve a cycle apart.
  write_flag_after_zero : assert property (
    @(posedge write_clk) $fell(write_flag) |-> ($past(write_gray, 1) == '0) && ($past(write_gray, 2) == '0) && ($past(write_gray, 3) == '0)
  );

  read_flag_after_zero : assert property (
    @(posedge read_clk) $fell(read_flag) |-> ($past(read_gray, 1) == '0) && ($past(read_gray, 2) == '0) && ($past(read_gray, 3) == '0)
  );

endmodule
