// Clock gate wrapper around the kit's integrated clock gates. A bank wider
// than one gate can drive takes several copies behind the same enable, each
// with its own latch, so that every copy drives at most GATE_SINKS registers.
module clk_gate
  import lumbyn_pkg::*;
#(
  parameter int DRIVE  = 1,
  parameter int VT     = VT_RVT,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              en,
  input  logic              test_en,
  output logic [COPIES-1:0] gclk
);

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    if (DRIVE == 1 && VT == VT_RVT) begin : g_cell
      ICGx1_ASAP7_75t_R u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 1 && VT == VT_LVT) begin : g_cell
      ICGx1_ASAP7_75t_L u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 1) begin : g_cell
      ICGx1_ASAP7_75t_SL u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 2 && VT == VT_RVT) begin : g_cell
      ICGx2_ASAP7_75t_R u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 2 && VT == VT_LVT) begin : g_cell
      ICGx2_ASAP7_75t_L u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 2) begin : g_cell
      ICGx2_ASAP7_75t_SL u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 4 && VT == VT_RVT) begin : g_cell
      ICGx4DC_ASAP7_75t_R u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 4 && VT == VT_LVT) begin : g_cell
      ICGx4DC_ASAP7_75t_L u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 4) begin : g_cell
      ICGx4DC_ASAP7_75t_SL u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 8 && VT == VT_RVT) begin : g_cell
      ICGx8DC_ASAP7_75t_R u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else if (DRIVE == 8 && VT == VT_LVT) begin : g_cell
      ICGx8DC_ASAP7_75t_L u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end else begin : g_cell
      ICGx8DC_ASAP7_75t_SL u_icg (.CLK (clk), .ENA (en), .SE (test_en), .GCLK (gclk[i]));
    end
  end

endmodule
