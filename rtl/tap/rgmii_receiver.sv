// RGMII receive framing with FCS check and start-of-frame timestamp.
module rgmii_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  input  logic [31:0] time_gray,
  output logic        frame_start,      // SFD seen
  output logic [31:0] frame_time,       // timestamp of the last SFD, settled two cycles after frame_start
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_end,        // the cycle after the last byte
  output logic [13:0] frame_length,     // bytes so far, destination address to FCS, saturating
  output logic        frame_fcs_error,
  output logic        frame_aborted,
  output logic [13:0] length_gray       // frame_length in Gray code, for the core side
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;  // 0xC704DD7B bit-reversed

  // INPUT REGISTER
  logic [7:0] line_byte;
  logic       line_valid, line_error, line_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_byte  <= '0;
      line_valid <= 1'b0;
      line_error <= 1'b0;
      line_idle  <= 1'b0;
    end else begin
      line_byte  <= {rxd_fall, rxd_rise};
      line_valid <= rx_ctl_rise;
      line_error <= rx_ctl_rise ^ rx_ctl_fall;
      line_idle  <= !rx_ctl_rise && !rx_ctl_fall;
    end
  end

  // FRAMING
  // A byte with RX_ER before the SFD cannot be read, so it is taken as part of the preamble,
  // or as the SFD if it reads 0xD5, and the frame behind it is aborted. A frame is therefore
  // lost before its SFD only when a byte without RX_ER is neither 0x55 nor 0xD5, which is no
  // preamble ("Short gaps and preambles").
  typedef enum logic [2:0] {
    WAIT_IDLE,
    HUNT,
    PREAMBLE,
    FRAME,
    SKIP
  } state_t;

  state_t state;
  logic   hunting, sfd, preamble_byte, preamble_error;

  assign hunting       = state == PREAMBLE || state == HUNT;
  assign sfd           = hunting && line_valid && line_byte == 8'hD5;
  assign preamble_byte = line_error || line_byte == 8'h55;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
    end else begin
      case (state)
        WAIT_IDLE: if (line_idle)                                             state <= HUNT;
        HUNT:      if (sfd)                                                   state <= FRAME;
                   else if (line_valid && preamble_byte)                      state <= PREAMBLE;
                   else if (line_valid)                                       state <= SKIP;
        PREAMBLE:  if (!line_valid)                                           state <= HUNT;
                   else if (sfd)                                              state <= FRAME;
                   else if (!preamble_byte)                                   state <= SKIP;
        FRAME:     if (!line_valid)                                           state <= HUNT;
        SKIP:      if (!line_valid)                                           state <= HUNT;
        default:   state <= WAIT_IDLE;
      endcase
    end
  end

  // RX_ER seen in the preamble of the burst, the SFD included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                           preamble_error <= 1'b0;
    else if (!hunting || !line_valid)     preamble_error <= 1'b0;
    else if (line_error)                  preamble_error <= 1'b1;
  end

  // FRAME BYTES AND STATUS
  logic [31:0] crc;

  function automatic logic [31:0] crc_byte(logic [31:0] crc_in, logic [7:0] data);
    logic [31:0] value;
    value = crc_in;
    for (int i = 0; i < 8; i++) value = (value >> 1) ^ (32'hEDB88320 & {32{value[0] ^ data[i]}});
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start     <= 1'b0;
      byte_valid      <= 1'b0;
      byte_data       <= '0;
      frame_end       <= 1'b0;
      frame_length    <= '0;
      frame_fcs_error <= 1'b0;
      frame_aborted   <= 1'b0;
      length_gray     <= '0;
      crc             <= '1;
    end else begin
      length_gray <= frame_length ^ (frame_length >> 1);

      frame_start <= sfd;
      byte_valid  <= state == FRAME && line_valid;
      byte_data   <= line_byte;
      frame_end   <= state == FRAME && !line_valid;

      if (sfd) begin
        frame_length  <= '0;
        frame_aborted <= preamble_error || line_error;
        crc           <= '1;
      end else if (state == FRAME && line_valid) begin
        if (frame_length != '1) frame_length <= frame_length + 14'd1;
        if (line_error) frame_aborted <= 1'b1;
        crc <= crc_byte(crc, line_byte);
      end

      if (state == FRAME && !line_valid) frame_fcs_error <= crc != CRC_RESIDUE;
    end
  end

  // TIMESTAMP
  // The SFD byte leaves the I/O cell on edge k and is registered on k+1, and
  // the stamp is taken on k+2 from the synchronizer output, which holds the
  // timebase as it was two edges earlier. Every tap has the same path.
  logic [31:0] time_seen, stamp_gray, stamp_partial;

  // The Gray code is turned to binary in two steps to keep the XOR chains
  // short: first within each byte, then with the parity of the bytes above.
  function automatic logic [31:0] byte_suffix_parity(logic [31:0] gray);
    logic [31:0] partial;
    for (int group = 0; group < 4; group++) begin
      partial[8*group+7] = gray[8*group+7];
      for (int i = 6; i >= 0; i--) partial[8*group+i] = partial[8*group+i+1] ^ gray[8*group+i];
    end
    return partial;
  endfunction

  function automatic logic [31:0] add_upper_parity(logic [31:0] partial);
    logic [31:0] binary;
    logic        above;
    above = 1'b0;
    for (int group = 3; group >= 0; group--) begin
      for (int i = 0; i < 8; i++) binary[8*group+i] = partial[8*group+i] ^ above;
      above = above ^ partial[8*group];
    end
    return binary;
  endfunction

  sync_bits #(.WIDTH(32)) time_sync (
    .clk(clk), .rst_n(rst_n), .d(time_gray), .q(time_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_gray    <= '0;
      stamp_partial <= '0;
      frame_time    <= '0;
    end else begin
      if (sfd) stamp_gray <= time_seen;
      stamp_partial <= byte_suffix_parity(stamp_gray);
      frame_time    <= add_upper_parity(stamp_partial);
    end
  end

endmodule
