// Gather crossbar that masks the digested string of one slot and streams it into digest_core.
module engine_gather
  import ipd_pkg::*;
#(
  parameter int TAG_BITS = 57
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clock_enable = 1'b1,

  input  logic                job_valid,
  output logic                job_taken,
  input  logic                job_slot,
  input  logic [8:0]          job_start,
  input  logic [9:0]          job_header_bytes,
  input  logic [8:0]          job_payload_bytes,
  input  segment_t [3:0]      job_segment,
  input  logic                job_bank,
  input  logic [127:0]        job_key,
  input  logic [TAG_BITS-1:0] job_tag,

  output logic                read_enable,
  output logic                read_slot,
  output logic [6:0]          read_address,
  input  logic [31:0]         read_data,
  output logic                slot_done,        // the last word of the slot is fetched

  input  logic                template_write,
  input  logic [8:0]          template_address,
  input  logic [31:0]         template_data,

  output logic                busy,
  output logic [TAG_BITS-1:0] tag,
  output logic                result_valid,
  output logic [31:0]         result_crc,
  output logic [63:0]         result_hash,
  input  logic                result_taken
);

  typedef enum logic [1:0] {
    GATHER_IDLE,
    GATHER_READ,
    GATHER_DRAIN,
    GATHER_HASH
  } gather_state_t;

  gather_state_t state;
  logic          hash_start, hash_done;

  // JOB
  logic [6:0]      base_word;
  logic [1:0]      rotation;
  logic [7:0]      reads_left;       // words to read, one more than words out
  logic [2:0]      last_bytes;
  logic [6:0]      header_left;
  logic            bank;
  logic [1:0]      segment_index;
  logic [5:0]      segment_left, segment_word;
  segment_t [3:0]  segment;
  logic            first_read;

  logic [9:0]      total_bytes;
  logic [7:0]      total_words;

  assign total_bytes = job_header_bytes + {1'b0, job_payload_bytes};
  assign total_words = total_bytes == 10'd0 ? 8'd1 : 8'(({2'b0, total_bytes} + 12'd3) >> 2);

  // FETCH
  // A word is fetched only when the output FIFO has room for it, counting the word
  // still in the pipeline, so the SRAM outputs never have to be held.
  localparam int FIFO_DEPTH = 4;

  logic [2:0]  fifo_count;
  logic        fetch, in_flight;
  logic        word_header, word_masked, word_last;
  logic [2:0]  word_bytes;
  logic [3:0]  word_kind;

  assign fetch = state == GATHER_READ && {1'b0, fifo_count} + {3'b0, in_flight} < 4'(FIFO_DEPTH);

  always_comb begin
    word_header = header_left != 7'd0;
    word_kind   = segment[segment_index].kind;
    word_masked = word_header && segment_word < 6'd16;
    word_last   = reads_left == 8'd1;
    word_bytes  = word_last ? last_bytes : 3'd4;
  end

  assign read_enable  = fetch;
  assign read_address = base_word;
  assign slot_done    = fetch && reads_left == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= GATHER_IDLE;
      busy       <= 1'b0;
      job_taken  <= 1'b0;
    end else if (clock_enable) begin
      job_taken <= 1'b0;
      case (state)
        GATHER_IDLE:
          if (job_valid && !job_taken && !result_valid) begin
            state     <= GATHER_READ;
            busy      <= 1'b1;
            job_taken <= 1'b1;
          end
        GATHER_READ:
          if (fetch && reads_left == 8'd1)
            state <= GATHER_DRAIN;
        GATHER_DRAIN:
          if (fifo_count == 3'd0 && !in_flight)
            state <= GATHER_HASH;
        GATHER_HASH:
          if (hash_done) begin
            state <= GATHER_IDLE;
            busy  <= 1'b0;
          end
        default: state <= GATHER_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (state == GATHER_IDLE && job_valid && !job_taken && !result_valid) begin
        read_slot     <= job_slot;
        base_word     <= job_start[8:2];
        rotation      <= job_start[1:0];
        reads_left    <= total_words + 8'd1;
        last_bytes    <= total_bytes == 10'd0 ? 3'd0 : total_bytes[1:0] == 2'd0 ? 3'd4 : {1'b0, total_bytes[1:0]};
        header_left   <= job_header_bytes[8:2];
        bank          <= job_bank;
        segment       <= job_segment;
        segment_index <= 2'd0;
        segment_left  <= job_segment[0].words;
        segment_word  <= 6'd0;
        tag           <= job_tag;
        first_read    <= 1'b1;
      end else if (fetch) begin
        base_word  <= base_word + 7'd1;
        reads_left <= reads_left - 8'd1;
        first_read <= 1'b0;
        if (!first_read && word_header) begin
          header_left <= header_left - 7'd1;
          if (segment_left == 6'd1) begin
            segment_index <= segment_index + 2'd1;
            segment_left  <= segment[segment_index + 2'd1].words;
            segment_word  <= 6'd0;
          end else begin
            segment_left <= segment_left - 6'd1;
            segment_word <= segment_word + 6'd1;
          end
        end
      end
    end
  end

  // TEMPLATES
  logic [31:0] template_word;

  ipd_sram_sdp #(.WIDTH(32), .DEPTH_LOG2(9)) templates (
    .clk        (clk),
    .wr_en      (clock_enable && template_write),
    .wr_address (template_address),
    .wr_data    (template_data),
    .rd_en      (clock_enable && fetch),
    .rd_address ({bank, word_kind, segment_word[3:0]}),
    .rd_data    (template_word)
  );

  // ROTATE AND MASK
  logic        stage_valid, stage_word, stage_masked, stage_last;
  logic [2:0]  stage_bytes;
  logic [31:0] previous_word, rotated, byte_mask, masked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_word  <= 1'b0;
    end else if (clock_enable) begin
      stage_valid <= fetch;
      stage_word  <= fetch && !first_read;
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (fetch) begin
        stage_masked <= word_masked;
        stage_last   <= word_last;
        stage_bytes  <= word_bytes;
      end
      if (stage_valid)
        previous_word <= read_data;
    end
  end

  assign in_flight = stage_word;

  always_comb begin
    case (rotation)
      2'd0: rotated = previous_word;
      2'd1: rotated = {previous_word[23:0], read_data[31:24]};
      2'd2: rotated = {previous_word[15:0], read_data[31:16]};
      default: rotated = {previous_word[7:0], read_data[31:8]};
    endcase
    case (stage_bytes)
      3'd0:    byte_mask = 32'h0000_0000;
      3'd1:    byte_mask = 32'hFF00_0000;
      3'd2:    byte_mask = 32'hFFFF_0000;
      3'd3:    byte_mask = 32'hFFFF_FF00;
      default: byte_mask = 32'hFFFF_FFFF;
    endcase
    masked = rotated & byte_mask & (stage_masked ? template_word : 32'hFFFF_FFFF);
  end

  // OUTPUT FIFO
  logic [FIFO_DEPTH-1:0][31:0] fifo_data;
  logic [FIFO_DEPTH-1:0][2:0]  fifo_bytes;
  logic [FIFO_DEPTH-1:0]       fifo_last;
  logic [1:0]                  fifo_read, fifo_write;
  logic                        data_ready, pop;

  assign pop = fifo_count != 3'd0 && data_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_read  <= '0;
      fifo_write <= '0;
    end else if (clock_enable) begin
      if (stage_word)
        fifo_write <= fifo_write + 2'd1;
      if (pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + {2'b0, stage_word} - {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (stage_word) begin
        fifo_data[fifo_write]  <= masked;
        fifo_bytes[fifo_write] <= stage_bytes;
        fifo_last[fifo_write]  <= stage_last;
      end
    end
  end

  // HASH
  assign hash_start = state == GATHER_IDLE && job_valid && !job_taken && !result_valid;

  digest_core digest (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_enable (clock_enable),
    .start        (hash_start),
    .key          (job_key),
    .data         (fifo_data[fifo_read]),
    .data_bytes   (fifo_bytes[fifo_read]),
    .data_last    (fifo_last[fifo_read]),
    .data_valid   (fifo_count != 3'd0),
    .data_ready   (data_ready),
    .done         (hash_done),
    .crc          (result_crc),
    .hash         (result_hash)
  );

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (clock_enable && state == GATHER_HASH && hash_done)
      result_valid <= 1'b1;
    else if (clock_enable && result_taken)
      result_valid <= 1'b0;
  end

endmodule
