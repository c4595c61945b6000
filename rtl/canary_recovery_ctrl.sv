// Codeword and recovery sequencer

module canary_recovery_ctrl
  import canary_ldpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [4:0]   config_max_iter,
  input  logic [4:0]   config_trial_iter,
  input  logic [3:0]   config_trials,
  input  logic [4:0]   config_uc_limit,
  input  logic [71:0]  config_policy,

  output logic         load_allowed,
  input  logic         codeword_start,
  input  logic         codeword_loaded,
  input  logic         codeword_abort,

  output logic         decode_start,
  output logic [4:0]   decode_limit,
  output logic         decode_trial,
  input  logic         decode_done,
  input  logic         decode_converged,
  input  logic [4:0]   decode_iterations,
  input  logic         decode_first_read,

  output logic         collect_start,
  output logic         collect_list,
  input  logic         collect_done,
  input  logic [9:0]   collect_count,

  output logic         copy_start,
  output logic         copy_search,
  input  logic         copy_done,
  input  logic         search_done,

  output logic         candidate_clear,
  output logic         vote_start,
  input  logic         vote_done,
  output logic         trial_setup,
  output logic [8:0]   trial_policy,
  input  logic [2:0]   trial_bias_count,

  output logic         output_start,
  output logic [31:0]  output_status,
  input  logic         output_busy,

  output logic [31:0]  figure_recovery_start_cycles,
  output logic [31:0]  figure_recovery_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    LOADING,
    DECODE,
    COLLECT,
    COPY_WAIT,
    COPY,
    SEARCH,
    SETTLE,
    VOTE,
    TRIAL_SETUP,
    TRIAL_PICK,
    TRIAL_CHECK,
    TRIAL,
    WEIGHT,
    VERDICT
  } state_t;

  // What follows the copy in progress
  typedef enum logic [1:0] {
    AFTER_DELIVER,
    AFTER_SEARCH,
    AFTER_NEXT_TRIAL
  } after_copy_t;

  state_t       state;
  after_copy_t  after_copy;

  logic [4:0]   max_iter;
  logic [4:0]   trial_iter;
  logic [3:0]   trials;
  logic [4:0]   uc_limit;
  logic [71:0]  policy;

  logic [3:0]   trial;
  logic [3:0]   trials_run;
  logic [9:0]   best_weight;
  logic [4:0]   best_iterations;
  logic         status_pass;
  logic         status_recovered;
  logic         status_uc_limit;
  logic [7:0]   sequence_number;
  logic         search_finished;
  logic         copy_finished;
  logic         settle_wait;
  logic         collected;
  logic [9:0]   collected_count;
  logic         over_limit;
  logic         better;

  logic         recovering;
  logic         start_timing;
  logic [31:0]  recovery_timer;
  logic [31:0]  recovery_start_longest;
  logic [31:0]  recovery_longest;

  // Take the configuration with the codeword's first beat
  always_ff @(posedge clk) begin
    if (codeword_start) begin
      max_iter <= config_max_iter;
      trial_iter <= config_trial_iter;
      trials <= config_trials;
      uc_limit <= config_uc_limit;
      policy <= config_policy;
    end
  end

  assign load_allowed = state == IDLE || state == LOADING;

  // Register the UC count and its comparisons before the states use them
  always_ff @(posedge clk) begin
    if (rst) begin
      collected <= 1'b0;
    end else begin
      collected <= collect_done;
    end
    collected_count <= collect_count;
    over_limit <= collect_count > 10'(uc_limit);
    better <= collect_count < best_weight;
  end

  // Step through decode, recovery and delivery
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      after_copy <= AFTER_DELIVER;
      trial <= 4'd0;
      trials_run <= 4'd0;
      best_weight <= 10'd0;
      best_iterations <= 5'd0;
      status_pass <= 1'b0;
      status_recovered <= 1'b0;
      status_uc_limit <= 1'b0;
      search_finished <= 1'b0;
      copy_finished <= 1'b0;
      settle_wait <= 1'b0;
      recovering <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (codeword_start) begin
            state <= LOADING;
          end
        end

        LOADING: begin
          if (codeword_abort) begin
            state <= IDLE;
          end else if (codeword_loaded) begin
            state <= DECODE;
            trial <= 4'd0;
            trials_run <= 4'd0;
                  status_pass <= 1'b0;
            status_recovered <= 1'b0;
            status_uc_limit <= 1'b0;
            recovering <= 1'b0;
          end
        end

        DECODE: begin
          if (decode_done) begin
            best_iterations <= decode_iterations;
            if (decode_converged) begin
              status_pass <= 1'b1;
              best_weight <= 10'd0;
              after_copy <= AFTER_DELIVER;
              state <= COPY_WAIT;
            end else begin
              recovering <= 1'b1;
              state <= COLLECT;
            end
          end
        end

        COLLECT: begin
          if (collected) begin
            best_weight <= collected_count;
            if (over_limit) begin
              status_uc_limit <= 1'b1;
              after_copy <= AFTER_DELIVER;
            end else begin
              after_copy <= AFTER_SEARCH;
            end
            state <= COPY_WAIT;
          end
        end

        COPY_WAIT: begin
          if (!output_busy) begin
            search_finished <= after_copy != AFTER_SEARCH;
            copy_finished <= 1'b0;
            state <= (after_copy == AFTER_SEARCH) ? SEARCH : COPY;
          end
        end

        COPY: begin
          if (copy_done) begin
            if (after_copy == AFTER_NEXT_TRIAL) begin
              trial <= trial + 4'd1;
              state <= TRIAL_SETUP;
            end else begin
              state <= VERDICT;
            end
          end
        end

        SEARCH: begin
          if (search_done) begin
            search_finished <= 1'b1;
          end
          if (copy_done) begin
            copy_finished <= 1'b1;
          end
          if ((search_finished || search_done) && (copy_finished || copy_done)) begin
            settle_wait <= 1'b1;
            state <= SETTLE;
          end
        end

        // Give the candidate file two cycles to place the last names
        SETTLE: begin
          settle_wait <= 1'b0;
          if (!settle_wait) begin
            state <= VOTE;
          end
        end

        VOTE: begin
          if (vote_done) begin
            state <= TRIAL_SETUP;
          end
        end

        // Give the vote a cycle to count the trial's candidates
        TRIAL_SETUP: begin
          state <= (trial == trials) ? VERDICT : TRIAL_PICK;
        end

        TRIAL_PICK: begin
          state <= TRIAL_CHECK;
        end

        TRIAL_CHECK: begin
          if (trial_bias_count == 3'd0) begin
            trial <= trial + 4'd1;
            state <= TRIAL_SETUP;
          end else begin
            trials_run <= trials_run + 4'd1;
            state <= TRIAL;
          end
        end

        TRIAL: begin
          if (decode_done) begin
            if (decode_converged) begin
              status_pass <= 1'b1;
              status_recovered <= 1'b1;
              best_weight <= 10'd0;
              best_iterations <= decode_iterations;
              after_copy <= AFTER_DELIVER;
              state <= COPY_WAIT;
            end else begin
              state <= WEIGHT;
            end
          end
        end

        WEIGHT: begin
          if (collected) begin
            if (better) begin
              best_weight <= collected_count;
              best_iterations <= trial_iter;
              after_copy <= AFTER_NEXT_TRIAL;
              state <= COPY_WAIT;
            end else begin
              trial <= trial + 4'd1;
              state <= TRIAL_SETUP;
            end
          end
        end

        VERDICT: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Start the units as their states begin
  assign decode_start = (state == LOADING && codeword_loaded && !codeword_abort) || (state == TRIAL_CHECK && trial_bias_count != 3'd0);
  assign decode_limit = (state == DECODE) ? max_iter : trial_iter;
  assign decode_trial = state == TRIAL;
  assign collect_start = (state == DECODE && decode_done && !decode_converged) || (state == TRIAL && decode_done && !decode_converged);
  assign collect_list = state == DECODE;
  assign copy_start = state == COPY_WAIT && !output_busy;
  assign copy_search = after_copy == AFTER_SEARCH;
  assign candidate_clear = collect_start && state == DECODE;
  assign vote_start = state == SETTLE && !settle_wait;
  assign trial_setup = state == TRIAL_SETUP && trial != trials;
  assign trial_policy = policy[9 * trial[2:0] +: 9];

  // Deliver the decision held in saved-best
  always_ff @(posedge clk) begin
    if (rst) begin
      output_start <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      output_start <= state == VERDICT;
      if (output_start) begin
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == VERDICT) begin
      output_status <= '0;
      output_status[STATUS_PASS] <= status_pass;
      output_status[STATUS_RECOVERED] <= status_recovered;
      output_status[STATUS_UC_LIMIT] <= status_uc_limit;
      output_status[STATUS_TRIALS +: 4] <= trials_run;
      output_status[STATUS_ITERATIONS +: 5] <= best_iterations;
      output_status[STATUS_WEIGHT +: 10] <= best_weight;
      output_status[STATUS_SEQUENCE +: 8] <= sequence_number;
    end
  end

  // Time recovery from the failed zero test of the main decode. A recovery
  // has no upper bound (a search pass waits for the previous dec_last), so the
  // timer is as wide as its register and stops at all ones instead of wrapping.
  assign start_timing = state == DECODE && decode_done && !decode_converged;

  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_timer <= 32'd0;
      recovery_start_longest <= 32'd0;
      recovery_longest <= 32'd0;
    end else begin
      if (start_timing) begin
        recovery_timer <= 32'd1;
      end else if (recovery_timer != 32'hFFFF_FFFF) begin
        recovery_timer <= recovery_timer + 32'd1;
      end
      if (state == TRIAL && decode_first_read && trials_run == 4'd1 && recovery_timer > recovery_start_longest) begin
        recovery_start_longest <= recovery_timer;
      end
      if (state == VERDICT && recovering && recovery_timer > recovery_longest) begin
        recovery_longest <= recovery_timer;
      end
    end
  end

  assign figure_recovery_start_cycles = recovery_start_longest;
  assign figure_recovery_cycles = recovery_longest;

endmodule
