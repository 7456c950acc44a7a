// The split counters of gfp_counters against a plain 32-bit count, through
// three wraps of the low half, with random increments and resets
module counter_split_tb;

  logic clk = 1'b0;
  logic rst;
  logic [1:0] inc;
  logic [31:0] plain [2];
  int errors = 0;
  int wraps = 0;

  gfp_counters #(
    .COUNT (2)
  ) dut (
    .clk       (clk),
    .test_en   (1'b0),
    .rst       (rst),
    .inc       (inc),
    .snap_req  (2'd0),
    .snap_sel  (1'b0),
    .snap_data (),
    .snap_ack  ()
  );

  always #1 clk = !clk;

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        plain[i] <= 32'd0;
      end else if (inc[i]) begin
        plain[i] <= plain[i] + 32'd1;
        if (plain[i][15:0] == 16'hFFFF) begin
          wraps <= wraps + 1;
        end
      end
    end
  end

  // Compared at the falling edge, where the stimulus also changes, so that
  // the gates' latches never see an enable move at a rising edge
  task automatic compare();
    for (int i = 0; i < 2; i++) begin
      if (dut.counts[i] !== plain[i]) begin
        errors++;
        if (errors < 5) $display("counter %0d is %h, expected %h", i, dut.counts[i], plain[i]);
      end
    end
  endtask

  initial begin
    rst = 1'b1;
    inc = 2'b00;
    repeat (3) @(negedge clk);

    // Counter 0 always counts, counter 1 at random, with a reset in the middle
    for (int cycle = 0; cycle < 400000; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        compare();
      end
      inc = {1'($urandom_range(0, 3) != 0), 1'b1};
      rst = (cycle == 150000);
    end
    @(negedge clk);
    compare();

    if (errors == 0 && wraps >= 3) begin
      $display("COUNTER SPLIT PASS, %0d low-half wraps", wraps);
    end else begin
      $display("COUNTER SPLIT FAIL, %0d errors, %0d low-half wraps", errors, wraps);
    end
    $finish;
  end

endmodule
