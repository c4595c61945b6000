// Canary-LDPC decoder top

module canary_ldpc #(
  parameter int LANES = 36
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic         llr_last,
  input  logic [215:0] llr_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         dec_last,
  output logic [71:0]  dec_data,
  output logic [31:0]  dec_status,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // configuration reset values, in the order of the core's configuration ports
  localparam logic [120:0] CONFIG_RESET = {
    9'h006,
    9'h005,
    9'h003,
    9'h008,
    9'h004,
    9'h002,
    9'h001,
    9'h10F,
    6'd32,
    6'd12,
    6'd8,
    6'd4,
    6'd2,
    5'd16,
    4'd8,
    5'd8,
    5'd8
  };

  logic         rst;
  logic         prst;
  logic         core_reset;

  logic         load_allowed;
  logic         codeword_start;
  logic         codeword_loaded;
  logic         codeword_abort;
  logic         frame_error;
  logic         channel_write;
  logic         channel_write_bank;
  logic [5:0]   channel_write_address;
  logic [215:0] channel_write_data;

  logic         output_start;
  logic [31:0]  output_status;
  logic         output_busy;
  logic         best_read;
  logic [5:0]   best_read_address;
  logic [143:0] best_read_data;
  logic         llr_ready_unit;
  logic         dec_valid_unit;
  logic         delivered;
  logic         delivered_pass;
  logic         delivered_recovered;

  logic [15:0]  figure_iteration_cycles;
  logic [31:0]  figure_recovery_start_cycles;
  logic [31:0]  figure_recovery_cycles;
  logic [207:0] counters_core;
  logic [207:0] counters_apb;

  logic         config_changed;
  logic         config_pending;
  logic [120:0] config_apb;
  logic [120:0] config_core;

  // resets
  canary_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  canary_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (prst)
  );

  // Distribute the core reset
  // Each group of units takes the synchronized reset from a register of its
  // own, placed among its loads, because one flop at the west end cannot reach
  // the whole band in a cycle. Every user takes a copy, so all units still
  // leave reset on the same edge.
  (* keep *) logic rst_ports_copy;
  (* keep *) logic rst_core_copy;
  (* keep *) logic rst_recovery_copy;
  (* keep *) logic rst_config_copy;
  logic            rst_ports;
  logic            rst_core;
  logic            rst_recovery;
  logic            rst_config;

  always_ff @(posedge clk) begin
    rst_ports_copy    <= rst;
    rst_core_copy     <= rst;
    rst_recovery_copy <= rst;
    rst_config_copy   <= rst;
  end

  // Hold the copies inactive in test mode, as the synchronized reset is
  assign rst_ports    = rst_ports_copy & ~test_mode;
  assign rst_core     = rst_core_copy & ~test_mode;
  assign rst_recovery = rst_recovery_copy & ~test_mode;
  assign rst_config   = rst_config_copy & ~test_mode;

  canary_sync #(
    .WIDTH(1)
  ) u_core_reset_status (
    .clk      (pclk),
    .data_in  (rst_config),
    .data_out (core_reset)
  );

  // stream ports
  // The port units clear their handshake flops one edge after rst_ports
  // rises, so both handshake outputs are also held low while rst_ports is
  // high: no beat is taken from the fourth clk edge after rst_n falls until
  // the units leave reset.
  assign llr_ready = llr_ready_unit & ~rst_ports;
  assign dec_valid = dec_valid_unit & ~rst_ports;

  canary_llr_in u_llr_in (
    .clk                   (clk),
    .rst                   (rst_ports),
    .llr_valid             (llr_valid),
    .llr_ready             (llr_ready_unit),
    .llr_last              (llr_last),
    .llr_data              (llr_data),
    .load_allowed          (load_allowed),
    .codeword_start        (codeword_start),
    .codeword_loaded       (codeword_loaded),
    .codeword_abort        (codeword_abort),
    .frame_error           (frame_error),
    .channel_write         (channel_write),
    .channel_write_bank    (channel_write_bank),
    .channel_write_address (channel_write_address),
    .channel_write_data    (channel_write_data)
  );

  canary_dec_out u_dec_out (
    .clk                 (clk),
    .rst                 (rst_ports),
    .output_start        (output_start),
    .output_status       (output_status),
    .output_busy         (output_busy),
    .best_read           (best_read),
    .best_read_address   (best_read_address),
    .best_read_data      (best_read_data),
    .dec_valid           (dec_valid_unit),
    .dec_ready           (dec_ready),
    .dec_last            (dec_last),
    .dec_data            (dec_data),
    .dec_status          (dec_status),
    .delivered           (delivered),
    .delivered_pass      (delivered_pass),
    .delivered_recovered (delivered_recovered)
  );

  // decoder core
  canary_core #(
    .LANES(LANES)
  ) u_core (
    .clk                          (clk),
    .rst                          (rst_core),
    .rst_recovery                 (rst_recovery),
    .test_mode                    (test_mode),
    .config_max_iter              (config_core[4:0]),
    .config_trial_iter            (config_core[9:5]),
    .config_trials                (config_core[13:10]),
    .config_uc_limit              (config_core[18:14]),
    .config_channel_map           (config_core[42:19]),
    .config_flip_mag              (config_core[48:43]),
    .config_policy                (config_core[120:49]),
    .load_allowed                 (load_allowed),
    .codeword_start               (codeword_start),
    .codeword_loaded              (codeword_loaded),
    .codeword_abort               (codeword_abort),
    .channel_write                (channel_write),
    .channel_write_bank           (channel_write_bank),
    .channel_write_address        (channel_write_address),
    .channel_write_data           (channel_write_data),
    .output_start                 (output_start),
    .output_status                (output_status),
    .output_busy                  (output_busy),
    .best_read                    (best_read),
    .best_read_address            (best_read_address),
    .best_read_data               (best_read_data),
    .figure_iteration_cycles      (figure_iteration_cycles),
    .figure_recovery_start_cycles (figure_recovery_start_cycles),
    .figure_recovery_cycles       (figure_recovery_cycles)
  );

  // counters and their crossing
  canary_counters u_counters (
    .clk                          (clk),
    .rst                          (rst_ports),
    .test_mode                    (test_mode),
    .delivered                    (delivered),
    .delivered_pass               (delivered_pass),
    .delivered_recovered          (delivered_recovered),
    .frame_error                  (frame_error),
    .figure_iteration_cycles      (figure_iteration_cycles),
    .figure_recovery_start_cycles (figure_recovery_start_cycles),
    .figure_recovery_cycles       (figure_recovery_cycles),
    .counters                     (counters_core)
  );

  canary_snapshot_sync #(
    .WIDTH(208)
  ) u_snapshot_sync (
    .clk           (clk),
    .snapshot_core (counters_core),
    .pclk          (pclk),
    .prst          (prst),
    .snapshot_apb  (counters_apb),
    .test_mode     (test_mode)
  );

  // APB registers and the configuration crossing
  canary_apb_regs u_apb_regs (
    .pclk           (pclk),
    .prst           (prst),
    .test_mode      (test_mode),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .core_reset     (core_reset),
    .config_pending (config_pending),
    .counters       (counters_apb),
    .config_changed (config_changed),
    .config_value   (config_apb)
  );

  canary_config_sync #(
    .WIDTH       (121),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_sync (
    .pclk           (pclk),
    .prst           (prst),
    .config_changed (config_changed),
    .config_apb     (config_apb),
    .config_pending (config_pending),
    .clk            (clk),
    .rst            (rst_config),
    .config_core    (config_core),
    .test_mode      (test_mode)
  );

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
