// Checks that the hit entries of an engine are never overwritten and its gate stays open during a match.
module hit_entries (
  input logic       clk,
  input logic       clk_free,       // the clock ahead of the engine gate
  input logic       enable,         // the engine's flops update on this cycle
  input logic       gate_open,      // gate_enable or test_enable
  input logic       match_busy,
  input logic       match_done,
  input logic       record_step,
  input logic [1:0] entry_valid,
  input logic       write_pointer,
  input logic       read_pointer
);

  int unsigned both_full, done_with_one;

  initial begin
    both_full     = 0;
    done_with_one = 0;
  end

  // The engine's reset clears the entries, both pointers, done and the record step, so
  // the rules need no reset term.
  always @(posedge clk) begin
    if (enable) begin
      assert (!match_done || !entry_valid[write_pointer])
        else $error("hit entries: a match overwrote the hit of a frame whose record has not left");
      assert (!record_step || entry_valid[read_pointer])
        else $error("hit entries: a record step read an empty hit entry");
      assert (entry_valid[read_pointer] || !entry_valid[!read_pointer])
        else $error("hit entries: the entry at the read pointer is empty and the other is not");

      if (entry_valid == 2'b11) both_full <= both_full + 1;
      if (match_done && entry_valid[read_pointer]) done_with_one <= done_with_one + 1;
    end
  end

  // The gate is checked on every edge of the free clock, because a closed gate stops the
  // engine's own.
  always @(posedge clk_free) begin
    assert (!match_busy || gate_open)
      else $error("hit entries: the engine gate closed during a match");
  end

  // COUNTS
  // A run in which a match never finished beside a waiting hit, or both entries were never
  // full, did not reach the case that the entries exist for.
`ifdef HIT_ENTRY_COUNTS
  final $display("hit entries: %0d cycles with both full, %0d matches done beside a waiting hit in %m",
                 both_full, done_with_one);
`endif

endmodule

bind digest_engine hit_entries hit_check (
  .clk           (gclk),
  .clk_free      (clk),
  .enable        (clock_enable),
  .gate_open     (gate_open),
  .match_busy    (match_busy),
  .match_done    (match_done),
  .record_step   (record_step),
  .entry_valid   (hit_entry_valid),
  .write_pointer (hit_write),
  .read_pointer  (hit_read)
);
