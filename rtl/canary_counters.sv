// Event counters

module canary_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         delivered,
  input  logic         delivered_pass,
  input  logic         delivered_recovered,
  input  logic         frame_error,

  input  logic [15:0]  figure_iteration_cycles,
  input  logic [31:0]  figure_recovery_start_cycles,
  input  logic [31:0]  figure_recovery_cycles,

  output logic [207:0] counters
);

  logic [3:0]   increment;
  logic [127:0] counts;

  // codewords, failed, recovered, frame errors
  assign increment[0] = delivered;
  assign increment[1] = delivered & ~delivered_pass;
  assign increment[2] = delivered & delivered_recovered;
  assign increment[3] = frame_error;

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    canary_clock_gate u_gate (
      .clk         (clk),
      .enable      (increment[i] | rst),
      .test_enable (test_mode),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counts[32*i+:32] = count;
  end

  assign counters = {
    figure_recovery_cycles,
    figure_recovery_start_cycles,
    figure_iteration_cycles,
    counts
  };

endmodule
