// Clock gate enables of the demapper against the writes of release 1.2

module dmp_hunt_gates (
  input logic        clk,
  input logic        rst,
  input logic        in_valid,
  input logic [1:0]  in_tag,
  input logic        win_valid,
  input logic        chk_valid,
  input logic        cand_valid,
  input logic [1:0]  cand_tag,
  input logic        found,
  input logic        passed,
  input logic        dec_valid,
  input logic [1:0]  dec_tag,
  input logic        dec_found,
  input logic        dec_passed,
  input logic [3:0]  prev_word_enable,
  input logic        win_bytes_enable,
  input logic        chk_bytes_enable,
  input logic        chk_flags_enable,
  input logic        chk_next_gap_enable,
  input logic        cand_bytes_enable,
  input logic        cand_flags_enable,
  input logic        cand_gap_enable,
  input logic [3:0]  gap_enable,
  input logic        dec_bytes_enable,
  input logic [3:0]  carry_enable,
  input logic        dl_data_enable
);

  // Per-client banks
  for (genvar c = 0; c < 4; c++) begin : g_client
    assert property (@(posedge clk) in_valid && in_tag == 2'(c) |-> prev_word_enable[c])
      else $error("hunt prev_word[%0d] write with its gate closed", c);
    assert property (@(posedge clk) !rst && cand_valid && cand_tag == 2'(c) && !found |-> gap_enable[c])
      else $error("hunt gap[%0d] step with its gate closed", c);
    assert property (@(posedge clk) !rst && cand_valid && cand_tag == 2'(c) && found && passed |-> gap_enable[c])
      else $error("hunt gap[%0d] load with its gate closed", c);
    assert property (@(posedge clk) dec_valid && dec_found && dec_passed && dec_tag == 2'(c) |-> carry_enable[c])
      else $error("hunt carry[%0d] write with its gate closed", c);
  end

  // Stage data behind each valid
  assert property (@(posedge clk) in_valid |-> win_bytes_enable)
    else $error("hunt win_bytes load with its gate closed");
  assert property (@(posedge clk) win_valid |-> chk_bytes_enable && chk_flags_enable && chk_next_gap_enable)
    else $error("hunt chk stage load with a gate closed");
  assert property (@(posedge clk) chk_valid |-> cand_bytes_enable && cand_flags_enable && cand_gap_enable)
    else $error("hunt cand stage load with a gate closed");
  assert property (@(posedge clk) cand_valid |-> dec_bytes_enable)
    else $error("hunt dec_bytes load with its gate closed");
  assert property (@(posedge clk) dec_valid |-> dl_data_enable)
    else $error("hunt dl_data load with its gate closed");

endmodule

module dmp_deframer_gates (
  input logic                  clk,
  input logic                  rst,
  input logic                  dl_valid,
  input logic [7:0]            dl_area,
  input logic                  gp_valid,
  input logic                  pk_valid,
  input logic [1:0]            pk_tag,
  input logic                  ds_valid,
  input logic                  ck_valid,
  input logic [1:0]            ck_tag,
  input logic                  accept,
  input logic [4:0]            desc_wr [4],
  input logic                  ac_valid,
  input logic                  wq_valid,
  input logic [1:0]            wq_tag,
  input logic [1:0]            wq_tail,
  input logic [7:0]            wq_lanes_tail,
  input logic [7:0]            wq_lanes_next,
  input logic [3:0]            committed,
  input logic                  gp_lane_enable,
  input logic                  gp_shift_enable,
  input logic                  pk_data_enable,
  input logic                  pk_fields_enable,
  input logic [3:0]            scr_hist_enable,
  input logic [3:0]            plain_tail_enable,
  input logic                  ds_data_enable,
  input logic                  ds_type_enable,
  input logic                  ds_fields_enable,
  input logic                  ck_data_enable,
  input logic [3:0][10:0]      desc_mem_enable,
  input logic                  ac_data_enable,
  input logic                  wq_data_enable,
  input logic [3:0][3:0][1:0]  queue_enable,
  input logic                  wr_ptr_enable
);

  // Three descriptor entries share a gate
  localparam int DESC_GROUP = 3;

  for (genvar c = 0; c < 4; c++) begin : g_client
    assert property (@(posedge clk) rst |-> scr_hist_enable[c])
      else $error("deframer scr_hist[%0d] reset with its gate closed", c);
    assert property (@(posedge clk) pk_valid && pk_tag == 2'(c) |-> scr_hist_enable[c])
      else $error("deframer scr_hist[%0d] write with its gate closed", c);
    assert property (@(posedge clk) pk_valid && pk_tag == 2'(c) |-> plain_tail_enable[c])
      else $error("deframer plain_tail[%0d] write with its gate closed", c);
    assert property (@(posedge clk) accept && ck_tag == 2'(c) |-> desc_mem_enable[c][desc_wr[c] / DESC_GROUP])
      else $error("deframer desc_mem[%0d][%0d] write with its gate closed", c, desc_wr[c]);

    for (genvar w = 0; w < 4; w++) begin : g_word
      for (genvar i = 0; i < 8; i++) begin : g_lane
        assert property (@(posedge clk) wq_valid && wq_tag == 2'(c) && wq_lanes_tail[i] && wq_tail == 2'(w)
                         |-> queue_enable[c][w][i / 4])
          else $error("deframer queue[%0d][%0d] lane %0d tail write with its gate closed", c, w, i);
        assert property (@(posedge clk) wq_valid && wq_tag == 2'(c) && wq_lanes_next[i] && wq_tail + 2'd1 == 2'(w)
                         |-> queue_enable[c][w][i / 4])
          else $error("deframer queue[%0d][%0d] lane %0d next write with its gate closed", c, w, i);
      end
    end
  end

  // Write pointers
  assert property (@(posedge clk) rst |-> wr_ptr_enable)
    else $error("deframer wr_ptr reset with its gate closed");
  assert property (@(posedge clk) (|committed) |-> wr_ptr_enable)
    else $error("deframer wr_ptr step with its gate closed");

  // Stage data behind each valid
  assert property (@(posedge clk) dl_valid && (|dl_area) |-> gp_lane_enable && gp_shift_enable)
    else $error("deframer gp stage load with a gate closed");
  assert property (@(posedge clk) gp_valid |-> pk_data_enable && pk_fields_enable)
    else $error("deframer pk stage load with a gate closed");
  assert property (@(posedge clk) pk_valid |-> ds_data_enable && ds_type_enable && ds_fields_enable)
    else $error("deframer ds stage load with a gate closed");
  assert property (@(posedge clk) ds_valid |-> ck_data_enable)
    else $error("deframer ck_data load with its gate closed");
  assert property (@(posedge clk) ck_valid |-> ac_data_enable)
    else $error("deframer ac_data load with its gate closed");
  assert property (@(posedge clk) ac_valid |-> wq_data_enable)
    else $error("deframer wq_data load with its gate closed");

endmodule

module dmp_reader_gates (
  input logic       clk,
  input logic [3:0] desc_pop,
  input logic [3:0] st_rd_valid,
  input logic [1:0] flight_valid,
  input logic [3:0] frame_enable,
  input logic       entry_enable
);

  for (genvar c = 0; c < 4; c++) begin : g_client
    assert property (@(posedge clk) desc_pop[c] |-> frame_enable[c])
      else $error("reader frame[%0d] load with its gate closed", c);
    assert property (@(posedge clk) st_rd_valid[c] |-> frame_enable[c])
      else $error("reader frame[%0d] read step with its gate closed", c);
  end

  assert property (@(posedge clk) flight_valid[1] |-> entry_enable)
    else $error("reader fifo_wr_data write with its gate closed");

endmodule

module dmp_encoder_gates (
  input logic       clk,
  input logic       rst,
  input logic [1:0] slot,
  input logic [3:0] state_enable,
  input logic [3:0] resid_enable
);

  for (genvar c = 0; c < 4; c++) begin : g_client
    assert property (@(posedge clk) rst |-> state_enable[c])
      else $error("encoder state[%0d] reset with its gate closed", c);
    assert property (@(posedge clk) !rst && slot == 2'(c) |-> state_enable[c])
      else $error("encoder state[%0d] slot write with its gate closed", c);
    assert property (@(posedge clk) slot == 2'(c) |-> resid_enable[c])
      else $error("encoder resid[%0d] write with its gate closed", c);
  end

endmodule

bind dmp_hunt dmp_hunt_gates u_dmp_hunt_gates (.*);
bind dmp_deframer dmp_deframer_gates u_dmp_deframer_gates (.*);
bind dmp_reader dmp_reader_gates u_dmp_reader_gates (.*);
bind dmp_encoder dmp_encoder_gates u_dmp_encoder_gates (.*);
