// Simulation model of the kit's 256x64 single-port SRAM, with a plain write
// and read data registered at the clock edge. A write cycle returns the old
// word on rd_out, and a cycle with ce_in low leaves rd_out unknown.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] storage [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= storage[addr_in];
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
