// Two-stage synchronizer for a Gray-coded pointer from another clock domain.
module sync_gray #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  logic [WIDTH-1:0] gray_first_stage;

  always_ff @(posedge clk) begin
    gray_first_stage <= gray_in;
    gray_out <= gray_first_stage;
  end

endmodule
