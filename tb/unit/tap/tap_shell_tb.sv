// Testbench for tap_shell with an RGMII driver and a frame word stream checker.
module tap_shell_tb;

  import ipd_pkg::*;

  parameter int SEED   = 1;
  parameter int FRAMES = 400;  // frames of the normal traffic phase
  parameter bit verbose = 1'b1;

  // CLOCKS
  logic clk_core = 1'b0, clk_time = 1'b0, rx_clk = 1'b0;
  logic rst_core_n = 1'b0, rx_rst_request_n = 1'b0;

  initial forever #10.0 clk_core = !clk_core;
  initial forever #4.0002 clk_time = !clk_time;  // 25 ppm slow

  // timebase in the time domain, and its 32-bit Gray code
  longint      time_count = 0;
  logic [31:0] time_gray = '0;

  always @(posedge clk_time) begin
    time_count <= time_count + 1;
    time_gray  <= 32'(time_count + 1) ^ (32'(time_count + 1) >> 1);
  end

  // RGMII PINS AND I/O CELL
  // The PHY changes the pins half way between RXC edges. The I/O cell samples
  // on both edges and presents a byte on the next rising edge.
  logic [3:0] pin_rxd = '0;
  logic       pin_ctl = 1'b0;
  logic [4:0] sample_rise, sample_fall;
  logic [3:0] rxd_rise, rxd_fall;
  logic       rx_ctl_rise, rx_ctl_fall;

  always @(posedge rx_clk) begin
    sample_rise <= {pin_ctl, pin_rxd};
    {rx_ctl_rise, rxd_rise} <= sample_rise;
    {rx_ctl_fall, rxd_fall} <= sample_fall;
  end
  always @(negedge rx_clk) sample_fall <= {pin_ctl, pin_rxd};

  // DEVICE
  frame_word_t word;
  logic        word_valid, word_ready, link_up, rx_in_reset, link_down_event;
  logic        tap_reset_pulse = 1'b0;

  tap_shell #(.TAP(3)) dut (.*);

  // REPORTING
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // PHY
  typedef struct {
    logic [7:0] data;
    bit         valid;
    bit         error;
    int         sfd_of;  // frame id of an SFD, or -1
    bit         stop;    // stop the clock here instead of sending
  } symbol_t;

  typedef enum int {GIGABIT, FAST, STOPPED} speed_t;

  symbol_t line[$];
  speed_t  speed = GIGABIT;
  real     ppm = 60.0;
  bit      stop_request = 1'b0;
  real     stop_length = 20000.0;
  longint  sfd_count[int];          // timebase count as the SFD low nibble is sampled, by frame id

  function automatic symbol_t symbol(logic [7:0] data, bit valid, bit error = 1'b0);
    return '{data: data, valid: valid, error: error, sfd_of: -1, stop: 1'b0};
  endfunction

  function automatic real period_now();
    automatic real base = speed == FAST ? 40.0 : 8.0;
    return base * (1.0 + ppm * 1e-6) + real'($urandom_range(0, 80)) * 0.001 - 0.04;
  endfunction

  task automatic runt(real length);
    rx_clk = 1'b1;
    #(length);
    rx_clk = 1'b0;
  endtask

  initial begin
    symbol_t current;
    automatic bit high = 1'b0;
    real     period;
    #3.1;
    forever begin
      if (stop_request) begin
        // runt pulses at the stop and at the restart
        stop_request = 1'b0;
        #1.5 runt(0.8);
        #(stop_length);
        runt(0.7);
        #3.4 runt(0.9);
        #20.0;
        speed = GIGABIT;
      end
      period = period_now();
      if (speed == GIGABIT || !high) begin
        if (line.size() > 0) current = line.pop_front();
        else                 current = symbol(speed == GIGABIT ? 8'hDD : 8'hBB, 1'b0);
        if (current.stop) begin
          stop_request = 1'b1;
          continue;
        end
      end
      if (speed == GIGABIT) begin
        pin_rxd = current.data[3:0];
        pin_ctl = current.valid;
        if (current.sfd_of >= 0) sfd_count[current.sfd_of] = time_count;
        #(period / 4.0) rx_clk = 1'b1;
        #(period / 4.0);
        pin_rxd = current.data[7:4];
        pin_ctl = current.valid ^ current.error;
        #(period / 4.0) rx_clk = 1'b0;
        #(period / 4.0);
      end else begin
        // 100 Mb/s, one nibble a cycle on both edges
        pin_rxd = high ? current.data[7:4] : current.data[3:0];
        pin_ctl = current.valid;
        high = !high;
        #(period / 4.0) rx_clk = 1'b1;
        #(period / 4.0) pin_ctl = current.valid ^ current.error;
        #(period / 4.0) rx_clk = 1'b0;
        #(period / 4.0);
      end
    end
  end

  // FRAMES
  typedef struct {
    byte unsigned data[];
    int           length;
    bit           fcs_bad;
    bit           rx_error;
    bit           cut;          // cut off by a link event, an aborted END expected if it shows
    bit           may_lose;     // sent while the tap may be down
    int           preamble_error;  // preamble byte with RX_ER, the SFD included, or -1
    int           id;
  } frame_t;

  frame_t sent[$];
  int     frame_ids = 0;

  function automatic logic [31:0] crc32(byte unsigned data[], int length);
    logic [31:0] crc = '1;
    for (int n = 0; n < length; n++)
      for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ (32'hEDB88320 & {32{crc[0] ^ data[n][i]}});
    return ~crc;
  endfunction

  function automatic frame_t make_frame(int length, bit fcs_bad, bit rx_error);
    frame_t frame;
    logic [31:0] fcs;
    frame.length   = length;
    frame.fcs_bad  = fcs_bad;
    frame.rx_error = rx_error;
    frame.cut      = 1'b0;
    frame.may_lose = 1'b0;
    frame.preamble_error = -1;
    frame.id       = frame_ids++;
    frame.data     = new[length];
    for (int n = 0; n < length; n++) frame.data[n] = 8'($urandom);
    if (length >= 4) begin
      fcs = crc32(frame.data, length - 4);
      if (fcs_bad) fcs ^= 32'h0000_0100;
      for (int n = 0; n < 4; n++) frame.data[length - 4 + n] = fcs[8*n +: 8];
    end
    return frame;
  endfunction

  // Queue a frame with its preamble and the gap after it. The preamble is counted with its SFD.
  task automatic queue_preamble(frame_t frame, int preamble = 8);
    symbol_t sfd = symbol(8'hD5, 1'b1, frame.preamble_error == preamble - 1);
    for (int n = 0; n < preamble - 1; n++) line.push_back(symbol(8'h55, 1'b1, n == frame.preamble_error));
    sfd.sfd_of = frame.id;
    line.push_back(sfd);
  endtask

  task automatic queue_frame(frame_t frame, int gap = 12, int error_at = -1, int preamble = 8);
    queue_preamble(frame, preamble);
    for (int n = 0; n < frame.length; n++) line.push_back(symbol(frame.data[n], 1'b1, n == error_at));
    for (int n = 0; n < gap; n++) line.push_back(symbol(8'hDD, 1'b0));
    sent.push_back(frame);
  endtask

  task automatic wait_line_empty();
    while (line.size() > 0) #100;
  endtask

  task automatic send_random(int count, bit may_lose = 1'b0);
    for (int k = 0; k < count; k++) begin
      int     choice = $urandom_range(0, 99);
      int     length;
      frame_t frame;
      if (choice < 10)      length = $urandom_range(1, 63);
      else if (choice < 70) length = $urandom_range(64, 200);
      else                  length = $urandom_range(201, 1518);
      frame = make_frame(length, $urandom_range(0, 99) < 8, 1'b0);
      frame.may_lose = may_lose;
      if ($urandom_range(0, 99) < 6 && length > 8) begin
        frame.rx_error = 1'b1;
        queue_frame(frame, $urandom_range(12, 40), $urandom_range(0, length - 1));
      end else begin
        queue_frame(frame, $urandom_range(12, 40));
      end
      while (line.size() > 4000) #1000;
    end
  endtask

  // CORE SIDE CONSUMER
  int  ready_percent = 80;
  bit  reading = 1'b1;

  always @(negedge clk_core) word_ready <= reading && $urandom_range(0, 99) < ready_percent;

  // STREAM CHECKER
  // Words are gathered into frames and matched in order against the frames
  // sent. A frame may be missing only if it was dropped by the bridge and
  // counted in the next END, or if it was sent while the tap could be down.
  logic [31:0] received[$];
  bit          open_frame = 1'b0;
  logic [31:0] open_start;
  int          frames_checked = 0, frames_dropped = 0, frames_lost = 0, frames_cut = 0, cut_closed = 0;
  int          drops_pending = 0;
  longint      latency_min = 1000, latency_max = -1000;
  int          link_down_events = 0;
  int          preamble_ends = 0;  // ENDs of frames with RX_ER in the preamble
  logic [31:0] preamble_end;

  always @(posedge clk_core) if (link_down_event) link_down_events++;



  function automatic bit data_matches(frame_t frame, int words, bit prefix_only);
    if (words > received.size()) return 1'b0;
    for (int w = 0; w < words; w++) begin
      logic [31:0] expected = '0;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < frame.length) expected[31 - 8*b -: 8] = frame.data[4 * w + b];
      if (received[w] !== expected) begin
        if (prefix_only && w >= words - 2) return 1'b1;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_frame(bit has_start, logic [31:0] start_data, logic [31:0] end_data);
    int  length  = int'(end_data[END_LENGTH_MSB:0]);
    bit  fcs     = end_data[END_FCS_ERROR];
    bit  aborted = end_data[END_ABORTED];
    bit  runt    = end_data[END_RUNT];
    int  drops   = int'(end_data[END_DROPS_MSB:END_DROPS_LSB]);
    bit  matched = 1'b0;
    if (aborted && verbose) $display("%0t: aborted frame, START %0d, %0d words, END %08x", $realtime, has_start, received.size(), end_data);
    drops_pending += drops;
    if (end_data[31:28] != 0 || end_data[19] || end_data[15:14] != 0) fail($sformatf("END %08x has bits set outside its fields", end_data));
    if (has_start == runt && !(aborted && has_start)) fail($sformatf("START %0d but runt %0d", has_start, runt));
    if (received.size() > 128) fail($sformatf("%0d DATA words in one frame", received.size()));
    while (sent.size() > 0 && !matched) begin
      frame_t frame = sent.pop_front();
      int     words = (frame.length + 3) / 4 > 128 ? 128 : (frame.length + 3) / 4;
      bit     same;
      if (has_start) same = received.size() == words && data_matches(frame, words, 1'b0);
      else           same = length == frame.length;
      if (frame.cut && has_start && aborted)
        same = received.size() <= words && data_matches(frame, received.size(), 1'b1)
               && length <= frame.length + 4 && length + 12 >= frame.length;
      if (frame.cut && !has_start && aborted) same = length <= 64;
      if (frame.may_lose && !same && has_start && aborted)
        same = received.size() <= words && data_matches(frame, received.size(), 1'b1);
      if (!same) begin
        if (drops_pending > 0 && !frame.may_lose) begin
          drops_pending--;
          frames_dropped++;
        end else if (frame.may_lose || frame.cut) begin
          frames_lost++;
        end else begin
          fail($sformatf("frame of %0d bytes%s missing (next seen: START %0d, %0d words, length %0d)",
                         frame.length, frame.preamble_error < 0 ? "" :
                         $sformatf(" with RX_ER on preamble byte %0d", frame.preamble_error + 1),
                         has_start, received.size(), length));
        end
        continue;
      end
      matched = 1'b1;
      frames_checked++;
      if (frame.preamble_error >= 0) begin
        preamble_ends++;
        preamble_end = end_data;
      end
      if (drops_pending != 0) fail($sformatf("END counts %0d more drops than frames missing", drops_pending));
      drops_pending = 0;
      if (frame.cut) begin
        frames_cut++;
        cut_closed++;
        if (!aborted) fail("a cut frame ended without the aborted bit");
      end else if (frame.may_lose && aborted) begin
        frames_cut++;
      end else begin
        if (length != (frame.length > 16383 ? 16383 : frame.length)) fail($sformatf("length %0d, sent %0d", length, frame.length));
        if (runt != (frame.length < 64)) fail($sformatf("runt bit %0d for %0d bytes", runt, frame.length));
        if (aborted != frame.rx_error) fail($sformatf("aborted bit %0d, RX_ER %0d", aborted, frame.rx_error));
        if (!frame.rx_error && frame.length >= 4 && fcs != frame.fcs_bad) fail($sformatf("FCS error bit %0d, sent bad %0d", fcs, frame.fcs_bad));
      end
      if (has_start && !frame.may_lose && !frame.cut) begin
        longint latency = longint'(start_data) - (sfd_count[frame.id] & 64'hFFFF_FFFF);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
    if (!matched) fail($sformatf("a frame arrived that was never sent: START %0d, %0d words, END %08x",
                                 has_start, received.size(), end_data));
    received.delete();
  endtask

  always @(posedge clk_core) begin
    if (word_valid && word_ready) begin
      if (word.spare != 2'b00) fail("spare bits set");
      case (word.kind)
        WORD_START: begin
          if (open_frame) fail("START inside a frame");
          open_frame = 1'b1;
          open_start = word.data;
          received.delete();
        end
        WORD_DATA: begin
          if (!open_frame) fail("DATA outside a frame");
          received.push_back(word.data);
        end
        WORD_END: begin
          check_frame(open_frame, open_start, word.data);
          open_frame = 1'b0;
        end
        default: fail("reserved word kind");
      endcase
    end
  end

  task automatic wait_link(bit up, real limit_us, string what);
    real waited = 0.0;
    while (link_up != up && waited < limit_us * 1000.0) begin
      #100;
      waited += 100.0;
    end
    if (link_up != up) fail($sformatf("link %s not reached within %0.0f us after %s", up ? "up" : "down", limit_us, what));
    else $display("%0t:  link %s after %0.1f us (%s)", $realtime, up ? "up" : "down", waited / 1000.0, what);
    // The receiver leaves reset a few cycles after link_up and then waits for
    // RX_CTL low, so a frame that starts at once may be missed.
    if (up) #1000;
  endtask

  task automatic drain(real limit_us);
    real waited = 0.0;
    while ((line.size() > 0 || word_valid || dut.fifo_valid) && waited < limit_us * 1000.0) begin
      #200;
      waited += 200.0;
    end
    #2000;
  endtask

  // SCENARIOS
  // preamble bytes with the SFD, and the byte with RX_ER counted from 0
  localparam int PREAMBLE_CASES[11][2] = '{'{8, 0}, '{8, 1}, '{8, 2}, '{8, 3}, '{8, 4}, '{8, 5}, '{8, 6}, '{8, 7},
                                           '{2, 0}, '{2, 1}, '{1, 0}};

  initial begin
    int events_before;
    frame_t frame;
    int seed;
    $timeformat(-9, 0, " ns", 12);
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up with the board reset
    #200 rx_rst_request_n = 1'b1;
    #100 rst_core_n = 1'b1;
    wait_link(1'b1, 250.0, "power-up");
    if (rx_in_reset) fail("rx_in_reset with the link up");

    // normal traffic with stalls, runts, bad FCS and RX_ER
    send_random(FRAMES);
    drain(2000.0);
    $display("%0t:  normal traffic done, %0d frames checked", $realtime, frames_checked);

    // FIFO full: the core stops reading
    reading = 1'b0;
    for (int k = 0; k < 40; k++) queue_frame(make_frame(1518, 1'b0, 1'b0), 12);
    wait_line_empty();
    #5000;
    reading = 1'b1;
    send_random(10);
    drain(2000.0);
    $display("%0t:  FIFO full done, %0d frames dropped by the bridge", $realtime, frames_dropped);
    if (frames_dropped == 0) fail("no frame was dropped with the core not reading");

    // clock stop in mid-frame, with runt pulses
    events_before = link_down_events;
    frame = make_frame(1000, 1'b0, 1'b0);
    frame.cut = 1'b1;
    queue_preamble(frame);
    for (int n = 0; n < 700; n++) line.push_back(symbol(frame.data[n], 1'b1));
    stop_length = 30000.0;
    line.push_back('{data: 8'h00, valid: 1'b0, error: 1'b0, sfd_of: -1, stop: 1'b1});
    frame.length = 700;
    sent.push_back(frame);
    wait_line_empty();
    wait_link(1'b0, 5.0, "clock stop");
    wait_link(1'b1, 300.0, "clock restart");
    if (link_down_events != events_before + 1) fail($sformatf("%0d link-down events for one clock stop", link_down_events - events_before));
    send_random(30);
    drain(2000.0);
    $display("%0t:  clock stop done, %0d cut frames closed", $realtime, cut_closed);
    if (cut_closed != 1) fail("the frame cut by the clock stop was not closed with an aborted END");

    // clock at 25 MHz and back
    events_before = link_down_events;
    speed = FAST;
    send_random(5, 1'b1);
    wait_line_empty();
    wait_link(1'b0, 200.0, "switch to 25 MHz");
    #20000;
    speed = GIGABIT;
    wait_link(1'b1, 300.0, "back to 125 MHz");
    if (link_down_events != events_before + 1) fail($sformatf("%0d link-down events for one speed change", link_down_events - events_before));
    send_random(30);
    drain(2000.0);

    // RX_CTL drops in mid-frame: an error tail, then idle
    frame = make_frame(300, 1'b0, 1'b0);
    frame.cut = 1'b1;
    queue_preamble(frame);
    for (int n = 0; n < 150; n++) line.push_back(symbol(frame.data[n], 1'b1));
    for (int n = 0; n < 4; n++) line.push_back(symbol(8'h0E, 1'b1, 1'b1));
    for (int n = 0; n < 400; n++) line.push_back(symbol(8'h00, 1'b0));
    frame.length = 154;
    sent.push_back(frame);
    send_random(30);
    drain(2000.0);
    if (cut_closed != 2) fail("the frame cut by RX_CTL was not closed with an aborted END");
    if (!link_up) fail("link went down on an RX_CTL drop with the clock running");

    // RESET register pulse in mid-traffic
    events_before = link_down_events;
    send_random(20, 1'b1);
    #($urandom_range(1000, 20000));
    @(posedge clk_core) #1 tap_reset_pulse = 1'b1;
    @(posedge clk_core) #1 tap_reset_pulse = 1'b0;
    wait_link(1'b0, 1.0, "RESET pulse");
    wait_link(1'b1, 300.0, "RESET pulse");
    if (link_down_events != events_before) fail("a RESET pulse counted as a link-down event");
    send_random(30);
    drain(2000.0);

    // core reset alone in mid-traffic, then words offered in the first cycle
    send_random(20, 1'b1);
    #($urandom_range(1000, 20000));
    rst_core_n = 1'b0;
    #(37.3);
    @(posedge clk_core) #1 rst_core_n = 1'b1;
    @(posedge clk_core);
    if (word_valid) fail("word_valid in the first cycle after the core reset");
    open_frame = 1'b0;
    received.delete();
    drops_pending = 0;
    wait_link(1'b1, 300.0, "core reset");
    wait_line_empty();
    send_random(30);
    drain(2000.0);

    // board reset of the receive domain alone in mid-traffic
    send_random(20, 1'b1);
    #($urandom_range(1000, 20000));
    rx_rst_request_n = 1'b0;
    #(93.7);
    rx_rst_request_n = 1'b1;
    wait_link(1'b0, 1.0, "board reset");
    wait_link(1'b1, 300.0, "board reset");
    wait_line_empty();
    send_random(60);
    drain(2000.0);

    // RX_ER on one preamble byte, each case between good frames
    foreach (PREAMBLE_CASES[k]) begin
      automatic int preamble    = PREAMBLE_CASES[k][0];
      automatic int error_at    = PREAMBLE_CASES[k][1];
      automatic int ends_before = preamble_ends;
      queue_frame(make_frame($urandom_range(64, 200), 1'b0, 1'b0));
      frame = make_frame($urandom_range(64, 200), 1'b0, 1'b1);
      frame.preamble_error = error_at;
      queue_frame(frame, 12, -1, preamble);
      queue_frame(make_frame($urandom_range(64, 200), 1'b0, 1'b0));
      drain(200.0);
      if (preamble_ends != ends_before + 1)
        fail($sformatf("RX_ER on preamble byte %0d of %0d: no END for the frame of %0d bytes", error_at + 1, preamble,
                       frame.length));
      else if (!preamble_end[END_ABORTED] || int'(preamble_end[END_LENGTH_MSB:0]) != frame.length)
        fail($sformatf("RX_ER on preamble byte %0d of %0d: END %08x for the frame of %0d bytes, aborted expected",
                       error_at + 1, preamble, preamble_end, frame.length));
    end
    $display("%0t:  RX_ER in the preamble done, %0d of %0d frames closed", $realtime, preamble_ends,
             $size(PREAMBLE_CASES));

    if (sent.size() != 0) fail($sformatf("%0d frames sent but never seen", sent.size()));
    $display("frames: %0d checked, %0d dropped by the bridge, %0d lost in link events, %0d cut", frames_checked, frames_dropped, frames_lost, frames_cut);
    $display("timestamp latency: %0d to %0d ticks from the SFD on the pins", latency_min, latency_max);
    if (latency_max - latency_min > 2) fail("timestamp latency spread above 2 ticks");
    if (latency_min < 0 || latency_max > 3) fail("timestamp latency outside 0 to 3 ticks");
    if (errors == 0) $display("PASS tap_shell_tb");
    else             $display("FAIL tap_shell_tb: %0d errors", errors);
    $finish;
  end

endmodule
