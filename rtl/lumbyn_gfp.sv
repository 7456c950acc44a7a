module lumbyn_gfp (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_cli,
  input  logic        clk_ring,
  input  logic        clk_shift,
  input  logic        rst_core_n,
  input  logic        rst_cli_n,
  input  logic        rst_ring_n,

  // Client RX, west
  input  logic [65:0] cli_rx_block,
  input  logic        cli_rx_valid,
  input  logic [1:0]  cli_rx_tag,

  // Client TX, west
  output logic [65:0] cli_tx_block,
  output logic        cli_tx_valid,
  output logic [1:0]  cli_tx_tag,

  // Line TX, east
  output logic [63:0] line_tx_data,
  output logic        line_tx_valid,
  output logic [1:0]  line_tx_tag,
  input  logic [3:0]  line_tx_req,

  // Line RX, east
  input  logic [63:0] line_rx_data,
  input  logic        line_rx_valid,
  input  logic [1:0]  line_rx_tag,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic [3:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Scan
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);
  import lumbyn_pkg::*;

  // Clocks
  logic core_clk;
  logic cli_clk;
  logic ring_clk;
  logic occ_chain_mid;
  logic occ_chain_tail;

  occ u_occ_core (
    .clk_fast  (clk_core),
    .clk_shift (clk_shift),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15]),
    .scan_out  (occ_chain_mid),
    .clk_out   (core_clk)
  );

  occ u_occ_cli (
    .clk_fast  (clk_cli),
    .clk_shift (clk_shift),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (occ_chain_mid),
    .scan_out  (occ_chain_tail),
    .clk_out   (cli_clk)
  );

  clk_mux_test u_ring_clk_mux (
    .clk_func  (clk_ring),
    .clk_test  (clk_shift),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  // Scan outputs, low outside test mode
  assign scan_out[15] = test_mode & occ_chain_tail;
  assign scan_out[14:0] = '0;

  // Resets
  logic core_rst;
  logic cli_rst;
  logic ring_rst;

  rst_sync u_rst_core (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  rst_sync u_rst_cli (
    .clk       (cli_clk),
    .rst_n     (rst_cli_n),
    .test_mode (test_mode),
    .rst       (cli_rst)
  );

  rst_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Configuration and status crossings
  logic [3:0] map_enable_ring;
  logic [3:0] dmp_enable_ring;
  logic [3:0] map_enable_cli;
  logic [3:0] dmp_enable_cli;
  logic [3:0] in_sync_core;
  logic [3:0] in_sync_ring;
  logic       core_in_reset_ring;
  logic       cli_in_reset_ring;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_config_sync
    sync_cell u_map_enable (
      .clk (cli_clk),
      .d   (map_enable_ring[c]),
      .q   (map_enable_cli[c])
    );

    sync_cell u_dmp_enable (
      .clk (cli_clk),
      .d   (dmp_enable_ring[c]),
      .q   (dmp_enable_cli[c])
    );

    sync_cell u_in_sync (
      .clk (ring_clk),
      .d   (in_sync_core[c]),
      .q   (in_sync_ring[c])
    );
  end

  sync_cell u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst),
    .q   (core_in_reset_ring)
  );

  sync_cell u_cli_reset_sync (
    .clk (ring_clk),
    .d   (cli_rst),
    .q   (cli_in_reset_ring)
  );

  // Mapper: parser and ingress crossings
  logic [3:0]  ing_wr_en;
  blk_entry_t  ing_wr_data;
  logic [3:0]  ing_wr_ready;
  logic [3:0]  ing_rd_valid;
  blk_entry_t  ing_rd_data [CLIENTS];
  logic [3:0]  ing_rd_pop;
  logic [3:0]  ing_rd_clear;
  logic [3:0]  ev_blk_err;

  map_parser u_parser (
    .clk           (cli_clk),
    .test_en       (scan_en),
    .rst           (cli_rst),
    .rx_block      (cli_rx_block),
    .rx_valid      (cli_rx_valid),
    .rx_tag        (cli_rx_tag),
    .map_enable    (map_enable_cli),
    .fifo_wr_en    (ing_wr_en),
    .fifo_wr_data  (ing_wr_data),
    .fifo_wr_ready (ing_wr_ready),
    .ev_blk_err    (ev_blk_err)
  );

  // Mapper: builders, ingress stores and the packer
  logic [3:0]  map_desc_valid;
  logic [31:0] map_desc_core_hdr [CLIENTS];
  logic [3:0]  map_desc_os;
  logic [10:0] map_desc_nbytes [CLIENTS];
  logic [3:0]  map_desc_pop;
  logic [3:0]  map_word_release;
  logic [3:0]  ing_st_wr_valid;
  logic [7:0]  ing_st_wr_addr [CLIENTS];
  logic [63:0] ing_st_wr_data [CLIENTS];
  logic [3:0]  ing_st_wr_ready;
  logic [3:0]  ing_st_rd_valid;
  logic [7:0]  ing_st_rd_addr [CLIENTS];
  logic [3:0]  ing_st_rd_ready;
  logic [63:0] ing_st_rd_data [CLIENTS];
  logic [3:0]  ing_st_rd_data_valid;
  logic [3:0]  ev_map_frame;
  logic [3:0]  ev_map_drop;

  for (genvar c = 0; c < CLIENTS; c++) begin : u_ing
    cdc_fifo #(
      .WIDTH      (ENTRY_BITS),
      .DEPTH      (FIFO_DEPTH),
      .EARLY_GATE (1'b1)
    ) u_fifo (
      .wr_clk   (cli_clk),
      .test_en  (scan_en),
      .wr_rst   (cli_rst),
      .wr_en    (ing_wr_en[c]),
      .wr_data  (ing_wr_data),
      .wr_ready (ing_wr_ready[c]),
      .rd_clk   (core_clk),
      .rd_rst   (core_rst),
      .rd_en    (ing_rd_pop[c]),
      .rd_data  (ing_rd_data[c]),
      .rd_valid (ing_rd_valid[c]),
      .rd_clear (ing_rd_clear[c]),
      .rd_more  ()
    );

    map_builder u_builder (
      .clk           (core_clk),
      .test_en       (scan_en),
      .rst           (core_rst),
      .fifo_valid    (ing_rd_valid[c]),
      .fifo_data     (ing_rd_data[c]),
      .fifo_pop      (ing_rd_pop[c]),
      .fifo_clear    (ing_rd_clear[c]),
      .st_wr_valid   (ing_st_wr_valid[c]),
      .st_wr_addr    (ing_st_wr_addr[c]),
      .st_wr_data    (ing_st_wr_data[c]),
      .st_wr_ready   (ing_st_wr_ready[c]),
      .desc_valid    (map_desc_valid[c]),
      .desc_core_hdr (map_desc_core_hdr[c]),
      .desc_os       (map_desc_os[c]),
      .desc_nbytes   (map_desc_nbytes[c]),
      .desc_pop      (map_desc_pop[c]),
      .word_release  (map_word_release[c]),
      .ev_frame      (ev_map_frame[c]),
      .ev_drop       (ev_map_drop[c])
    );

    gfp_store u_store (
      .clk           (core_clk),
      .test_en       (scan_en),
      .rst           (core_rst),
      .wr_valid      (ing_st_wr_valid[c]),
      .wr_addr       (ing_st_wr_addr[c]),
      .wr_data       (ing_st_wr_data[c]),
      .wr_ready      (ing_st_wr_ready[c]),
      .rd_valid      (ing_st_rd_valid[c]),
      .rd_addr       (ing_st_rd_addr[c]),
      .rd_ready      (ing_st_rd_ready[c]),
      .rd_data       (ing_st_rd_data[c]),
      .rd_data_valid (ing_st_rd_data_valid[c])
    );
  end

  map_packer u_packer (
    .clk              (core_clk),
    .test_en          (scan_en),
    .rst              (core_rst),
    .line_tx_req      (line_tx_req),
    .line_tx_data     (line_tx_data),
    .line_tx_valid    (line_tx_valid),
    .line_tx_tag      (line_tx_tag),
    .desc_valid       (map_desc_valid),
    .desc_core_hdr    (map_desc_core_hdr),
    .desc_os          (map_desc_os),
    .desc_nbytes      (map_desc_nbytes),
    .desc_pop         (map_desc_pop),
    .st_rd_valid      (ing_st_rd_valid),
    .st_rd_addr       (ing_st_rd_addr),
    .st_rd_ready      (ing_st_rd_ready),
    .st_rd_data       (ing_st_rd_data),
    .st_rd_data_valid (ing_st_rd_data_valid),
    .word_release     (map_word_release)
  );

  // Demapper: hunt and deframer
  logic        dl_valid;
  logic [1:0]  dl_tag;
  logic [63:0] dl_data;
  logic [7:0]  dl_area;
  logic [7:0]  dl_thend;
  logic [7:0]  dl_last;
  logic [15:0] dl_pli;
  logic        dl_keep;
  logic [3:0]  ev_chec_err;
  logic [3:0]  ev_thec_err;
  logic [3:0]  ev_dmp_frame;
  logic [3:0]  ev_dmp_drop;

  dmp_hunt u_hunt (
    .clk           (core_clk),
    .test_en       (scan_en),
    .rst           (core_rst),
    .line_rx_data  (line_rx_data),
    .line_rx_valid (line_rx_valid),
    .line_rx_tag   (line_rx_tag),
    .in_sync       (in_sync_core),
    .dl_valid      (dl_valid),
    .dl_tag        (dl_tag),
    .dl_data       (dl_data),
    .dl_area       (dl_area),
    .dl_thend      (dl_thend),
    .dl_last       (dl_last),
    .dl_pli        (dl_pli),
    .dl_keep       (dl_keep),
    .ev_hec_err    (ev_chec_err)
  );

  logic [3:0]  egr_st_wr_valid;
  logic [7:0]  egr_st_wr_addr [CLIENTS];
  logic [63:0] egr_st_wr_data [CLIENTS];
  logic [3:0]  egr_st_wr_ready;
  logic [3:0]  egr_st_rd_valid;
  logic [7:0]  egr_st_rd_addr [CLIENTS];
  logic [3:0]  egr_st_rd_ready;
  logic [63:0] egr_st_rd_data [CLIENTS];
  logic [3:0]  egr_st_rd_data_valid;
  logic [3:0]  dmp_desc_valid;
  logic [3:0]  dmp_desc_os;
  logic [10:0] dmp_desc_nbytes [CLIENTS];
  logic [3:0]  dmp_desc_pop;
  logic [8:0]  egr_wr_ptr [CLIENTS];
  logic [8:0]  egr_rd_ptr [CLIENTS];
  logic [3:0]  egr_wr_backlog;
  logic [3:0]  egr_cut_pending;
  logic [8:0]  egr_cut_ptr [CLIENTS];
  logic [3:0]  egr_cut_ack;

  dmp_deframer u_deframer (
    .clk         (core_clk),
    .test_en     (scan_en),
    .rst         (core_rst),
    .dl_valid    (dl_valid),
    .dl_tag      (dl_tag),
    .dl_data     (dl_data),
    .dl_area     (dl_area),
    .dl_thend    (dl_thend),
    .dl_last     (dl_last),
    .dl_pli      (dl_pli),
    .dl_keep     (dl_keep),
    .st_wr_valid (egr_st_wr_valid),
    .st_wr_addr  (egr_st_wr_addr),
    .st_wr_data  (egr_st_wr_data),
    .st_wr_ready (egr_st_wr_ready),
    .desc_valid  (dmp_desc_valid),
    .desc_os     (dmp_desc_os),
    .desc_nbytes (dmp_desc_nbytes),
    .desc_pop    (dmp_desc_pop),
    .wr_ptr      (egr_wr_ptr),
    .rd_ptr      (egr_rd_ptr),
    .wr_backlog  (egr_wr_backlog),
    .cut_pending (egr_cut_pending),
    .cut_ptr     (egr_cut_ptr),
    .cut_ack     (egr_cut_ack),
    .ev_frame    (ev_dmp_frame),
    .ev_drop     (ev_dmp_drop),
    .ev_hec_err  (ev_thec_err)
  );

  // Demapper: egress stores, reader and egress crossings
  logic [3:0]  egr_wr_en;
  blk_entry_t  egr_wr_data;
  logic [3:0]  egr_wr_ready;
  logic [3:0]  egr_rd_valid;
  blk_entry_t  egr_rd_data [CLIENTS];
  logic [3:0]  egr_rd_pop;
  logic [3:0]  egr_rd_clear;
  logic [3:0]  egr_rd_more;
  logic [3:0]  egr_start_valid;

  for (genvar c = 0; c < CLIENTS; c++) begin : u_egr
    gfp_store u_store (
      .clk           (core_clk),
      .test_en       (scan_en),
      .rst           (core_rst),
      .wr_valid      (egr_st_wr_valid[c]),
      .wr_addr       (egr_st_wr_addr[c]),
      .wr_data       (egr_st_wr_data[c]),
      .wr_ready      (egr_st_wr_ready[c]),
      .rd_valid      (egr_st_rd_valid[c]),
      .rd_addr       (egr_st_rd_addr[c]),
      .rd_ready      (egr_st_rd_ready[c]),
      .rd_data       (egr_st_rd_data[c]),
      .rd_data_valid (egr_st_rd_data_valid[c])
    );

    cdc_fifo #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .wr_clk   (core_clk),
      .test_en  (scan_en),
      .wr_rst   (core_rst),
      .wr_en    (egr_wr_en[c]),
      .wr_data  (egr_wr_data),
      .wr_ready (egr_wr_ready[c]),
      .rd_clk   (cli_clk),
      .rd_rst   (cli_rst),
      .rd_en    (egr_rd_pop[c]),
      .rd_data  (egr_rd_data[c]),
      .rd_valid (egr_rd_valid[c]),
      .rd_clear (egr_rd_clear[c]),
      .rd_more  (egr_rd_more[c])
    );

    // Release 2.2: the encoder sees a frame's first entry only when the frame
    // also ends in it, or when a second entry is behind it (START_ENTRIES).
    // Ordered sets and err entries carry the frame's end, and entries that are
    // not starts pass, so only a start waits, and a second entry always comes.
    assign egr_start_valid[c] = egr_rd_valid[c]
        && (egr_rd_more[c] || !egr_rd_data[c].sof || egr_rd_data[c].eof);
  end

  if (START_ENTRIES != 2) begin : g_start_entries
    $error("the egress start gate serves START_ENTRIES = 2 alone");
  end

  dmp_reader u_reader (
    .clk              (core_clk),
    .test_en          (scan_en),
    .rst              (core_rst),
    .desc_valid       (dmp_desc_valid),
    .desc_os          (dmp_desc_os),
    .desc_nbytes      (dmp_desc_nbytes),
    .desc_pop         (dmp_desc_pop),
    .wr_ptr           (egr_wr_ptr),
    .rd_ptr           (egr_rd_ptr),
    .wr_backlog       (egr_wr_backlog),
    .cut_pending      (egr_cut_pending),
    .cut_ptr          (egr_cut_ptr),
    .cut_ack          (egr_cut_ack),
    .st_rd_valid      (egr_st_rd_valid),
    .st_rd_addr       (egr_st_rd_addr),
    .st_rd_ready      (egr_st_rd_ready),
    .st_rd_data       (egr_st_rd_data),
    .st_rd_data_valid (egr_st_rd_data_valid),
    .fifo_wr_en       (egr_wr_en),
    .fifo_wr_data     (egr_wr_data),
    .fifo_wr_ready    (egr_wr_ready)
  );

  // Local Fault flags: each client's hunt state and the core reset
  // into clk_cli through two flip-flops without a reset. The second flip-flop
  // holds the inverse of the first: lf_out_of_sync[c] is high while client c's
  // hunt is not in SYNC, lf_core_up is low while the core domain is in reset.
  // core_rst is set by rst_core_n without clk_core edges.
  logic [3:0] lf_in_sync_meta;
  logic [3:0] lf_out_of_sync;
  logic       lf_core_rst_meta;
  logic       lf_core_up;

  always_ff @(posedge cli_clk) begin
    lf_in_sync_meta <= in_sync_core;
    lf_out_of_sync <= ~lf_in_sync_meta;
    lf_core_rst_meta <= core_rst;
    lf_core_up <= !lf_core_rst_meta;
  end

  dmp_encoder u_encoder (
    .clk        (cli_clk),
    .test_en    (scan_en),
    .rst        (cli_rst),
    .lf_out_of_sync (lf_out_of_sync),
    .lf_core_up (lf_core_up),
    .fifo_valid (egr_start_valid),
    .fifo_data  (egr_rd_data),
    .fifo_clear (egr_rd_clear),
    .fifo_pop   (egr_rd_pop),
    .dmp_enable (dmp_enable_cli),
    .tx_block   (cli_tx_block),
    .tx_valid   (cli_tx_valid),
    .tx_tag     (cli_tx_tag)
  );

  // Counters, index 4k + c in clk_core and c in clk_cli
  logic [19:0] core_count_inc;
  logic [1:0]  core_snap_req;
  logic [4:0]  core_snap_sel;
  logic [31:0] core_snap_data;
  logic [1:0]  core_snap_ack;
  logic [1:0]  cli_snap_req;
  logic [1:0]  cli_snap_sel;
  logic [31:0] cli_snap_data;
  logic [1:0]  cli_snap_ack;

  assign core_count_inc = {ev_chec_err | ev_thec_err, ev_dmp_drop, ev_dmp_frame, ev_map_drop, ev_map_frame};

  gfp_counters #(
    .COUNT (20)
  ) u_core_counters (
    .clk       (core_clk),
    .test_en   (scan_en),
    .rst       (core_rst),
    .inc       (core_count_inc),
    .snap_req  (core_snap_req),
    .snap_sel  (core_snap_sel),
    .snap_data (core_snap_data),
    .snap_ack  (core_snap_ack)
  );

  gfp_counters #(
    .COUNT (4)
  ) u_cli_counters (
    .clk       (cli_clk),
    .test_en   (scan_en),
    .rst       (cli_rst),
    .inc       (ev_blk_err),
    .snap_req  (cli_snap_req),
    .snap_sel  (cli_snap_sel),
    .snap_data (cli_snap_data),
    .snap_ack  (cli_snap_ack)
  );

  // Register ring
  ring_node u_ring (
    .clk            (ring_clk),
    .test_en        (scan_en),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .map_enable     (map_enable_ring),
    .dmp_enable     (dmp_enable_ring),
    .in_sync        (in_sync_ring),
    .core_in_reset  (core_in_reset_ring),
    .cli_in_reset   (cli_in_reset_ring),
    .core_snap_req  (core_snap_req),
    .core_snap_sel  (core_snap_sel),
    .core_snap_data (core_snap_data),
    .core_snap_ack  (core_snap_ack),
    .cli_snap_req   (cli_snap_req),
    .cli_snap_sel   (cli_snap_sel),
    .cli_snap_data  (cli_snap_data),
    .cli_snap_ack   (cli_snap_ack)
  );

endmodule
