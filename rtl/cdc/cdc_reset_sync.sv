// Reset synchroniser, asserted at once and released on the clock
module cdc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  (* async_reg = "true", keep = "true" *) logic [STAGES-1:0] sync_stage;

  // Start in reset. A hold that is already high at configuration gives the
  // set no edge, and the domain's first clock edge must still see reset.
  initial sync_stage = '1;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) sync_stage <= '1;
    else          sync_stage <= {sync_stage[STAGES-2:0], 1'b0};

  assign reset_out = sync_stage[STAGES-1];

endmodule
