// Mapper clock gates: every write of release 1.2 must find its bank's gate open

module builder_gates
  import lumbyn_pkg::*;
#(
  parameter int QUEUE_GROUP = 3,
  parameter int QUEUE_GATES = 11
) (
  input logic                         clk,
  input logic                         take,
  input logic                         bad,
  input logic                         fifo_clear,
  input logic                         write_accepted,
  input logic                         tail_pending,
  input logic                         push,
  input logic [$clog2(DESC_DEPTH)-1:0] queue_wr,
  input logic                         desc_pop,
  input logic                         desc_valid,
  input logic                         write_enable,
  input logic [QUEUE_GATES-1:0]       queue_enable,
  input logic                         head_enable
);

  // Store write word
  assert property (@(posedge clk) take && !bad && !fifo_clear |-> write_enable)
    else $error("builder write gate shut on an entry write");
  assert property (@(posedge clk) write_accepted && tail_pending |-> write_enable)
    else $error("builder write gate shut on a tail write");

  // Queue entries
  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_entry
    assert property (@(posedge clk) push && queue_wr == i |-> queue_enable[i / QUEUE_GROUP])
      else $error("builder queue gate shut on a push to entry %0d", i);
  end

  // Queue head
  assert property (@(posedge clk) desc_pop && desc_valid |-> head_enable)
    else $error("builder head gate shut on a pop");
  assert property (@(posedge clk) !desc_valid |-> head_enable)
    else $error("builder head gate shut on an empty queue");

endmodule

module packer_gates (
  input logic        clk,
  input logic        rst,
  input logic        s1_valid,
  input logic [1:0]  s1_client,
  input logic        s2_valid,
  input logic [1:0]  s2_client,
  input logic        s3_valid,
  input logic [1:0]  s3_client,
  input logic        start_new,
  input logic        uses_newer,
  input logic [3:0]  launch,
  input logic [3:0]  desc_valid,
  input logic [3:0]  head_counted,
  input logic [10:0] desc_nbytes [4],
  input logic [3:0]  st_rd_data_valid,
  input logic [3:0]  ra_tail,
  input logic        ahead_enable [4][2],
  input logic [3:0]  next_enable,
  input logic [3:0]  older_enable,
  input logic [3:0]  position_enable,
  input logic [3:0]  state_enable,
  input logic        stage2_enable,
  input logic        stage3_enable,
  input logic        address_enable,
  input logic [3:0]  count_enable
);

  // Build pipeline stages
  assert property (@(posedge clk) s1_valid |-> stage2_enable)
    else $error("packer stage 2 gate shut behind a valid stage 1");
  assert property (@(posedge clk) s2_valid |-> stage3_enable)
    else $error("packer stage 3 gate shut behind a valid stage 2");

  for (genvar c = 0; c < 4; c++) begin : g_client
    logic here;
    logic head_counts;

    assign here = s1_valid && s1_client == c;
    assign head_counts = desc_valid[c] && !head_counted[c] && ((desc_nbytes[c] + 11'd7) >> 3) != 0;

    // Frame position
    assert property (@(posedge clk) rst |-> position_enable[c])
      else $error("packer position gate %0d shut in reset", c);
    assert property (@(posedge clk) here |-> position_enable[c])
      else $error("packer position gate %0d shut on a build", c);

    // Older word and shift
    assert property (@(posedge clk) here && start_new |-> older_enable[c])
      else $error("packer older gate %0d shut on a frame start", c);
    assert property (@(posedge clk) here && !start_new && uses_newer |-> older_enable[c])
      else $error("packer older gate %0d shut on a payload step", c);

    // Next word
    assert property (@(posedge clk) s2_valid && s2_client == c |-> next_enable[c])
      else $error("packer next word gate %0d shut on a write", c);

    // Scrambler state
    assert property (@(posedge clk) rst |-> state_enable[c])
      else $error("packer state gate %0d shut in reset", c);
    assert property (@(posedge clk) s3_valid && s3_client == c |-> state_enable[c])
      else $error("packer state gate %0d shut on an update", c);

    // Read pointer, words to read and read address
    assert property (@(posedge clk) rst |-> count_enable[c])
      else $error("packer count gate %0d shut in reset", c);
    assert property (@(posedge clk) launch[c] |-> count_enable[c])
      else $error("packer count gate %0d shut on a launch", c);
    assert property (@(posedge clk) head_counts |-> count_enable[c])
      else $error("packer count gate %0d shut on a new head", c);
    assert property (@(posedge clk) launch[c] |-> address_enable)
      else $error("packer address gate shut on a launch of client %0d", c);

    // Read-ahead entries
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assert property (@(posedge clk) st_rd_data_valid[c] && ra_tail[c] == e |-> ahead_enable[c][e])
        else $error("packer read-ahead gate %0d.%0d shut on read data", c, e);
    end
  end

endmodule

module parser_gates (
  input logic       clk,
  input logic       blk_valid,
  input logic [1:0] tag,
  input logic [3:0] history_enable
);

  for (genvar c = 0; c < 4; c++) begin : g_client
    assert property (@(posedge clk) blk_valid && tag == c |-> history_enable[c])
      else $error("parser history gate %0d shut on a block", c);
  end

endmodule

bind map_builder builder_gates #(
  .QUEUE_GROUP (QUEUE_GROUP),
  .QUEUE_GATES (QUEUE_GATES)
) u_builder_gates (.*);

bind map_packer packer_gates u_packer_gates (.*);

bind map_parser parser_gates u_parser_gates (.*);
