// Reset synchronizer: asynchronous assertion, release after two clock edges
module rst_sync
  import lumbyn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // Test mode bypass
  assign rst = test_mode ? !rst_n : stages[1];

endmodule
