// Two-flop synchronizer for level signals.
module bbe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule

// Two-flop reset synchronizer. port_out equals sync_out in every cycle but
// comes from a flip-flop of its own, loaded from the same first stage at the
// same edge, so that the paths of the port outputs that it gates do not pass
// the reset's buffer tree. That flip-flop holds the inverse (1 in reset), so
// that synthesis cannot merge it with the last stage.
module bbe_reset_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out,
  output logic port_out
);

  logic first_stage;
  logic port_in_reset;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
    port_in_reset <= ~first_stage;
  end

  assign port_out = ~port_in_reset;

endmodule
