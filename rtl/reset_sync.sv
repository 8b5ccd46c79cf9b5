// Reset synchronizer: active-low pin in, active-high synchronous reset out.
module reset_sync #(
  parameter int PORT_COPIES = 0
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset,
  output logic [(PORT_COPIES > 0 ? PORT_COPIES : 1) - 1:0] port_reset
);

  logic reset_first_stage;
  logic reset_second_stage;

  always_ff @(posedge clk) begin
    reset_first_stage <= reset_pin_n;
    reset_second_stage <= reset_first_stage;
  end

  assign reset = ~reset_second_stage;

  // PORT COPIES
  // An output port that must be low from the edge at which the domain enters reset is gated by a copy of the
  // second stage of its own, placed by the port, because the domain's reset net is too slow for the port budget.
  if (PORT_COPIES > 0) begin : gen_port_copies
    logic [PORT_COPIES-1:0] port_stage;

    always_ff @(posedge clk) begin
      port_stage <= {PORT_COPIES{reset_first_stage}};
    end

    assign port_reset = ~port_stage;
  end else begin : gen_no_port_copies
    assign port_reset = reset;
  end

endmodule
