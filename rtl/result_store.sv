// Result store of 256-bit entries, ROWS register file macros deep and four wide.
module result_store #(
  parameter int ROWS         = 4,
  parameter int ROW_BITS     = $clog2(ROWS),
  parameter int ADDRESS_BITS = ROW_BITS + 7
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [255:0]            write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [255:0]            read_data
);

  logic [255:0]        row_data [ROWS];
  logic [ROW_BITS-1:0] read_row;

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    logic row_write;
    logic row_read;

    assign row_write = write_enable & (write_address[ADDRESS_BITS-1:7] == ROW_BITS'(row));
    assign row_read = read_enable & (read_address[ADDRESS_BITS-1:7] == ROW_BITS'(row));

    for (genvar column = 0; column < 4; column++) begin : gen_column
      sram_128x64_2clk u_bank (
        .write_clk     (clk),
        .write_enable  (row_write),
        .write_address (write_address[6:0]),
        .write_data    (write_data[64*column +: 64]),
        .read_clk      (clk),
        .read_enable   (row_read),
        .read_address  (read_address[6:0]),
        .read_data     (row_data[row][64*column +: 64])
      );
    end
  end

  // The macros hold their last read, so the row taken at the read edge selects the output.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_row <= read_address[ADDRESS_BITS-1:7];
    end
  end

  assign read_data = row_data[read_row];

endmodule
