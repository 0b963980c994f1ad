// Both synchronizer stages assert asynchronously and are left out of scan. The
// third stage is an ordinary flop, so that the reset seen by the logic asserts
// and releases on a clock edge.
module vpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released_early;
  logic held;

  // Stage 1 is set in reset, so its QN is low until one edge after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (released_early)
  );

  // Stage 2 is cleared in reset, so its QN is high until two edges after release
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (released_early),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (held)
  );

  always_ff @(posedge clk) begin
    rst <= held;
  end

endmodule
