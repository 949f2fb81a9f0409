// Strobes the counter through one frame and checks its count and done flag.
module tb_strobe_counter;

  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic       strobe = 1'b0;
  logic [3:0] count;
  logic       done;
  logic       idle;
  int         errors = 0;

  strobe_counter dut (.*);

  always #5 clk = ~clk;

  // TRACE
  always @(posedge clk)
    if ($test$plusargs("trace")) #1 $display("count %0d", count);

  // STIMULUS
  initial begin
    repeat (2) @(posedge clk);
    reset <= 1'b0;

    // The settle run waits for done without a bound, as a frame that never ends would.
    if ($test$plusargs("settle")) begin
      strobe <= 1'b1;
      wait (done === 1'b1);
    end else begin
      for (int i = 1; i <= 5; i++) begin
        @(posedge clk) strobe <= 1'b1;
        @(posedge clk) strobe <= 1'b0;
        #1;
        if (count !== 4'(i)) begin
          errors++;
          $display("tb_strobe_counter: strobe %0d: count %0d, expected %0d", i, count, i);
        end
        if (done !== (i == 5)) begin
          errors++;
          $display("tb_strobe_counter: strobe %0d: done %b, expected %b", i, done, i == 5);
        end
      end
    end

    $display("tb_strobe_counter: %s, %0d errors", errors ? "FAIL" : "PASS", errors);
    $finish;
  end

endmodule
