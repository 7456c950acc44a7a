// Register ring node. It registers the ring pins, passes on packets for other
// nodes and answers its own, writing scratch or control and reading the ID,
// scratch, control, status or one of the 24 counters. A counter read takes a
// snapshot in the counter's own clock domain through a 2-bit Gray request and
// acknowledgement, and waits for it or for SNAPSHOT_TIMEOUT cycles.
module ring_node
  import lumbyn_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst,

  // Ring pins
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic [3:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Configuration
  output logic [3:0]  map_enable,
  output logic [3:0]  dmp_enable,

  // Status, synchronized into clk_ring
  input  logic [3:0]  in_sync,
  input  logic        core_in_reset,
  input  logic        cli_in_reset,

  // clk_core counters, index 4k + c
  output logic [1:0]  core_snap_req,
  output logic [4:0]  core_snap_sel,
  input  logic [31:0] core_snap_data,
  input  logic [1:0]  core_snap_ack,

  // clk_cli counters, index c
  output logic [1:0]  cli_snap_req,
  output logic [1:0]  cli_snap_sel,
  input  logic [31:0] cli_snap_data,
  input  logic [1:0]  cli_snap_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4C47_4650;
  localparam int WAIT_BITS = $clog2(SNAPSHOT_TIMEOUT);

  typedef enum logic [2:0] {
    SNAP_IDLE,
    SNAP_ISSUE,
    SNAP_WAIT,
    SNAP_HIGH,
    SNAP_LOW
  } snap_state_t;

  logic in_valid;
  logic [15:0] in_data;
  logic [3:0] node_id;
  logic skip;
  logic busy;
  logic take;
  logic [1:0] word_index;

  logic hdr_read;
  logic [8:0] addr;
  logic own;
  logic register_hit;
  logic counter_hit;
  logic counter_cli;
  logic writable;
  logic [1:0] core_ack_sync;
  logic [1:0] cli_ack_sync;
  logic core_pending;
  logic cli_pending;
  logic counter_blocked;
  logic start_snapshot;
  logic status;
  logic [31:0] register_value;

  logic reply_data;
  logic write_scratch;
  logic write_control;
  logic [15:0] write_high;
  logic [31:0] read_data;
  logic [31:0] scratch;
  logic [7:0] control;
  logic write_high_enable;
  logic [gates_for(16)-1:0] write_high_clock;
  logic scratch_enable;
  logic [gates_for(32)-1:0] scratch_clock;
  logic control_enable;
  logic [gates_for(8)-1:0] control_clock;
  logic read_data_enable;
  logic [gates_for(32)-1:0] read_data_clock;

  snap_state_t snap_state;
  logic snap_cli;
  logic [12:0] snap_target;
  logic [WAIT_BITS-1:0] wait_count;
  logic snap_in_reset;
  logic snap_acked;
  logic snap_done;
  logic snap_word;
  logic snap_target_enable;
  logic [gates_for(13)-1:0] snap_target_clock;

  // Pin registers
  // skip marks the rest of a packet that was already passing during reset or
  // while a counter read was open, so that its tail is never taken as a header.
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    node_id <= ring_node_id;
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    if (rst || busy) begin
      skip <= ring_in_valid;
    end else begin
      skip <= skip && ring_in_valid;
    end
  end

  assign busy = snap_state != SNAP_IDLE;
  assign take = in_valid && !skip && !busy;

  // Header decode
  assign hdr_read = in_data[15];
  assign addr = in_data[8:0];
  assign own = in_data[12:9] == node_id && !in_data[14];
  assign register_hit = addr[8:2] == 7'd0;
  assign counter_hit = addr[8] && addr[7:5] == 3'd0 && addr[2:0] <= 3'd5;
  assign counter_cli = addr[2:0] == 3'd5;
  assign writable = addr == 9'h001 || addr == 9'h002;

  // Acknowledgement synchronizers
  for (genvar b = 0; b < 2; b++) begin : g_ack_sync
    sync_cell u_core_sync (
      .clk (clk),
      .d   (core_snap_ack[b]),
      .q   (core_ack_sync[b])
    );
    sync_cell u_cli_sync (
      .clk (clk),
      .d   (cli_snap_ack[b]),
      .q   (cli_ack_sync[b])
    );
  end

  // A request stays open until its acknowledgement is back, even after a
  // timeout, so that a late acknowledgement can never match a newer request.
  assign core_pending = core_ack_sync != core_snap_req;
  assign cli_pending = cli_ack_sync != cli_snap_req;

  always_comb begin
    if (counter_cli) begin
      counter_blocked = cli_in_reset || cli_pending;
    end else begin
      counter_blocked = core_in_reset || core_pending;
    end
  end

  assign start_snapshot = take && word_index == 2'd0 && own && hdr_read && counter_hit && !counter_blocked;

  always_comb begin
    if (hdr_read) begin
      status = !(register_hit || counter_hit) || (counter_hit && counter_blocked);
    end else begin
      status = !writable;
    end
  end

  always_comb begin
    case (addr[1:0])
      2'd0:    register_value = ID_VALUE;
      2'd1:    register_value = scratch;
      2'd2:    register_value = {24'd0, control};
      default: register_value = {22'd0, cli_in_reset, core_in_reset, 4'd0, in_sync};
    endcase
  end

  // Packet position and own requests
  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= 2'd0;
      reply_data <= 1'b0;
      write_scratch <= 1'b0;
      write_control <= 1'b0;
    end else if (!take) begin
      word_index <= 2'd0;
    end else if (word_index == 2'd0) begin
      word_index <= 2'd1;
      reply_data <= own && hdr_read;
      write_scratch <= own && !hdr_read && addr == 9'h001;
      write_control <= own && !hdr_read && addr == 9'h002;
    end else if (word_index == 2'd1) begin
      word_index <= 2'd2;
    end else begin
      word_index <= 2'd0;
    end
  end

  // High word of a write
  // It loads on the second word of every packet taken, own or not.
  assign write_high_enable = take && word_index == 2'd1;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(16))
  ) u_write_high_gate (
    .clk     (clk),
    .en      (write_high_enable),
    .test_en (test_en),
    .gclk    (write_high_clock)
  );

  always_ff @(posedge write_high_clock[0]) begin
    write_high <= in_data;
  end

  // Scratch register
  assign scratch_enable = rst || (take && word_index == 2'd2 && write_scratch);

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(32))
  ) u_scratch_gate (
    .clk     (clk),
    .en      (scratch_enable),
    .test_en (test_en),
    .gclk    (scratch_clock)
  );

  always_ff @(posedge scratch_clock[0]) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= {write_high, in_data};
    end
  end

  // Control register
  // The gate must open on reset, which sets every enable bit (8'hFF).
  assign control_enable = rst || (take && word_index == 2'd2 && write_control);

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(8))
  ) u_control_gate (
    .clk     (clk),
    .en      (control_enable),
    .test_en (test_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock[0]) begin
    if (rst) begin
      control <= 8'hFF;
    end else begin
      control <= in_data[7:0];
    end
  end

  assign map_enable = control[3:0];
  assign dmp_enable = control[7:4];

  // Snapshot sequence
  assign snap_in_reset = snap_cli ? cli_in_reset : core_in_reset;
  assign snap_acked = snap_cli ? !cli_pending : !core_pending;
  assign snap_done = snap_in_reset || snap_acked || wait_count == WAIT_BITS'(SNAPSHOT_TIMEOUT - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_state <= SNAP_IDLE;
      snap_cli <= 1'b0;
      core_snap_req <= 2'd0;
      core_snap_sel <= 5'd0;
      cli_snap_req <= 2'd0;
      cli_snap_sel <= 2'd0;
      wait_count <= '0;
    end else begin
      case (snap_state)
        SNAP_IDLE: begin
          if (start_snapshot) begin
            snap_state <= SNAP_ISSUE;
            snap_cli <= counter_cli;
            if (counter_cli) begin
              cli_snap_sel <= addr[4:3];
            end else begin
              core_snap_sel <= {addr[2:0], addr[4:3]};
            end
          end
        end
        SNAP_ISSUE: begin
          snap_state <= SNAP_WAIT;
          wait_count <= '0;
          if (snap_cli) begin
            cli_snap_req <= {cli_snap_req[0], !cli_snap_req[1]};
          end else begin
            core_snap_req <= {core_snap_req[0], !core_snap_req[1]};
          end
        end
        SNAP_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (snap_done) begin
            snap_state <= SNAP_HIGH;
          end
        end
        SNAP_HIGH: begin
          snap_state <= SNAP_LOW;
        end
        default: begin
          snap_state <= SNAP_IDLE;
        end
      endcase
    end
  end

  // Target of the open counter read
  assign snap_target_enable = start_snapshot;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(13))
  ) u_snap_target_gate (
    .clk     (clk),
    .en      (snap_target_enable),
    .test_en (test_en),
    .gclk    (snap_target_clock)
  );

  always_ff @(posedge snap_target_clock[0]) begin
    snap_target <= in_data[12:0];
  end

  assign snap_word = snap_state == SNAP_HIGH || snap_state == SNAP_LOW || (snap_state == SNAP_WAIT && snap_done);

  // Read data
  // It loads on every header taken and when a counter read ends.
  assign read_data_enable = (take && word_index == 2'd0) || (snap_state == SNAP_WAIT && snap_done);

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(32))
  ) u_read_data_gate (
    .clk     (clk),
    .en      (read_data_enable),
    .test_en (test_en),
    .gclk    (read_data_clock)
  );

  always_ff @(posedge read_data_clock[0]) begin
    if (take && word_index == 2'd0) begin
      read_data <= status ? 32'd0 : register_value;
    end else begin
      if (snap_in_reset || !snap_acked) begin
        read_data <= 32'd0;
      end else begin
        read_data <= snap_cli ? cli_snap_data : core_snap_data;
      end
    end
  end

  // Output register
  // A word leaves ring_out exactly two cycles after it was at ring_in when it
  // is forwarded, belongs to an answered write or to a register read, or to a
  // counter read answered at once (domain in reset, or its previous snapshot
  // still unacknowledged). Any other counter read leaves as three back-to-back
  // words, the header at most SNAPSHOT_TIMEOUT + 3 cycles after the request
  // header was at ring_in. Words that arrive while such a read is open are
  // dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (take && !start_snapshot) || snap_word;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_state == SNAP_WAIT) begin
      ring_out_data <= {2'b11, snap_in_reset || !snap_acked, snap_target};
    end else if (snap_state == SNAP_HIGH) begin
      ring_out_data <= read_data[31:16];
    end else if (snap_state == SNAP_LOW) begin
      ring_out_data <= read_data[15:0];
    end else if (word_index == 2'd0) begin
      ring_out_data <= own ? {in_data[15], 1'b1, status, in_data[12:0]} : in_data;
    end else if (reply_data) begin
      ring_out_data <= word_index == 2'd1 ? read_data[31:16] : read_data[15:0];
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
