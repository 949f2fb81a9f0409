// Four-phase handshake that carries one request word between two clocks.
module hold_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             start,          // one cycle, only while not busy
  input  logic [WIDTH-1:0] start_data,
  output logic             busy,

  input  logic             target_clk,
  input  logic             target_rst_n,
  input  logic             target_ready = 1'b1,  // a raised request waits while low
  output logic             request,        // one cycle
  output logic [WIDTH-1:0] request_data
);

  // The source holds its data from the request until the acknowledgement
  // has come back, so the target never samples it while it moves. After a
  // target reset a request that is still raised is delivered again.
  logic             request_level, acknowledge_level;
  logic [1:0]       settle;
  logic             request_seen, acknowledge_seen;
  logic [WIDTH-1:0] hold;

  // SOURCE SIDE
  sync_bits #(.WIDTH(1)) acknowledge_sync (
    .clk(source_clk), .rst_n(source_rst_n), .d(acknowledge_level), .q(acknowledge_seen)
  );

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n)         request_level <= 1'b0;
    else if (start)            request_level <= 1'b1;
    else if (acknowledge_seen) request_level <= 1'b0;
  end

  // After a source reset the synchronizer shows no acknowledgement until it
  // has sampled the target twice. A request started in that window would
  // meet an acknowledgement still raised for the old one and be lost.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) settle <= '0;
    else               settle <= {settle[0], 1'b1};
  end

  always_ff @(posedge source_clk) begin
    if (start) hold <= start_data;
  end

  assign busy = request_level || acknowledge_seen || !settle[1];

  // TARGET SIDE
  sync_bits #(.WIDTH(1)) request_sync (
    .clk(target_clk), .rst_n(target_rst_n), .d(request_level), .q(request_seen)
  );

  logic take;

  assign take = request_seen && !acknowledge_level && target_ready;

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge_level <= 1'b0;
      request           <= 1'b0;
    end else begin
      acknowledge_level <= request_seen && (acknowledge_level || target_ready);
      request           <= take;
    end
  end

  always_ff @(posedge target_clk) begin
    if (take) request_data <= hold;
  end

endmodule
