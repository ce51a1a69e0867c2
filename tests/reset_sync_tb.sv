// Reset bypass rule bench

module reset_sync_tb;

  logic clk = 1'b0;
  logic reset_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset_n;
  logic reset_notice;
  int case_number;

  rect_reset_sync #(
    .NOTICE_LEAD(1)
  ) dut (
    .clk(clk),
    .reset_pin_n(reset_pin_n),
    .test_mode(test_mode),
    .reset_n(reset_n),
    .reset_notice(reset_notice)
  );

  always #4 clk = !clk;

  initial begin
    if (!$value$plusargs("case=%d", case_number)) case_number = 0;

    // Settle in reset, then release
    repeat (4) @(posedge clk);
    #1 reset_pin_n = 1'b1;
    repeat (8) @(posedge clk);

    case (case_number)
      0: begin
        // Toggle test_mode with the pin and the synchronizer settled, as the interface allows
        #1 test_mode = 1'b1;
        repeat (4) @(posedge clk);
        #1 reset_pin_n = 1'b0;
        repeat (8) @(posedge clk);
        #1 test_mode = 1'b0;
        repeat (4) @(posedge clk);
        #1 reset_pin_n = 1'b1;
        repeat (8) @(posedge clk);
      end
      1: begin
        // Raise test_mode one cycle after the pin falls, while the synchronizer still holds 1
        #1 reset_pin_n = 1'b0;
        @(posedge clk);
        #1 test_mode = 1'b1;
        repeat (8) @(posedge clk);
      end
      default: begin
        // Drop test_mode one cycle after the pin rises
        #1 test_mode = 1'b1;
        repeat (4) @(posedge clk);
        #1 reset_pin_n = 1'b0;
        repeat (8) @(posedge clk);
        #1 reset_pin_n = 1'b1;
        @(posedge clk);
        #1 test_mode = 1'b0;
        repeat (8) @(posedge clk);
      end
    endcase

    $display("reset_sync_tb: case %0d ended", case_number);
    $finish;
  end

endmodule
