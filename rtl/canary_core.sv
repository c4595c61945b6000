// Decoder core

module canary_core
  import canary_ldpc_tables_pkg::*;
  import canary_ldpc_pkg::*;
#(
  parameter int LANES = 36
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_recovery,
  input  logic         test_mode,

  input  logic [4:0]   config_max_iter,
  input  logic [4:0]   config_trial_iter,
  input  logic [3:0]   config_trials,
  input  logic [4:0]   config_uc_limit,
  input  logic [23:0]  config_channel_map,
  input  logic [5:0]   config_flip_mag,
  input  logic [71:0]  config_policy,

  output logic         load_allowed,
  input  logic         codeword_start,
  input  logic         codeword_loaded,
  input  logic         codeword_abort,
  input  logic         channel_write,
  input  logic         channel_write_bank,
  input  logic [5:0]   channel_write_address,
  input  logic [215:0] channel_write_data,

  output logic         output_start,
  output logic [31:0]  output_status,
  input  logic         output_busy,
  input  logic         best_read,
  input  logic [5:0]   best_read_address,
  output logic [143:0] best_read_data,

  output logic [15:0]  figure_iteration_cycles,
  output logic [31:0]  figure_recovery_start_cycles,
  output logic [31:0]  figure_recovery_cycles
);

  localparam int SELECT_SLICES = CIRCULANT / 8;

  // decode sequencer
  logic                     decode_start;
  logic [4:0]               decode_limit;
  logic                     decode_trial;
  logic                     decode_done;
  logic                     decode_converged;
  logic [4:0]               decode_iterations;
  logic                     decode_first_read;
  logic                     syndrome_clear;

  logic                     read_valid;
  logic                     read_bank;
  logic                     read_channel;
  logic                     read_sign;
  logic [5:0]               read_address;
  logic [7:0]               read_sign_address;
  logic                     lookup_valid;
  logic [6:0]               lookup_column;

  logic                     early_column_valid;
  logic                     early_column_bank;
  logic [6:0]               early_column_rotate;
  logic [4:0]               early_column_index;
  logic                     early_column_first;
  logic                     early_column_last;
  logic                     early_column_first_touch;
  logic                     early_column_zero_r;
  logic                     early_column_half;
  logic [COLUMN_BITS-1:0]   column_data;
  logic [CIRCULANT-1:0]     column_bias;
  logic [CIRCULANT-1:0]     column_sign;

  logic                     state_read;
  logic                     state_write;
  logic [7:0]               state_address;
  logic                     state_load_valid;
  logic [3:0]               state_load_word;
  logic                     state_save_request;
  logic [3:0]               state_save_word;
  logic [127:0]             state_save_data;
  logic [127:0]             state_read_data;

  logic                     early_pass2_valid;
  logic [4:0]               early_pass2_index;
  logic [5:0]               early_pass2_delay;
  logic                     early_pass2_half;
  logic                     writeback_valid;
  logic [COLUMN_BITS-1:0]   writeback_data;
  logic [CIRCULANT-1:0]     writeback_sign;
  logic [CIRCULANT-1:0]     writeback_change;

  logic                     write_request;
  logic                     write_valid;
  logic                     write_bank;
  logic [5:0]               write_address;
  logic [7:0]               write_sign_address;
  logic [3:0]               update_layer;
  logic [1:0][3:0]          update_other_layer;
  logic [1:0][6:0]          update_other_rotate;

  // syndrome and copies
  logic                     syndrome_zero;
  logic [SYNDROME_BITS-1:0] syndrome;
  logic                     copy_start;
  logic                     copy_search;
  logic                     copy_done;
  logic                     copy_read;
  logic [5:0]               copy_address;
  logic                     step_valid;
  logic [5:0]               step_address;
  logic                     step_ready;
  logic [1:0][6:0]          copy_rotate;
  logic [1:0][CIRCULANT-1:0] copy_decision;
  logic                     copy_word_valid;
  logic [BEST_BITS-1:0]     copy_word;
  logic                     best_write;
  logic [5:0]               best_write_address;

  // recovery units
  logic                     collect_start;
  logic                     collect_list;
  logic                     collect_done;
  logic [9:0]               collect_count;
  logic [15:0]              list_valid;
  logic [15:0][3:0]         list_layer;
  logic [15:0][6:0]         list_row;
  logic                     search_done;
  logic [3:0]               name_valid;
  logic [3:0][13:0]         name_address;
  logic [3:0][6:0]          name_value;
  logic [5:0]               name_step;
  logic                     candidate_clear;
  logic [3:0][2:0]          candidate_row;
  logic [3:0]               candidate_valid;
  logic [3:0][13:0]         candidate_address;
  logic [3:0][1:0]          candidate_hit;
  logic [3:0][5:0]          candidate_magnitude;
  logic                     vote_start;
  logic                     vote_done;
  logic                     trial_setup;
  logic [8:0]               trial_policy;
  logic [2:0]               trial_bias_count;
  logic [CIRCULANT-1:0]     bias_mask;
  logic                     bias_erase;

  // memories
  logic [1:0][COLUMN_BITS-1:0]  posterior_read_data;
  logic [1:0][CHANNEL_BITS-1:0] channel_read_data;
  logic [1:0][CIRCULANT-1:0]    sign_read_data;
  logic [1:0]                   posterior_read;
  logic [1:0]                   posterior_write;
  logic [1:0][5:0]              posterior_address;
  logic [1:0]                   channel_read;
  logic [1:0]                   channel_load;
  logic [1:0][5:0]              channel_address;
  logic [1:0]                   sign_read;
  logic [1:0][7:0]              sign_address;

  // Sequence codewords, recovery and delivery
  canary_recovery_ctrl u_recovery_ctrl (
    .clk                          (clk),
    .rst                          (rst_recovery),
    .config_max_iter              (config_max_iter),
    .config_trial_iter            (config_trial_iter),
    .config_trials                (config_trials),
    .config_uc_limit              (config_uc_limit),
    .config_policy                (config_policy),
    .load_allowed                 (load_allowed),
    .codeword_start               (codeword_start),
    .codeword_loaded              (codeword_loaded),
    .codeword_abort               (codeword_abort),
    .decode_start                 (decode_start),
    .decode_limit                 (decode_limit),
    .decode_trial                 (decode_trial),
    .decode_done                  (decode_done),
    .decode_converged             (decode_converged),
    .decode_iterations            (decode_iterations),
    .decode_first_read            (decode_first_read),
    .collect_start                (collect_start),
    .collect_list                 (collect_list),
    .collect_done                 (collect_done),
    .collect_count                (collect_count),
    .copy_start                   (copy_start),
    .copy_search                  (copy_search),
    .copy_done                    (copy_done),
    .search_done                  (search_done),
    .candidate_clear              (candidate_clear),
    .vote_start                   (vote_start),
    .vote_done                    (vote_done),
    .trial_setup                  (trial_setup),
    .trial_policy                 (trial_policy),
    .trial_bias_count             (trial_bias_count),
    .output_start                 (output_start),
    .output_status                (output_status),
    .output_busy                  (output_busy),
    .figure_recovery_start_cycles (figure_recovery_start_cycles),
    .figure_recovery_cycles       (figure_recovery_cycles)
  );

  // Replay the schedule of one decode
  canary_decode_ctrl #(
    .LANES (LANES)
  ) u_decode_ctrl (
    .clk                     (clk),
    .rst                     (rst),
    .start                   (decode_start),
    .iteration_limit         (decode_limit),
    .bias_enable             (decode_trial),
    .syndrome_zero           (syndrome_zero),
    .syndrome_clear          (syndrome_clear),
    .done                    (decode_done),
    .converged               (decode_converged),
    .iterations              (decode_iterations),
    .first_read              (decode_first_read),
    .read_valid              (read_valid),
    .read_bank               (read_bank),
    .read_channel            (read_channel),
    .read_sign               (read_sign),
    .read_address            (read_address),
    .read_sign_address       (read_sign_address),
    .lookup_valid            (lookup_valid),
    .lookup_column           (lookup_column),
    .early_column_valid       (early_column_valid),
    .early_column_bank        (early_column_bank),
    .early_column_rotate      (early_column_rotate),
    .early_column_index       (early_column_index),
    .early_column_first       (early_column_first),
    .early_column_last        (early_column_last),
    .early_column_first_touch (early_column_first_touch),
    .early_column_zero_r      (early_column_zero_r),
    .early_column_half        (early_column_half),
    .state_read              (state_read),
    .state_write             (state_write),
    .state_address           (state_address),
    .state_load_valid        (state_load_valid),
    .state_load_word         (state_load_word),
    .state_save_request      (state_save_request),
    .state_save_word         (state_save_word),
    .early_pass2_valid        (early_pass2_valid),
    .early_pass2_index        (early_pass2_index),
    .early_pass2_delay        (early_pass2_delay),
    .early_pass2_half         (early_pass2_half),
    .write_request           (write_request),
    .write_valid             (write_valid),
    .write_bank              (write_bank),
    .write_address           (write_address),
    .write_sign_address      (write_sign_address),
    .update_layer            (update_layer),
    .update_other_layer      (update_other_layer),
    .update_other_rotate     (update_other_rotate),
    .figure_iteration_cycles (figure_iteration_cycles)
  );

  // Walk both banks for copies and the search pass
  canary_copy_ctrl u_copy_ctrl (
    .clk                (clk),
    .rst                (rst),
    .start              (copy_start),
    .search             (copy_search),
    .step_ready         (step_ready),
    .done               (copy_done),
    .read_valid         (copy_read),
    .read_address       (copy_address),
    .step_valid         (step_valid),
    .step_address       (step_address),
    .copy_rotate        (copy_rotate),
    .copy_word_valid    (copy_word_valid),
    .best_write         (best_write),
    .best_write_address (best_write_address)
  );

  // Keep the syndrome and unrotate copied decisions
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int r = 0; r < CIRCULANT; r++) begin
        copy_decision[bank][r] = posterior_read_data[bank][POSTERIOR_BITS * r + POSTERIOR_BITS - 1];
      end
    end
  end

  canary_syndrome u_syndrome (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (test_mode),
    .clear               (syndrome_clear),
    .update_valid        (write_valid),
    .update_change       (writeback_change),
    .update_layer        (update_layer),
    .update_other_layer  (update_other_layer),
    .update_other_rotate (update_other_rotate),
    .copy_valid          (step_valid),
    .copy_decision       (copy_decision),
    .copy_rotate         (copy_rotate),
    .copy_word_valid     (copy_word_valid),
    .copy_word           (copy_word),
    .syndrome            (syndrome),
    .syndrome_zero       (syndrome_zero)
  );

  // Copy the column selects into each slice of eight rows, so that no select
  // crosses the shifter. The keep attribute stops synthesis from merging the
  // copies.
  for (genvar g = 0; g < SELECT_SLICES; g++) begin : select_slice
    (* keep *) logic [1:0] posterior;
    (* keep *) logic [1:0] channel;
    (* keep *) logic       mapped;

    always_ff @(posedge clk) begin
      posterior[0] <= !early_column_first_touch && !early_column_bank;
      posterior[1] <= !early_column_first_touch && early_column_bank;
      channel[0] <= early_column_first_touch && !early_column_bank;
      channel[1] <= early_column_first_touch && early_column_bank;
      mapped <= early_column_first_touch;
    end

    // A first-touch row carries its 3-bit LLR and its bias flag through the
    // shifter, and the datapath maps it after the rotation
    for (genvar r = 8 * g; r < 8 * g + 8; r++) begin : row
      assign column_data[7*r +: 7] = ({7{posterior[0]}} & posterior_read_data[0][7*r +: 7])
                                   | ({7{posterior[1]}} & posterior_read_data[1][7*r +: 7])
                                   | {4'd0, {3{channel[0]}} & channel_read_data[0][3*r +: 3]}
                                   | {4'd0, {3{channel[1]}} & channel_read_data[1][3*r +: 3]};
      assign column_bias[r] = mapped & bias_mask[r];
      assign column_sign[r] = (posterior[0] & sign_read_data[0][r]) | (posterior[1] & sign_read_data[1][r]);
    end
  end

  canary_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .early_column_valid       (early_column_valid),
    .early_column_rotate      (early_column_rotate),
    .early_column_index       (early_column_index),
    .early_column_first       (early_column_first),
    .early_column_last        (early_column_last),
    .early_column_first_touch (early_column_first_touch),
    .early_column_zero_r      (early_column_zero_r),
    .early_column_half        (early_column_half),
    .column_data              (column_data),
    .column_bias              (column_bias),
    .column_sign              (column_sign),
    .codeword_start           (codeword_start),
    .config_channel_map       (config_channel_map),
    .config_flip_mag          (config_flip_mag),
    .bias_erase               (bias_erase),
    .state_load_valid   (state_load_valid),
    .state_load_word    (state_load_word),
    .state_load_data    (state_read_data),
    .state_save_request (state_save_request),
    .state_save_word    (state_save_word),
    .state_save_data    (state_save_data),
    .early_pass2_valid  (early_pass2_valid),
    .early_pass2_index  (early_pass2_index),
    .early_pass2_delay  (early_pass2_delay),
    .early_pass2_half   (early_pass2_half),
    .writeback_valid    (writeback_valid),
    .writeback_data     (writeback_data),
    .writeback_sign     (writeback_sign),
    .writeback_change   (writeback_change)
  );

  // Collect the unsatisfied checks
  canary_uc_collect u_uc_collect (
    .clk         (clk),
    .rst         (rst_recovery),
    .syndrome    (syndrome),
    .start       (collect_start),
    .list_enable (collect_list),
    .done        (collect_done),
    .count       (collect_count),
    .list_valid  (list_valid),
    .list_layer  (list_layer),
    .list_row    (list_row)
  );

  // Name the variables of the listed checks during the search pass
  canary_search u_search (
    .clk            (clk),
    .rst            (rst_recovery),
    .start          (copy_start && copy_search),
    .list_valid     (list_valid),
    .list_layer     (list_layer),
    .list_row       (list_row),
    .step_valid     (step_valid && copy_search),
    .step_address   (step_address),
    .step_word0     (posterior_read_data[0]),
    .step_word1     (posterior_read_data[1]),
    .step_ready     (step_ready),
    .name_valid     (name_valid),
    .name_address   (name_address),
    .name_value     (name_value),
    .name_step      (name_step),
    .pass_done      (search_done)
  );

  canary_candidate_file u_candidate_file (
    .clk            (clk),
    .rst            (rst_recovery),
    .test_enable    (test_mode),
    .clear          (candidate_clear),
    .name_valid     (name_valid),
    .name_address   (name_address),
    .name_value     (name_value),
    .name_step      (name_step),
    .read_row       (candidate_row),
    .read_valid     (candidate_valid),
    .read_address   (candidate_address),
    .read_hit       (candidate_hit),
    .read_magnitude (candidate_magnitude)
  );

  // Rank the candidates and bias each trial's variables
  canary_vote_bias u_vote_bias (
    .clk                 (clk),
    .rst                 (rst_recovery),
    .test_enable         (test_mode),
    .start_vote          (vote_start),
    .vote_done           (vote_done),
    .read_row            (candidate_row),
    .read_valid          (candidate_valid),
    .read_address        (candidate_address),
    .read_hit            (candidate_hit),
    .read_magnitude      (candidate_magnitude),
    .trial_setup         (trial_setup),
    .trial_policy        (trial_policy),
    .trial_bias_count    (trial_bias_count),
    .lookup_valid        (lookup_valid),
    .lookup_column       (lookup_column),
    .bias_mask           (bias_mask),
    .bias_erase          (bias_erase)
  );

  // Route the requests of each bank, selecting addresses by the write slot so the zero test only gates the enable
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      posterior_read[bank] = (read_valid && !read_channel && read_bank == 1'(bank)) || copy_read;
      posterior_write[bank] = write_valid && write_bank == 1'(bank);
      if (write_request && write_bank == 1'(bank)) begin
        posterior_address[bank] = write_address;
      end else if (copy_read) begin
        posterior_address[bank] = copy_address;
      end else begin
        posterior_address[bank] = read_address;
      end

      channel_read[bank] = read_valid && read_channel && read_bank == 1'(bank);
      channel_load[bank] = channel_write && channel_write_bank == 1'(bank);
      channel_address[bank] = channel_load[bank] ? channel_write_address : read_address;

      sign_read[bank] = read_sign && read_bank == 1'(bank);
      sign_address[bank] = (write_request && write_bank == 1'(bank)) ? write_sign_address : read_sign_address;
    end
  end

  // Posterior banks
  canary_posterior_bank u_posterior0 (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_mode),
    .request_read  (posterior_read[0]),
    .request_write (posterior_write[0]),
    .address       (posterior_address[0]),
    .write_data    (writeback_data),
    .read_data     (posterior_read_data[0])
  );

  canary_posterior_bank u_posterior1 (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_mode),
    .request_read  (posterior_read[1]),
    .request_write (posterior_write[1]),
    .address       (posterior_address[1]),
    .write_data    (writeback_data),
    .read_data     (posterior_read_data[1])
  );

  // Channel memories
  canary_sram_64x256 #(
    .WIDTH (CHANNEL_BITS)
  ) u_channel0 (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_mode),
    .request_read  (channel_read[0]),
    .request_write (channel_load[0]),
    .address       (channel_address[0]),
    .write_data    (channel_write_data),
    .read_data     (channel_read_data[0])
  );

  canary_sram_64x256 #(
    .WIDTH (CHANNEL_BITS)
  ) u_channel1 (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_mode),
    .request_read  (channel_read[1]),
    .request_write (channel_load[1]),
    .address       (channel_address[1]),
    .write_data    (channel_write_data),
    .read_data     (channel_read_data[1])
  );

  // Edge-sign memories, one beside each posterior bank
  canary_sram_256x128 #(
    .WIDTH (CIRCULANT)
  ) u_sign0 (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_mode),
    .request_read  (sign_read[0]),
    .request_write (posterior_write[0]),
    .address       (sign_address[0]),
    .write_data    (writeback_sign),
    .read_data     (sign_read_data[0])
  );

  canary_sram_256x128 #(
    .WIDTH (CIRCULANT)
  ) u_sign1 (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_mode),
    .request_read  (sign_read[1]),
    .request_write (posterior_write[1]),
    .address       (sign_address[1]),
    .write_data    (writeback_sign),
    .read_data     (sign_read_data[1])
  );

  // Check-state memory
  canary_sram_256x128 #(
    .WIDTH (128)
  ) u_check_state (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_mode),
    .request_read  (state_read),
    .request_write (state_write),
    .address       (state_address),
    .write_data    (state_save_data),
    .read_data     (state_read_data)
  );

  // Saved-best memory, written by copies and read by the output
  canary_sram_64x256 #(
    .WIDTH (BEST_BITS)
  ) u_saved_best (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_mode),
    .request_read  (best_read),
    .request_write (best_write),
    .address       (best_write ? best_write_address : best_read_address),
    .write_data    (copy_word),
    .read_data     (best_read_data)
  );

  // Shared ports never see two requesters at once
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(copy_read && read_valid));
      assert (!(channel_write && read_valid && read_channel));
      assert (!(best_write && best_read));
      assert (!write_valid || writeback_valid);
    end
  end

endmodule
