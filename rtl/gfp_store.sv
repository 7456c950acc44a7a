// Frame store: one SRAM with a one-word write buffer and registered macro
// inputs. A read takes the port unless the buffered write has already waited
// a cycle, and its data is on rd_data (straight from the macro) two cycles
// after it was accepted, with rd_data_valid high. The macro is clocked only in
// cycles that enable it, so rd_data holds between reads.
module gfp_store
  import lumbyn_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst,

  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,
  output logic        rd_ready,

  output logic [63:0] rd_data,
  output logic        rd_data_valid
);

  logic        buf_valid;
  logic        buf_waited;
  logic [7:0]  buf_addr;
  logic [63:0] buf_data;
  logic        read_go;
  logic        write_go;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        read_issued;

  // Port arbitration
  assign rd_ready = !(buf_valid && buf_waited);
  assign read_go = rd_valid && rd_ready;
  assign write_go = buf_valid && !read_go;
  assign wr_ready = !buf_valid || write_go;

  // Write buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_valid <= 1'b0;
      buf_waited <= 1'b0;
    end else if (wr_valid && wr_ready) begin
      buf_valid <= 1'b1;
      buf_waited <= 1'b0;
    end else if (write_go) begin
      buf_valid <= 1'b0;
      buf_waited <= 1'b0;
    end else if (buf_valid) begin
      buf_waited <= 1'b1;
    end
  end

  // Buffered word, opened by each accepted write
  logic       buffer_enable;
  logic [1:0] buffer_clock;

  assign buffer_enable = wr_valid && wr_ready;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (gates_for(72))
  ) u_buffer_gate (
    .clk     (clk),
    .en      (buffer_enable),
    .test_en (test_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock[0]) begin
    buf_data[35:0] <= wr_data[35:0];
  end

  always_ff @(posedge buffer_clock[1]) begin
    buf_addr <= wr_addr;
    buf_data[63:36] <= wr_data[63:36];
  end

  // Macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= read_go || write_go;
      ram_we <= write_go;
    end
  end

  // Macro address and write data
  // Both banks drive macro pins that need 50 ps of hold. Their gates sit at the same depth of
  // the clock tree as u_ram_gate, so the launch edge does not lead the macro's edge by a gate.

  // Address, opened by every access
  logic ram_addr_enable;
  logic ram_addr_clock;

  assign ram_addr_enable = read_go || write_go;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (1)
  ) u_ram_addr_gate (
    .clk     (clk),
    .en      (ram_addr_enable),
    .test_en (test_en),
    .gclk    (ram_addr_clock)
  );

  always_ff @(posedge ram_addr_clock) begin
    ram_addr <= read_go ? rd_addr : buf_addr;
  end

  // Write data, opened by each write
  localparam int WDATA_COPIES = gates_for(64);

  logic                    ram_wdata_enable;
  logic [WDATA_COPIES-1:0] ram_wdata_clock;

  assign ram_wdata_enable = write_go;

  clk_gate #(
    .DRIVE  (BANK_GATE_DRIVE),
    .VT     (BANK_GATE_VT),
    .COPIES (WDATA_COPIES)
  ) u_ram_wdata_gate (
    .clk     (clk),
    .en      (ram_wdata_enable),
    .test_en (test_en),
    .gclk    (ram_wdata_clock)
  );

  for (genvar g = 0; g < WDATA_COPIES; g++) begin : g_wdata_slice
    localparam int LOW = g * GATE_SINKS;
    localparam int SIZE = (64 - LOW < GATE_SINKS) ? 64 - LOW : GATE_SINKS;

    always_ff @(posedge ram_wdata_clock[g]) begin
      ram_wdata[LOW +: SIZE] <= buf_data[LOW +: SIZE];
    end
  end

  // Macro clock
  // The macro sees an edge only where it samples ram_ce high. An idle macro therefore keeps
  // its last word on rd_data instead of going unknown, and readers must take rd_data only
  // with rd_data_valid.
  logic ram_enable;
  logic ram_clock;

  assign ram_enable = ram_ce;

  clk_gate #(
    .DRIVE  (STORE_GATE_DRIVE),
    .VT     (VT_SLVT),
    .COPIES (1)
  ) u_ram_gate (
    .clk     (clk),
    .en      (ram_enable),
    .test_en (test_en),
    .gclk    (ram_clock)
  );

  gfp_sram u_sram (
    .clk   (ram_clock),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rd_data)
  );

  // Read data timing
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_issued <= read_go;
      rd_data_valid <= read_issued;
    end
  end

endmodule
