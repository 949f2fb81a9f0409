// CRC-32 and SipHash-2-4 of one byte string, four bytes a cycle.
module digest_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_enable = 1'b1,
  input  logic         start,
  input  logic [127:0] key,
  input  logic [31:0]  data,
  input  logic [2:0]   data_bytes,
  input  logic         data_last,
  input  logic         data_valid,
  output logic         data_ready,
  output logic         done,
  output logic [31:0]  crc,
  output logic [63:0]  hash
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;  // 0x04C11DB7 reflected

  // FUNCTIONS

  function automatic logic [63:0] rotl(input logic [63:0] value, input int count);
    return (value << count) | (value >> (64 - count));
  endfunction

  function automatic logic [255:0] sip_round(input logic [255:0] lanes);
    logic [63:0] v0, v1, v2, v3;
    {v3, v2, v1, v0} = lanes;
    v0 = v0 + v1;
    v1 = rotl(v1, 13) ^ v0;
    v0 = rotl(v0, 32);
    v2 = v2 + v3;
    v3 = rotl(v3, 16) ^ v2;
    v0 = v0 + v3;
    v3 = rotl(v3, 21) ^ v0;
    v2 = v2 + v1;
    v1 = rotl(v1, 17) ^ v2;
    v2 = rotl(v2, 32);
    return {v3, v2, v1, v0};
  endfunction

  // Four bytes through the reflected CRC, the low byte first.
  function automatic logic [31:0] crc_word(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 32; i++)
      result = result[0] ? (result >> 1) ^ CRC_POLY : result >> 1;
    return result;
  endfunction

  // A short last word uses the same four-byte matrix with its bytes in the top lanes. The
  // zero lanes are taken first and leave the register at zero, and the register bits that
  // the bytes do not reach are shifted in afterwards.
  function automatic logic [31:0] crc_update(input logic [31:0] register, input logic [31:0] word,
                                              input logic [2:0] count);
    logic [31:0] mixed, folded, shifted;
    mixed = register ^ word;
    case (count)
      3'd0:    begin folded = '0;                    shifted = register;                 end
      3'd1:    begin folded = {mixed[7:0], 24'b0};   shifted = {8'b0, register[31:8]};   end
      3'd2:    begin folded = {mixed[15:0], 16'b0};  shifted = {16'b0, register[31:16]}; end
      3'd3:    begin folded = {mixed[23:0], 8'b0};   shifted = {24'b0, register[31:24]}; end
      default: begin folded = mixed;                 shifted = '0;                       end
    endcase
    return crc_word(folded) ^ shifted;
  endfunction

  // ENGINE STATE
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_BLOCK,    // waiting for a block, first compression round when it is there
    ENGINE_ROUND2,
    ENGINE_FINAL1,
    ENGINE_FINAL2,
    ENGINE_FINAL3,
    ENGINE_FINAL4,
    ENGINE_REPORT
  } engine_state_t;

  engine_state_t engine_state;
  logic [255:0]  state;           // {v3, v2, v1, v0}
  logic [63:0]   block_taken;     // block of the rounds in progress
  logic          block_taken_final;
  logic          xor_v0;          // fold block_taken into v0 at the next round
  logic          xor_v2;          // 0xff into v2 at the first finalization round

  logic [127:0]  start_key;
  logic          start_pending;

  // INPUT STAGE STATE
  logic          open;
  logic          odd;             // next word is the upper half of a block
  logic [31:0]   half;
  logic [7:0]    length;          // string length mod 256
  logic [31:0]   crc_register;
  logic [63:0]   block;
  logic          block_valid;
  logic          block_final;
  logic          length_pending;  // a length-only final block is still owed

  // CONTROL
  logic engine_free, init_now, block_take, word_take;

  assign engine_free = engine_state == ENGINE_IDLE || engine_state == ENGINE_REPORT;
  assign init_now    = start_pending && engine_free;
  assign block_take  = engine_state == ENGINE_BLOCK && block_valid;
  assign data_ready  = (open || init_now) && !length_pending && (!block_valid || block_take);
  assign word_take   = data_valid && data_ready;

  // ROUND
  logic [255:0] round_in, round_out;
  logic         round_enable;

  assign round_in = {state[255:192] ^ (engine_state == ENGINE_BLOCK ? block : 64'b0),
                     state[191:128] ^ (xor_v2 ? 64'hff : 64'b0),
                     state[127:64],
                     state[63:0] ^ (xor_v0 ? block_taken : 64'b0)};
  assign round_out = sip_round(round_in);
  assign round_enable = block_take || (engine_state != ENGINE_IDLE && engine_state != ENGINE_BLOCK
                                       && engine_state != ENGINE_REPORT);

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (init_now)
        state <= {start_key[127:64] ^ 64'h7465_6462_7974_6573,
                  start_key[63:0]   ^ 64'h6c79_6765_6e65_7261,
                  start_key[127:64] ^ 64'h646f_7261_6e64_6f6d,
                  start_key[63:0]   ^ 64'h736f_6d65_7073_6575};
      else if (round_enable)
        state <= round_out;
      if (block_take) begin
        block_taken       <= block;
        block_taken_final <= block_final;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      xor_v0       <= 1'b0;
      xor_v2       <= 1'b0;
    end else if (clock_enable) begin
      xor_v2 <= 1'b0;
      case (engine_state)
        ENGINE_BLOCK:
          if (block_take) begin
            engine_state <= ENGINE_ROUND2;
            xor_v0       <= 1'b0;
          end
        ENGINE_ROUND2: begin
          if (block_taken_final)
            engine_state <= ENGINE_FINAL1;
          else
            engine_state <= ENGINE_BLOCK;
          xor_v0 <= 1'b1;
          xor_v2 <= block_taken_final;
        end
        ENGINE_FINAL1: begin
          engine_state <= ENGINE_FINAL2;
          xor_v0       <= 1'b0;
        end
        ENGINE_FINAL2: engine_state <= ENGINE_FINAL3;
        ENGINE_FINAL3: engine_state <= ENGINE_FINAL4;
        ENGINE_FINAL4: engine_state <= ENGINE_REPORT;
        default:       engine_state <= ENGINE_IDLE;
      endcase
      if (init_now) begin
        engine_state <= ENGINE_BLOCK;
        xor_v0       <= 1'b0;
      end
    end
  end

  // START
  always_ff @(posedge clk)
    if (clock_enable && start)
      start_key <= key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_pending <= 1'b0;
    else if (clock_enable && start)
      start_pending <= 1'b1;
    else if (clock_enable && init_now)
      start_pending <= 1'b0;
  end

  // INPUT STAGE
  logic [2:0]  word_bytes;
  logic [31:0] word_reversed, word_mask;
  logic        base_odd;
  logic [7:0]  base_length, next_length;
  logic [31:0] base_crc;

  always_comb begin
    word_bytes = (!data_last || data_bytes[2]) ? 3'd4 : data_bytes;
    case (word_bytes)
      3'd0:    word_mask = 32'h0000_0000;
      3'd1:    word_mask = 32'h0000_00ff;
      3'd2:    word_mask = 32'h0000_ffff;
      3'd3:    word_mask = 32'h00ff_ffff;
      default: word_mask = 32'hffff_ffff;
    endcase
    word_reversed = {data[7:0], data[15:8], data[23:16], data[31:24]} & word_mask;
    base_odd      = init_now ? 1'b0 : odd;
    base_length   = init_now ? 8'd0 : length;
    base_crc      = init_now ? 32'hffff_ffff : crc_register;
    next_length   = base_length + {5'b0, word_bytes};
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (init_now && !word_take)
        crc_register <= 32'hffff_ffff;
      else if (word_take)
        crc_register <= crc_update(base_crc, word_reversed, word_bytes);

      if (init_now)
        length <= 8'd0;
      if (word_take)
        length <= next_length;

      if (word_take && !base_odd)
        half <= word_reversed;

      if (word_take && (base_odd || data_last)) begin
        if (base_odd && (!data_last || word_bytes == 3'd4)) begin
          block       <= {word_reversed, half};
          block_final <= 1'b0;
        end else begin
          block       <= (base_odd ? {word_reversed, half} : {32'b0, word_reversed}) | {next_length, 56'b0};
          block_final <= 1'b1;
        end
      end else if (length_pending && !(block_valid && !block_take)) begin
        block       <= {length, 56'b0};
        block_final <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open           <= 1'b0;
      odd            <= 1'b0;
      block_valid    <= 1'b0;
      length_pending <= 1'b0;
    end else if (clock_enable) begin
      if (init_now) begin
        open <= 1'b1;
        odd  <= 1'b0;
      end

      if (block_take)
        block_valid <= 1'b0;

      if (word_take) begin
        odd <= !base_odd && !data_last;
        if (data_last)
          open <= 1'b0;
        if (base_odd || data_last)
          block_valid <= 1'b1;
        if (data_last && base_odd && word_bytes == 3'd4)
          length_pending <= 1'b1;
      end else if (length_pending && !(block_valid && !block_take)) begin
        block_valid    <= 1'b1;
        length_pending <= 1'b0;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      crc  <= '0;
      hash <= '0;
    end else if (clock_enable) begin
      done <= engine_state == ENGINE_REPORT;
      if (engine_state == ENGINE_REPORT) begin
        crc  <= ~crc_register;
        hash <= state[255:192] ^ state[191:128] ^ state[127:64] ^ state[63:0];
      end
    end
  end

endmodule
