// Invariants that make the alignment rule inductive for k-induction.
module parser_lemmas (
  input logic reading,
  input logic read_valid,
  input logic ahead_valid,
  input logic view_valid,
  input logic walk,
  input logic skipping,
  input logic align_two,
  input logic walk_before,
  input logic align_before
);

  // The checker samples only on enabled cycles, so a run of held cycles repeats one state.
  // Induction over such a run learns nothing, and without these invariants every depth fails
  // on a held state that no run can reach. Each is checked on every cycle, held or not.
  always_comb begin
    view_stage:  assert (!view_valid || ahead_valid);
    ahead_stage: assert (!ahead_valid || read_valid);
    walk_reads:  assert (!walk || reading);
    turn_skips:  assert (!(walk_before && align_two != align_before) || walk && skipping);
  end

endmodule

bind engine_parser parser_lemmas lemmas (
  .reading      (reading),
  .read_valid   (read_valid),
  .ahead_valid  (ahead_valid),
  .view_valid   (view_valid),
  .walk         (walk),
  .skipping     (step == STEP_SKIP),
  .align_two    (align_two),
  .walk_before  (alignment.walk_before),
  .align_before (alignment.align_before)
);
