// Shared formats of the invariant packet digest subsystem.
package ipd_pkg;

  // SIZES
  localparam int TAPS            = 8;
  localparam int RULES           = 16;
  localparam int TEMPLATE_TYPES  = 16;
  localparam int TEMPLATE_WORDS  = 16;
  localparam int WINDOW_BYTES    = 512;  // bytes of a frame kept for parse and gather
  localparam int HEADER_LIMIT    = 256;  // innermost headers end at or before this byte
  localparam int PREFIX_MAX      = 256;
  localparam int KEY_BITS        = 320;
  localparam int RECORD_BITS     = 160;
  localparam int FRAME_WORDS_MAX = 130;  // START, 128 DATA, END
  localparam int LENGTH_MAX      = 16383;
  localparam int TIME_BITS       = 48;
  localparam int RECORD_FIFO_DEPTH = 2048;

  // FRAME WORD STREAM
  typedef enum logic [1:0] {
    WORD_DATA  = 2'b00,
    WORD_START = 2'b01,
    WORD_END   = 2'b10
  } word_kind_t;

  typedef struct packed {
    word_kind_t  kind;
    logic [1:0]  spare;
    logic [31:0] data;
  } frame_word_t;

  localparam int END_LENGTH_MSB = 13;
  localparam int END_FCS_ERROR  = 16;
  localparam int END_ABORTED    = 17;
  localparam int END_RUNT       = 18;
  localparam int END_DROPS_LSB  = 20;
  localparam int END_DROPS_MSB  = 27;

  // RECORD
  typedef enum logic [3:0] {
    RECORD_DIGEST   = 4'd0,
    RECORD_TIMEBASE = 4'd1,
    RECORD_DROP     = 4'd2,
    RECORD_PPS      = 4'd3
  } record_type_t;

  localparam int FLAG_IPV6      = 0;
  localparam int FLAG_TUNNEL1   = 1;
  localparam int FLAG_TUNNEL2   = 2;
  localparam int FLAG_FRAGMENT  = 3;
  localparam int FLAG_NO_IP     = 4;
  localparam int FLAG_TOO_DEEP  = 5;
  localparam int FLAG_HDR_TRUNC = 6;
  localparam int FLAG_TRUNCATED = 7;
  localparam int FLAG_IPLEN_BAD = 8;
  localparam int FLAG_NO_L4     = 9;

  // word 4 of a record
  typedef struct packed {
    record_type_t kind;
    logic [2:0]   tap;
    logic         bank;
    logic [9:0]   flags;
    logic [13:0]  length;
  } record_info_t;

  // words 0 to 4, word 0 in bits 31:0
  typedef struct packed {
    record_info_t info;
    logic [31:0]  timestamp;
    logic [63:0]  hash;
    logic [31:0]  crc;
  } record_t;

  // TEMPLATE TYPES
  localparam logic [3:0] TEMPLATE_IPV4     = 4'd0;
  localparam logic [3:0] TEMPLATE_IPV6     = 4'd1;
  localparam logic [3:0] TEMPLATE_HOP      = 4'd2;
  localparam logic [3:0] TEMPLATE_ROUTING  = 4'd3;
  localparam logic [3:0] TEMPLATE_FRAGMENT = 4'd4;
  localparam logic [3:0] TEMPLATE_DESTOPT  = 4'd5;
  localparam logic [3:0] TEMPLATE_TCP      = 4'd6;
  localparam logic [3:0] TEMPLATE_UDP      = 4'd7;
  localparam logic [3:0] TEMPLATE_ICMP     = 4'd8;
  localparam logic [3:0] TEMPLATE_ICMPV6   = 4'd9;

  // PARSER RESULT
  // The digested string is bytes [start, start + header_bytes + payload_bytes) of the
  // frame. Segment i covers header_words[i] words after the previous segments and is
  // masked with template type[i]. Unused segments have zero words.
  localparam int SEGMENTS = 4;

  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] words;   // header length; words from 16 on pass unmasked
  } segment_t;

  typedef struct packed {
    logic [8:0]               start;          // byte offset of the string in the frame
    logic [9:0]               header_bytes;   // masked part, a multiple of 4
    logic [8:0]               payload_bytes;  // unmasked prefix, bytes
    segment_t [SEGMENTS-1:0]  segment;
    logic [9:0]               flags;
    logic [KEY_BITS-1:0]      key;
  } parse_result_t;

  // RULE BROADCAST
  // The rule table sends rules 0 to 15 of one bank, one entry a cycle, then chooses the
  // bank of the next 16.
  typedef struct packed {
    logic                valid;
    logic                bank;
    logic [3:0]          index;
    logic                enable;
    logic                exempt;       // frames that hit the rule are not sampled
    logic [7:0]          taps;
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
  } rule_broadcast_t;

  // COUNTER EVENTS
  typedef struct packed {
    logic        frame;
    logic [13:0] bytes;
    logic        digested;
    logic        not_selected;
    logic        sampled_out;
    logic        fcs_error;
    logic        aborted;
    logic        runt;
    logic        parser_exception;
    logic [7:0]  bridge_drops;
  } tap_events_t;

  // REGISTERS
  localparam logic [15:0] REG_ID                = 16'h0000;
  localparam logic [15:0] REG_VERSION           = 16'h0001;
  localparam logic [15:0] REG_SWAP              = 16'h0002;
  localparam logic [15:0] REG_STATUS            = 16'h0003;
  localparam logic [15:0] REG_STATUS_CLEAR      = 16'h0004;
  localparam logic [15:0] REG_TIMEBASE_INTERVAL = 16'h0005;
  localparam logic [15:0] REG_DROP_RESUME       = 16'h0006;
  localparam logic [15:0] REG_RECORD_FIFO_DEPTH = 16'h0007;
  localparam logic [15:0] REG_RESET             = 16'h0008;
  localparam logic [15:0] REG_TAP_ENABLE        = 16'h0009;
  localparam logic [15:0] REG_TIME_LO           = 16'h0010;
  localparam logic [15:0] REG_TIME_HI           = 16'h0011;
  localparam logic [15:0] REG_PPS_CAPTURE_LO    = 16'h0012;
  localparam logic [15:0] REG_PPS_CAPTURE_HI    = 16'h0013;
  localparam logic [15:0] REG_PPS_PERIOD        = 16'h0014;
  localparam logic [15:0] REG_PPS_WINDOW        = 16'h0015;
  localparam logic [15:0] REG_PPS_TIMEOUT       = 16'h0016;
  localparam logic [15:0] REG_PPS_EDGES         = 16'h0017;
  localparam logic [15:0] REG_PPS_REFUSED       = 16'h0018;
  localparam logic [15:0] REG_TAP_COUNTERS      = 16'h0100;
  localparam logic [15:0] REG_BANK              = 16'h1000;
  localparam int          BANK_WORDS            = 1024;

  localparam logic [31:0] ID_VALUE      = 32'h4950_4430;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0004;  // interface version 1.4

  localparam int COUNTER_FRAMES            = 0;
  localparam int COUNTER_BYTES_LO          = 1;
  localparam int COUNTER_BYTES_HI          = 2;
  localparam int COUNTER_DIGESTED          = 3;
  localparam int COUNTER_NOT_SELECTED      = 4;
  localparam int COUNTER_FCS_ERRORS        = 5;
  localparam int COUNTER_ABORTED           = 6;
  localparam int COUNTER_RUNTS             = 7;
  localparam int COUNTER_PARSER_EXCEPTIONS = 8;
  localparam int COUNTER_RECORDS_DROPPED   = 9;
  localparam int COUNTER_BRIDGE_DROPS      = 10;
  localparam int COUNTER_LINK_DOWN         = 11;
  localparam int COUNTER_DISABLED          = 12;
  localparam int COUNTER_SAMPLED_OUT       = 13;

  // bank offsets
  localparam logic [9:0] BANK_KEY        = 10'h000;
  localparam logic [9:0] BANK_PREFIX     = 10'h004;
  localparam logic [9:0] BANK_VXLAN_PORT = 10'h005;
  localparam logic [9:0] BANK_GENEVE     = 10'h006;  // bit 16 enable, port in 15:0
  localparam logic [9:0] BANK_SERVICES   = 10'h007;  // carrier services, bits 2:0
  localparam logic [9:0] BANK_THRESHOLD  = 10'h008;  // sampling threshold T
  localparam logic [9:0] BANK_RULES      = 10'h100;
  localparam logic [9:0] BANK_TEMPLATES  = 10'h300;

  // CARRIER SERVICES
  localparam int SERVICE_PSEUDOWIRE  = 0;
  localparam int SERVICE_ETHERNET_IP = 1;
  localparam int SERVICE_MPLS_GRE    = 2;
  localparam int SERVICES            = 3;

  // PPS
  localparam int PPS_FILTER = 16;  // ticks a new input level must hold

  // HOST LINK
  localparam logic [7:0] MESSAGE_SYNC          = 8'hA5;
  localparam logic [3:0] MESSAGE_RECORDS       = 4'd0;
  localparam logic [3:0] MESSAGE_READ_RESPONSE = 4'd1;
  localparam logic [3:0] MESSAGE_TRACE         = 4'd2;
  localparam logic [3:0] OPCODE_WRITE          = 4'd1;
  localparam logic [3:0] OPCODE_READ           = 4'd2;
  localparam int         RECORDS_PER_MESSAGE   = 16;

endpackage
