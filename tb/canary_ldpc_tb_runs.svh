// Canary-LDPC testbench runs

  // case lists
  int workload_list[$];
  int converged_one_list[$];
  int converged_several_list[$];
  int recovered_first_list[$];
  int recovered_later_list[$];
  int recovered_late_list[$];
  int failed_list[$];
  int uc_limit_list[$];
  int uc_layer_list[$];
  int candidate_full_list[$];
  int config_list[$];
  int long_trials_list[$];
  int held_stream_list[$];
  int held_search_list[$];

  // Fill the case lists from the catalog
  task automatic load_catalog();
    for (int codeword = 0; codeword < WORKLOAD_COUNT; codeword++) begin
      workload_list.push_back(codeword);
    end
    foreach (CONVERGED_FIRST[i]) converged_one_list.push_back(CONVERGED_FIRST[i]);
    foreach (CONVERGED_SEVERAL[i]) converged_several_list.push_back(CONVERGED_SEVERAL[i]);
    foreach (RECOVERED_TRIAL_0[i]) recovered_first_list.push_back(RECOVERED_TRIAL_0[i]);
    foreach (RECOVERED_TRIAL_2[i]) recovered_later_list.push_back(RECOVERED_TRIAL_2[i]);
    foreach (RECOVERED_LATER[i]) recovered_late_list.push_back(RECOVERED_LATER[i]);
    foreach (FAILED_ALL[i]) failed_list.push_back(FAILED_ALL[i]);
    foreach (UC_LIMIT[i]) uc_limit_list.push_back(UC_LIMIT[i]);
    foreach (ONE_LAYER_16[i]) uc_layer_list.push_back(ONE_LAYER_16[i]);
    foreach (FILE_OVERFLOW[i]) candidate_full_list.push_back(FILE_OVERFLOW[i]);
    foreach (CUSTOM_CONFIG[i]) config_list.push_back(CUSTOM_CONFIG[i]);
    if (lanes == 72) begin
      foreach (LONG_TRIALS_72[i]) long_trials_list.push_back(LONG_TRIALS_72[i]);
    end else begin
      foreach (LONG_TRIALS[i]) long_trials_list.push_back(LONG_TRIALS[i]);
    end
    foreach (HELD_STREAM[i]) held_stream_list.push_back(HELD_STREAM[i]);
    foreach (HELD_SEARCH[i]) held_search_list.push_back(HELD_SEARCH[i]);
  endtask

  // Estimate the decode iterations a codeword needs from its status
  function automatic int case_cost(input int codeword);
    logic [31:0] status;
    int configuration;
    int iterations;
    status = expected_status[codeword];
    configuration = int'(codeword_config[codeword]);
    if (status[0] && status[6:3] == 0) begin
      iterations = int'(status[11:7]);
    end else begin
      iterations = config_max_iter(configuration);
    end
    if (status[1]) begin
      iterations += (int'(status[6:3]) - 1) * config_trial_iter(configuration) + int'(status[11:7]);
    end else begin
      iterations += int'(status[6:3]) * config_trial_iter(configuration);
    end
    return iterations;
  endfunction

  // Pick the shortest case of a list
  function automatic int cheapest_case(input int list[$]);
    int best;
    best = list[0];
    foreach (list[i]) begin
      if (case_cost(list[i]) < case_cost(best)) begin
        best = list[i];
      end
    end
    return best;
  endfunction

  // Pick the shortest case of a list under the reset configuration
  function automatic int default_case(input int list[$]);
    int found[$];
    foreach (list[i]) begin
      if (codeword_config[list[i]] == 0) begin
        found.push_back(list[i]);
      end
    end
    return (found.size() != 0) ? cheapest_case(found) : cheapest_case(list);
  endfunction

  // Pick the UC-limit case with the fewest UCs over its limit
  function automatic int closest_limit_case(input int list[$]);
    int best;
    int best_excess;
    int excess;
    int limit;
    best = list[0];
    best_excess = 1024;
    foreach (list[i]) begin
      limit = int'(config_field(int'(codeword_config[list[i]]), 3) & 32'h1F);
      excess = int'(expected_status[list[i]][21:12]) - ((limit > 16) ? 16 : limit);
      if (excess < best_excess) begin
        best = list[i];
        best_excess = excess;
      end
    end
    return best;
  endfunction

  // Wait until a codeword's stream reaches a beat
  task automatic wait_out_beat(input int codeword, input int beat);
    while (!(expect_queue.size() != 0 && expect_queue[0].codeword == codeword && out_beat >= beat)) begin
      @(posedge clk);
    end
  endtask

  // Wait until a codeword has been loaded
  task automatic wait_loaded(input int codeword);
    bit found;
    found = 1'b0;
    while (!found) begin
      @(posedge clk);
      foreach (expect_queue[i]) begin
        if (expect_queue[i].codeword == codeword) begin
          found = 1'b1;
        end
      end
    end
  endtask

  // Cycles enough for a codeword's main decode to end
  function automatic int decode_cycles(input int codeword);
    return config_max_iter(codeword_config[codeword]) * iteration_limit + FIXED_LATENCY;
  endfunction

  // Find a codeword's delivery record
  function automatic int delivery_index(input int codeword);
    for (int i = deliveries.size() - 1; i >= 0; i--) begin
      if (deliveries[i].codeword == codeword) begin
        return i;
      end
    end
    return -1;
  endfunction

  // workload: sustained stream with short gaps, figures

  int figures_read = 0;

  // Read the figure registers after each delivered codeword. They hold the
  // largest value since core reset, so a line shows a codeword's own figure
  // only where the value rises.
  task automatic watch_figures();
    logic [31:0] iteration;
    logic [31:0] start;
    logic [31:0] recovery;
    int codeword;
    forever begin
      while (deliveries.size() <= figures_read) begin
        @(posedge clk);
      end
      codeword = deliveries[figures_read].codeword;
      repeat (SNAPSHOT_PCLK + 4) @(posedge pclk);
      apb_read(ADDRESS_ITERATION_CYCLES, iteration);
      apb_read(ADDRESS_RECOVERY_START_CYCLES, start);
      apb_read(ADDRESS_RECOVERY_CYCLES, recovery);
      $display("codeword %0d figures so far: iteration_cycles %0d, recovery_start_cycles %0d, recovery_cycles %0d",
               codeword, iteration, start, recovery);
      figures_read++;
    end
  endtask

  task automatic run_workload();
    watchdog_cycles = 160000;
    gap_percent = 10;
    gap_max = 3;
    ready_percent = 90;
    fork
      watch_figures();
    join_none
    send_list(workload_list);
    wait_delivered(60000);
    while (figures_read < deliveries.size()) begin
      @(posedge clk);
    end
    ready_percent = 100;
    check_counters();
    check_figures();
    check_latencies();
    $display("FIGURE iteration_cycles %0d", figure_iteration);
    $display("FIGURE recovery_start_cycles %0d", figure_recovery_start);
    $display("FIGURE recovery_cycles %0d", figure_recovery);
  endtask

  // recovery: by trial 0, by trial 2 after trial 1, failed every trial, then
  // eight failed trials longer than 65,536 cycles

  task automatic run_recovery();
    int list[$];
    int long_case;
    int index;
    int trial_reads;
    longint ceiling;
    watchdog_cycles = 100000;
    list.push_back(cheapest_case(recovered_first_list));
    list.push_back(cheapest_case(recovered_later_list));
    list.push_back(cheapest_case(failed_list));
    gap_percent = 5;
    gap_max = 2;
    send_list(list);
    wait_delivered(60000);
    check_counters();
    check_figures();
    check_latencies();

    // Fail eight trials of 11 iterations (22 at 72 lanes) after a one-iteration decode
    long_case = long_trials_list[0];
    $display("eight failing trials of %0d iterations on codeword %0d", config_trial_iter(codeword_config[long_case]),
             long_case);
    send_codeword(long_case);
    wait_delivered(80000);
    check_counters();
    read_figures();
    check_iteration_figure();

    // Expect every trial iteration's reads, and no more than the codeword's own latency
    index = delivery_index(long_case);
    trial_reads = 8 * config_trial_iter(codeword_config[long_case]) * iteration_reads;
    ceiling = (index < 0) ? 0 : deliveries[index].latency - config_max_iter(codeword_config[long_case]) * iteration_reads;
    $display("RECOVERY_CYCLES %0d after eight failed trials, expected %0d to %0d", figure_recovery,
             trial_reads + SEARCH_STEPS, ceiling);
    if (figure_recovery < trial_reads + SEARCH_STEPS || longint'(figure_recovery) > ceiling) begin
      fail($sformatf("RECOVERY_CYCLES %0d outside %0d..%0d after eight failed trials of %0d reads", figure_recovery,
                     trial_reads + SEARCH_STEPS, ceiling, trial_reads / 8));
    end
    if (figure_recovery_start < SEARCH_STEPS || figure_recovery_start > RECOVERY_START_LIMIT) begin
      fail($sformatf("RECOVERY_START_CYCLES %0d outside %0d..%0d", figure_recovery_start, SEARCH_STEPS,
                     RECOVERY_START_LIMIT));
    end
    check_latencies();
  endtask

  // uc: UC-limit exit behind a held stream, 16 UCs in one layer, reset in mid-recovery

  task automatic run_uc();
    int previous;
    int limited;
    int edge_case;
    int layer_case;
    int polls;
    logic [31:0] data;
    watchdog_cycles = 20000;
    previous = default_case(converged_one_list);
    limited = default_case(uc_limit_list);
    edge_case = closest_limit_case(uc_limit_list);

    // Hold the previous stream while the UC-limit codeword fails
    fork
      begin
        send_codeword(previous);
        send_codeword(limited);
      end
      begin
        wait_out_beat(previous, 5);
        ready_hold_low = 1'b1;
        wait_loaded(limited);
        repeat (decode_cycles(limited) + 400) @(posedge clk);
        $display("releasing dec_ready after codeword %0d failed on its UC count", limited);
        ready_hold_low = 1'b0;
      end
    join
    wait_delivered(20000);

    // Fail on one UC over the limit
    send_codeword(edge_case);
    wait_delivered(20000);
    check_counters();

    // Start recovery from 16 UCs in one layer and read how long the start took
    layer_case = cheapest_case(uc_layer_list);
    send_codeword(layer_case);
    wait_loaded(layer_case);
    polls = 0;
    do begin
      repeat (20) @(posedge pclk);
      apb_read(ADDRESS_RECOVERY_START_CYCLES, data);
      polls++;
    end while (data == 0 && polls < 200 * lane_scale);
    $display("FIGURE recovery_start_cycles %0d", data);
    if (data < SEARCH_STEPS || data > RECOVERY_START_LIMIT) begin
      fail($sformatf("RECOVERY_START_CYCLES %0d outside %0d..%0d with 16 UCs in one layer", data, SEARCH_STEPS,
                     RECOVERY_START_LIMIT));
    end

    // Reset the core in mid-recovery; the workload run delivers this case whole
    $display("core reset in the trials of codeword %0d", layer_case);
    @(negedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (50) @(posedge clk);
    @(negedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_config_taken();

    // The reset clears the counters and the figures
    wait_snapshot();
    apb_expect(ADDRESS_CODEWORDS, 32'h0, 1'b0, "CODEWORDS after core reset");
    apb_expect(ADDRESS_FAILED, 32'h0, 1'b0, "FAILED after core reset");
    apb_expect(ADDRESS_ITERATION_CYCLES, 32'h0, 1'b0, "ITERATION_CYCLES after core reset");
    apb_expect(ADDRESS_RECOVERY_START_CYCLES, 32'h0, 1'b0, "RECOVERY_START_CYCLES after core reset");
    apb_expect(ADDRESS_RECOVERY_CYCLES, 32'h0, 1'b0, "RECOVERY_CYCLES after core reset");
    send_codeword(previous);
    wait_delivered(20000);
    check_counters();
    check_figures();
  endtask

  // candidates: search passes that fill the candidate file

  task automatic run_candidates();
    watchdog_cycles = 20000;

    // Repeat the case to see the file cleared between codewords
    send_list(candidate_full_list);
    send_codeword(candidate_full_list[0]);
    wait_delivered(60000);
    check_counters();
    check_figures();
  endtask

  // backpressure: dec_ready low across the next codeword's convergence, its
  // failure, and a search pass held for 70,000 cycles

  localparam int STREAM_HOLD_CYCLES = 70000;

  task automatic run_backpressure();
    int first;
    int second;
    int third;
    int source;
    int waiting;
    int index;
    longint hold_start;
    longint waiting_loaded;
    longint source_last;
    longint floor_start;
    longint ceiling_start;
    longint ceiling_recovery;
    watchdog_cycles = 90000;
    first = default_case(converged_one_list);
    second = default_case(converged_several_list);
    third = cheapest_case(recovered_first_list);
    fork
      begin
        send_codeword(first);
        send_codeword(second);
        send_codeword(third);
      end
      begin
        wait_out_beat(first, 10);
        ready_hold_low = 1'b1;
        wait_loaded(second);
        repeat (int'(expected_status[second][11:7]) * iteration_limit + FIXED_LATENCY + 200) @(posedge clk);
        $display("releasing dec_ready after codeword %0d converged", second);
        ready_hold_low = 1'b0;
        wait_out_beat(second, 50);
        ready_hold_low = 1'b1;
        wait_loaded(third);
        repeat (decode_cycles(third) + 2000) @(posedge clk);
        $display("releasing dec_ready after codeword %0d failed its main decode", third);
        ready_hold_low = 1'b0;
      end
    join
    wait_delivered(60000);
    check_counters();

    // Hold a stream for 70,000 cycles while the next codeword's search pass waits
    source = held_stream_list[0];
    waiting = held_search_list[0];
    waiting_loaded = 0;
    fork
      begin
        send_codeword(source);
        send_codeword(waiting);
      end
      begin
        wait_out_beat(source, 50);
        ready_hold_low = 1'b1;
        hold_start = cycle;
        $display("dec_ready low for %0d cycles at beat %0d of codeword %0d", STREAM_HOLD_CYCLES, out_beat, source);
        wait_loaded(waiting);
        foreach (expect_queue[i]) begin
          if (expect_queue[i].codeword == waiting) begin
            waiting_loaded = expect_queue[i].loaded_cycle;
          end
        end
        $display("codeword %0d loaded %0d cycles into the hold", waiting, waiting_loaded - hold_start);
        while (cycle - hold_start < STREAM_HOLD_CYCLES) begin
          @(posedge clk);
        end
        ready_hold_low = 1'b0;
        while (delivery_index(source) < 0) begin
          @(posedge clk);
        end
        source_last = last_dec_last_cycle;
      end
    join
    wait_delivered(20000);
    check_counters();
    read_figures();
    check_iteration_figure();

    // The search pass starts after the held dec_last, the zero test came one decode after the load
    floor_start = source_last + SEARCH_STEPS - (waiting_loaded + decode_cycles(waiting));
    ceiling_start = source_last + RECOVERY_START_LIMIT - (waiting_loaded + iteration_reads);
    $display("RECOVERY_START_CYCLES %0d behind the held stream, expected %0d to %0d", figure_recovery_start,
             floor_start, ceiling_start);
    if (longint'(figure_recovery_start) < floor_start || longint'(figure_recovery_start) > ceiling_start) begin
      fail($sformatf("RECOVERY_START_CYCLES %0d outside %0d..%0d with the search pass held %0d cycles",
                     figure_recovery_start, floor_start, ceiling_start, source_last - waiting_loaded));
    end

    // The recovery ends within the codeword's own latency
    index = delivery_index(waiting);
    ceiling_recovery = (index < 0) ? 0 : deliveries[index].latency - iteration_reads;
    if (figure_recovery < figure_recovery_start || longint'(figure_recovery) > ceiling_recovery) begin
      fail($sformatf("RECOVERY_CYCLES %0d outside %0d..%0d", figure_recovery, figure_recovery_start,
                     ceiling_recovery));
    end
  endtask

  // framing: gaps, llr_last early and late

  task automatic run_framing();
    int good;
    watchdog_cycles = 10000;
    good = default_case(converged_one_list);
    gap_percent = 30;
    gap_max = 5;
    send_codeword(good);

    // llr_last on beat 39
    send_frame(good, 40);
    send_codeword(good);

    // beat 127 without llr_last, llr_last on beat 130
    send_frame(good, 131);
    send_codeword(good);

    // llr_last on beat 0
    send_frame(good, 1);
    send_codeword(good);
    wait_source_idle();

    // two bad frames back to back, no gaps
    gap_percent = 0;
    send_frame(good, 127);
    send_frame(good, 129);
    send_codeword(good);
    wait_source_idle();
    wait_delivered(20000);
    if (frame_error_count != 5) begin
      fail($sformatf("bench counted %0d framing errors, 5 sent", frame_error_count));
    end
    check_counters();
  endtask

  // core_reset: rst_n alone in mid-load, mid-decode and mid-stream

  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_accesses = 0;
  int traffic_refused = 0;

  // Keep APB busy, judging core registers by the settled reset state
  task automatic apb_traffic();
    logic [31:0] data;
    logic error;
    realtime started;
    int state;
    traffic_running = 1'b1;
    while (traffic_on) begin
      apb_transfer(1'b0, ADDRESS_ID, 32'h0, data, error, 0);
      if (presetn && (data !== ID_VALUE || error !== 1'b0)) begin
        fail($sformatf("ID read %h pslverr %b during traffic", data, error));
      end
      started = $realtime;
      apb_transfer(1'b0, ADDRESS_CODEWORDS, 32'h0, data, error, 0);
      state = core_state_at(started);
      if (state == 1) begin
        traffic_refused++;
        if (error !== 1'b1 || data !== 32'h0) begin
          fail($sformatf("CODEWORDS read during core reset: %h pslverr %b", data, error));
        end
      end
      if (state == 0 && error !== 1'b0) begin
        fail("CODEWORDS read with the core running got pslverr");
      end
      started = $realtime;
      apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, data, error, 0);
      state = core_state_at(started);
      if (error !== 1'b0 || (state != 2 && data[0] !== (state == 1))) begin
        fail($sformatf("STATUS read %h pslverr %b with the core %s", data, error, state == 1 ? "in reset" : "running"));
      end
      traffic_accesses += 3;
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running) begin
      @(posedge pclk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      apb_traffic();
    join_none
  endtask

  // Reset the core beside APB traffic, then offer a beat and an access at once
  task automatic core_reset_with_traffic(input int codeword, input int low_cycles);
    logic [31:0] data;
    logic error;
    @(negedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    stop_traffic();

    // Offer the codeword through the reset and its first cycle after
    send_frame(codeword, IN_BEATS);
    repeat (4) @(posedge clk);
    @(posedge pclk);
    #(1.0);
    @(negedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    apb_transfer(1'b1, ADDRESS_FLIP_MAG, config_field(current_config, 5), data, error, 0);
    if (error !== 1'b0) begin
      fail("configuration write right after the core reset got pslverr");
    end
    apb_expect(ADDRESS_ID, ID_VALUE, 1'b0, "ID");
    start_traffic();
  endtask

  // Short core reset with a frame queued behind it
  task automatic probe_core_reset(input int low_edges, input int codeword, input string where);
    int release_edge;
    int ready_edge;

    // Queue the frame only after the fall has moved the reset epoch, or the
    // source would drop it as cut short
    @(posedge clk);
    #(random_phase());
    rst_n = 1'b0;
    #(0.01);
    send_frame(codeword, IN_BEATS);
    $display("core reset %s, %0d edges low", where, low_edges);

    // Expect both handshakes low from the fourth edge until the release
    release_edge = low_edges + 3;
    for (int edge_count = 1; edge_count <= release_edge; edge_count++) begin
      @(posedge clk);
      if (edge_count >= 4) begin
        if (llr_valid !== 1'b1 || dec_ready !== 1'b1) begin
          fail($sformatf("bench let llr_valid or dec_ready fall at edge %0d of the reset", edge_count));
        end
        if (llr_ready !== 1'b0) begin
          fail($sformatf("llr_ready high with llr_valid at edge %0d after rst_n fell (%s)", edge_count, where));
        end
        if (dec_valid !== 1'b0) begin
          fail($sformatf("dec_valid high with dec_ready at edge %0d after rst_n fell (%s)", edge_count, where));
        end
      end
      if (edge_count == low_edges) begin
        #(random_phase());
        rst_n = 1'b1;
      end
    end

    // Expect llr_ready within 8 cycles of the rise
    ready_edge = 3;
    while (llr_ready !== 1'b1 && ready_edge <= READY_AFTER_RESET) begin
      @(posedge clk);
      ready_edge++;
    end
    if (llr_ready !== 1'b1) begin
      fail($sformatf("llr_ready still low %0d edges after rst_n rose (%s)", ready_edge, where));
    end else begin
      $display("llr_ready high at edge %0d after rst_n rose", ready_edge);
    end
  endtask

  task automatic run_core_reset();
    int kept;
    int loaded;
    int decoded;
    int streamed;
    int pending_polls;
    int beat;
    realtime pclk_edge;
    logic [31:0] data;
    watchdog_cycles = 25000;
    loaded = default_case(converged_one_list);
    decoded = default_case(converged_several_list);
    streamed = default_case(converged_one_list);
    kept = config_list[0];
    gap_percent = 10;
    gap_max = 2;
    start_traffic();

    // Reset in mid-load
    send_codeword(loaded);
    while (in_beat < 60) begin
      @(posedge clk);
    end
    $display("core reset in mid-load");
    core_reset_with_traffic(loaded, 220);
    wait_delivered(20000);

    // Reset in mid-decode
    send_codeword(decoded);
    wait_loaded(decoded);
    repeat (500) @(posedge clk);
    $display("core reset in mid-decode");
    core_reset_with_traffic(decoded, 200);
    wait_delivered(20000);

    // Reset in mid-stream
    ready_percent = 70;
    send_codeword(streamed);
    wait_out_beat(streamed, 40);
    $display("core reset in mid-stream");
    core_reset_with_traffic(streamed, 240);
    wait_delivered(20000);
    ready_percent = 100;

    // Short resets in mid-load with llr_valid high on every cycle
    gap_percent = 0;
    repeat (3) begin
      beat = $urandom_range(120, 1);
      send_codeword(loaded);
      while (in_beat < beat) begin
        @(posedge clk);
      end
      probe_core_reset($urandom_range(7, 2), loaded, $sformatf("after load beat %0d", in_beat));
      wait_delivered(20000);
    end

    // Short resets in mid-stream with dec_ready high
    repeat (3) begin
      beat = $urandom_range(100, 1);
      send_codeword(streamed);
      wait_out_beat(streamed, beat);
      probe_core_reset($urandom_range(7, 2), streamed, $sformatf("after output beat %0d", out_beat));
      wait_delivered(20000);
    end
    gap_percent = 10;

    // Keep a configuration across a reset in mid-decode
    stop_traffic();
    send_codeword(kept);
    start_traffic();
    wait_loaded(kept);
    repeat (200) @(posedge clk);
    $display("core reset under configuration %0d", current_config);
    @(negedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (100) @(posedge clk);
    @(negedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    stop_traffic();

    // Wait for the configuration to reach the core again
    wait_config_taken();
    send_codeword(kept);
    wait_delivered(40000);

    // Keep it across the shortest reset, two clock edges placed so that the
    // core's reset, from the third edge after rst_n falls to the edge after it
    // ends, lies between two pclk edges. The APB side then sees nothing of the
    // reset unless the core keeps asking for a copy.
    if (4.0 * period_ns >= APB_PERIOD) begin
      fail($sformatf("a short core reset at a %0.3f ns clock does not fit between two pclk edges", period_ns));
    end
    @(posedge pclk);
    pclk_edge = $realtime;
    while ($realtime < pclk_edge + 1.5 * APB_PERIOD - 5.0 * period_ns) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    $display("short core reset under configuration %0d, %0.3f ns after a pclk edge", current_config,
             $realtime - pclk_edge);
    repeat (2) @(posedge clk);
    @(negedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // Expect the resend to show in config_pending, then the configuration in the decode
    repeat (4) @(posedge pclk);
    pending_polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, data);
      if (data[1]) begin
        pending_polls++;
      end
    end while (data[1] && pending_polls < 200);
    $display("config_pending read 1 on %0d polls after the short reset", pending_polls);
    if (pending_polls == 0) begin
      fail("config_pending never set after the short core reset");
    end
    if (data[1]) begin
      fail("config_pending never cleared after the short core reset");
    end
    send_codeword(kept);
    wait_delivered(40000);
    for (int field = 0; field < 14; field++) begin
      apb_read(config_address(field), data);
      if (data !== config_field(current_config, field)) begin
        fail($sformatf("register 0x%03h after core reset: expected %h got %h", config_address(field),
                       config_field(current_config, field), data));
      end
    end
    check_counters();
    check_figures();
    $display("%0d APB accesses ran beside the core resets, %0d core reads judged inside a reset", traffic_accesses,
             traffic_refused);
    if (traffic_refused == 0) begin
      fail("no core register read fell inside a core reset");
    end
  endtask

  // apb_reset: presetn alone during a decode

  task automatic run_apb_reset();
    int held;
    int after;
    logic [31:0] data;
    logic error;
    watchdog_cycles = 10000;
    held = config_list[0];
    after = default_case(converged_several_list);

    // Load a codeword under its own configuration
    send_codeword(held);
    wait_loaded(held);
    start_traffic();
    repeat (300) @(posedge clk);
    stop_traffic();

    // Reset the APB domain with an access pending
    @(negedge pclk);
    presetn = 1'b0;
    $display("APB reset during the decode of codeword %0d", held);
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = ADDRESS_ID;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    repeat (6) begin
      @(posedge pclk);
      if (pready !== 1'b0) begin
        fail("pready high during the APB reset");
      end
    end
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;

    // Access in the first cycle after the reset
    apb_transfer(1'b0, ADDRESS_ID, 32'h0, data, error, 3);
    if (data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("first access after APB reset: ID %h pslverr %b", data, error));
    end
    $display("first access after APB reset took %0d wait states", apb_waits);

    // Registers are back at their reset values
    apb_expect(ADDRESS_ID, ID_VALUE, 1'b0, "ID");
    for (int field = 0; field < 14; field++) begin
      apb_expect(config_address(field), config_field(0, field), 1'b0, "configuration register");
    end
    current_config = 0;
    wait_config_taken();

    // The held decode ends with its own configuration, later ones with reset values
    wait_delivered(40000);
    send_codeword(after);
    wait_delivered(20000);
    check_counters();
  endtask

  // apb: register map, errors, core registers during a core reset

  task automatic check_reset_values();
    apb_expect(ADDRESS_ID, ID_VALUE, 1'b0, "ID");
    apb_expect(ADDRESS_STATUS, 32'h0, 1'b0, "STATUS");
    apb_expect(ADDRESS_MAX_ITER, 32'd8, 1'b0, "MAX_ITER");
    apb_expect(ADDRESS_TRIAL_ITER, 32'd8, 1'b0, "TRIAL_ITER");
    apb_expect(ADDRESS_TRIALS, 32'd8, 1'b0, "TRIALS");
    apb_expect(ADDRESS_UC_LIMIT, 32'd16, 1'b0, "UC_LIMIT");
    apb_expect(ADDRESS_CHANNEL_MAP, 32'h0C08_0402, 1'b0, "CHANNEL_MAP");
    apb_expect(ADDRESS_FLIP_MAG, 32'h20, 1'b0, "FLIP_MAG");
    apb_expect(ADDRESS_TRIAL_POLICY + 0, 32'h10F, 1'b0, "TRIAL_POLICY[0]");
    apb_expect(ADDRESS_TRIAL_POLICY + 4, 32'h001, 1'b0, "TRIAL_POLICY[1]");
    apb_expect(ADDRESS_TRIAL_POLICY + 8, 32'h002, 1'b0, "TRIAL_POLICY[2]");
    apb_expect(ADDRESS_TRIAL_POLICY + 12, 32'h004, 1'b0, "TRIAL_POLICY[3]");
    apb_expect(ADDRESS_TRIAL_POLICY + 16, 32'h008, 1'b0, "TRIAL_POLICY[4]");
    apb_expect(ADDRESS_TRIAL_POLICY + 20, 32'h003, 1'b0, "TRIAL_POLICY[5]");
    apb_expect(ADDRESS_TRIAL_POLICY + 24, 32'h005, 1'b0, "TRIAL_POLICY[6]");
    apb_expect(ADDRESS_TRIAL_POLICY + 28, 32'h006, 1'b0, "TRIAL_POLICY[7]");
    apb_expect(ADDRESS_CODEWORDS, 32'h0, 1'b0, "CODEWORDS");
    apb_expect(ADDRESS_FAILED, 32'h0, 1'b0, "FAILED");
    apb_expect(ADDRESS_RECOVERED, 32'h0, 1'b0, "RECOVERED");
    apb_expect(ADDRESS_FRAME_ERRORS, 32'h0, 1'b0, "FRAME_ERRORS");
    apb_expect(ADDRESS_ITERATION_CYCLES, 32'h0, 1'b0, "ITERATION_CYCLES");
    apb_expect(ADDRESS_RECOVERY_START_CYCLES, 32'h0, 1'b0, "RECOVERY_START_CYCLES");
    apb_expect(ADDRESS_RECOVERY_CYCLES, 32'h0, 1'b0, "RECOVERY_CYCLES");
  endtask

  function automatic logic [31:0] field_mask(input int field);
    case (field)
      0, 1, 3: return 32'h1F;
      2: return 32'hF;
      4: return 32'h3F3F_3F3F;
      5: return 32'h3F;
      default: return 32'h1FF;
    endcase
  endfunction

  task automatic run_apb();
    logic [31:0] pattern;
    logic [11:0] unmapped [12];
    logic [11:0] read_only [9];
    logic [31:0] data;
    logic error;
    int started_with;
    int first;
    int second;
    int kept;
    watchdog_cycles = 20000;
    unmapped = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h060, 12'h07C, 12'h09C, 12'h0A0, 12'h100, 12'h800,
                 12'hFFC};
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_CODEWORDS, ADDRESS_FAILED, ADDRESS_RECOVERED,
                  ADDRESS_FRAME_ERRORS, ADDRESS_ITERATION_CYCLES, ADDRESS_RECOVERY_START_CYCLES,
                  ADDRESS_RECOVERY_CYCLES};

    // Reset values, once the reset copy has reached the core
    wait_config_taken();
    check_reset_values();

    // Address bits 1:0 are ignored
    apb_expect(ADDRESS_ID | 12'h3, ID_VALUE, 1'b0, "ID at byte 3");
    apb_expect(ADDRESS_MAX_ITER | 12'h1, 32'd8, 1'b0, "MAX_ITER at byte 1");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'h0, 1'b1, "unmapped address");
      apb_expect_write_error(unmapped[i], 32'hFFFF_FFFF, "unmapped address");
    end

    // Read-only registers refuse writes and keep their values
    foreach (read_only[i]) begin
      apb_expect_write_error(read_only[i], 32'hFFFF_FFFF, "read-only register");
    end
    apb_expect(ADDRESS_ID, ID_VALUE, 1'b0, "ID after write");
    apb_expect(ADDRESS_CODEWORDS, 32'h0, 1'b0, "CODEWORDS after write");
    apb_expect(ADDRESS_FRAME_ERRORS, 32'h0, 1'b0, "FRAME_ERRORS after write");

    // Writable fields, unused bits read 0
    for (int round = 0; round < 4; round++) begin
      for (int field = 0; field < 14; field++) begin
        case (round)
          0: pattern = 32'hFFFF_FFFF;
          1: pattern = 32'h0;
          2: pattern = 32'hAAAA_AAAA;
          default: pattern = $urandom();
        endcase
        apb_write(config_address(field), pattern ^ 32'(field));
        apb_expect(config_address(field), (pattern ^ 32'(field)) & field_mask(field), 1'b0, "writable register");
      end
    end

    // Restore the reset values
    program_config(0);
    apb_expect(ADDRESS_STATUS, 32'h0, 1'b0, "STATUS after configuration");

    // Core registers refuse access during a core reset, configuration does not
    kept = config_list[0];
    started_with = int'(codeword_config[kept]);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge pclk);
    apb_read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b1 || data[31:2] !== '0) begin
      fail($sformatf("STATUS in core reset reads %h", data));
    end
    apb_expect(ADDRESS_CODEWORDS, 32'h0, 1'b1, "CODEWORDS in core reset");
    apb_expect(ADDRESS_RECOVERY_CYCLES, 32'h0, 1'b1, "RECOVERY_CYCLES in core reset");
    apb_expect_write_error(ADDRESS_FRAME_ERRORS, 32'h1, "FRAME_ERRORS in core reset");
    write_config(started_with);
    apb_expect(ADDRESS_ID, ID_VALUE, 1'b0, "ID in core reset");
    @(negedge clk);
    #(0.2);
    rst_n = 1'b1;
    current_config = started_with;
    wait_config_taken();
    apb_expect(ADDRESS_STATUS, 32'h0, 1'b0, "STATUS after core reset");

    // A configuration written in the core reset reaches the core
    send_codeword(kept);
    wait_delivered(40000);

    // A write during a decode waits for the next codeword
    first = cheapest_case(failed_list);
    second = kept;
    if (codeword_config[first] == codeword_config[second]) begin
      second = default_case(converged_one_list);
    end
    send_codeword(first);
    while (in_beat < 20) begin
      @(posedge clk);
    end
    write_config(int'(codeword_config[second]));
    apb_read(ADDRESS_STATUS, data);
    if (!data[1]) begin
      fail("config_pending clear right after a write during a decode");
    end
    wait_config_taken();
    current_config = int'(codeword_config[second]);
    send_codeword(second);
    wait_delivered(40000);
    check_counters();
  endtask

  // config: codewords under other configurations

  task automatic run_config();
    logic [31:0] data;
    watchdog_cycles = 20000;
    foreach (config_list[i]) begin
      send_codeword(config_list[i]);

      // The registers read back what was written
      for (int field = 0; field < 14; field++) begin
        apb_read(config_address(field), data);
        if (data !== config_field(current_config, field)) begin
          fail($sformatf("register 0x%03h: expected %h got %h", config_address(field),
                         config_field(current_config, field), data));
        end
      end
    end
    wait_delivered(60000);
    check_counters();
    check_figures();
  endtask

  // back_to_back: no gaps on either stream

  task automatic run_back_to_back();
    int several;
    int single;
    int limited;
    int list[$];
    watchdog_cycles = 20000;
    gap_percent = 0;
    ready_percent = 100;
    several = default_case(converged_several_list);
    single = default_case(converged_one_list);
    limited = default_case(uc_limit_list);
    list = {several, several, single, limited, several, single};
    send_list(list);
    wait_delivered(40000);
    check_counters();
    check_figures();
    check_latencies();
  endtask

  task automatic run_test();
    load_catalog();
    case (test_name)
      "workload": run_workload();
      "recovery": run_recovery();
      "uc": run_uc();
      "candidates": run_candidates();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb": run_apb();
      "config": run_config();
      "back_to_back": run_back_to_back();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask
