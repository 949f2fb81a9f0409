// Checks the outcome of every swap request against the specification's refusal rules.
module swap_spacing
  import ipd_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        request_valid,
  input logic        request_ready,
  input logic        request_write,
  input logic [15:0] request_address,
  input logic [31:0] request_data,
  input logic        active_bank,
  input logic        swap_pending,
  input logic [1:0]  bank_loaded
);

  import "DPI-C" function void watch_swap_request(input int outcome, input int since);
  import "DPI-C" function void watch_error(input string kind, input string text);

  localparam int SPACING = 8192;  // core cycles from a clear to the next swap accepted
  localparam int SLACK   = 2;     // cycles either side of the spacing left to the design

  typedef enum int {ACCEPTED = 0, REFUSED_SPACING = 1, REFUSED_PENDING = 2, REFUSED_NOT_LOADED = 3} outcome_t;

  // CYCLES SINCE THE LAST CLEAR
  // The cycle in which swap pending falls counts as 0, and a core reset forgets the last swap.
  logic        cleared, pending_before, clear_now, requested, bank_before;
  int unsigned since, since_now, since_request;
  outcome_t    wanted;

  assign clear_now = pending_before && !swap_pending;
  assign since_now = clear_now ? 0 : since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared        <= 1'b0;
      pending_before <= 1'b0;
      since          <= 0;
      requested      <= 1'b0;
    end else begin
      pending_before <= swap_pending;
      if (clear_now) cleared <= 1'b1;
      if (!swap_pending && since_now < 32'h7FFF_FFFF) since <= since_now + 1;
      requested     <= request_valid && request_ready && request_write && request_address == REG_SWAP
                       && request_data[0];
      bank_before   <= active_bank;
      since_request <= cleared || clear_now ? since_now : 32'hFFFF_FFFF;
      if (swap_pending)                                       wanted <= REFUSED_PENDING;
      else if (!bank_loaded[!active_bank])                    wanted <= REFUSED_NOT_LOADED;
      else if ((cleared || clear_now) && since_now < SPACING) wanted <= REFUSED_SPACING;
      else                                                    wanted <= ACCEPTED;
    end
  end

  // OUTCOME
  // The swap of a request taken in one cycle shows in the next as a new active bank. A
  // request within SLACK cycles of the spacing may go either way.
  logic  accepted, near_edge;
  int    outcome;
  string verdict;

  assign accepted  = active_bank != bank_before;
  assign verdict   = accepted ? "accepted" : "refused";
  assign outcome   = accepted ? ACCEPTED : wanted == ACCEPTED ? REFUSED_SPACING : wanted;
  assign near_edge = since_request != 32'hFFFF_FFFF && since_request + SLACK >= SPACING
                     && since_request < SPACING + SLACK;

  always @(posedge clk) begin
    if (rst_n && requested) begin
      watch_swap_request(outcome, int'(since_request));
      assert (accepted == (wanted == ACCEPTED) || (near_edge && wanted inside {ACCEPTED, REFUSED_SPACING}))
        else watch_error("swap spacing", $sformatf("swap spacing: a request %0d cycles after the clear was %s, not %s",
                                                   since_request, verdict, wanted.name()));
    end
  end

endmodule

bind registers swap_spacing spacing_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .request_valid   (reg_request_valid),
  .request_ready   (reg_request_ready),
  .request_write   (reg_request_write),
  .request_address (reg_request_address),
  .request_data    (reg_request_data),
  .active_bank     (active_bank),
  .swap_pending    (swap_pending),
  .bank_loaded     (bank_loaded)
);
