// Event crossing: events on the source clock become one-cycle pulses on the target clock.
// A request is raised for an event and held until the target's acknowledge comes back, then dropped, and the next one waits for the acknowledge to fall.
// Events that come while a request is in flight are kept as pending and give one more pulse, so no event goes unreported.
module lphy_event_crossing (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_pulse
);

  logic request;
  logic pending;
  logic raise;
  logic request_at_target;
  logic acknowledge;
  logic acknowledge_at_source;

  // Source side
  assign raise = !request && !acknowledge_at_source && (source_event || pending);

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (request) begin
        request <= !acknowledge_at_source;
      end else begin
        request <= raise;
      end
      pending <= (pending || source_event) && !raise;
    end
  end

  lphy_synchronizer u_request_sync (
    .clk(target_clk),
    .data_in(request),
    .data_out(request_at_target)
  );

  // Target side
  // The acknowledge has no reset: it follows the request through a target reset, so the end of that reset gives no pulse.
  always_ff @(posedge target_clk) begin
    acknowledge <= request_at_target;
    if (!target_rst_n) begin
      target_pulse <= 1'b0;
    end else begin
      target_pulse <= request_at_target && !acknowledge;
    end
  end

  lphy_synchronizer u_acknowledge_sync (
    .clk(source_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_at_source)
  );

endmodule
