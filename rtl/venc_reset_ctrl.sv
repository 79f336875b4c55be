// ----------------------------------------------------------------------
// venc_reset_ctrl.sv   reset request and flush handshake of one domain
// ----------------------------------------------------------------------

module venc_reset_ctrl #(
  parameter int NEIGHBOURS = 1
) (
  input  logic                  clk,
  input  logic                  scan_mode,
  input  logic                  raw_rst_n,

  output logic                  rst_n,
  output logic                  request,
  output logic                  stop,
  input  logic [NEIGHBOURS-1:0] neighbour_ack,

  input  logic [NEIGHBOURS-1:0] neighbour_request,
  output logic [NEIGHBOURS-1:0] hold,
  output logic [NEIGHBOURS-1:0] flush,
  output logic [NEIGHBOURS-1:0] ack
);

  // ------------------------------------------------------------------
  // Own reset request
  // ------------------------------------------------------------------

  logic                  raw_released;
  logic [NEIGHBOURS-1:0] ack_seen;
  logic                  request_q;
  logic                  reset_q;

  venc_sync u_raw_sync (
    .clk (clk),
    .d   (raw_rst_n),
    .q   (raw_released)
  );

  // The request stays up until the internal reset has been applied, so a
  // raw pulse shorter than the handshake still resets the whole domain.
  // These registers have no reset of their own because the raw reset may
  // only reach synchronizers. They settle while the raw reset is held.
  always_ff @(posedge clk) begin
    if (!raw_released) begin
      request_q <= 1'b1;
    end else if (reset_q) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_q <= request_q & (&ack_seen) & (!raw_released | !reset_q);
  end

  // Own ports stay stopped until every neighbour has left its flush.
  assign request = request_q;
  assign stop    = request_q | (|ack_seen);

  // Scan shift drives the domain reset straight from its pin.
  assign rst_n = scan_mode ? raw_rst_n : !reset_q;

  // ------------------------------------------------------------------
  // Neighbour requests
  // ------------------------------------------------------------------

  logic [NEIGHBOURS-1:0] request_seen;
  logic [NEIGHBOURS-1:0] request_tail;
  logic [NEIGHBOURS-1:0] flush_q;
  logic [NEIGHBOURS-1:0] flush_delay;
  logic [NEIGHBOURS-1:0] ack_q;

  for (genvar i = 0; i < NEIGHBOURS; i++) begin : g_neighbour

    venc_sync u_request_sync (
      .clk (clk),
      .d   (neighbour_request[i]),
      .q   (request_seen[i])
    );

    venc_sync u_ack_sync (
      .clk (clk),
      .d   (neighbour_ack[i]),
      .q   (ack_seen[i])
    );

  end

  // Flush rises one cycle after the request is seen and falls two cycles
  // after it drops. Hold covers the same span plus the first cycle, so a
  // registered port ready is already low when the flush begins.
  // The acknowledge rises one cycle after the FIFO side has cleared, so
  // the cleared pointers cross ahead of it, and falls one cycle after
  // the flush ends.
  always_ff @(posedge clk) begin
    request_tail <= request_seen;
    flush_q      <= request_seen | request_tail;
    flush_delay  <= flush_q;
    ack_q        <= flush_q & flush_delay;
  end

  assign hold  = request_seen | flush_q;
  assign flush = flush_q;
  assign ack   = ack_q;

endmodule
