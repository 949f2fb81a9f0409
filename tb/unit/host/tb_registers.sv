// Register map, bank load and swap, and the rule table rotor.
`timescale 1ns / 1ps
module tb_registers;
  import ipd_pkg::*;

  int errors = 0;

  localparam int SWAP_SETTLE_CYCLES = 8;
  localparam int SWAP_SPACING       = 8192;

  logic clk = 0, rst_n = 1;
  always #10 clk = !clk;

  logic                  reg_request_valid = 0, reg_request_ready, reg_request_write = 0;
  logic [15:0]           reg_request_address = 0;
  logic [31:0]           reg_request_data = 0;
  logic                  reg_request_burst_start = 0;
  logic [12:0]           reg_request_burst_count = 0;
  logic                  reg_response_valid, reg_response_refused;
  logic [31:0]           reg_response_data;
  logic [7:0]            tap_link_up = 0, tap_in_reset = 0;
  logic                  record_overflow = 0;
  logic [1:0]            bank_busy = 0;
  logic [7:0]            engine_running = 0, tap_enable;
  logic [47:0]           time_now = 0;
  logic                  pps_lost = 0;
  logic [47:0]           pps_capture = 0;
  logic [31:0]           pps_edges = 0, pps_refused = 0;
  logic [3:0]            counter_offset;
  logic [7:0]            counter_strobe;
  logic [7:0][31:0]      counter_data;
  logic                  active_bank, active_valid, swap_pending;
  logic [1:0][127:0]     bank_key;
  logic [1:0][8:0]       bank_prefix;
  logic [1:0][15:0]      bank_vxlan_port;
  logic [1:0][16:0]      bank_geneve;
  logic [1:0][SERVICES-1:0] bank_services;
  logic [1:0][31:0]      bank_threshold;
  logic                  template_write;
  logic [8:0]            template_address;
  logic [31:0]           template_data;
  logic                  rule_write;
  logic [9:0]            rule_address;
  logic [31:0]           rule_data;
  logic [31:0]           timebase_interval;
  logic [11:0]           drop_resume;
  logic [31:0]           pps_period, pps_window, pps_timeout;
  logic                  pps_limits_write;
  logic                  reset_core_pulse, reset_time_pulse, reset_bridge_pulse;
  logic [7:0]            reset_tap_pulse;
  rule_broadcast_t       rule;
  logic                  trace_reg_write;
  logic [3:0]            trace_reg_address;
  logic [31:0]           trace_reg_write_data;
  logic [31:0]           trace_reg_read_data;

  registers dut (.*);

  rule_table u_rules (
    .clk, .rst_n, .rule_write, .rule_address, .rule_data, .active_bank, .swap_pending, .rule
  );

  task automatic fail(input string message);
    $display("ERROR %t: %s", $time, message);
    errors++;
  endtask

  always #1 time_now = time_now + 48'd1;

  // COUNTER MODEL

  int counter_reads = 0;

  always @(posedge clk) begin
    if ($countones(counter_strobe) > 1) fail("more than one counter strobe");
    for (int n = 0; n < TAPS; n++) begin
      if (counter_strobe[n]) begin
        counter_data[n] <= {8'hC0, 8'(n), 12'h000, counter_offset};
        counter_reads++;
      end else begin
        counter_data[n] <= 32'hBAD0_0000 | 32'(n);
      end
    end
  end

  // TRACE UNIT MODEL
  // Sixteen registers that answer the cycle after the address, as the trace unit does.
  // +plant=trace_read answers for the neighbouring address instead.
  logic [31:0] trace_file [16];
  int          trace_writes = 0;
  logic        trace_plant_read;

  initial begin
    trace_plant_read = $test$plusargs("plant=trace_read");
    for (int a = 0; a < 16; a++) trace_file[a] = 32'h7C00_0000 | 32'(a);
  end

  // The window is looked at just before each rising edge, where it is settled, and the
  // model acts on the edge.
  always begin
    logic [3:0]  address;
    logic        write;
    logic [31:0] data;
    @(negedge clk);
    #9;
    address = trace_reg_address;
    write   = trace_reg_write;
    data    = trace_reg_write_data;
    @(posedge clk);
    trace_reg_read_data <= trace_file[address ^ 4'(trace_plant_read)];
    if (write) begin
      trace_file[address] = data;
      trace_writes++;
    end
  end

  // The address of an access must reach the window in the access cycle and stay for the
  // next one, whatever the request lines do after the accept.
  logic       trace_accept_seen = 0;
  logic [3:0] trace_accept_address;

  always @(negedge clk) begin
    #9;
    if (trace_accept_seen && trace_reg_address !== trace_accept_address)
      fail("trace_reg_address not held in the cycle after the access");
    trace_accept_seen = 0;
    if (rst_n && reg_request_valid && reg_request_ready && reg_request_address[15:4] == 12'h002) begin
      if (trace_reg_address !== reg_request_address[3:0]) fail("trace_reg_address late in the access cycle");
      trace_accept_seen    = 1;
      trace_accept_address = reg_request_address[3:0];
    end
  end

  // BROADCAST MONITORS

  // A rule column written at the row the rotor reads returns undefined data.
  int rule_writes = 0;

  always @(posedge clk) begin
    if (rst_n && u_rules.write) begin
      rule_writes++;
      if (u_rules.write_row == u_rules.entry) fail("rule row written while the rotor reads it");
    end
  end

  logic [31:0] template_seen [logic [8:0]];
  int          pulses_core = 0, pulses_time = 0, pulses_bridge = 0;
  int          pulses_tap [8];

  always @(posedge clk) begin
    if (template_write) template_seen[template_address] = template_data;
    pulses_core   += int'(reset_core_pulse);
    pulses_time   += int'(reset_time_pulse);
    pulses_bridge += int'(reset_bridge_pulse);
    for (int n = 0; n < TAPS; n++) pulses_tap[n] += int'(reset_tap_pulse[n]);
  end

  // The limit crossing starts from the pulse, so the new set must be on the outputs by then.
  int          limits_pulses = 0, limits_writes = 0;
  logic [31:0] limits_at_pulse [3];

  always @(posedge clk) begin
    if (pps_limits_write) begin
      limits_pulses++;
      limits_at_pulse = '{pps_period, pps_window, pps_timeout};
    end
  end

  // REGISTER ACCESS

  int cycle_count = 0;

  always @(posedge clk) cycle_count++;

  logic [31:0] read_data;
  logic        refused;
  int          accepted_at;                  // edge that accepted the last access

  // Stimulus changes a little after a clock edge, so the design always samples
  // settled values.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic burst_start = 0, input int burst_count = 1);
    int waited = 0;
    #1;
    reg_request_valid       = 1;
    reg_request_write       = write;
    reg_request_address     = address;
    reg_request_data        = data;
    reg_request_burst_start = burst_start;
    reg_request_burst_count = 13'(burst_count);
    // Inputs change and ready is judged between edges, never at an edge.
    while (!reg_request_ready) @(negedge clk);
    @(posedge clk);
    #1 reg_request_valid = 0;
    accepted_at = cycle_count;
    reg_request_address = ~address;
    reg_request_data    = ~data;
    while (!reg_response_valid) begin
      @(posedge clk);
      #1;
      if (++waited > 3) begin
        fail($sformatf("no response to %h", address));
        break;
      end
    end
    read_data = reg_response_data;
    refused   = reg_response_refused;
    @(negedge clk);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    access(0, address, 0);
    if (read_data !== expected) fail($sformatf("%s (%h) read %h, expected %h", name, address, read_data, expected));
    if (refused) fail($sformatf("read of %s refused", name));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic expect_refused = 0);
    access(1, address, data);
    if (refused !== expect_refused) fail($sformatf("write of %h to %h refused %b", data, address, refused));
  endtask

  function automatic logic [31:0] bank_word(input logic [9:0] offset, input int seed);
    if (offset == BANK_PREFIX) return 32'(seed % 300);
    return {offset, 6'(seed), 16'(offset * 16'd977 + 16'(seed))};
  endfunction

  task automatic reset_core();
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #2 rst_n = 1;
    foreach (template_seen[a]) template_seen[a] = 'x;
  endtask

  // One write command of the whole bank, word by word as the crossing hands it on.
  task automatic load_bank(input int seed, input int count = BANK_WORDS, input int skip = -1,
                           input logic [9:0] first = 0, input int reset_at = -1, input int sent = BANK_WORDS);
    for (int i = 0; i < count && i < sent; i++) begin
      if (i == skip) continue;
      if (i == reset_at) reset_core();
      access(1, REG_BANK + 16'(first) + 16'(i), bank_word(first + 10'(i), seed), i == 0, count);
      if (refused) fail($sformatf("bank word %0d refused", i));
    end
  endtask

  function automatic logic [31:0] status_bits(input logic bank, valid, pending, loaded, refused_flag,
                                              input logic spacing = 1'b0);
    return {8'b0, tap_in_reset, tap_link_up, pps_lost, spacing, record_overflow, refused_flag, loaded, pending, valid,
            bank};
  endfunction

  task automatic check_bank_outputs(input logic bank, input int seed);
    logic [31:0] port_word;
    for (int i = 0; i < 4; i++)
      if (bank_key[bank][32*i +: 32] !== bank_word(10'(i), seed)) fail($sformatf("key word %0d of bank %0d", i, bank));
    if (bank_prefix[bank] !== (bank_word(BANK_PREFIX, seed) > 256 ? 9'd256 : 9'(bank_word(BANK_PREFIX, seed))))
      fail($sformatf("prefix of bank %0d is %0d", bank, bank_prefix[bank]));
    port_word = bank_word(BANK_VXLAN_PORT, seed);
    if (bank_vxlan_port[bank] !== port_word[15:0]) fail($sformatf("VXLAN port of bank %0d", bank));
    port_word = bank_word(BANK_GENEVE, seed);
    if (bank_geneve[bank] !== port_word[16:0]) fail($sformatf("GENEVE word of bank %0d", bank));
    port_word = bank_word(BANK_SERVICES, seed);
    if (bank_services[bank] !== port_word[SERVICES-1:0]) fail($sformatf("services word of bank %0d", bank));
    if (bank_threshold[bank] !== bank_word(BANK_THRESHOLD, seed)) fail($sformatf("threshold word of bank %0d", bank));
    for (int t = 0; t < 256; t++)
      if (template_seen[{bank, 8'(t)}] !== bank_word(BANK_TEMPLATES + 10'(t), seed))
        fail($sformatf("template word %0d of bank %0d", t, bank));
  endtask

  // ROTOR
  // Rules come in blocks of 16, indices 0 to 15 in order, one a cycle. The rotor reads an
  // entry two edges before it is on the broadcast, and it picks the bank of the next block
  // as it reads entry 15: the active bank while no swap is pending, else the other bank
  // than the block before.
  logic [1:0] active_history, pending_history;   // [1] two cycles back
  int         blocks_active = 0, blocks_alternate = 0;
  int         decisions_on_swap = 0, decisions_on_clear = 0;
  int         expected_index = -1, expected_bank = -1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_index = -1;
      expected_bank  = -1;
    end else begin
      #1;
      if (rule.valid) begin
        if (expected_index >= 0 && (int'(rule.index) != expected_index || int'(rule.bank) != expected_bank))
          fail($sformatf("rotor sent bank %0d rule %0d, expected bank %0d rule %0d", rule.bank, rule.index,
                         expected_bank, expected_index));
        if (rule.index == 4'd15) begin
          expected_index = 0;
          expected_bank  = pending_history[1] ? int'(!rule.bank) : int'(active_history[1]);
          if (pending_history[1]) blocks_alternate++;
          else                    blocks_active++;
          if (active_history[1] != active_history[0] || pending_history[1] && !pending_history[0])
            decisions_on_swap++;
          if (!pending_history[1] && pending_history[0]) decisions_on_clear++;
        end else begin
          expected_index = expected_index < 0 ? -1 : expected_index + 1;
          expected_bank  = expected_index < 0 ? -1 : int'(rule.bank);
        end
      end
      active_history  = {active_history[0], active_bank};
      pending_history = {pending_history[0], swap_pending};
    end
  end

  // Waits for a pending swap to clear and returns n - 1 edges after the edge where it
  // cleared, so that an access started then is accepted n edges after it.
  int cleared_at = 0;

  task automatic after_swap_clear(input int n);
    int cycles = 0;
    if (!swap_pending) fail("no swap pending to wait for");
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (swap_pending && cycles < 10000);
    if (swap_pending) fail("swap still pending 10,000 cycles later");
    cleared_at = cycle_count;
    repeat (n - 1) @(posedge clk);
  endtask

  // The edge at which the last swap cleared.
  int   clear_edge = -1;
  logic pending_before = 0;

  always @(posedge clk) begin
    #1;
    if (rst_n && pending_before && !swap_pending) clear_edge = cycle_count;
    pending_before = swap_pending;
  end

  // Swaps once the previous swap has cleared and its spacing has run out. The old bank
  // stays busy, so the swap stays pending until bank_busy is cleared.
  task automatic take_swap();
    logic old_bank;
    int   waited = 0;
    while (swap_pending && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    repeat (SWAP_SPACING) @(posedge clk);
    old_bank = active_bank;
    bank_busy = 2'(1 << old_bank);
    write(REG_SWAP, 1);
    if (active_bank === old_bank || !swap_pending) fail("swap after the spacing refused");
  endtask

  task automatic check_threshold(input logic bank, input logic [31:0] value, other, input string when);
    if (bank_threshold[bank] !== value || bank_threshold[!bank] !== other)
      fail($sformatf("bank word 0x008 after %s: bank %0d holds %h and bank %0d %h, expected %h and %h", when, bank,
                     bank_threshold[bank], !bank, bank_threshold[!bank], value, other));
  endtask

  // A PPS limit write must be clamped, read back, reach its output and pulse
  // pps_limits_write exactly once with the new set. The other two limits keep their values.
  logic [31:0] limits_expected [3] = '{32'd125_000_000, 32'd12_500, 32'd137_500_000};

  task automatic write_limit(input int index, input logic [31:0] data, input logic [31:0] expected);
    logic [15:0] address;
    int          pulses_before;
    string       name;
    address = REG_PPS_PERIOD + 16'(index);
    name    = index == 0 ? "PPS_PERIOD" : index == 1 ? "PPS_WINDOW" : "PPS_TIMEOUT";
    pulses_before = limits_pulses;
    write(address, data);
    limits_writes++;
    @(posedge clk);
    limits_expected[index] = expected;
    if (limits_pulses != pulses_before + 1)
      fail($sformatf("%0d pps_limits_write pulses for one write of %s", limits_pulses - pulses_before, name));
    if (limits_at_pulse != limits_expected)
      fail($sformatf("limits %h %h %h at the pulse after writing %h to %s, expected %h %h %h", limits_at_pulse[0],
                     limits_at_pulse[1], limits_at_pulse[2], data, name, limits_expected[0], limits_expected[1],
                     limits_expected[2]));
    if ({pps_period, pps_window, pps_timeout} !== {limits_expected[0], limits_expected[1], limits_expected[2]})
      fail($sformatf("PPS limit outputs after writing %h to %s", data, name));
    expect_read(address, expected, $sformatf("%s after a write of %h", name, data));
  endtask

  task automatic check_services(input logic bank, input logic [SERVICES-1:0] value, other, input string when);
    if (bank_services[bank] !== value || bank_services[!bank] !== other)
      fail($sformatf("bank word 0x007 after %s: bank %0d holds %b and bank %0d %b, expected %b and %b", when, bank,
                     bank_services[bank], !bank, bank_services[!bank], value, other));
  endtask

  // Every index comes round within 32 cycles of a working rotor.
  task automatic wait_rule_index(input int index);
    int cycles = 0;
    do begin
      @(posedge clk);
      #2;
      cycles++;
    end while (rule.index != 4'(index) && cycles < 64);
    if (rule.index != 4'(index)) fail($sformatf("rule %0d not on the broadcast within 64 cycles", index));
  endtask

  // The bank's rules must be on the broadcast as written.
  task automatic check_rotor(input logic bank, input int seed, input logic expect_enabled);
    int shown = 0;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge clk);
      #2;
      if (!rule.valid) fail("rule broadcast not valid");
      if (rule.bank == bank) begin
        int r;
        logic [9:0] base;
        logic [31:0] control;
        shown++;
        r    = int'(rule.index);
        base = BANK_RULES + 10'(32 * r);
        if (expect_enabled) begin
          for (int w = 0; w < 10; w++) begin
            if (rule.value[KEY_BITS-1-32*w -: 32] !== bank_word(base + 10'(w), seed))
              fail($sformatf("rule %0d value word %0d", r, w));
            if (rule.mask[KEY_BITS-1-32*w -: 32] !== bank_word(base + 10'(10 + w), seed))
              fail($sformatf("rule %0d mask word %0d", r, w));
          end
          control = bank_word(base + 10'd20, seed);
          if (rule.taps !== control[7:0] || rule.enable !== control[31])
            fail($sformatf("rule %0d control", r));
        end else if (rule.enable !== 1'b0) begin
          fail($sformatf("rule %0d of bank %0d enabled after reset", r, bank));
        end
      end
    end
    if (shown < 16) fail($sformatf("only %0d rules of bank %0d shown in 40 cycles", shown, bank));
  endtask

  initial begin
    reset_core();

    // first cycle after reset
    reg_request_valid   = 1;
    reg_request_write   = 0;
    reg_request_address = REG_ID;
    @(posedge clk);
    if (!reg_request_ready) fail("not ready in the first cycle after reset");
    #1 reg_request_valid = 0;
    @(posedge clk);
    #1;
    if (!reg_response_valid || reg_response_data !== ID_VALUE) fail("first access after reset");
    @(negedge clk);

    // RESET VALUES
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_VERSION, 32'h0001_0004, "VERSION");
    expect_read(REG_SWAP, 0, "SWAP");
    expect_read(REG_STATUS, 0, "STATUS");
    expect_read(REG_STATUS_CLEAR, 0, "STATUS_CLEAR");
    expect_read(REG_TIMEBASE_INTERVAL, 32'h0100_0000, "TIMEBASE_INTERVAL");
    expect_read(REG_DROP_RESUME, 512, "DROP_RESUME");
    expect_read(REG_RECORD_FIFO_DEPTH, 2048, "RECORD_FIFO_DEPTH");
    expect_read(REG_RESET, 0, "RESET");
    expect_read(REG_TIME_HI, 0, "TIME_HI");
    expect_read(REG_PPS_CAPTURE_LO, 0, "PPS_CAPTURE_LO");
    pps_capture = 48'hFEDC_0000_0000;
    expect_read(REG_PPS_CAPTURE_HI, 0, "PPS_CAPTURE_HI before a PPS_CAPTURE_LO read");
    pps_capture = 0;
    expect_read(REG_PPS_PERIOD, 125_000_000, "PPS_PERIOD");
    expect_read(REG_PPS_WINDOW, 12_500, "PPS_WINDOW");
    expect_read(REG_PPS_TIMEOUT, 137_500_000, "PPS_TIMEOUT");
    expect_read(REG_PPS_EDGES, 0, "PPS_EDGES");
    expect_read(REG_PPS_REFUSED, 0, "PPS_REFUSED");
    if (pps_period !== 125_000_000 || pps_window !== 12_500 || pps_timeout !== 137_500_000)
      fail("PPS limit outputs after reset");
    if (timebase_interval !== 32'h0100_0000 || drop_resume !== 12'd512) fail("merge settings after reset");
    if (active_valid || active_bank) fail("bank outputs after reset");
    foreach (bank_key[b]) if (bank_key[b] !== '0 || bank_prefix[b] !== '0 || bank_vxlan_port[b] !== '0
                         || bank_geneve[b] !== '0 || bank_services[b] !== '0 || bank_threshold[b] !== '0)
                           fail("bank flops after reset");
    foreach (pulses_tap[n]) pulses_tap[n] = 0;
    expect_read(REG_TAP_ENABLE, 32'h0000_00FF, "TAP_ENABLE");
    expect_read(16'h001F, 0, "unlisted");
    expect_read(16'h0030, 0, "unlisted");
    for (int a = 16'h0019; a < 16'h0020; a++) expect_read(16'(a), 0, "unlisted");
    expect_read(16'h0180, 0, "unlisted");
    expect_read(16'h0FFF, 0, "unlisted");
    expect_read(16'h1400, 0, "unlisted");
    expect_read(16'hFFFF, 0, "unlisted");

    // TRACE WINDOW
    for (int a = 0; a < 16; a++) expect_read(16'h0020 + 16'(a), 32'h7C00_0000 | 32'(a), "trace register");
    for (int a = 15; a >= 0; a--) begin
      int writes_before;
      writes_before = trace_writes;
      write(16'h0020 + 16'(a), 32'h5100_0000 | 32'(a * 77));
      if (trace_writes != writes_before + 1)
        fail($sformatf("%0d trace write pulses for one write", trace_writes - writes_before));
    end
    for (int a = 0; a < 16; a++) expect_read(16'h0020 + 16'(a), 32'h5100_0000 | 32'(a * 77), "trace register written");
    begin
      int writes_before;
      writes_before = trace_writes;
      write(16'h001F, 32'hFFFF_FFFF);
      write(16'h0030, 32'hFFFF_FFFF);
      write(REG_TIMEBASE_INTERVAL, 32'h0100_0000);
      write(REG_BANK + 16'h0020, 32'h0);
      if (trace_writes != writes_before) fail("trace write pulse for an address outside the window");
    end
    expect_read(16'h001F, 0, "unlisted next to the trace window");
    expect_read(16'h0030, 0, "unlisted next to the trace window");
    expect_read(16'h0025, 32'h5100_0000 | 32'(5 * 77), "trace register after other writes");

    // STATUS inputs
    tap_link_up = 8'hA5; tap_in_reset = 8'h3C; record_overflow = 1;
    expect_read(REG_STATUS, status_bits(0, 0, 0, 0, 0), "STATUS with taps");
    tap_link_up = 0; tap_in_reset = 0; record_overflow = 0;
    pps_lost = 1;
    expect_read(REG_STATUS, 32'h0000_0080, "STATUS with PPS lost");
    tap_link_up = 8'hFF; tap_in_reset = 8'hFF; record_overflow = 1; pps_lost = 0;
    expect_read(REG_STATUS, 32'h00FF_FF20, "STATUS with PPS not lost");
    tap_link_up = 0; tap_in_reset = 0; record_overflow = 0;

    // TIME
    begin
      logic [47:0] time_before;
      time_before = time_now;
      access(0, REG_TIME_LO, 0);
      begin
        logic [31:0] low;
        low = read_data;
        if (low < time_before[31:0] || low > time_before[31:0] + 100) fail("TIME_LO");
        force time_now = 48'hABCD_0000_0000;
        expect_read(REG_TIME_HI, 32'(time_before[47:32]), "TIME_HI holds the TIME_LO sample");
        release time_now;
      end
    end

    // COUNTERS
    for (int n = 0; n < TAPS; n++)
      for (int offset = 0; offset < 16; offset++)
        expect_read(REG_TAP_COUNTERS + 16'(16 * n + offset),
                    offset <= 13 ? {8'hC0, 8'(n), 12'h000, 4'(offset)} : 0, "counter");
    if (counter_reads != TAPS * 14) fail($sformatf("%0d counter strobes", counter_reads));

    // PLAIN WRITES
    write(REG_TIMEBASE_INTERVAL, 32'h0000_2000);
    expect_read(REG_TIMEBASE_INTERVAL, 32'h0000_2000, "TIMEBASE_INTERVAL");
    write(REG_TIMEBASE_INTERVAL, 32'h0000_0010);
    expect_read(REG_TIMEBASE_INTERVAL, 32'h0000_0400, "TIMEBASE_INTERVAL clamped low");
    write(REG_TIMEBASE_INTERVAL, 32'hFFFF_FFFF);
    expect_read(REG_TIMEBASE_INTERVAL, 32'h4000_0000, "TIMEBASE_INTERVAL clamped high");
    if (timebase_interval !== 32'h4000_0000) fail("timebase_interval output");
    write(REG_DROP_RESUME, 700);
    expect_read(REG_DROP_RESUME, 700, "DROP_RESUME");
    write(REG_DROP_RESUME, 0);
    expect_read(REG_DROP_RESUME, 4, "DROP_RESUME clamped low");
    if (drop_resume !== 12'd4) fail("drop_resume output clamped low");
    write(REG_DROP_RESUME, 4);
    expect_read(REG_DROP_RESUME, 4, "DROP_RESUME at its low limit");
    write(REG_DROP_RESUME, 3);
    expect_read(REG_DROP_RESUME, 4, "DROP_RESUME one below its low limit");
    write(REG_DROP_RESUME, 5);
    expect_read(REG_DROP_RESUME, 5, "DROP_RESUME one above its low limit");
    write(REG_DROP_RESUME, 1500);
    expect_read(REG_DROP_RESUME, 1500, "DROP_RESUME above the release 1.1 depth");
    write(REG_DROP_RESUME, 2048);
    expect_read(REG_DROP_RESUME, 2048, "DROP_RESUME at its high limit");
    write(REG_DROP_RESUME, 2049);
    expect_read(REG_DROP_RESUME, 2048, "DROP_RESUME one above its high limit");
    write(REG_DROP_RESUME, 32'h0000_1800);
    expect_read(REG_DROP_RESUME, 2048, "DROP_RESUME clamped high");
    if (drop_resume !== 12'd2048) fail("drop_resume output");
    write(REG_ID, 32'h1234_5678);
    write(REG_VERSION, 32'h1234_5678);
    write(REG_RECORD_FIFO_DEPTH, 5);
    write(16'h0123, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_VERSION, 32'h0001_0004, "VERSION after a write");
    expect_read(REG_RECORD_FIFO_DEPTH, 2048, "RECORD_FIFO_DEPTH after a write");

    // PPS LIMITS
    // Each limit below, at and above both ends of its range, and a value inside it.
    write_limit(0, 32'h0000_0000, 32'h0000_1000);
    write_limit(0, 32'h0000_0FFF, 32'h0000_1000);
    write_limit(0, 32'h0000_1000, 32'h0000_1000);
    write_limit(0, 32'h0000_1001, 32'h0000_1001);
    write_limit(0, 32'h4000_0000, 32'h4000_0000);
    write_limit(0, 32'h4000_0001, 32'h4000_0000);
    write_limit(0, 32'hFFFF_FFFF, 32'h4000_0000);
    write_limit(0, 32'd100_000, 32'd100_000);
    write_limit(1, 32'h0000_0000, 32'h0000_0010);
    write_limit(1, 32'h0000_000F, 32'h0000_0010);
    write_limit(1, 32'h0000_0010, 32'h0000_0010);
    write_limit(1, 32'h0000_0011, 32'h0000_0011);
    write_limit(1, 32'h1000_0000, 32'h1000_0000);
    write_limit(1, 32'h1000_0001, 32'h1000_0000);
    write_limit(1, 32'hFFFF_FFFF, 32'h1000_0000);
    write_limit(1, 32'd3_000, 32'd3_000);
    write_limit(2, 32'h0000_0000, 32'h0000_1000);
    write_limit(2, 32'h0000_0FFF, 32'h0000_1000);
    write_limit(2, 32'h0000_1000, 32'h0000_1000);
    write_limit(2, 32'h0000_1001, 32'h0000_1001);
    write_limit(2, 32'h8000_0000, 32'h8000_0000);
    write_limit(2, 32'h8000_0001, 32'h8000_0000);
    write_limit(2, 32'hFFFF_FFFF, 32'h8000_0000);
    write_limit(2, 32'd150_000, 32'd150_000);

    // Only writes of the three limits pulse pps_limits_write.
    begin
      int pulses_before;
      pulses_before = limits_pulses;
      write(REG_TIMEBASE_INTERVAL, 32'h0000_4000);
      write(REG_DROP_RESUME, 600);
      write(REG_PPS_CAPTURE_LO, 32'hFFFF_FFFF);
      write(REG_PPS_CAPTURE_HI, 32'hFFFF_FFFF);
      write(REG_PPS_EDGES, 32'hFFFF_FFFF);
      write(REG_PPS_REFUSED, 32'hFFFF_FFFF);
      write(16'h0019, 32'hFFFF_FFFF);
      write(16'h0013, 32'h0000_0001);
      write(REG_STATUS_CLEAR, 32'h10);
      write(REG_BANK + 16'(BANK_THRESHOLD), 32'h0);
      write(REG_TAP_ENABLE, 32'hFF);
      access(0, REG_PPS_PERIOD, 0);
      access(0, REG_PPS_WINDOW, 0);
      access(0, REG_PPS_TIMEOUT, 0);
      repeat (3) @(posedge clk);
      if (limits_pulses != pulses_before)
        fail($sformatf("%0d pps_limits_write pulses for accesses other than limit writes", limits_pulses - pulses_before));
      if ({pps_period, pps_window, pps_timeout} !== {limits_expected[0], limits_expected[1], limits_expected[2]})
        fail("PPS limits changed by other accesses");
    end

    // PPS CAPTURE, COUNTS AND STATUS
    // PPS_CAPTURE_HI holds the sample of the last PPS_CAPTURE_LO read, and no other read
    // changes it.
    pps_capture = 48'h1234_89AB_CDEF;
    expect_read(REG_PPS_CAPTURE_LO, 32'h89AB_CDEF, "PPS_CAPTURE_LO");
    pps_capture = 48'h5678_0000_0001;
    expect_read(REG_PPS_CAPTURE_HI, 32'h0000_1234, "PPS_CAPTURE_HI holds the PPS_CAPTURE_LO sample");
    expect_read(REG_PPS_CAPTURE_LO, 32'h0000_0001, "PPS_CAPTURE_LO after a new capture");
    pps_capture = 48'h9ABC_0000_0002;
    access(0, REG_TIME_LO, 0);
    access(0, REG_PPS_CAPTURE_HI, 0);
    expect_read(REG_PPS_CAPTURE_HI, 32'h0000_5678, "PPS_CAPTURE_HI after reads of other registers");
    write(REG_PPS_CAPTURE_LO, 0);
    expect_read(REG_PPS_CAPTURE_HI, 32'h0000_5678, "PPS_CAPTURE_HI after a write of PPS_CAPTURE_LO");
    pps_edges = 32'hDEAD_BEEF; pps_refused = 32'h0000_0007;
    expect_read(REG_PPS_EDGES, 32'hDEAD_BEEF, "PPS_EDGES");
    expect_read(REG_PPS_REFUSED, 32'h0000_0007, "PPS_REFUSED");
    pps_edges = 32'h0000_0001; pps_refused = 32'hFFFF_FFFF;
    expect_read(REG_PPS_EDGES, 32'h0000_0001, "PPS_EDGES after a change");
    expect_read(REG_PPS_REFUSED, 32'hFFFF_FFFF, "PPS_REFUSED after a change");

    // RESET pulses
    write(REG_RESET, 32'h0000_A507);
    repeat (3) @(posedge clk);
    if (pulses_core != 1 || pulses_time != 1 || pulses_bridge != 1) fail("domain reset pulses");
    foreach (pulses_tap[n]) if (pulses_tap[n] != int'(16'hA507 >> (8 + n)) % 2) fail($sformatf("tap %0d reset pulse", n));

    // SWAP REFUSED WHEN NOT LOADED
    write(REG_SWAP, 1, 1);
    expect_read(REG_STATUS, status_bits(0, 0, 0, 0, 1), "STATUS after a refused swap");
    write(REG_STATUS_CLEAR, 32'hFFFF_FFEF);
    expect_read(REG_STATUS, status_bits(0, 0, 0, 0, 1), "STATUS_CLEAR without bit 4");
    write(REG_STATUS_CLEAR, 32'h10);
    expect_read(REG_STATUS, 0, "STATUS after STATUS_CLEAR");
    write(REG_SWAP, 0);
    expect_read(REG_STATUS, 0, "STATUS after SWAP bit 0 clear");

    // PARTIAL AND BROKEN LOADS
    load_bank(1, 1000);
    load_bank(1, BANK_WORDS, 500);
    load_bank(1, BANK_WORDS - 1, -1, 10'd1);
    access(1, REG_BANK, 0, 1, 1023);
    load_bank(1, BANK_WORDS, -1, 0, -1, BANK_WORDS - 1);
    expect_read(REG_STATUS, 0, "STATUS after partial loads");
    write(REG_SWAP, 1, 1);
    write(REG_STATUS_CLEAR, 32'h10);

    // FULL LOAD OF BANK 1, READ BACK, SWAP
    load_bank(1);
    expect_read(REG_STATUS, status_bits(0, 0, 0, 1, 0), "STATUS after loading bank 1");
    for (int i = 0; i < BANK_WORDS; i += 37) begin
      logic [31:0] word;
      word = bank_word(10'(i), 1);
      if (10'(i) == BANK_PREFIX && word > 256) word = 256;
      expect_read(REG_BANK + 16'(i), word, "shadow bank");
    end
    check_bank_outputs(1, 1);
    check_rotor(0, 0, 0);
    bank_busy = 2'b01;
    write(REG_SWAP, 1);
    if (active_bank !== 1 || active_valid !== 1) fail("active bank after swap");
    expect_read(REG_STATUS, status_bits(1, 1, 1, 0, 0), "STATUS while the swap is pending");
    check_rotor(1, 1, 1);
    check_rotor(0, 0, 0);
    write(REG_BANK + 16'd5, 32'h1111, 1);
    write(REG_SWAP, 1, 1);
    expect_read(REG_STATUS, status_bits(1, 1, 1, 0, 1), "STATUS after refused writes");
    if (bank_vxlan_port[0] !== 0) fail("refused bank write was stored");
    write(REG_BANK + 16'(BANK_SERVICES), 32'h7, 1);
    if (bank_services !== '0) fail("refused write of bank word 0x007 was stored");
    repeat (50) @(posedge clk);
    expect_read(REG_STATUS, status_bits(1, 1, 1, 0, 1), "STATUS while bank 0 is busy");
    bank_busy = 2'b10;
    repeat (4) @(posedge clk);
    expect_read(REG_STATUS, status_bits(1, 1, 0, 0, 1, 1), "STATUS after the swap");
    write(REG_STATUS_CLEAR, 32'h10);
    bank_busy = 0;

    // LOAD BANK 0, SWAP SPACING
    // A swap is refused until SWAP_SPACING cycles after the previous one cleared, counted
    // from the edge where swap_pending fell to the edge that accepts the request.
    load_bank(2);
    expect_read(REG_BANK + 16'd7, bank_word(7, 2), "shadow bank 0");
    check_bank_outputs(0, 2);
    check_bank_outputs(1, 1);
    check_rotor(1, 1, 1);
    repeat (SWAP_SPACING) @(posedge clk);
    bank_busy = 2'b10;
    write(REG_SWAP, 1);
    check_rotor(0, 2, 1);
    check_rotor(1, 1, 1);
    bank_busy = 2'b00;
    after_swap_clear(SWAP_SPACING - 1);
    write(REG_SWAP, 1, 1);
    if (active_bank !== 0) fail("swap accepted one cycle before its spacing ended");
    expect_read(REG_STATUS, status_bits(0, 1, 0, 1, 1), "STATUS after a swap refused for its spacing");
    write(REG_STATUS_CLEAR, 32'h10);
    check_rotor(0, 2, 1);
    bank_busy = 2'b01;
    write(REG_SWAP, 1);
    if (active_bank !== 1) fail("swap refused after its spacing");
    repeat (20) @(posedge clk);
    bank_busy = 2'b00;
    after_swap_clear(SWAP_SPACING);
    write(REG_SWAP, 1);
    if (active_bank !== 0) fail("swap refused on the last cycle of its spacing");
    repeat (12) @(posedge clk);
    expect_read(REG_STATUS, status_bits(0, 1, 0, 1, 0, 1), "STATUS after a swap at its spacing");

    // SPACING IN STATUS
    // STATUS is read every third edge across the clear of a swap, one edge later in each
    // round, so that some read is accepted at every edge around the clear and the end of
    // the spacing. Bit 6 must read 1 at exactly the edges where a swap would be refused
    // for the spacing, which starts at the edge where bit 2 falls.
    begin
      bit seen_offset [int];
      int needed [4] = '{0, 1, SWAP_SPACING - 1, SWAP_SPACING};
      int fall = 0, reads = 0;
      for (int round = 0; round < 3; round++) begin
        logic [31:0] status_read [$];
        int          status_edge [$];
        status_read.delete();
        status_edge.delete();
        take_swap();
        fork
          begin
            repeat (10 + round) @(posedge clk);
            bank_busy = 0;
          end
          do begin
            access(0, REG_STATUS, 0);
            status_read.push_back(read_data);
            status_edge.push_back(accepted_at);
          end while (swap_pending || accepted_at < clear_edge + SWAP_SPACING + 3);
        join
        foreach (status_read[i]) begin
          int   offset;
          logic spacing;
          offset  = status_edge[i] - clear_edge;
          spacing = offset > 0 && offset < SWAP_SPACING;
          seen_offset[offset] = 1;
          reads++;
          if (status_read[i] !== status_bits(active_bank, 1, offset <= 0, 1, 0, spacing))
            fail($sformatf("STATUS %h read at %0d edges from the swap clear, expected bit 2 %b and bit 6 %b",
                           status_read[i], offset, offset <= 0, spacing));
          if (offset > 0 && !status_read[i][6] && (fall == 0 || offset < fall)) fall = offset;
        end
      end
      foreach (needed[k])
        if (!seen_offset.exists(needed[k])) fail($sformatf("no STATUS read at %0d edges from a swap clear", needed[k]));
      $display("STATUS bit 6 read at %0d edges from a swap clear, first read as 0 at %0d edges", reads, fall);
      if (fall == 0) fail("STATUS bit 6 never read 0 after a swap clear");

      // A swap at the edge where bit 6 first reads 0 is taken, and one an edge earlier
      // is refused.
      take_swap();
      bank_busy = 0;
      after_swap_clear(fall - 1);
      write(REG_SWAP, 1, 1);
      if (swap_pending) fail("swap taken while STATUS bit 6 reads 1");
      write(REG_STATUS_CLEAR, 32'h10);
      take_swap();
      bank_busy = 0;
      after_swap_clear(fall);
      begin
        logic old_bank;
        old_bank = active_bank;
        write(REG_SWAP, 1);
        if (active_bank === old_bank || !swap_pending) fail("swap refused at the edge where STATUS bit 6 falls");
      end
      repeat (12) @(posedge clk);
    end

    // A START THAT MEETS THE SWAP
    // An engine shows bank_busy for a frame whose START met the swap a few cycles after
    // the swap was taken, so the old bank must not be taken as free before then.
    begin
      logic old_bank;
      old_bank = active_bank;
      repeat (SWAP_SPACING) @(posedge clk);
      fork
        write(REG_SWAP, 1);
        begin
          wait (active_bank !== old_bank);
          repeat (3) @(posedge clk);
          bank_busy = 2'(1 << old_bank);
        end
      join
      repeat (20) @(posedge clk);
      if (!swap_pending) fail("swap cleared before the busy flag of a START that met it");
      bank_busy = 0;
      repeat (8) @(posedge clk);
      if (swap_pending) fail("swap still pending after the START that met it left");
    end

    // ROTOR AROUND A SWAP
    // Each swap is accepted, and its old bank freed, at a different point of the rotor, so
    // that both changes meet the read of entry 15 in some round.
    for (int phase = 0; phase < 16; phase++) begin
      logic old_bank;
      old_bank = active_bank;
      repeat (SWAP_SPACING) @(posedge clk);
      bank_busy = 2'(1 << old_bank);
      wait_rule_index(phase);
      write(REG_SWAP, 1);
      if (active_bank === old_bank) fail("swap of the rotor round refused");
      repeat (SWAP_SETTLE_CYCLES + 16) @(posedge clk);
      wait_rule_index((phase * 5) % 16);
      bank_busy = 0;
      repeat (8) @(posedge clk);
      if (swap_pending) fail("swap still pending after its old bank was freed");
    end
    check_rotor(active_bank, active_bank ? 1 : 2, 1);
    expect_read(REG_BANK + 16'(7), bank_word(7, active_bank ? 2 : 1), "shadow bank after the swaps");

    // BANK WORD 0x007
    // A write stores bits 2:0 in the shadow bank alone, each bank keeps its own value
    // across swaps, and a write while a swap is pending is refused.
    begin
      logic                first, second;
      logic [SERVICES-1:0] kept;
      bank_busy = 0;
      repeat (12) @(posedge clk);
      first  = !active_bank;
      second = active_bank;
      kept   = bank_services[second];
      if (kept !== bank_word(BANK_SERVICES, second ? 1 : 2) % 8) fail("bank word 0x007 of the bank load");
      write(REG_BANK + 16'(BANK_SERVICES), 32'hFFFF_FFF5);
      check_services(first, 3'b101, kept, "a write to the shadow bank");
      expect_read(REG_BANK + 16'(BANK_SERVICES), 32'hFFFF_FFF5, "shadow bank word 0x007");
      write(REG_BANK + 16'(BANK_SERVICES), 32'h0000_0002);
      check_services(first, 3'b010, kept, "a second write to the shadow bank");

      take_swap();
      check_services(first, 3'b010, kept, "the swap");
      write(REG_BANK + 16'(BANK_SERVICES), 32'h0000_0004, 1);
      check_services(first, 3'b010, kept, "a write while the swap is pending");
      expect_read(REG_BANK + 16'(BANK_SERVICES), bank_word(BANK_SERVICES, second ? 1 : 2),
                  "shadow bank word 0x007 after a refused write");
      expect_read(REG_STATUS, status_bits(first, 1, 1, 1, 1), "STATUS after a refused write of word 0x007");
      write(REG_STATUS_CLEAR, 32'h10);
      bank_busy = 0;
      repeat (12) @(posedge clk);

      write(REG_BANK + 16'(BANK_SERVICES), 32'h0000_0006);
      check_services(second, 3'b110, 3'b010, "a write to the other shadow bank");
      take_swap();
      bank_busy = 0;
      check_services(second, 3'b110, 3'b010, "the swap back");
      take_swap();
      bank_busy = 0;
      check_services(second, 3'b110, 3'b010, "a third swap");
      repeat (12) @(posedge clk);
    end

    // BANK WORD 0x008
    // A write stores all 32 bits in the shadow bank alone, each bank keeps its own value
    // across swaps, and a write while a swap is pending is refused.
    begin
      logic        first, second;
      logic [31:0] kept;
      bank_busy = 0;
      repeat (12) @(posedge clk);
      first  = !active_bank;
      second = active_bank;
      kept   = bank_threshold[second];
      if (kept !== bank_word(BANK_THRESHOLD, second ? 1 : 2)) fail("bank word 0x008 of the bank load");
      write(REG_BANK + 16'(BANK_THRESHOLD), 32'hFFFF_FFFF);
      check_threshold(first, 32'hFFFF_FFFF, kept, "a write to the shadow bank");
      expect_read(REG_BANK + 16'(BANK_THRESHOLD), 32'hFFFF_FFFF, "shadow bank word 0x008");
      write(REG_BANK + 16'(BANK_THRESHOLD), 32'h8000_0001);
      check_threshold(first, 32'h8000_0001, kept, "a second write to the shadow bank");

      take_swap();
      check_threshold(first, 32'h8000_0001, kept, "the swap");
      write(REG_BANK + 16'(BANK_THRESHOLD), 32'h1234_5678, 1);
      check_threshold(first, 32'h8000_0001, kept, "a write while the swap is pending");
      expect_read(REG_BANK + 16'(BANK_THRESHOLD), kept, "shadow bank word 0x008 after a refused write");
      expect_read(REG_STATUS, status_bits(first, 1, 1, 1, 1), "STATUS after a refused write of word 0x008");
      write(REG_STATUS_CLEAR, 32'h10);
      bank_busy = 0;
      repeat (12) @(posedge clk);

      write(REG_BANK + 16'(BANK_THRESHOLD), 32'h0000_0003);
      check_threshold(second, 32'h0000_0003, 32'h8000_0001, "a write to the other shadow bank");
      take_swap();
      bank_busy = 0;
      check_threshold(second, 32'h0000_0003, 32'h8000_0001, "the swap back");
      repeat (12) @(posedge clk);
    end

    // CORE RESET INVALIDATES BOTH BANKS
    reset_core();
    if (active_valid || active_bank) fail("bank outputs after core reset");
    if (bank_services !== '0) fail("bank word 0x007 kept over a core reset");
    if (bank_threshold !== '0) fail("bank word 0x008 kept over a core reset");
    expect_read(REG_STATUS, 0, "STATUS after core reset");
    check_rotor(0, 0, 0);
    write(REG_SWAP, 1, 1);
    expect_read(REG_STATUS, status_bits(0, 0, 0, 0, 1), "swap refused after core reset");
    expect_read(REG_TIMEBASE_INTERVAL, 32'h0100_0000, "TIMEBASE_INTERVAL after core reset");
    expect_read(REG_PPS_PERIOD, 125_000_000, "PPS_PERIOD after core reset");
    expect_read(REG_PPS_WINDOW, 12_500, "PPS_WINDOW after core reset");
    expect_read(REG_PPS_TIMEOUT, 137_500_000, "PPS_TIMEOUT after core reset");
    if (pps_period !== 125_000_000 || pps_window !== 12_500 || pps_timeout !== 137_500_000)
      fail("PPS limit outputs after core reset");
    limits_expected = '{32'd125_000_000, 32'd12_500, 32'd137_500_000};
    pps_capture = 48'h4321_0000_0000;
    expect_read(REG_PPS_CAPTURE_HI, 0, "PPS_CAPTURE_HI after core reset");
    pps_capture = 0;

    // reset in mid-load: the rest of the command does not make the bank loaded
    write(REG_STATUS_CLEAR, 32'h10);
    load_bank(3, BANK_WORDS, -1, 0, 600);
    expect_read(REG_STATUS, 0, "STATUS after a load cut by core reset");

    // A core reset forgets the last swap, so the first swap after it is accepted however
    // soon it comes.
    load_bank(4);
    bank_busy = 2'b00;
    write(REG_SWAP, 1);
    after_swap_clear(2);
    access(0, REG_STATUS, 0);
    if (!read_data[6]) fail($sformatf("STATUS %h in the swap spacing", read_data));
    reset_core();
    expect_read(REG_STATUS, 0, "STATUS after a core reset in the swap spacing");
    load_bank(5);
    if (cycle_count - cleared_at >= SWAP_SPACING)
      fail($sformatf("the swap after a core reset came %0d cycles after the last clear", cycle_count - cleared_at));
    write(REG_SWAP, 1);
    if (active_valid !== 1 || active_bank !== 1) fail("first swap after a core reset refused");
    $display("first swap after a core reset accepted %0d cycles after the previous swap cleared",
             cycle_count - cleared_at);

    if (limits_pulses != limits_writes)
      fail($sformatf("%0d pps_limits_write pulses for %0d limit writes", limits_pulses, limits_writes));
    if (rule_writes < 2 * 16 * 21) fail($sformatf("only %0d rule writes seen", rule_writes));
    if (blocks_active == 0 || blocks_alternate == 0 || decisions_on_swap == 0 || decisions_on_clear == 0)
      fail($sformatf("rotor blocks %0d active only, %0d alternating, %0d decided on a swap, %0d on its clear",
                     blocks_active, blocks_alternate, decisions_on_swap, decisions_on_clear));
    $display("rotor blocks %0d active only, %0d alternating, %0d decided on a swap, %0d on its clear",
             blocks_active, blocks_alternate, decisions_on_swap, decisions_on_clear);
    $display("rule table writes %0d, counter reads %0d, trace writes %0d, PPS limit writes %0d with %0d pulses",
             rule_writes, counter_reads, trace_writes, limits_writes, limits_pulses);
    $display("tb_registers: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "tb_registers failed");
    $finish;
  end

endmodule
