// Clock gate enables of the crossing FIFOs and the frame stores

module cdc_fifo_gates
  import lumbyn_pkg::*;
#(
  parameter int WIDTH = ENTRY_BITS,
  parameter int DEPTH = FIFO_DEPTH,
  parameter int AW = $clog2(DEPTH),
  parameter int PW = $clog2(2 * DEPTH)
) (
  input logic             wr_clk,
  input logic             wr_en,
  input logic             wr_ready,
  input logic [AW-1:0]    wr_addr,
  input logic [DEPTH-1:0] entry_enable,

  input logic             rd_clk,
  input logic             rd_en,
  input logic             rd_valid,
  input logic             rd_clear,
  input logic             out_valid,
  input logic [PW-1:0]    rd_gray,
  input logic [PW-1:0]    wr_gray_at_rd,
  input logic             out_data_enable
);

  // Entries are written by a push and nothing else, and their gate opens only for the next entry with room
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assert property (@(posedge wr_clk) (wr_en && wr_ready && wr_addr == AW'(i)) |-> entry_enable[i])
      else $error("cdc_fifo entry %0d written with its gate closed", i);

    assert property (@(posedge wr_clk) entry_enable[i] |-> (wr_ready && wr_addr == AW'(i)))
      else $error("cdc_fifo entry %0d gate open while it is not next or the FIFO is full", i);
  end

  // Output register loads a word whenever one is waiting and the register is free
  logic load;

  assign load = !rd_clear && rd_gray != wr_gray_at_rd && (!out_valid || (rd_en && rd_valid));

  assert property (@(posedge rd_clk) load |-> out_data_enable)
    else $error("cdc_fifo out_data loaded with its gate closed");

  assert property (@(posedge rd_clk) out_data_enable |-> load)
    else $error("cdc_fifo out_data gate open without a load");

endmodule

bind cdc_fifo cdc_fifo_gates #(
  .WIDTH (WIDTH),
  .DEPTH (DEPTH)
) u_cdc_fifo_gates (.*);

module gfp_store_gates (
  input logic clk,
  input logic wr_valid,
  input logic wr_ready,
  input logic rd_valid,
  input logic rd_ready,
  input logic buf_valid,
  input logic ram_ce,
  input logic buffer_enable,
  input logic ram_addr_enable,
  input logic ram_wdata_enable,
  input logic ram_enable
);

  logic read;
  logic write;

  assign read = rd_valid && rd_ready;
  assign write = buf_valid && !read;

  // Buffered word
  assert property (@(posedge clk) (wr_valid && wr_ready) |-> buffer_enable)
    else $error("gfp_store buffer written with its gate closed");

  assert property (@(posedge clk) buffer_enable |-> (wr_valid && wr_ready))
    else $error("gfp_store buffer gate open without a write");

  // Macro address
  assert property (@(posedge clk) read |-> ram_addr_enable)
    else $error("gfp_store ram_addr loaded for a read with its gate closed");

  assert property (@(posedge clk) write |-> ram_addr_enable)
    else $error("gfp_store ram_addr loaded for a write with its gate closed");

  assert property (@(posedge clk) ram_addr_enable |-> (read || write))
    else $error("gfp_store ram_addr gate open without an access");

  // Macro write data
  assert property (@(posedge clk) write |-> ram_wdata_enable)
    else $error("gfp_store ram_wdata loaded with its gate closed");

  assert property (@(posedge clk) ram_wdata_enable |-> write)
    else $error("gfp_store ram_wdata gate open without a write");

  // Macro clock, open on every edge where the macro samples ce high
  assert property (@(posedge clk) ram_ce |-> ram_enable)
    else $error("gfp_store macro enabled with its clock gated");

endmodule

bind gfp_store gfp_store_gates u_gfp_store_gates (.*);
