// Event counters of one clock domain, read from clk_ring by snapshot. A new
// Gray code on snap_req copies the counter chosen by snap_sel into snap_data,
// and snap_ack returns that code one cycle later, once snap_data is stable.
module gfp_counters
  import lumbyn_pkg::*;
#(
  parameter int COUNT = 20
) (
  input  logic                     clk,
  input  logic                     test_en,
  input  logic                     rst,
  input  logic [COUNT-1:0]         inc,
  input  logic [1:0]               snap_req,
  input  logic [$clog2(COUNT)-1:0] snap_sel,
  output logic [31:0]              snap_data,
  output logic [1:0]               snap_ack
);

  logic [31:0] counts [COUNT];
  logic [31:0] selected;
  logic [COUNT-1:0] count_enable;
  logic [1:0] req_sync;
  logic [1:0] req_seen;
  logic snap_data_enable;
  logic [gates_for(32)-1:0] snap_data_clock;

  // Counters
  // A counter's gate opens on its increment and on reset. The reset term must
  // stay in the enable because the flops take their reset synchronously.
  // Each counter is two 16-bit halves. low_full is set exactly while the low
  // half is all ones, so the high half's carry comes from a register and the
  // longest path is a 16-bit increment, not a 32-bit one. The count is the
  // same as a plain 32-bit counter's in every cycle.
  for (genvar i = 0; i < COUNT; i++) begin : g_count
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;
    logic [gates_for(33)-1:0] count_clock;

    assign count_enable[i] = rst || inc[i];

    clk_gate #(
      .DRIVE  (BANK_GATE_DRIVE),
      .VT     (BANK_GATE_VT),
      .COPIES (gates_for(33))
    ) u_count_gate (
      .clk     (clk),
      .en      (count_enable[i]),
      .test_en (test_en),
      .gclk    (count_clock)
    );

    always_ff @(posedge count_clock[0]) begin
      if (rst) begin
        low <= 16'd0;
        high <= 16'd0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        low_full <= low == 16'hFFFE;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign counts[i] = {high, low};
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

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 2'd0;
      snap_ack <= 2'd0;
    end else begin
      req_seen <= req_sync;
      snap_ack <= req_seen;
    end
  end

  // A reset can move snap_ack by two codes at once, and the ring may then
  // see the code it waits for in passing. snap_data is cleared with the
  // counters, so such a read returns zero and never an older snapshot.
  assign snap_data_enable = rst || req_sync != req_seen;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(32))
  ) u_snap_data_gate (
    .clk     (clk),
    .en      (snap_data_enable),
    .test_en (test_en),
    .gclk    (snap_data_clock)
  );

  always_ff @(posedge snap_data_clock[0]) begin
    if (rst) begin
      snap_data <= 32'd0;
    end else begin
      snap_data <= selected;
    end
  end

endmodule
