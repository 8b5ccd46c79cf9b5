// Reset synchronizer: active-low pin in, active-high synchronous reset out.
module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  logic reset_first_stage;
  logic reset_second_stage;

  always_ff @(posedge clk) begin
    reset_first_stage <= reset_pin_n;
    reset_second_stage <= reset_first_stage;
  end

  assign reset = ~reset_second_stage;

endmodule
