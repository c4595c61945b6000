// APB register file

module canary_apb_regs (
  input  logic         pclk,
  input  logic         prst,
  input  logic         test_mode,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         core_reset,
  input  logic         config_pending,
  input  logic [207:0] counters,

  output logic         config_changed,
  output logic [120:0] config_value
);

  localparam logic [31:0] IDENTIFIER = 32'h4C44_5043;

  // word addresses of the read-only registers
  localparam logic [9:0] ADDRESS_ID       = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS   = 10'h001;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h020;

  // six limits and maps, then eight trial policies
  localparam int REGISTERS = 14;

  localparam logic [9:0] REGISTER_ADDRESS [REGISTERS] = '{
    10'h004,
    10'h005,
    10'h006,
    10'h007,
    10'h008,
    10'h009,
    10'h010,
    10'h011,
    10'h012,
    10'h013,
    10'h014,
    10'h015,
    10'h016,
    10'h017
  };

  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h0000_0008,
    32'h0000_0008,
    32'h0000_0008,
    32'h0000_0010,
    32'h0C08_0402,
    32'h0000_0020,
    32'h0000_010F,
    32'h0000_0001,
    32'h0000_0002,
    32'h0000_0004,
    32'h0000_0008,
    32'h0000_0003,
    32'h0000_0005,
    32'h0000_0006
  };

  localparam logic [31:0] FIELD_MASK [REGISTERS] = '{
    32'h0000_001F,
    32'h0000_001F,
    32'h0000_000F,
    32'h0000_001F,
    32'h3F3F_3F3F,
    32'h0000_003F,
    32'h0000_01FF,
    32'h0000_01FF,
    32'h0000_01FF,
    32'h0000_01FF,
    32'h0000_01FF,
    32'h0000_01FF,
    32'h0000_01FF,
    32'h0000_01FF
  };

  logic [9:0]  word;
  logic        access;
  logic        sample;
  logic [31:0] register_value [REGISTERS];
  logic [REGISTERS-1:0] write_select;
  logic [REGISTERS-1:0] read_select;
  logic        read_counter;
  logic [2:0]  counter_index;
  logic [31:0] counter_value;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic [31:0] read_value;
  logic [4:0]  max_iter;
  logic [4:0]  trial_iter;
  logic [3:0]  trials;
  logic [4:0]  uc_limit;

  assign word = paddr[11:2];

  // complete at once unless the APB side is in reset
  assign pready = ~prst;
  assign access = psel & penable & pready;
  assign sample = psel & ~access;

  // decode the writable registers
  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    logic register_clock;
    logic [31:0] value;

    assign read_select[r] = word == REGISTER_ADDRESS[r];
    assign write_select[r] = access & pwrite & read_select[r];

    canary_clock_gate u_gate (
      .clk         (pclk),
      .enable      (write_select[r] | prst),
      .test_enable (test_mode),
      .gated_clock (register_clock)
    );

    always_ff @(posedge register_clock) begin
      if (prst) begin
        value <= RESET_VALUE[r];
      end else begin
        value <= pwdata & FIELD_MASK[r];
      end
    end

    assign register_value[r] = value;
  end

  assign config_changed = |write_select;

  // decode the read-only registers
  assign read_counter = word[9:3] == ADDRESS_COUNTERS[9:3] && word[2:0] != 3'd7;
  assign counter_index = word[2:0];

  always_comb begin
    counter_value = 32'd0;
    case (counter_index)
      3'd0: counter_value = counters[31:0];
      3'd1: counter_value = counters[63:32];
      3'd2: counter_value = counters[95:64];
      3'd3: counter_value = counters[127:96];
      3'd4: counter_value[15:0] = counters[143:128];
      3'd5: counter_value = counters[175:144];
      3'd6: counter_value = counters[207:176];
      default: counter_value = 32'd0;
    endcase
  end

  // Unmapped addresses, writes to read-only registers and core registers in
  // a core reset complete with an error, read as 0 and change nothing.
  assign read_only = word == ADDRESS_ID || word == ADDRESS_STATUS || read_counter;
  assign mapped = read_only || (|read_select);
  assign error = ~mapped | (pwrite & read_only) | (read_counter & core_reset);

  always_comb begin
    read_value = 32'd0;
    for (int r = 0; r < REGISTERS; r++) begin
      if (read_select[r]) begin
        read_value = register_value[r];
      end
    end
    if (word == ADDRESS_ID) begin
      read_value = IDENTIFIER;
    end
    if (word == ADDRESS_STATUS) begin
      read_value = {30'd0, config_pending, core_reset};
    end
    if (read_counter) begin
      read_value = counter_value;
    end
    if (error) begin
      read_value = 32'd0;
    end
  end

  // register the response before the access phase
  always_ff @(posedge pclk) begin
    if (sample) begin
      prdata <= read_value;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      pslverr <= 1'b0;
    end else if (sample) begin
      pslverr <= error;
    end
  end

  // clamp the limits as the core uses them
  assign max_iter = (register_value[0][4:0] == 5'd0) ? 5'd1 : register_value[0][4:0];
  assign trial_iter = (register_value[1][4:0] == 5'd0) ? 5'd1 : register_value[1][4:0];
  assign trials = (register_value[2][3:0] > 4'd8) ? 4'd8 : register_value[2][3:0];
  assign uc_limit = (register_value[3][4:0] > 5'd16) ? 5'd16 : register_value[3][4:0];

  assign config_value[4:0] = max_iter;
  assign config_value[9:5] = trial_iter;
  assign config_value[13:10] = trials;
  assign config_value[18:14] = uc_limit;
  assign config_value[24:19] = register_value[4][5:0];
  assign config_value[30:25] = register_value[4][13:8];
  assign config_value[36:31] = register_value[4][21:16];
  assign config_value[42:37] = register_value[4][29:24];
  assign config_value[48:43] = register_value[5][5:0];

  for (genvar t = 0; t < 8; t++) begin : g_policy
    assign config_value[49+9*t+:9] = register_value[6+t][8:0];
  end

endmodule
