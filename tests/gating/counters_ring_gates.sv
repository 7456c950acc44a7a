// Clock gate enables of the counters and the ring node against their writes

module counters_gates #(
  parameter int COUNT = 20
) (
  input logic             clk,
  input logic             rst,
  input logic [COUNT-1:0] inc,
  input logic [COUNT-1:0] count_enable,
  input logic [1:0]       req_sync,
  input logic [1:0]       req_seen,
  input logic             snap_data_enable
);

  // Counters
  for (genvar i = 0; i < COUNT; i++) begin : g_count
    assert property (@(posedge clk) rst |-> count_enable[i])
      else $error("counter %0d reset with its gate closed", i);
    assert property (@(posedge clk) inc[i] |-> count_enable[i])
      else $error("counter %0d increment with its gate closed", i);
  end

  // Snapshot register
  assert property (@(posedge clk) rst |-> snap_data_enable)
    else $error("snap_data reset with its gate closed");
  assert property (@(posedge clk) req_sync != req_seen |-> snap_data_enable)
    else $error("snap_data load on a new request code with its gate closed");

endmodule

module ring_node_gates (
  input logic       clk,
  input logic       rst,
  input logic       take,
  input logic [1:0] word_index,
  input logic       write_scratch,
  input logic       write_control,
  input logic       start_snapshot,
  input logic [2:0] snap_state,
  input logic       snap_done,
  input logic       write_high_enable,
  input logic       scratch_enable,
  input logic       control_enable,
  input logic       read_data_enable,
  input logic       snap_target_enable
);

  // Encoding of SNAP_WAIT in ring_node
  localparam logic [2:0] SNAP_WAIT = 3'd2;

  // High word of a write
  assert property (@(posedge clk) take && word_index == 2'd1 |-> write_high_enable)
    else $error("write_high load with its gate closed");

  // Scratch and control
  assert property (@(posedge clk) rst |-> scratch_enable)
    else $error("scratch reset with its gate closed");
  assert property (@(posedge clk) take && word_index == 2'd2 && write_scratch |-> scratch_enable)
    else $error("scratch write with its gate closed");
  assert property (@(posedge clk) rst |-> control_enable)
    else $error("control reset with its gate closed");
  assert property (@(posedge clk) take && word_index == 2'd2 && write_control |-> control_enable)
    else $error("control write with its gate closed");

  // Read data
  assert property (@(posedge clk) take && word_index == 2'd0 |-> read_data_enable)
    else $error("read_data load on a header with its gate closed");
  assert property (@(posedge clk) snap_state == SNAP_WAIT && snap_done |-> read_data_enable)
    else $error("read_data load at the end of a counter read with its gate closed");

  // Counter read target
  assert property (@(posedge clk) start_snapshot |-> snap_target_enable)
    else $error("snap_target load with its gate closed");

endmodule

bind gfp_counters counters_gates #(.COUNT (COUNT)) u_counters_gates (.*);
bind ring_node ring_node_gates u_ring_node_gates (.*);
