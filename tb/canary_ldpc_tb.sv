// Canary-LDPC top-level testbench

`timescale 1ns/1ps

module canary_ldpc_tb;

  `include "catalog.svh"

  // stream sizes
  localparam int IN_BEATS = 128;
  localparam int OUT_BEATS = 114;
  localparam int CONFIG_WORDS = 16;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_MAX_ITER = 12'h010;
  localparam logic [11:0] ADDRESS_TRIAL_ITER = 12'h014;
  localparam logic [11:0] ADDRESS_TRIALS = 12'h018;
  localparam logic [11:0] ADDRESS_UC_LIMIT = 12'h01C;
  localparam logic [11:0] ADDRESS_CHANNEL_MAP = 12'h020;
  localparam logic [11:0] ADDRESS_FLIP_MAG = 12'h024;
  localparam logic [11:0] ADDRESS_TRIAL_POLICY = 12'h040;
  localparam logic [11:0] ADDRESS_CODEWORDS = 12'h080;
  localparam logic [11:0] ADDRESS_FAILED = 12'h084;
  localparam logic [11:0] ADDRESS_RECOVERED = 12'h088;
  localparam logic [11:0] ADDRESS_FRAME_ERRORS = 12'h08C;
  localparam logic [11:0] ADDRESS_ITERATION_CYCLES = 12'h090;
  localparam logic [11:0] ADDRESS_RECOVERY_START_CYCLES = 12'h094;
  localparam logic [11:0] ADDRESS_RECOVERY_CYCLES = 12'h098;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  // limits and bounds of the specification
  localparam int RECOVERY_START_LIMIT = 256;
  localparam int SEARCH_STEPS = 64;
  localparam int READY_AFTER_RESET = 8;
  localparam int SNAPSHOT_PCLK = 4;

  // Judge llr_ready and dec_valid by rst_n as sampled RESET_LAG edges earlier.
  // Both must read 0 from the fourth edge after rst_n falls to the third edge
  // after it rises, which are the edges whose sample three edges back is low.
  localparam int RESET_LAG = 3;

  // Judge a core-register access only this long after rst_n last moved,
  // because the reset state reaches the APB domain through synchronizers.
  localparam realtime CROSSING_SETTLE = 40.0;

  // Drive bench inputs this long after a clock edge, never on it
  localparam realtime DRIVE_DELAY = 0.1;

  localparam realtime APB_PERIOD = 5.0;

  // Bound the fixed part of a decode: load to first read, drain, zero test,
  // saved-best copy and the output prefetch. Used only as a sanity margin.
  localparam int FIXED_LATENCY = 320;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic llr_valid = 1'b0;
  logic llr_ready;
  logic llr_last = 1'b0;
  logic [215:0] llr_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic dec_last;
  logic [71:0] dec_data;
  logic [31:0] dec_status;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  canary_ldpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .dec_status(dec_status),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [215:0] channel_words [CODEWORDS * IN_BEATS];
  logic [71:0] expected_words [CODEWORDS * OUT_BEATS];
  logic [31:0] expected_status [CODEWORDS];
  logic [31:0] config_words [CONFIGS * CONFIG_WORDS];
  logic [7:0] codeword_config [CODEWORDS];

  // Take the limits of the lane count that the block is built with
  int lanes = 36;
  int lane_scale = 2;
  int iteration_limit = 820;
  int recovery_limit = 56000;
  int iteration_reads = 768;

  // run state
  string test_name = "";
  int errors = 0;
  int reported = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit checks_enabled = 1'b0;
  real period_ns = 0.943;
  realtime clock_low = 0.471;
  realtime clock_high = 0.472;

  // core clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_low = $floor(period_ns * 500.0) / 1000.0;
    clock_high = period_ns - clock_low;
    forever begin
      #(clock_low) clk = 1'b1;
      #(clock_high) clk = 1'b0;
    end
  end

  // APB clock, started off the core clock's grid
  initial begin
    #(1.3);
    forever begin
      #(APB_PERIOD / 2.0) pclk = 1'b1;
      #(APB_PERIOD / 2.0) pclk = 1'b0;
    end
  end

  // Report a mismatch and count it
  function automatic void fail(input string message);
    errors++;
    if (reported < 200) begin
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    end
    reported++;
  endfunction

  function automatic string describe_status(input logic [31:0] status);
    return $sformatf("pass=%0d recovered=%0d uc_limit=%0d trials=%0d iterations=%0d weight=%0d sequence=%0d",
                     status[0], status[1], status[2], status[6:3], status[11:7], status[21:12], status[29:22]);
  endfunction

  // Print the result and stop
  task automatic end_run();
    if (deliveries.size() == 0) begin
      fail("no codeword was delivered");
    end
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d codewords still outstanding at the end", expect_queue.size()));
    end
    $display("run %s ended at cycle %0d with %0d codewords delivered", test_name, cycle, deliveries.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Configuration images

  function automatic logic [31:0] config_field(input int index, input int field);
    return config_words[index * CONFIG_WORDS + field];
  endfunction

  function automatic int config_max_iter(input int index);
    int value;
    value = int'(config_field(index, 0) & 32'h1F);
    return (value == 0) ? 1 : value;
  endfunction

  function automatic int config_trial_iter(input int index);
    int value;
    value = int'(config_field(index, 1) & 32'h1F);
    return (value == 0) ? 1 : value;
  endfunction

  // Expected deliveries

  typedef struct {
    int codeword;
    int number;
    longint loaded_cycle;
  } expect_t;

  typedef struct {
    int codeword;
    logic [31:0] status;
    longint latency;
    bit clean;
  } delivery_t;

  expect_t expect_queue[$];
  delivery_t deliveries[$];
  int sequence_next = 0;

  // tallies since the last core reset, for the counters
  int delivered_count = 0;
  int failed_count = 0;
  int recovered_count = 0;
  int frame_error_count = 0;
  bit interval_seen = 1'b0;
  int trial_iterations_max = 0;
  bit trial_seen = 1'b0;

  // input framing as the block must see it
  int in_beat = 0;
  int in_frame_beats = 0;
  bit in_frame_bad = 1'b0;
  int llr_tag = 0;

  // output stream state
  int out_beat = 0;
  int out_mismatches = 0;
  bit out_first_seen = 1'b0;
  bit spurious_reported = 1'b0;
  longint out_first_cycle = 0;
  longint last_dec_last_cycle = -1;
  bit hold_active = 1'b0;
  logic [71:0] held_data;
  logic [31:0] held_status;
  logic held_last;

  // core reset tracking
  int core_reset_epoch = 0;
  int ready_wait_cycles = -1;
  bit rst_n_sampled = 1'b0;
  bit [RESET_LAG:0] rst_n_history = '0;
  bit ports_live = 1'b0;
  bit ports_released = 1'b0;
  realtime core_reset_moved_at = 0.0;

  always @(rst_n) begin
    core_reset_moved_at = $realtime;
    if (!rst_n) begin
      core_reset_epoch++;
    end
  end

  // Clear what a core reset discards
  task automatic flush_after_core_reset();
    if (expect_queue.size() != 0 && checks_enabled) begin
      $display("core reset dropped %0d pending codewords", expect_queue.size());
    end
    expect_queue.delete();
    sequence_next = 0;
    delivered_count = 0;
    failed_count = 0;
    recovered_count = 0;
    frame_error_count = 0;
    interval_seen = 1'b0;
    trial_iterations_max = 0;
    trial_seen = 1'b0;
    in_beat = 0;
    in_frame_beats = 0;
    in_frame_bad = 1'b0;
    out_beat = 0;
    out_mismatches = 0;
    out_first_seen = 1'b0;
    hold_active = 1'b0;
    last_dec_last_cycle = -1;
  endtask

  // Record a completed codeword
  task automatic complete_codeword(input expect_t entry);
    logic [31:0] status;
    int trial_iterations;
    int configuration;
    delivery_t record;
    status = expected_status[entry.codeword];
    delivered_count++;
    if (!status[0]) begin
      failed_count++;
    end
    if (status[1]) begin
      recovered_count++;
    end

    // Note whether any decode ran a second iteration
    configuration = int'(codeword_config[entry.codeword]);
    if (status[0] && status[6:3] == 0) begin
      if (status[11:7] >= 2) begin
        interval_seen = 1'b1;
      end
    end else if (config_max_iter(configuration) >= 2) begin
      interval_seen = 1'b1;
    end
    if (status[6:3] != 0) begin
      if (config_trial_iter(configuration) >= 2 && (!status[1] || status[6:3] >= 2)) begin
        interval_seen = 1'b1;
      end
      if (status[1] && status[11:7] >= 2) begin
        interval_seen = 1'b1;
      end
    end

    // Count the trial iterations that the decision needed at least
    if (status[6:3] != 0) begin
      trial_seen = 1'b1;
      if (status[1]) begin
        trial_iterations = (int'(status[6:3]) - 1) * config_trial_iter(configuration) + int'(status[11:7]);
      end else begin
        trial_iterations = int'(status[6:3]) * config_trial_iter(configuration);
      end
      if (trial_iterations > trial_iterations_max) begin
        trial_iterations_max = trial_iterations;
      end
    end

    record.codeword = entry.codeword;
    record.status = status;
    record.latency = out_first_cycle - entry.loaded_cycle;
    record.clean = (last_dec_last_cycle <= entry.loaded_cycle);
    deliveries.push_back(record);
    if (out_mismatches == 0) begin
      $display("codeword %0d ok (sequence %0d, latency %0d): %s", entry.codeword, entry.number,
               record.latency, describe_status(status));
    end else begin
      fail($sformatf("codeword %0d (sequence %0d) delivered with %0d bad beats", entry.codeword,
                     entry.number, out_mismatches));
    end
  endtask

  // Check both streams at every core clock edge
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles * lane_scale) begin
      fail($sformatf("watchdog: run exceeded %0d cycles, %0d codewords outstanding",
                     watchdog_cycles * lane_scale, expect_queue.size()));
      end_run();
    end

    // Delay rst_n to where the ports show it
    rst_n_history = {rst_n_history[RESET_LAG-1:0], rst_n};
    if (!rst_n_history[RESET_LAG] && ports_live) begin
      flush_after_core_reset();
    end
    ports_live = rst_n_history[RESET_LAG];
    ports_released = &rst_n_history;
    if (!ports_live) begin
      in_beat = 0;
      in_frame_beats = 0;
      in_frame_bad = 1'b0;
      hold_active = 1'b0;
      if (checks_enabled) begin
        if (llr_ready !== 1'b0) begin
          fail("llr_ready high during core reset");
        end
        if (dec_valid !== 1'b0) begin
          fail("dec_valid high during core reset");
        end
      end
    end
    if (rst_n && !rst_n_sampled) begin
      ready_wait_cycles = 0;
    end
    rst_n_sampled = rst_n;

    // Expect llr_ready soon after a core reset ends
    if (rst_n && ready_wait_cycles >= 0) begin
      if (llr_ready === 1'b1 && ports_released) begin
        ready_wait_cycles = -1;
      end else begin
        ready_wait_cycles++;
        if (checks_enabled && ready_wait_cycles > READY_AFTER_RESET) begin
          fail($sformatf("llr_ready still low %0d cycles after rst_n rose", ready_wait_cycles));
          ready_wait_cycles = -1;
        end
      end
    end

    // Follow the framing of accepted beats
    if (ports_live && llr_valid && llr_ready === 1'b1) begin
      if (llr_last) begin
        if (in_beat == IN_BEATS - 1 && !in_frame_bad) begin
          expect_queue.push_back('{codeword: llr_tag, number: sequence_next, loaded_cycle: cycle});
          sequence_next = (sequence_next + 1) % 256;
        end else begin
          frame_error_count++;
          $display("frame of %0d beats discarded", in_frame_beats + 1);
        end
        in_beat = 0;
        in_frame_beats = 0;
        in_frame_bad = 1'b0;
      end else begin
        in_frame_beats++;
        if (in_beat >= IN_BEATS - 1) begin
          in_frame_bad = 1'b1;
        end else begin
          in_beat++;
        end
      end
    end

    // Hold a beat while dec_ready is low
    if (checks_enabled && ports_live && hold_active) begin
      if (dec_valid !== 1'b1) begin
        fail($sformatf("dec_valid fell while beat %0d waited for dec_ready", out_beat));
      end else if (dec_data !== held_data || dec_status !== held_status || dec_last !== held_last) begin
        fail($sformatf("beat %0d changed while held: data %h -> %h, status %h -> %h, last %b -> %b", out_beat,
                       held_data, dec_data, held_status, dec_status, held_last, dec_last));
      end
    end
    hold_active = ports_live && dec_valid === 1'b1 && dec_ready === 1'b0;
    held_data = dec_data;
    held_status = dec_status;
    held_last = dec_last;

    // Note the first beat of a codeword
    if (checks_enabled && dec_valid === 1'b1 && ports_live) begin
      if (expect_queue.size() == 0) begin
        if (!spurious_reported) begin
          fail("dec_valid with no codeword outstanding");
          spurious_reported = 1'b1;
        end
      end else if (!out_first_seen) begin
        out_first_seen = 1'b1;
        out_first_cycle = cycle;
      end
    end

    // Compare every accepted beat
    if (checks_enabled && dec_valid === 1'b1 && dec_ready === 1'b1 && ports_live) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected beat accepted: data %h status %h", dec_data, dec_status));
      end else begin
        expect_t entry;
        logic [71:0] want_data;
        logic [31:0] want_status;
        entry = expect_queue[0];
        want_data = expected_words[entry.codeword * OUT_BEATS + out_beat];
        want_status = expected_status[entry.codeword];
        want_status[29:22] = entry.number[7:0];
        if (dec_data !== want_data) begin
          out_mismatches++;
          if (out_mismatches <= 4) begin
            fail($sformatf("codeword %0d beat %0d: data expected %h got %h (%0d bits differ)", entry.codeword,
                           out_beat, want_data, dec_data, $countones(want_data ^ dec_data)));
          end
        end
        if (dec_status !== want_status) begin
          out_mismatches++;
          if (out_mismatches <= 4) begin
            fail($sformatf("codeword %0d beat %0d: status expected %h (%s) got %h (%s)", entry.codeword, out_beat,
                           want_status, describe_status(want_status), dec_status, describe_status(dec_status)));
          end
        end
        if (dec_last !== (out_beat == OUT_BEATS - 1)) begin
          out_mismatches++;
          fail($sformatf("codeword %0d beat %0d: dec_last is %b", entry.codeword, out_beat, dec_last));
        end
        if (out_beat == OUT_BEATS - 1) begin
          complete_codeword(entry);
          void'(expect_queue.pop_front());
          last_dec_last_cycle = cycle;
          out_beat = 0;
          out_mismatches = 0;
          out_first_seen = 1'b0;
        end else begin
          out_beat++;
        end
      end
    end
  end

  // Decoded-data receiver

  int ready_percent = 100;
  bit ready_hold_low = 1'b0;

  always @(posedge clk) begin
    if (ready_hold_low) begin
      dec_ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      dec_ready <= 1'b1;
    end else begin
      dec_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // LLR source

  int gap_percent = 0;
  int gap_max = 1;

  typedef struct {
    int codeword;
    int beats;
    int epoch;
  } frame_t;

  frame_t frame_queue[$];
  int frame_beat = 0;
  bit beat_offered = 1'b0;
  bit gap_chosen = 1'b0;
  int idle_left = 0;

  // Queue a frame of a codeword's beats, llr_last on the final one
  task automatic send_frame(input int codeword, input int beats);
    frame_queue.push_back('{codeword: codeword, beats: beats, epoch: core_reset_epoch});
  endtask

  task automatic wait_source_idle();
    while (frame_queue.size() != 0) begin
      @(posedge clk);
    end
  endtask

  // Offer queued beats with random idle cycles between them
  always @(posedge clk) begin
    if (beat_offered && llr_ready === 1'b1 && rst_n) begin
      beat_offered = 1'b0;
      gap_chosen = 1'b0;
      frame_beat++;
      if (frame_beat == frame_queue[0].beats) begin
        void'(frame_queue.pop_front());
        frame_beat = 0;
      end
    end

    // Drop a frame that a core reset cut short
    if (frame_queue.size() != 0 && frame_queue[0].epoch != core_reset_epoch) begin
      void'(frame_queue.pop_front());
      frame_beat = 0;
      beat_offered = 1'b0;
      gap_chosen = 1'b0;
    end

    if (!beat_offered && frame_queue.size() != 0) begin
      if (!gap_chosen) begin
        gap_chosen = 1'b1;
        idle_left = (gap_percent > 0 && $urandom_range(99) < gap_percent) ? $urandom_range(gap_max, 1) : 0;
      end
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        beat_offered = 1'b1;
      end
    end

    // Drive noise on the data and llr_last while idle
    if (beat_offered) begin
      llr_valid <= 1'b1;
      llr_last <= (frame_beat == frame_queue[0].beats - 1);
      llr_data <= channel_words[frame_queue[0].codeword * IN_BEATS + frame_beat % IN_BEATS];
      llr_tag <= frame_queue[0].codeword;
    end else begin
      llr_valid <= 1'b0;
      llr_last <= 1'($urandom_range(1));
      llr_data <= 216'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    end
  end

  // APB master

  bit apb_busy = 1'b0;
  int apb_waits = 0;

  // Run one transfer; wait_limit is the number of wait states allowed
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, input int wait_limit);
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    apb_waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && apb_waits <= wait_limit + 8) begin
      apb_waits++;
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    if (apb_waits > wait_limit) begin
      fail($sformatf("APB %s of 0x%03h took %0d wait states, %0d allowed", write ? "write" : "read", address,
                     apb_waits, wait_limit));
    end
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom_range(1));
    paddr = 12'($urandom());
    pwdata = $urandom();
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error, 0);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of 0x%03h got pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error, 0);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of 0x%03h got pslverr", address));
    end
  endtask

  // Read and compare, with the expected pslverr
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic expect_error,
                            input string name);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error, 0);
    if (error !== expect_error || data !== expected) begin
      fail($sformatf("read %s (0x%03h): expected %h pslverr %b, got %h pslverr %b", name, address, expected,
                     expect_error, data, error));
    end
  endtask

  task automatic apb_expect_write_error(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error, 0);
    if (error !== 1'b1) begin
      fail($sformatf("write to %s (0x%03h) completed without pslverr", name, address));
    end
  endtask

  // Wait for the counter snapshots to cross
  task automatic wait_snapshot();
    repeat (24) @(posedge clk);
    repeat (SNAPSHOT_PCLK + 4) @(posedge pclk);
  endtask

  // Configuration

  int current_config = 0;

  function automatic logic [11:0] config_address(input int field);
    case (field)
      0: return ADDRESS_MAX_ITER;
      1: return ADDRESS_TRIAL_ITER;
      2: return ADDRESS_TRIALS;
      3: return ADDRESS_UC_LIMIT;
      4: return ADDRESS_CHANNEL_MAP;
      5: return ADDRESS_FLIP_MAG;
      default: return ADDRESS_TRIAL_POLICY + 12'(4 * (field - 6));
    endcase
  endfunction

  // Write a configuration image, MAX_ITER last
  task automatic write_config(input int index);
    for (int field = 13; field >= 0; field--) begin
      apb_write(config_address(field), config_field(index, field));
    end
  endtask

  // Wait until the core holds every write so far
  task automatic wait_config_taken();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1]) begin
      fail("config_pending never cleared");
    end
  endtask

  // Program a configuration image and wait for the core to take it
  task automatic program_config(input int index);
    write_config(index);
    wait_config_taken();
    current_config = index;
    $display("configuration %0d programmed", index);
  endtask

  // Send one codeword under its own configuration
  task automatic send_codeword(input int codeword);
    if (int'(codeword_config[codeword]) != current_config) begin
      wait_source_idle();
      program_config(int'(codeword_config[codeword]));
    end
    send_frame(codeword, IN_BEATS);
  endtask

  task automatic send_list(input int list[$]);
    foreach (list[i]) begin
      send_codeword(list[i]);
    end
  endtask

  // Wait until every loaded codeword has been delivered
  task automatic wait_delivered(input int limit_cycles);
    longint start;
    wait_source_idle();
    repeat (2) @(posedge clk);
    start = cycle;
    while (expect_queue.size() != 0 && cycle - start < limit_cycles * lane_scale) begin
      @(posedge clk);
    end
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d codewords not delivered within %0d cycles (next: codeword %0d)", expect_queue.size(),
                     limit_cycles, expect_queue[0].codeword));
    end
    repeat (32) @(posedge clk);
  endtask

  // Counters and figures

  int figure_iteration = 0;
  int figure_recovery_start = 0;
  int figure_recovery = 0;

  task automatic check_counters();
    wait_snapshot();
    apb_expect(ADDRESS_CODEWORDS, delivered_count, 1'b0, "CODEWORDS");
    apb_expect(ADDRESS_FAILED, failed_count, 1'b0, "FAILED");
    apb_expect(ADDRESS_RECOVERED, recovered_count, 1'b0, "RECOVERED");
    apb_expect(ADDRESS_FRAME_ERRORS, frame_error_count, 1'b0, "FRAME_ERRORS");
    $display("counters: %0d delivered, %0d failed, %0d recovered, %0d frame errors", delivered_count, failed_count,
             recovered_count, frame_error_count);
  endtask

  // Read the three figure registers
  task automatic read_figures();
    logic [31:0] value;
    wait_snapshot();
    apb_read(ADDRESS_ITERATION_CYCLES, value);
    figure_iteration = int'(value);
    apb_read(ADDRESS_RECOVERY_START_CYCLES, value);
    figure_recovery_start = int'(value);
    apb_read(ADDRESS_RECOVERY_CYCLES, value);
    figure_recovery = int'(value);
    $display("figures: iteration_cycles %0d, recovery_start_cycles %0d, recovery_cycles %0d", figure_iteration,
             figure_recovery_start, figure_recovery);
  endtask

  // An iteration reads all 384 circulants, one every 72 / LANES cycles
  function automatic void check_iteration_figure();
    if (interval_seen) begin
      if (figure_iteration < iteration_reads || figure_iteration > iteration_limit) begin
        fail($sformatf("ITERATION_CYCLES %0d outside %0d..%0d", figure_iteration, iteration_reads, iteration_limit));
      end
    end else if (figure_iteration > iteration_limit) begin
      fail($sformatf("ITERATION_CYCLES %0d above %0d", figure_iteration, iteration_limit));
    end
  endfunction

  // Read the figure registers and hold them to the limits and to the ports
  task automatic check_figures();
    read_figures();
    check_iteration_figure();

    // Recovery walks 64 search steps before the first trial read
    if (trial_seen) begin
      if (figure_recovery_start < SEARCH_STEPS || figure_recovery_start > RECOVERY_START_LIMIT) begin
        fail($sformatf("RECOVERY_START_CYCLES %0d outside %0d..%0d", figure_recovery_start, SEARCH_STEPS,
                       RECOVERY_START_LIMIT));
      end
      if (figure_recovery < trial_iterations_max * iteration_reads + SEARCH_STEPS) begin
        fail($sformatf("RECOVERY_CYCLES %0d below %0d trial iterations of %0d reads", figure_recovery,
                       trial_iterations_max, iteration_reads));
      end
      if (figure_recovery > recovery_limit) begin
        fail($sformatf("RECOVERY_CYCLES %0d above %0d", figure_recovery, recovery_limit));
      end
    end else if (figure_recovery_start > RECOVERY_START_LIMIT || figure_recovery > recovery_limit) begin
      fail("recovery figures above their limits");
    end
    if (figure_recovery_start > figure_recovery) begin
      fail("RECOVERY_START_CYCLES above RECOVERY_CYCLES");
    end
  endtask

  // Compare the port latencies with the figure registers
  task automatic check_latencies();
    int longest_recovery;
    int iteration_bound;
    longest_recovery = 0;
    iteration_bound = (figure_iteration != 0) ? figure_iteration : iteration_limit;
    foreach (deliveries[i]) begin
      delivery_t first;
      int iterations;
      int main_iterations;
      first = deliveries[i];
      iterations = int'(first.status[11:7]);
      main_iterations = config_max_iter(int'(codeword_config[first.codeword]));

      // Bound a converged decode by its iterations
      if (first.status[0] && !first.status[1] && first.status[6:3] == 0 && first.clean) begin
        if (first.latency > longint'(iterations * iteration_bound + FIXED_LATENCY)) begin
          fail($sformatf("codeword %0d: %0d cycles from llr_last to dec_valid, over %0d iterations of %0d plus %0d",
                         first.codeword, first.latency, iterations, iteration_bound, FIXED_LATENCY));
        end
        if (first.latency < longint'((iterations - 1) * iteration_reads + SEARCH_STEPS)) begin
          fail($sformatf("codeword %0d: %0d cycles from llr_last to dec_valid, too few for %0d iterations",
                         first.codeword, first.latency, iterations));
        end

        // Take the iteration period from two converged decodes
        for (int j = 0; j < i; j++) begin
          delivery_t second;
          int steps;
          longint difference;
          second = deliveries[j];
          steps = iterations - int'(second.status[11:7]);
          if (second.status[0] && !second.status[1] && second.status[6:3] == 0 && second.clean && steps > 0) begin
            difference = first.latency - second.latency;
            if (difference < longint'(steps * iteration_reads - 16)
                || difference > longint'(steps * figure_iteration + 16)) begin
              fail($sformatf("codewords %0d and %0d: %0d cycles for %0d more iterations, ITERATION_CYCLES %0d",
                             first.codeword, second.codeword, difference, steps, figure_iteration));
            end else begin
              $display("codewords %0d and %0d: %0d more iterations took %0d cycles", first.codeword, second.codeword,
                       steps, difference);
            end
          end
        end
      end

      // A recovery lies within its codeword's latency
      if (first.status[6:3] != 0 || first.status[2]) begin
        if (first.latency > longest_recovery) begin
          longest_recovery = int'(first.latency);
        end
        if (first.clean && first.status[6:3] != 0
            && first.latency > longint'(main_iterations * iteration_bound + figure_recovery + FIXED_LATENCY)) begin
          fail($sformatf("codeword %0d: latency %0d over main decode plus RECOVERY_CYCLES %0d", first.codeword,
                         first.latency, figure_recovery));
        end
      end
    end
    if (figure_recovery > longest_recovery) begin
      fail($sformatf("RECOVERY_CYCLES %0d longer than any recovering codeword's latency %0d", figure_recovery,
                     longest_recovery));
    end
  endtask

  // Resets

  // Pick a point inside a clk cycle, clear of both edges
  function automatic realtime random_phase();
    int span;
    span = int'(period_ns * 1000.0) - 120;
    return 0.05 + real'($urandom_range(span)) / 1000.0;
  endfunction

  // Classify a core-register access by the settled core reset state
  function automatic int core_state_at(input realtime started);
    if (core_reset_moved_at > started - CROSSING_SETTLE) begin
      return 2;
    end
    return rst_n ? 0 : 1;
  endfunction

  // Runs

  `include "canary_ldpc_tb_runs.svh"

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes == 72) begin
      lane_scale = 1;
      iteration_limit = 420;
      recovery_limit = 30000;
      iteration_reads = 384;
    end

    // Load the vectors
    $readmemh("tests/cases/codewords.hex", channel_words);
    $readmemh("tests/cases/expected.hex", expected_words);
    $readmemh("tests/cases/status.hex", expected_status);
    $readmemh("tests/cases/configs.hex", config_words);
    $readmemh("tests/cases/codeword_config.hex", codeword_config);
    $display("run %s: %0d codewords, %0d configurations, %0d lanes, clk period %0.3f ns", test_name, CODEWORDS,
             CONFIGS, lanes, period_ns);

    // Reset both domains, releasing them apart
    repeat (8) @(posedge pclk);
    #(0.7);
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    checks_enabled = 1'b1;
    repeat (12) @(posedge pclk);

    run_test();
    end_run();
  end

endmodule
