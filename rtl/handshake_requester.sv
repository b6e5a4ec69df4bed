// Request side of a four-phase handshake between asynchronous clocks.
module handshake_requester (
  input  logic clk,
  input  logic rst_n,
  input  logic start,        // a transfer is asked for
  input  logic acknowledge,  // from the other clock domain
  output logic pending,      // asked for and not yet acknowledged
  output logic request,
  output logic done          // acknowledged, pending falls at the next edge
);

  logic acknowledge_sync;

  // The acknowledge synchronizer resets to busy, so after a reset of this
  // side alone a stale acknowledge is waited out before a new request.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign done = request && acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
      if (pending && !request && !acknowledge_sync) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end
    end
  end

endmodule
