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

  // Each copy is set by the hold at once and follows the synchroniser a
  // cycle later, so every copy leaves reset on the same edge. The copies are
  // kept apart so that the placer can put each one beside its own unit
  // instead of routing one reset across the die.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    initial reset[copy] = 1'b1;

    (* keep = "true" *) always_ff @(posedge clk or posedge hold)
      if (hold) reset[copy] <= 1'b1;
      else      reset[copy] <= synchronised;
  end

endmodule
