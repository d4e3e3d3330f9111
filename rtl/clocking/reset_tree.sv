// One domain's reset synchroniser and its copies, all released on one clock edge
module reset_tree #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              hold,
  output logic [COPIES-1:0] reset
);

  logic synchronised;

  cdc_reset_sync synchroniser (
    .clk      (clk),
    .reset_in (hold),
    .reset_out(synchronised)
  );

  // Each copy is a chain of two flops, both set by the hold at once, so every
  // copy leaves reset on the same edge, two cycles after the synchroniser. The
  // copies are kept apart and each is two hops long, so that the placer can
  // put each one beside its own unit and split a route across the die in two.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    (* keep = "true" *) logic near;

    initial begin
      near        = 1'b1;
      reset[copy] = 1'b1;
    end

    (* keep = "true" *) always_ff @(posedge clk or posedge hold)
      if (hold) near <= 1'b1;
      else      near <= synchronised;

    (* keep = "true" *) always_ff @(posedge clk or posedge hold)
      if (hold) reset[copy] <= 1'b1;
      else      reset[copy] <= near;
  end

endmodule
