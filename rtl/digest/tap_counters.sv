// Event counters of one tap and their read port.
module tap_counters
  import ipd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  tap_events_t   events,
  input  logic          record_dropped,
  input  logic          link_down_event,
  input  logic          disabled_frame = 1'b0,        // a frame discarded at the intake filter
  input  logic [7:0]    disabled_drops = '0,          // bridge drops carried by its END
  input  logic [3:0]    read_offset,
  input  logic          read_strobe,
  output logic [31:0]   read_data
);

  logic [31:0] frames, digested, not_selected, fcs_errors, aborted, runts;
  logic [31:0] parser_exceptions, records_dropped, bridge_drops, link_down, disabled, sampled_out;
  logic [63:0] bytes;
  logic [31:0] bytes_high;  // latched by a BYTES_LO read

  // COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames            <= '0;
      bytes             <= '0;
      digested          <= '0;
      not_selected      <= '0;
      fcs_errors        <= '0;
      aborted           <= '0;
      runts             <= '0;
      parser_exceptions <= '0;
      records_dropped   <= '0;
      bridge_drops      <= '0;
      link_down         <= '0;
      disabled          <= '0;
      sampled_out       <= '0;
    end else begin
      if (events.frame) begin
        frames <= frames + 32'd1;
        bytes  <= bytes + 64'(events.bytes);
      end
      bridge_drops <= bridge_drops + 32'({1'b0, events.frame ? events.bridge_drops : 8'd0} + {1'b0, disabled_drops});
      if (events.digested)         digested          <= digested + 32'd1;
      if (events.not_selected)     not_selected      <= not_selected + 32'd1;
      if (events.fcs_error)        fcs_errors        <= fcs_errors + 32'd1;
      if (events.aborted)          aborted           <= aborted + 32'd1;
      if (events.runt)             runts             <= runts + 32'd1;
      if (events.parser_exception) parser_exceptions <= parser_exceptions + 32'd1;
      if (record_dropped)          records_dropped   <= records_dropped + 32'd1;
      if (link_down_event)         link_down         <= link_down + 32'd1;
      if (disabled_frame)          disabled          <= disabled + 32'd1;
      if (events.sampled_out)      sampled_out       <= sampled_out + 32'd1;
    end
  end

  // READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data  <= '0;
      bytes_high <= '0;
    end else if (read_strobe) begin
      case (read_offset)
        4'(COUNTER_FRAMES):            read_data <= frames;
        4'(COUNTER_BYTES_LO):          read_data <= bytes[31:0];
        4'(COUNTER_BYTES_HI):          read_data <= bytes_high;
        4'(COUNTER_DIGESTED):          read_data <= digested;
        4'(COUNTER_NOT_SELECTED):      read_data <= not_selected;
        4'(COUNTER_FCS_ERRORS):        read_data <= fcs_errors;
        4'(COUNTER_ABORTED):           read_data <= aborted;
        4'(COUNTER_RUNTS):             read_data <= runts;
        4'(COUNTER_PARSER_EXCEPTIONS): read_data <= parser_exceptions;
        4'(COUNTER_RECORDS_DROPPED):   read_data <= records_dropped;
        4'(COUNTER_BRIDGE_DROPS):      read_data <= bridge_drops;
        4'(COUNTER_LINK_DOWN):         read_data <= link_down;
        4'(COUNTER_DISABLED):          read_data <= disabled;
        4'(COUNTER_SAMPLED_OUT):       read_data <= sampled_out;
        default:                       read_data <= '0;
      endcase
      if (read_offset == 4'(COUNTER_BYTES_LO))
        bytes_high <= bytes[63:32];
    end
  end

endmodule
