// Core reset synchronizer

module hhd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [2:0] stages;

  // Assert at once and release after three edges; these flops stay out of scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // Bypass the synchronizer in test so the tester controls reset directly.
  assign rst = test_mode ? !rst_n : !stages[2];

endmodule
