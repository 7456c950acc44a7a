// Enable duty of every clock gate, printed at the end of a run given +gate_duty
module gate_duty (
  input logic clk,
  input logic en
);

  longint unsigned edges;
  longint unsigned open_edges;
  bit report;

  initial begin
    edges = 0;
    open_edges = 0;
    report = $test$plusargs("gate_duty");
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (en === 1'b1) begin
      open_edges <= open_edges + 1;
    end
  end

  final begin
    if (report) begin
      $display("GATE_DUTY %m %0d %0d", open_edges, edges);
    end
  end

endmodule

bind clk_gate gate_duty u_gate_duty (
  .clk (clk),
  .en  (en)
);
