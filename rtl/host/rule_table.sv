// Rule table of both banks with the rotor that broadcasts one rule a cycle.
module rule_table
  import ipd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rule_write,
  input  logic [9:0]      rule_address,     // {bank, rule, word}
  input  logic [31:0]     rule_data,
  input  logic            active_bank,
  input  logic            swap_pending,
  output rule_broadcast_t rule
);

  localparam int KEY_WORDS     = KEY_BITS / 32;
  localparam int CONTROL_WORD  = 2 * KEY_WORDS;
  localparam int CONTROL_WIDTH = 10;             // enable, exempt and tap mask

  // One RAM per rule word, so that every entry is read whole in one cycle.
  logic [4:0]  entry;
  logic [4:0]  entry_read;
  logic        entry_read_valid;

  logic [2*KEY_WORDS-1:0][31:0] word_data;
  logic [CONTROL_WIDTH-1:0]     control_data;

  // WRITE HOLD
  // The rotor reads a row in every cycle, and a read of the row being written
  // is undefined. A write to the row under the rotor waits one cycle, by which
  // time the rotor has moved on.
  logic        held;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic        write;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [4:0]  write_row;
  logic [4:0]  write_word;
  logic        write_collides;

  assign write_collides = !held && rule_write && rule_address[9:5] == entry;
  assign write          = held || (rule_write && !write_collides);
  assign write_address  = held ? held_address : rule_address;
  assign write_data     = held ? held_data : rule_data;
  assign write_row      = write_address[9:5];
  assign write_word     = write_address[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= 1'b0;
    else        held <= write_collides || (held && rule_write);
  end

  always_ff @(posedge clk) begin
    if (write_collides || (held && rule_write)) begin
      held_address <= rule_address;
      held_data    <= rule_data;
    end
  end

  for (genvar w = 0; w < 2 * KEY_WORDS; w++) begin : g_word
    ipd_sram_sdp #(.WIDTH(32), .DEPTH_LOG2(5)) u_word (
      .clk        (clk),
      .wr_en      (write && write_word == 5'(w)),
      .wr_address (write_row),
      .wr_data    (write_data),
      .rd_en      (1'b1),
      .rd_address (entry),
      .rd_data    (word_data[w])
    );
  end

  ipd_sram_sdp #(.WIDTH(CONTROL_WIDTH), .DEPTH_LOG2(5)) u_control (
    .clk        (clk),
    .wr_en      (write && write_word == 5'(CONTROL_WORD)),
    .wr_address (write_row),
    .wr_data    ({write_data[31:30], write_data[7:0]}),
    .rd_en      (1'b1),
    .rd_address (entry),
    .rd_data    (control_data)
  );

  // ROTOR
  // Only the active bank is sent while no swap is pending, so a match takes 16 cycles.
  // While one is pending the banks take turns, 16 entries each, because frames of the
  // old bank are still in flight. The bank of the next 16 entries is chosen as entry 15
  // is read.
  logic next_bank;

  assign next_bank = swap_pending ? !entry[4] : active_bank;

  // Rows whose control word was never written since reset broadcast as disabled,
  // because the RAM has no defined contents after reset.
  logic [31:0]               control_written;
  logic                      rule_valid, rule_bank, rule_enable, rule_exempt;
  logic [3:0]                rule_index;
  logic [7:0]                rule_taps;
  logic [KEY_BITS-1:0]       rule_value, rule_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_written  <= '0;
      entry            <= '0;
      entry_read       <= '0;
      entry_read_valid <= 1'b0;
      rule_valid       <= 1'b0;
      rule_bank        <= 1'b0;
      rule_index       <= '0;
      rule_enable      <= 1'b0;
    end else begin
      if (write && write_word == 5'(CONTROL_WORD)) control_written[write_row] <= 1'b1;
      entry            <= entry[3:0] == 4'd15 ? {next_bank, 4'd0} : entry + 5'd1;
      entry_read       <= entry;
      entry_read_valid <= 1'b1;
      rule_valid       <= entry_read_valid;
      rule_bank        <= entry_read[4];
      rule_index       <= entry_read[3:0];
      rule_enable      <= entry_read_valid && control_written[entry_read] && control_data[9];
    end
  end

  // Key word 0 is the most significant word of value and mask.
  always_ff @(posedge clk) begin
    rule_taps   <= control_data[7:0];
    rule_exempt <= control_data[8];
    for (int i = 0; i < KEY_WORDS; i++) begin
      rule_value[KEY_BITS-1-32*i -: 32] <= word_data[i];
      rule_mask[KEY_BITS-1-32*i -: 32]  <= word_data[KEY_WORDS+i];
    end
  end

  assign rule = {rule_valid, rule_bank, rule_index, rule_enable, rule_exempt, rule_taps, rule_value, rule_mask};

endmodule
