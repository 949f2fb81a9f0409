// Reports the bank and timestamp of every START word that an engine takes, and how its frame ended.
module start_bank
  import ipd_pkg::*;
#(
  parameter int TAP = 0
) (
  input logic        clk,
  input logic        rst_n,
  input frame_word_t word,
  input logic        valid,
  input logic        ready,
  input logic        active_bank,
  input logic        active_valid
);

  import "DPI-C" function void watch_start(input int tap, input int timestamp, input int bank, input int bank_valid);
  import "DPI-C" function void watch_end(input int tap, input int good);

  always @(posedge clk) begin
    if (rst_n && valid && ready && word.kind == WORD_START)
      watch_start(TAP, int'(word.data), int'(active_bank), int'(active_valid));
    if (rst_n && valid && ready && word.kind == WORD_END)
      watch_end(TAP, int'(!word.data[END_FCS_ERROR] && !word.data[END_ABORTED] && !word.data[END_RUNT]));
  end

endmodule

bind digest_engine start_bank #(.TAP(TAP)) start_report (
  .clk          (clk),
  .rst_n        (rst_n),
  .word         (in_word),
  .valid        (in_valid),
  .ready        (in_ready),
  .active_bank  (active_bank),
  .active_valid (active_valid)
);
