// Frame store: one SRAM with a one-word write buffer and registered macro
// inputs. A read takes the port unless the buffered write has already waited
// a cycle, and its data is on rd_data (straight from the macro) two cycles
// after it was accepted, with rd_data_valid high.
module gfp_store
  import lumbyn_pkg::*;
(
  input  logic        clk,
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

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      buf_addr <= wr_addr;
      buf_data <= wr_data;
    end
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

  always_ff @(posedge clk) begin
    if (read_go || write_go) begin
      ram_addr <= read_go ? rd_addr : buf_addr;
    end
    if (write_go) begin
      ram_wdata <= buf_data;
    end
  end

  gfp_sram u_sram (
    .clk   (clk),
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
