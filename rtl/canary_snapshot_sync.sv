// Counter snapshot crossing

module canary_snapshot_sync #(
  parameter int WIDTH = 208
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] snapshot_core,

  input  logic             pclk,
  input  logic             prst,
  output logic [WIDTH-1:0] snapshot_apb,

  input  logic             test_mode
);

  logic             request;
  logic             acknowledge_synchronized;
  logic             ready;
  logic             capture;
  logic             apb_clock;

  logic             request_synchronized;
  logic             acknowledge;
  logic             reload;
  logic             core_clock;
  logic [WIDTH-1:0] transfer;

  // APB side
  // ask for a fresh snapshot once the last one is in
  assign ready = request == acknowledge_synchronized;
  assign capture = ready & ~prst;

  always_ff @(posedge pclk) begin
    if (prst) begin
      request <= 1'b0;
    end else if (ready) begin
      request <= ~request;
    end
  end

  canary_clock_gate u_apb_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clock (apb_clock)
  );

  always_ff @(posedge apb_clock) begin
    snapshot_apb <= transfer;
  end

  canary_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  // Core side
  // This side needs no reset, because the acknowledge only follows the request.
  always_ff @(posedge clk) begin
    acknowledge <= request_synchronized;
  end

  // take a snapshot on each request and hold it until the next
  assign reload = request_synchronized ^ acknowledge;

  canary_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (reload),
    .test_enable (test_mode),
    .gated_clock (core_clock)
  );

  always_ff @(posedge core_clock) begin
    transfer <= snapshot_core;
  end

  canary_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synchronized)
  );

endmodule
