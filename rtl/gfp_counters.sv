// Event counters of one clock domain, read from clk_ring by snapshot. A new
// Gray code on snap_req copies the counter chosen by snap_sel into snap_data,
// and snap_ack returns that code one cycle later, once snap_data is stable.
module gfp_counters
  import lumbyn_pkg::*;
#(
  parameter int COUNT = 20
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [COUNT-1:0]         inc,
  input  logic [1:0]               snap_req,
  input  logic [$clog2(COUNT)-1:0] snap_sel,
  output logic [31:0]              snap_data,
  output logic [1:0]               snap_ack
);

  logic [31:0] counts [COUNT];
  logic [31:0] selected;
  logic [1:0] req_sync;
  logic [1:0] req_seen;

  // Counters
  for (genvar i = 0; i < COUNT; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        counts[i] <= 32'd0;
      end else if (inc[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

  // Request synchronizers
  for (genvar b = 0; b < 2; b++) begin : g_req_sync
    sync_cell u_sync (
      .clk (clk),
      .d   (snap_req[b]),
      .q   (req_sync[b])
    );
  end

  // Snapshot
  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < COUNT; i++) begin
      if (snap_sel == i[$clog2(COUNT)-1:0]) begin
        selected = counts[i];
      end
    end
  end

  // A reset can move snap_ack by two codes at once, and the ring may then
  // see the code it waits for in passing. snap_data is cleared with the
  // counters, so such a read returns zero and never an older snapshot.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 2'd0;
      snap_ack <= 2'd0;
      snap_data <= 32'd0;
    end else begin
      req_seen <= req_sync;
      snap_ack <= req_seen;
      if (req_sync != req_seen) begin
        snap_data <= selected;
      end
    end
  end

endmodule
