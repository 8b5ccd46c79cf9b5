// Two-stage synchronizer for one signal from another clock domain.
module sync_bit (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic sync_first_stage;

  always_ff @(posedge clk) begin
    sync_first_stage <= async_in;
    sync_out <= sync_first_stage;
  end

endmodule
