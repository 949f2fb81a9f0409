// Header-stack parser that walks one frame in its reorder buffer slot, one view word a cycle.
module engine_parser
  import ipd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clock_enable = 1'b1,
  input  logic            start,
  input  logic [13:0]     frame_end,
  input  logic [15:0]     vxlan_port,
  input  logic [16:0]     geneve,           // bit 16 enable, port in 15:0
  input  logic [SERVICES-1:0] services,
  input  logic [8:0]      prefix,
  output logic            read_enable,
  output logic [6:0]      read_address,
  input  logic [31:0]     read_data,
  output logic            ready,
  output logic            done,
  input  logic            result_taken,
  output parse_result_t   result
);

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_TYPE,        // EtherType or TPID in the low half of the view word
    STEP_SKIP,
    STEP_MPLS,
    STEP_IP,          // first word of an IP header
    STEP_IPV4,
    STEP_IPV6,
    STEP_EXTENSION,
    STEP_TRANSPORT,   // first word of TCP, UDP, ICMP, ICMPv6 or GRE
    STEP_TCP,
    STEP_GENEVE,      // first word of a GENEVE header
    STEP_RESOLVE,
    STEP_PREFIX,
    STEP_DONE
  } step_t;

  typedef enum logic [1:0] {
    EXPECT_IPV4,
    EXPECT_IPV6,
    EXPECT_NIBBLE     // after MPLS the version nibble decides
  } expect_t;

  typedef enum logic [2:0] {
    LAYER_TCP,
    LAYER_UDP,
    LAYER_ICMP,
    LAYER_ICMPV6,
    LAYER_GRE,
    LAYER_ETHERNET    // protocol 143
  } layer_t;

  step_t   step, after_skip;
  expect_t expect_version;
  layer_t  layer;

  // FRAME CONTEXT
  logic [13:0] frame_end_q;
  logic [11:0] frame_end_clamped;
  logic [15:0] vxlan_port_q;
  logic [16:0] geneve_q;
  logic [SERVICES-1:0] services_q;
  logic [8:0]  prefix_q;

  assign frame_end_clamped = frame_end_q > 14'd4095 ? 12'd4095 : frame_end_q[11:0];

  // VIEW WORDS
  // Every header of the walk is a whole number of view words, and a view word starts
  // at an even offset. Both views of the read stream are registered, aligned to 0 and
  // to 2, so that a change of alignment costs nothing. The words pass an ahead stage
  // first, so that the bound checks of a view word can be decided a cycle early.
  logic        reading, read_valid, ahead_valid, view_valid;
  logic [15:0] previous_word;
  logic [31:0] ahead_zero, ahead_two;
  logic [15:0] ahead_high;
  logic [31:0] view_zero, view_two, view;
  logic        align_two;

  assign read_enable = reading;
  assign ahead_high = align_two ? ahead_two[31:16] : ahead_zero[31:16];
  assign view  = align_two ? view_two : view_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      ahead_valid <= 1'b0;
      view_valid  <= 1'b0;
    end else if (clock_enable) begin
      read_valid  <= reading;
      ahead_valid <= read_valid && reading;
      view_valid  <= ahead_valid && reading;
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (read_valid) begin
        previous_word <= read_data[15:0];
        ahead_zero    <= read_data;
        ahead_two     <= {previous_word, read_data[31:16]};
      end
      if (ahead_valid) begin
        view_zero <= ahead_zero;
        view_two  <= ahead_two;
      end
    end
  end

  // OFFSET AND ROOM
  // room_limit and room_end are byte 256 and frame_end less the offset of the view word.
  logic [9:0]         offset;
  logic signed [13:0] room_limit, room_end;
  logic signed [13:0] header_room_limit, header_room_end;
  logic [9:0]         header_offset;
  logic               walk;

  // WALK STATE
  logic [5:0]   word_index, word_last;
  logic [1:0]   tags, extensions, level;
  logic [2:0]   labels;
  logic [7:0]   next_header, extension_kind;
  logic         too_deep, cut, vlan_seen, mpls_seen;
  logic [8:0]   stop_offset;
  logic [31:0]  ports_pending;

  // innermost accepted IP header
  logic            have_ip, ip_six, ip_fragment, ip_transport;
  logic [8:0]      ip_start;
  logic [1:0]      ip_level;
  logic [16:0]     ip_end;
  logic [9:0]      payload_start;
  logic [2:0]      segment_count;
  logic [3:0][3:0] segment_kind;
  logic [3:0][5:0] segment_length;
  logic [127:0]    source, destination;
  logic [31:0]     ports;
  logic [7:0]      protocol;

  // FIELDS OF THE VIEW WORD
  logic [15:0] ethertype;
  logic        is_tpid, is_mpls_type;
  logic [3:0]  nibble;
  logic [5:0]  ihl_bytes;
  logic [9:0]  extension_bytes;
  logic [4:0]  gre_bytes;
  logic        inner_type_known;   // IPv4, IPv6 or Ethernet inside GRE or GENEVE
  logic        gre_usable, pseudowire;
  logic [5:0]  tunnel_words;       // GRE header words, or GENEVE option words
  logic [5:0]  tunnel_extra;       // added to tunnel_words for the last word of the skip
  logic [7:0]  dispatch_value;
  logic        is_vxlan, is_geneve, geneve_usable;

  always_comb begin
    ethertype       = view[15:0];
    is_tpid         = ethertype == 16'h8100 || ethertype == 16'h88A8;
    is_mpls_type    = ethertype == 16'h8847 || ethertype == 16'h8848;
    nibble          = view[31:28];
    ihl_bytes       = {view[27:24], 2'b00};
    extension_bytes = extension_kind == 8'd44 ? 10'd8 : 10'({view[23:16], 3'b000} + 11'd8);
    gre_bytes       = 5'd4 + {2'b0, view[31], 2'b00} + {2'b0, view[29], 2'b00} + {2'b0, view[28], 2'b00};
    inner_type_known = view[15:0] == 16'h0800 || view[15:0] == 16'h86DD || view[15:0] == 16'h6558;
    gre_usable      = !view[30] && view[18:16] == 3'd0
                      && (inner_type_known || is_mpls_type && services_q[SERVICE_MPLS_GRE]);
    pseudowire      = nibble == 4'd0 && services_q[SERVICE_PSEUDOWIRE];
    dispatch_value  = step == STEP_IPV4 ? protocol : next_header;
    is_vxlan        = view[15:0] == vxlan_port_q;
    is_geneve       = geneve_q[16] && view[15:0] == geneve_q[15:0];
    geneve_usable   = view[31:30] == 2'd0 && inner_type_known;
    tunnel_words    = step == STEP_GENEVE ? view[29:24] : {3'b0, gre_bytes[4:2]};
    tunnel_extra    = step == STEP_GENEVE ? (view[15:0] == 16'h6558 ? (align_two ? 6'd5 : 6'd6) : 6'd3)
                                          : (view[15:0] == 16'h6558 ? (align_two ? 6'd1 : 6'd2) : 6'd63);
  end

  // BOUNDS CHECKS (too deep, cut)
  // Each check is a pair {past byte 256, past frame_end}. The flags are registered from
  // the ahead word and the room that a four-byte step leaves, so the compares stay off
  // the path from the view mux to the step decision. A step that changes the alignment
  // is always followed by a skip, which checks nothing, so flags formed before such a
  // step are never used.
  logic signed [13:0] next_limit, next_end;
  logic [5:0]         ahead_ihl_bytes, ahead_tcp_bytes, ahead_gre_bytes;
  logic [1:0] check_1, check_4, check_8, check_14, check_16, check_18, check_20, check_30, check_40;
  logic [1:0] check_ihl, check_extension, check_gre, check_gre_ethernet, check_tcp;
  logic [1:0] check_extension_length, check_geneve;

  assign next_limit      = walk ? room_limit - 14'sd4 : room_limit;
  assign next_end        = walk ? room_end - 14'sd4 : room_end;
  assign ahead_ihl_bytes = {ahead_high[11:8], 2'b00};
  assign ahead_tcp_bytes = {ahead_high[15:12], 2'b00};
  assign ahead_gre_bytes = 6'd4 + {3'b0, ahead_high[15], 2'b00} + {3'b0, ahead_high[13], 2'b00}
                           + {3'b0, ahead_high[12], 2'b00};

  // need > room, for a need below 64
  function automatic logic beyond(input logic [5:0] need, input logic signed [13:0] room);
    beyond = room[13] || room[12:6] == 7'd0 && need > room[5:0];
  endfunction

  function automatic logic [1:0] overrun(input logic [5:0] need, input logic signed [13:0] limit,
                                         input logic signed [13:0] ending);
    overrun = {beyond(need, limit), beyond(need, ending)};
  endfunction

  // words x 4 > room, for a GENEVE header of up to 260 bytes
  function automatic logic beyond_words(input logic [6:0] words, input logic [13:2] room);
    beyond_words = room[13] || room[12:9] == 4'd0 && words > room[8:2];
  endfunction

  // (length + 1) x 8 > room, as an extension header is counted
  function automatic logic beyond_eights(input logic [7:0] length, input logic [13:3] room);
    beyond_eights = room[13] || room[12:11] == 2'd0 && length >= room[10:3];
  endfunction

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      check_1                <= overrun(6'd1, next_limit, next_end);
      check_4                <= overrun(6'd4, next_limit, next_end);
      check_8                <= overrun(6'd8, next_limit, next_end);
      check_14               <= overrun(6'd14, next_limit, next_end);
      check_16               <= overrun(6'd16, next_limit, next_end);
      check_18               <= overrun(6'd18, next_limit, next_end);
      check_20               <= overrun(6'd20, next_limit, next_end);
      check_30               <= overrun(6'd30, next_limit, next_end);
      check_40               <= overrun(6'd40, next_limit, next_end);
      check_ihl              <= overrun(ahead_ihl_bytes, next_limit, next_end);
      check_extension_length <= {beyond_eights(ahead_high[7:0], next_limit[13:3]),
                                 beyond_eights(ahead_high[7:0], next_end[13:3])};
      check_gre              <= overrun(ahead_gre_bytes, next_limit, next_end);
      check_gre_ethernet     <= overrun(ahead_gre_bytes + 6'd14, next_limit, next_end);
      check_tcp              <= overrun(ahead_tcp_bytes, header_room_limit, header_room_end);
      check_geneve           <= {beyond_words({1'b0, ahead_high[13:8]} + 7'd2, next_limit[13:2]),
                                 beyond_words({1'b0, ahead_high[13:8]} + 7'd2, next_end[13:2])};
    end
  end

  // A fragment header is 8 bytes whatever its length field says.
  assign check_extension = extension_kind == 8'd44 ? check_8 : check_extension_length;

  // STEP DECISION
  // One view word is decided here. The checks follow the order of the model's walk,
  // because a failed check ends the walk and its flags stay.
  step_t      step_next;
  logic       finish, deep, stop, toggle, dispatched, tunnel;
  logic [1:0] overrun_seen;
  logic [8:0] stop_at;
  logic       accept_tag, accept_label;
  logic       accept_ipv4, accept_ipv6, accept_extension, accept_transport;
  logic [3:0] transport_kind;
  logic [5:0] transport_words;
  logic [31:0] transport_ports;

  always_comb begin
    step_next        = step;
    finish           = 1'b0;
    deep             = 1'b0;
    stop             = 1'b0;
    stop_at          = offset[8:0];
    toggle           = 1'b0;
    dispatched       = 1'b0;
    tunnel           = 1'b0;
    overrun_seen     = 2'b00;
    accept_tag       = 1'b0;
    accept_label     = 1'b0;
    accept_ipv4      = 1'b0;
    accept_ipv6      = 1'b0;
    accept_extension = 1'b0;
    accept_transport = 1'b0;
    transport_kind   = TEMPLATE_UDP;
    transport_words  = 6'd2;
    transport_ports  = view;

    case (step)
      // The 14 bytes of an Ethernet header end with the view word of its EtherType. The
      // check matters only behind GENEVE options. Every other Ethernet header was checked
      // with the header before it, or starts a frame of at least 64 bytes.
      STEP_TYPE:
        if (check_4 != 2'b00) begin
          overrun_seen = check_4;
          finish       = 1'b1;
        end else if (is_tpid) begin
          stop_at = offset[8:0] + 9'd2;
          if (tags == 2'd2) begin
            deep   = 1'b1;
            stop   = 1'b1;
            finish = 1'b1;
          end else begin
            overrun_seen = check_8;
            accept_tag   = check_8 == 2'b00;
            if (check_8 != 2'b00) begin
              stop   = 1'b1;
              finish = 1'b1;
            end
          end
        end else if (ethertype == 16'h0800 || ethertype == 16'h86DD) begin
          step_next = STEP_IP;
        end else if (is_mpls_type) begin
          step_next = STEP_MPLS;
        end else begin
          stop_at = offset[8:0] + 9'd4;
          stop    = 1'b1;
          finish  = 1'b1;
        end

      // word_index counts every walk step, so a skip ends at a word set when it starts.
      STEP_SKIP:
        if (word_index == word_last)
          step_next = after_skip;

      STEP_MPLS:
        if (labels == 3'd4) begin
          deep   = 1'b1;
          stop   = 1'b1;
          finish = 1'b1;
        end else begin
          overrun_seen = check_4;
          accept_label = check_4 == 2'b00;
          if (check_4 != 2'b00) begin
            stop   = 1'b1;
            finish = 1'b1;
          end else if (view[8]) begin
            step_next = STEP_IP;
          end
        end

      STEP_IP: begin
        stop   = 1'b1;
        finish = 1'b1;
        if (expect_version == EXPECT_NIBBLE && check_1 != 2'b00) begin
          overrun_seen = check_1;
        end else if (expect_version == EXPECT_NIBBLE && pseudowire) begin
          if (level == 2'd2) begin
            deep = 1'b1;
          end else begin
            overrun_seen = check_18;
            if (check_18 == 2'b00) begin
              stop      = 1'b0;
              finish    = 1'b0;
              tunnel    = 1'b1;
              toggle    = 1'b1;
              step_next = STEP_SKIP;
            end
          end
        end else if (expect_version == EXPECT_IPV4 || expect_version == EXPECT_NIBBLE && nibble == 4'd4) begin
          overrun_seen = check_20;
          if (check_20 == 2'b00 && nibble == 4'd4 && view[27:24] >= 4'd5) begin
            overrun_seen = check_ihl;
            accept_ipv4  = check_ihl == 2'b00;
          end
        end else if (expect_version == EXPECT_IPV6 || expect_version == EXPECT_NIBBLE && nibble == 4'd6) begin
          overrun_seen = check_40;
          accept_ipv6  = check_40 == 2'b00 && nibble == 4'd6;
        end
        if (accept_ipv4 || accept_ipv6) begin
          stop      = 1'b0;
          finish    = 1'b0;
          step_next = step_t'(accept_ipv4 ? STEP_IPV4 : STEP_IPV6);
        end
      end

      STEP_IPV4:
        if (word_index == word_last) begin
          if (ip_fragment)
            finish = 1'b1;
          else
            dispatch(1'b0);
        end

      STEP_IPV6:
        if (word_index == 6'd9)
          dispatch(1'b1);

      STEP_EXTENSION:
        if (word_index == 6'd0) begin
          overrun_seen = check_8;
          if (check_8 != 2'b00) begin
            finish = 1'b1;
          end else begin
            overrun_seen     = check_extension;
            accept_extension = check_extension == 2'b00;
            if (!accept_extension || extension_kind == 8'd44 && view[15:3] != 13'd0)
              finish = 1'b1;
          end
        end else if (word_index == word_last) begin
          dispatch(1'b1);
        end

      STEP_TRANSPORT: begin
        finish = 1'b1;
        case (layer)
          LAYER_TCP: begin
            overrun_seen = check_20;
            if (check_20 == 2'b00) begin
              finish    = 1'b0;
              step_next = STEP_TCP;
            end
          end

          // The VXLAN port is compared first. A GENEVE header is decided a word later.
          LAYER_UDP: begin
            overrun_seen = check_8;
            if (check_8 == 2'b00 && !is_vxlan && !is_geneve) begin
              accept_transport = 1'b1;
            end else if (check_8 == 2'b00 && level == 2'd2) begin
              deep = 1'b1;
            end else if (check_8 == 2'b00) begin
              overrun_seen = check_16;
              if (check_16 == 2'b00 && !is_vxlan) begin
                finish    = 1'b0;
                step_next = STEP_SKIP;
              end else if (check_16 == 2'b00) begin
                overrun_seen = check_30;
                if (check_30 == 2'b00) begin
                  finish    = 1'b0;
                  tunnel    = 1'b1;
                  toggle    = 1'b1;
                  step_next = STEP_SKIP;
                end
              end
            end
          end

          LAYER_GRE: begin
            overrun_seen = check_4;
            if (check_4 == 2'b00 && gre_usable) begin
              if (level == 2'd2) begin
                deep = 1'b1;
              end else begin
                overrun_seen = check_gre;
                if (check_gre == 2'b00 && view[15:0] == 16'h6558) begin
                  overrun_seen = check_gre_ethernet;
                  if (check_gre_ethernet == 2'b00) begin
                    finish    = 1'b0;
                    tunnel    = 1'b1;
                    toggle    = 1'b1;
                    step_next = STEP_SKIP;
                  end
                end else if (check_gre == 2'b00) begin
                  finish    = 1'b0;
                  tunnel    = 1'b1;
                  step_next = step_t'(gre_bytes != 5'd4 ? STEP_SKIP : is_mpls_type ? STEP_MPLS : STEP_IP);
                end
              end
            end
          end

          LAYER_ETHERNET:
            if (level == 2'd2) begin
              deep = 1'b1;
            end else begin
              overrun_seen = check_14;
              if (check_14 == 2'b00) begin
                finish    = 1'b0;
                tunnel    = 1'b1;
                toggle    = 1'b1;
                step_next = STEP_SKIP;
              end
            end

          default: begin
            overrun_seen     = check_8;
            accept_transport = check_8 == 2'b00;
            transport_kind   = layer == LAYER_ICMP ? TEMPLATE_ICMP : TEMPLATE_ICMPV6;
            transport_ports  = {view[31:16], 16'b0};
          end
        endcase
      end

      // A GENEVE header that is not decapsulated leaves its UDP header as the transport.
      STEP_GENEVE: begin
        finish = 1'b1;
        if (!geneve_usable) begin
          accept_transport = 1'b1;
          transport_ports  = ports_pending;
        end else begin
          overrun_seen = check_geneve;
          if (check_geneve == 2'b00) begin
            finish    = 1'b0;
            tunnel    = 1'b1;
            toggle    = view[15:0] == 16'h6558;
            step_next = STEP_SKIP;
          end
        end
      end

      STEP_TCP:
        if (word_index == 6'd3) begin
          finish = 1'b1;
          if (view[31:28] >= 4'd5) begin
            overrun_seen     = check_tcp;
            accept_transport = check_tcp == 2'b00;
            transport_kind   = TEMPLATE_TCP;
            transport_words  = {2'b0, view[31:28]};
            transport_ports  = ports_pending;
          end
        end

      default: ;
    endcase
  end

  // The header after an IP or extension header, by its protocol or next-header value.
  function automatic logic is_extension(input logic [7:0] value);
    is_extension = value == 8'd0 || value == 8'd43 || value == 8'd44 || value == 8'd60;
  endfunction

  task automatic dispatch(input logic extensions_allowed);
    if (extensions_allowed && is_extension(dispatch_value)) begin
      if (extensions == 2'd2) begin
        deep   = 1'b1;
        finish = 1'b1;
      end else begin
        dispatched = 1'b1;
        step_next  = STEP_EXTENSION;
      end
    end else begin
      case (dispatch_value)
        8'd1, 8'd6, 8'd17, 8'd47, 8'd58: begin
          dispatched = 1'b1;
          step_next  = STEP_TRANSPORT;
        end
        8'd143:
          if (services_q[SERVICE_ETHERNET_IP]) begin
            dispatched = 1'b1;
            step_next  = STEP_TRANSPORT;
          end else begin
            finish = 1'b1;
          end
        8'd4, 8'd41:
          if (level == 2'd2) begin
            deep   = 1'b1;
            finish = 1'b1;
          end else begin
            dispatched = 1'b1;
            tunnel     = 1'b1;
            step_next  = STEP_IP;
          end
        default: finish = 1'b1;
      endcase
    end
  endtask

  function automatic logic [3:0] extension_template(input logic [7:0] kind);
    case (kind)
      8'd0:    extension_template = TEMPLATE_HOP;
      8'd43:   extension_template = TEMPLATE_ROUTING;
      8'd44:   extension_template = TEMPLATE_FRAGMENT;
      default: extension_template = TEMPLATE_DESTOPT;
    endcase
  endfunction

  function automatic layer_t layer_of(input logic [7:0] value);
    case (value)
      8'd6:    layer_of = LAYER_TCP;
      8'd17:   layer_of = LAYER_UDP;
      8'd1:    layer_of = LAYER_ICMP;
      8'd58:   layer_of = LAYER_ICMPV6;
      8'd47:   layer_of = LAYER_GRE;
      default: layer_of = LAYER_ETHERNET;
    endcase
  endfunction

  // SEQUENCE
  // The stepped offset and rooms are formed before the decision, which only picks one.
  logic [9:0]         offset_step, offset_turn;
  logic signed [13:0] limit_turn, end_turn;

  assign walk = view_valid && step != STEP_IDLE && step != STEP_RESOLVE && step != STEP_PREFIX
                && step != STEP_DONE;
  assign offset_step = offset + 10'd4;
  assign offset_turn = offset + (align_two ? 10'd6 : 10'd2);
  assign limit_turn  = room_limit - (align_two ? 14'sd6 : 14'sd2);
  assign end_turn    = room_end - (align_two ? 14'sd6 : 14'sd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= STEP_IDLE;
      reading      <= 1'b0;
      read_address <= '0;
      done         <= 1'b0;
    end else if (clock_enable) begin
      if (reading)
        read_address <= read_address + 7'd1;

      case (step)
        STEP_IDLE:
          if (start) begin
            step         <= STEP_TYPE;
            reading      <= 1'b1;
            read_address <= 7'd3;
          end
        STEP_RESOLVE:
          step <= STEP_PREFIX;
        STEP_PREFIX: begin
          step <= STEP_DONE;
          done <= 1'b1;
        end
        STEP_DONE:
          if (result_taken) begin
            step <= STEP_IDLE;
            done <= 1'b0;
          end
        default:
          if (walk && finish) begin
            step    <= STEP_RESOLVE;
            reading <= 1'b0;
          end else if (walk) begin
            step <= step_next;
          end
      endcase
    end
  end

  // WALK REGISTERS
  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (step == STEP_IDLE && start) begin
        frame_end_q  <= frame_end;
        vxlan_port_q <= vxlan_port;
        geneve_q     <= geneve;
        services_q   <= services;
        prefix_q     <= prefix;
        align_two    <= 1'b1;
        offset       <= 10'd10;
        room_limit   <= 14'sd246;
        room_end     <= $signed({2'b0, frame_end > 14'd4095 ? 12'd4095 : frame_end[11:0]}) - 14'sd10;
        tags         <= '0;
        labels       <= '0;
        extensions   <= '0;
        level        <= '0;
        too_deep     <= 1'b0;
        cut          <= 1'b0;
        vlan_seen    <= 1'b0;
        mpls_seen    <= 1'b0;
        have_ip      <= 1'b0;
        stop_offset  <= '0;
        source       <= '0;
        destination  <= '0;
        ports        <= '0;
        protocol     <= '0;
      end else if (walk) begin
        offset     <= toggle ? offset_turn : offset_step;
        room_limit <= toggle ? limit_turn : next_limit;
        room_end   <= toggle ? end_turn : next_end;
        if (toggle)
          align_two <= !align_two;

        if (deep || overrun_seen[1])
          too_deep <= 1'b1;
        if (overrun_seen[0])
          cut <= 1'b1;
        if (stop && !have_ip)
          stop_offset <= stop_at;

        word_index <= dispatched ? 6'd0 : word_index + 6'd1;
        if (dispatched) begin
          extension_kind <= next_header;
          layer          <= layer_of(dispatch_value);
        end
        if (tunnel)
          level <= level + 2'd1;

        // link layer
        if (accept_tag) begin
          tags      <= tags + 2'd1;
          vlan_seen <= 1'b1;
        end
        if (step == STEP_TYPE)
          expect_version <= expect_t'(ethertype == 16'h86DD ? EXPECT_IPV6 : EXPECT_IPV4);
        if (accept_label) begin
          labels         <= labels + 3'd1;
          mpls_seen      <= 1'b1;
          expect_version <= EXPECT_NIBBLE;
        end

        // IP headers
        if (accept_ipv4 || accept_ipv6) begin
          have_ip         <= 1'b1;
          ip_six          <= accept_ipv6;
          ip_start        <= offset[8:0];
          ip_level        <= level;
          ip_fragment     <= 1'b0;
          ip_transport    <= 1'b0;
          ports           <= '0;
          extensions      <= '0;
          segment_count   <= 3'd1;
          segment_kind[0] <= accept_ipv4 ? TEMPLATE_IPV4 : TEMPLATE_IPV6;
          segment_length[0] <= accept_ipv4 ? {2'b0, view[27:24]} : 6'd10;
          payload_start   <= offset + (accept_ipv4 ? {4'b0, ihl_bytes} : 10'd40);
          ip_end          <= {7'b0, offset} + {1'b0, view[15:0]};
          word_index      <= 6'd1;
          word_last       <= {2'b0, view[27:24]} - 6'd1;
        end

        if (step == STEP_IPV4) begin
          if (word_index == 6'd1)
            ip_fragment <= view[12:0] != 13'd0;
          if (word_index == 6'd2)
            protocol <= view[23:16];
          if (word_index == 6'd3)
            source <= {80'b0, 16'hFFFF, view};
          if (word_index == 6'd4)
            destination <= {80'b0, 16'hFFFF, view};
        end

        if (step == STEP_IPV6) begin
          if (word_index == 6'd1) begin
            ip_end      <= view[31:16] == 16'd0 ? {3'b0, frame_end_q}
                                                : {8'b0, ip_start} + 17'd40 + {1'b0, view[31:16]};
            next_header <= view[15:8];
            protocol    <= view[15:8];
          end
          if (word_index >= 6'd2 && word_index <= 6'd5)
            source <= {source[95:0], view};
          if (word_index >= 6'd6)
            destination <= {destination[95:0], view};
        end

        if (accept_extension) begin
          segment_kind[segment_count[1:0]]   <= extension_template(extension_kind);
          segment_length[segment_count[1:0]] <= extension_bytes[7:2];
          segment_count <= segment_count + 3'd1;
          payload_start <= offset + extension_bytes[9:0];
          extensions    <= extensions + 2'd1;
          protocol      <= view[31:24];
          next_header   <= view[31:24];
          word_last     <= extension_bytes[7:2] - 6'd1;
          if (extension_kind == 8'd44 && view[15:3] != 13'd0)
            ip_fragment <= 1'b1;
        end

        // transport and tunnels
        if (step == STEP_TRANSPORT) begin
          header_offset     <= offset;
          header_room_limit <= room_limit;
          header_room_end   <= room_end;
          ports_pending     <= view;
        end

        // GENEVE header two words after its UDP header
        if (step == STEP_TRANSPORT && layer == LAYER_UDP && !tunnel) begin
          word_last  <= 6'd1;
          after_skip <= STEP_GENEVE;
        end

        // Every tunnel starts a new Ethernet header or label stack.
        if (tunnel) begin
          tags   <= '0;
          labels <= '0;
          if (step == STEP_TRANSPORT && layer == LAYER_UDP) begin
            word_last  <= align_two ? 6'd5 : 6'd6;
            after_skip <= STEP_TYPE;
          end
        end

        // Ethernet after a control word, or after an IP header as protocol 143
        if (step == STEP_IP && tunnel || step == STEP_TRANSPORT && layer == LAYER_ETHERNET) begin
          word_index <= 6'd1;
          word_last  <= step == STEP_IP ? (align_two ? 6'd2 : 6'd3) : (align_two ? 6'd1 : 6'd2);
          after_skip <= STEP_TYPE;
        end

        // GRE and GENEVE name the inner header by its type. The GENEVE options are skipped a
        // view word a cycle. Only a GENEVE header that passed its check, and so ends within
        // byte 256, uses word_last, which therefore fits six bits. The offsets of the skip
        // are constants, so they are chosen before the one add.
        if (step == STEP_TRANSPORT && tunnel && layer == LAYER_GRE || step == STEP_GENEVE) begin
          word_last <= tunnel_words + tunnel_extra;
          if (view[15:0] == 16'h6558) begin
            after_skip <= STEP_TYPE;
          end else if (is_mpls_type) begin
            after_skip <= STEP_MPLS;
          end else begin
            after_skip     <= STEP_IP;
            expect_version <= expect_t'(view[15:0] == 16'h0800 ? EXPECT_IPV4 : EXPECT_IPV6);
          end
        end

        if (dispatched && tunnel)
          expect_version <= expect_t'(dispatch_value == 8'd4 ? EXPECT_IPV4 : EXPECT_IPV6);

        if (accept_transport) begin
          segment_kind[segment_count[1:0]]   <= transport_kind;
          segment_length[segment_count[1:0]] <= transport_words;
          segment_count <= segment_count + 3'd1;
          payload_start <= (step == STEP_TRANSPORT ? offset : header_offset) + {2'b0, transport_words, 2'b00};
          ports         <= transport_ports;
          ip_transport  <= 1'b1;
        end
      end
    end
  end

  // RESOLVE
  logic [9:0]  ip_data_end;       // held at 1023, past any payload start plus P
  logic        iplen_bad, truncated;
  logic [9:0]  header_bytes, available;
  logic signed [12:0] not_ip_span;
  logic [6:0]  not_ip_bytes;

  assign not_ip_span = $signed({1'b0, frame_end_clamped}) - $signed({4'b0, stop_offset});

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (step == STEP_RESOLVE) begin
        ip_data_end  <= ip_end >= 17'd1023 && frame_end_q >= 14'd1023 ? 10'd1023
                      : ip_end < {3'b0, frame_end_q} ? ip_end[9:0] : frame_end_q[9:0];
        iplen_bad    <= ip_end < {7'b0, payload_start};
        truncated    <= {3'b0, frame_end_q} < ip_end;
        header_bytes <= payload_start - {1'b0, ip_start};
        not_ip_bytes <= not_ip_span <= 13'sd0 ? 7'd0 : not_ip_span >= 13'sd64 ? 7'd64 : not_ip_span[6:0];
      end
    end
  end

  assign available = ip_data_end > payload_start ? ip_data_end - payload_start : 10'd0;

  // RESULT
  logic [8:0]      result_start, result_payload;
  logic [9:0]      result_header, result_flags;
  segment_t [3:0]  result_segment;

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (step == STEP_PREFIX) begin
        if (!have_ip) begin
          result_start   <= stop_offset;
          result_header  <= '0;
          result_payload <= {2'b0, not_ip_bytes};
          result_flags   <= {1'b1, 2'b0, cut, too_deep, 1'b1, 4'b0};
        end else begin
          result_start   <= ip_start;
          result_header  <= header_bytes;
          result_payload <= available > {1'b0, prefix_q} ? prefix_q : available[8:0];
          result_flags   <= {!ip_transport, iplen_bad, truncated, cut, too_deep, 1'b0, ip_fragment,
                             ip_level == 2'd2, ip_level != 2'd0, ip_six};
        end
        for (int i = 0; i < SEGMENTS; i++) begin
          result_segment[i] <= have_ip && i < segment_count ? {segment_kind[i], segment_length[i]} : '0;
        end
      end
    end
  end

  // RULE KEY
  // The key comes straight from the walk registers, which hold still until the result is
  // taken. They start at zero, so a frame without IP has zero fields.
  logic [7:0] class_bits;

  assign class_bits = {2'b0, !have_ip, have_ip && ip_fragment, mpls_seen, vlan_seen,
                       have_ip && ip_level != 2'd0, have_ip && ip_six};

  always_comb begin
    result.start         = result_start;
    result.header_bytes  = result_header;
    result.payload_bytes = result_payload;
    result.segment       = result_segment;
    result.flags         = result_flags;
    result.key           = {source, destination, ports, protocol, class_bits, 16'b0};
  end

  assign ready = step == STEP_IDLE;

endmodule
