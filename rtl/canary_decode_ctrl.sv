// Decode sequencer

module canary_decode_ctrl
  import canary_ldpc_tables_pkg::*;
  import canary_ldpc_pkg::*;
#(
  parameter int LANES = 36
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            start,
  input  logic [4:0]      iteration_limit,
  input  logic            bias_enable,
  input  logic            syndrome_zero,
  output logic            syndrome_clear,
  output logic            done,
  output logic            converged,
  output logic [4:0]      iterations,
  output logic            first_read,

  output logic            read_valid,
  output logic            read_bank,
  output logic            read_channel,
  output logic            read_sign,
  output logic [5:0]      read_address,
  output logic [7:0]      read_sign_address,
  output logic            lookup_valid,
  output logic [6:0]      lookup_column,

  output logic            early_column_valid,
  output logic            early_column_bank,
  output logic [6:0]      early_column_rotate,
  output logic [4:0]      early_column_index,
  output logic            early_column_first,
  output logic            early_column_last,
  output logic            early_column_first_touch,
  output logic            early_column_zero_r,
  output logic            early_column_half,

  output logic            state_read,
  output logic            state_write,
  output logic [7:0]      state_address,
  output logic            state_load_valid,
  output logic [3:0]      state_load_word,
  output logic            state_save_request,
  output logic [3:0]      state_save_word,

  output logic            early_pass2_valid,
  output logic [4:0]      early_pass2_index,
  output logic [5:0]      early_pass2_delay,
  output logic            early_pass2_half,

  output logic            write_request,
  output logic            write_valid,
  output logic            write_bank,
  output logic [5:0]      write_address,
  output logic [7:0]      write_sign_address,
  output logic [3:0]      update_layer,
  output logic [1:0][3:0] update_other_layer,
  output logic [1:0][6:0] update_other_rotate,

  output logic [15:0]     figure_iteration_cycles
);

  localparam int HALVES = 72 / LANES;
  localparam int WRITE_DISTANCE = (HALVES == 2) ? READ_TO_WRITE_36 : READ_TO_WRITE;

  // State macro steps, counted from the edge that registers a layer's first slot lookup
  localparam int STATE_READ_FIRST = 5;
  localparam int STATE_LOAD_FIRST = 8;
  localparam int STATE_SAVE_FIRST = 12;
  localparam int STATE_WRITE_FIRST = 14;
  localparam int STATE_LAST = STATE_WRITE_FIRST + STATE_WORDS - 1;

  // Schedule fields at the lane count
  function automatic logic [4:0] layer_idle(input logic [3:0] layer);
    return (HALVES == 2) ? LAYER_IDLE_36[layer] : 5'(LAYER_IDLE[layer]);
  endfunction

  function automatic logic [1:0] layer_delay(input logic [3:0] layer);
    return (HALVES == 2) ? LAYER_DELAY_36[layer] : 2'(LAYER_DELAY[layer]);
  endfunction

  // Neighbors in the cyclic layer and slot order
  function automatic logic [3:0] next_layer(input logic [3:0] layer);
    return (layer == 4'(LAYERS - 1)) ? 4'd0 : layer + 4'd1;
  endfunction

  function automatic logic [3:0] previous_layer(input logic [3:0] layer);
    return (layer == 4'd0) ? 4'(LAYERS - 1) : layer - 4'd1;
  endfunction

  function automatic logic [8:0] next_slot(input logic [8:0] slot);
    return (slot == 9'(EDGES - 1)) ? 9'd0 : slot + 9'd1;
  endfunction

  logic            begin_decode;
  logic [4:0]      limit;
  logic            biased;
  logic            decision;
  logic            finish;
  logic            finished;
  logic            stopped;
  logic [4:0]      checked_iterations;

  logic            reading;
  logic [8:0]      read_slot;
  logic [3:0]      read_layer;
  logic [4:0]      read_position;
  logic            read_half;
  logic [4:0]      read_idle;
  logic [4:0]      read_iteration;
  // Keep the far and near copies apart through synthesis
  (* keep *) logic issue;
  (* keep *) logic issue_pointer;
  (* keep *) logic issue_layer_last;
  (* keep *) logic layer_last_pointer;
  logic            issue_advance;
  logic            issue_wrap;
  logic            read_stop;
  logic            idle_zero;
  logic            layer_final;
  logic            iteration_final;
  logic            reading_next;
  logic            idle_zero_next;
  logic            layer_last_next;
  logic            layer_final_next;
  logic            iteration_final_next;

  logic            r1_valid;
  logic [6:0]      r1_column;
  logic [1:0]      r1_rank;
  logic [8:0]      r1_slot;
  logic            r1_first_iteration;
  logic [4:0]      r1_position;
  logic            r1_last;
  logic            r1_half;

  logic            s1_valid;
  logic            s1_bank;
  logic            s1_channel;
  logic            s1_zero_r;
  logic [5:0]      s1_address;
  logic [7:0]      s1_sign_address;
  logic [6:0]      s1_column;
  logic [6:0]      s1_rotate;
  logic [4:0]      s1_position;
  logic            s1_first;
  logic            s1_last;
  logic            s1_half;

  logic [6:0]      half_rotate;
  logic [1:0]      column_valid_delay;
  logic [1:0][17:0] column_flags_delay;

  logic [4:0]      pass2_wait;
  logic            pass2_start;
  logic            writing;
  logic [8:0]      write_slot;
  logic [3:0]      write_layer;
  logic [4:0]      write_position;
  logic            write_half;
  logic            emit;
  logic            emit_layer_last;

  logic            qa_valid;
  logic [6:0]      qa_column;
  logic [1:0]      qa_rank;
  logic [3:0]      qa_layer;
  logic [4:0]      qa_position;
  logic [5:0]      qa_delay;
  logic            qa_half;
  logic            qa_iteration_end;

  logic            q0_valid;
  logic [1:0]      q0_rank;
  logic [3:0]      q0_layer;
  logic            q0_half;
  logic            q0_iteration_end;
  logic            q0_bank;
  logic [5:0]      q0_address;
  logic [2:0][3:0] q0_column_layer;
  logic [2:0][6:0] q0_column_shift;
  logic [6:0]      own_shift;
  logic [1:0][6:0] other_shift;

  logic            q1_valid;
  logic            q1_bank;
  logic [5:0]      q1_address;
  logic [7:0]      q1_sign_address;
  logic [3:0]      q1_layer;
  logic [1:0][3:0] q1_other_layer;
  logic [1:0][6:0] q1_other_rotate;

  logic            q2_valid;
  logic [5:0]      iteration_end_delay;

  logic [4:0]      state_step;
  logic [7:0]      state_read_address;
  logic [7:0]      state_write_address;
  logic            state_read_step;
  logic            state_write_step;

  logic            iteration_start;
  logic            later_iteration;
  logic [9:0]      iteration_timer;
  logic [9:0]      iteration_longest;

  // Register the start beside the pipeline it clears, then the decode's
  // limit and bias mode, which recovery sets by its state
  always_ff @(posedge clk) begin
    if (rst) begin
      begin_decode <= 1'b0;
    end else begin
      begin_decode <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_decode) begin
      limit <= iteration_limit;
      biased <= bias_enable;
    end
  end

  // Decide the decode at the zero test of each iteration
  assign decision = iteration_end_delay[5];
  assign finish = decision && (syndrome_zero || checked_iterations + 5'd1 == limit);

  // Clear the pipeline one edge after the deciding zero test. The stop flag
  // already holds the writes, and the reads and steps of that one edge touch
  // nothing that the next decode or copy uses.
  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else begin
      finished <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      converged <= 1'b0;
      iterations <= 5'd0;
      checked_iterations <= 5'd0;
    end else begin
      done <= finish;
      if (begin_decode) begin
        checked_iterations <= 5'd0;
      end else if (decision) begin
        checked_iterations <= checked_iterations + 5'd1;
      end
      if (finish) begin
        converged <= syndrome_zero;
        iterations <= checked_iterations + 5'd1;
      end
    end
  end

  assign syndrome_clear = begin_decode;

  // Step the read pointer through the schedule. Its decisions come from
  // flags registered one edge ahead, and it keeps its own copy of the issue
  // and layer-end flags apart from the copy that drives the read pipeline.
  assign issue_advance = issue_pointer && (HALVES == 1 || read_half);
  assign issue_wrap = issue_advance && layer_last_pointer && layer_final;
  assign read_stop = issue_wrap && iteration_final;

  always_ff @(posedge clk) begin
    if (rst || finished) begin
      reading <= 1'b0;
    end else if (begin_decode) begin
      reading <= 1'b1;
    end else if (read_stop) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_decode) begin
      read_slot <= 9'd0;
      read_layer <= 4'd0;
      read_position <= 5'd0;
      read_half <= 1'b0;
      read_idle <= 5'd0;
      read_iteration <= 5'd1;
    end else if (!idle_zero) begin
      read_idle <= read_idle - 5'd1;
    end else if (issue_pointer) begin
      read_half <= (HALVES == 2) ? !read_half : 1'b0;
      if (issue_advance) begin
        read_slot <= next_slot(read_slot);
        if (layer_last_pointer) begin
          read_position <= 5'd0;
          read_idle <= layer_idle(read_layer);
          read_layer <= next_layer(read_layer);
          if (layer_final) begin
            read_iteration <= read_iteration + 5'd1;
          end
        end else begin
          read_position <= read_position + 5'd1;
        end
      end
    end
  end

  // Look ahead one edge for the pointer's flags
  always_comb begin
    if (rst || finished) begin
      reading_next = 1'b0;
    end else if (begin_decode) begin
      reading_next = 1'b1;
    end else begin
      reading_next = reading && !read_stop;
    end

    if (begin_decode) begin
      idle_zero_next = 1'b1;
    end else if (!idle_zero) begin
      idle_zero_next = read_idle == 5'd1;
    end else if (issue_advance && layer_last_pointer) begin
      idle_zero_next = layer_idle(read_layer) == 5'd0;
    end else begin
      idle_zero_next = 1'b1;
    end

    if (begin_decode) begin
      layer_last_next = LAYER_COUNT[0] == 5'd1;
      layer_final_next = LAYERS == 1;
      iteration_final_next = iteration_limit == 5'd1;
    end else begin
      layer_last_next = layer_last_pointer;
      layer_final_next = layer_final;
      iteration_final_next = iteration_final;
      if (idle_zero && issue_advance) begin
        if (layer_last_pointer) begin
          layer_last_next = LAYER_COUNT[next_layer(read_layer)] == 5'd1;
          layer_final_next = read_layer == 4'(LAYERS - 2);
          if (layer_final) begin
            iteration_final_next = read_iteration + 5'd1 == limit;
          end
        end else begin
          layer_last_next = read_position + 5'd2 == LAYER_COUNT[read_layer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue <= reading_next && idle_zero_next;
    issue_pointer <= reading_next && idle_zero_next;
    idle_zero <= idle_zero_next;
    issue_layer_last <= layer_last_next;
    layer_last_pointer <= layer_last_next;
    layer_final <= layer_final_next;
    iteration_final <= iteration_final_next;
  end

  // Flag each iteration's first read one edge late for the figures
  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_start <= 1'b0;
      first_read <= 1'b0;
    end else begin
      iteration_start <= issue && read_slot == 9'd0 && !read_half;
      first_read <= issue && read_slot == 9'd0 && !read_half && read_iteration == 5'd1;
    end
    later_iteration <= read_iteration != 5'd1;
  end

  // Look up the slot of each read, then its column
  always_ff @(posedge clk) begin
    if (rst || finished) begin
      r1_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      r1_valid <= issue;
      s1_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_column <= SLOT_COLUMN[read_slot];
    r1_rank <= SLOT_RANK[read_slot];
    r1_slot <= read_slot;
    r1_first_iteration <= read_iteration == 5'd1;
    r1_position <= read_position;
    r1_last <= issue_layer_last;
    r1_half <= read_half;
  end

  always_ff @(posedge clk) begin
    s1_bank <= COLUMN_BANK[r1_column];
    s1_address <= COLUMN_ADDRESS[r1_column];
    s1_sign_address <= {COLUMN_ADDRESS[r1_column], r1_rank};
    s1_column <= r1_column;
    s1_channel <= r1_rank == 2'd0 && r1_first_iteration;
    s1_zero_r <= r1_first_iteration;
    if (r1_rank == 2'd0 && r1_first_iteration) begin
      s1_rotate <= COLUMN_SHIFT[r1_column][0];
    end else begin
      s1_rotate <= SLOT_READ_ROTATE[r1_slot];
    end
    s1_position <= r1_position;
    s1_first <= r1_position == 5'd0;
    s1_last <= r1_last;
    s1_half <= r1_half;
  end

  // Read a column once; at 36 lanes its second half is taken from the held macro output
  assign read_valid = s1_valid && !s1_half;
  assign read_bank = s1_bank;
  assign read_channel = s1_channel;
  assign read_sign = s1_valid && !s1_half && !s1_zero_r;
  assign read_address = s1_address;
  assign read_sign_address = s1_sign_address;
  assign lookup_valid = s1_valid && s1_channel && biased;
  assign lookup_column = s1_column;

  // Carry the column flags to one edge before the macro output register. At
  // 36 lanes the second half is taken as a rotation 36 rows further, so the
  // shifter delivers only the rows that the lanes take.
  assign half_rotate = (HALVES == 2 && s1_half) ? ((s1_rotate >= 7'd36) ? s1_rotate - 7'd36 : s1_rotate + 7'd36) : s1_rotate;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid_delay <= '0;
    end else begin
      column_valid_delay <= {column_valid_delay[0], s1_valid};
    end
  end

  always_ff @(posedge clk) begin
    column_flags_delay[0] <= {s1_bank, half_rotate, s1_position, s1_first, s1_last, s1_channel, s1_zero_r, s1_half};
    column_flags_delay[1] <= column_flags_delay[0];
  end

  assign early_column_valid = column_valid_delay[1];
  assign early_column_bank = column_flags_delay[1][17];
  assign {early_column_rotate, early_column_index, early_column_first, early_column_last, early_column_first_touch,
          early_column_zero_r, early_column_half} = column_flags_delay[1][16:0];

  // Start pass 2 of a layer a fixed distance after its last read, six edges
  // ahead of the layer's first write
  always_ff @(posedge clk) begin
    if (rst || finished || begin_decode) begin
      pass2_wait <= 5'd0;
      pass2_start <= 1'b0;
    end else if (issue && (HALVES == 1 || read_half) && issue_layer_last) begin
      pass2_wait <= 5'(WRITE_DISTANCE - HALVES) + 5'(layer_delay(read_layer));
      pass2_start <= 1'b0;
    end else begin
      if (pass2_wait != 5'd0) begin
        pass2_wait <= pass2_wait - 5'd1;
      end
      pass2_start <= pass2_wait == 5'd2;
    end
  end

  assign emit = pass2_start || writing;
  assign emit_layer_last = write_position == LAYER_COUNT[write_layer] - 5'd1;

  always_ff @(posedge clk) begin
    if (rst || finished || begin_decode) begin
      writing <= 1'b0;
    end else if (emit) begin
      writing <= !(emit_layer_last && (HALVES == 1 || write_half));
    end
  end

  always_ff @(posedge clk) begin
    if (begin_decode) begin
      write_slot <= 9'd0;
      write_layer <= 4'd0;
      write_position <= 5'd0;
      write_half <= 1'b0;
    end else if (emit) begin
      write_half <= (HALVES == 2) ? !write_half : 1'b0;
      if (HALVES == 1 || write_half) begin
        write_slot <= next_slot(write_slot);
        if (emit_layer_last) begin
          write_position <= 5'd0;
          write_layer <= next_layer(write_layer);
        end else begin
          write_position <= write_position + 5'd1;
        end
      end
    end
  end

  // Look up the slot of each pass-2 column
  always_ff @(posedge clk) begin
    if (rst || finished) begin
      qa_valid <= 1'b0;
    end else begin
      qa_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    qa_column <= SLOT_COLUMN[write_slot];
    qa_rank <= SLOT_RANK[write_slot];
    qa_layer <= write_layer;
    qa_position <= write_position;
    qa_half <= write_half;
    qa_iteration_end <= emit_layer_last && write_layer == 4'(LAYERS - 1) && (HALVES == 1 || write_half);
    qa_delay <= 6'(HALVES * int'(LAYER_COUNT[write_layer]) + WRITE_DISTANCE - HALVES - 7) + 6'(layer_delay(write_layer));
  end

  // Present pass 2 to the datapath one edge ahead, since its lane groups
  // register the controls again beside their lanes
  assign early_pass2_valid = qa_valid;
  assign early_pass2_index = qa_position;
  assign early_pass2_delay = qa_delay;
  assign early_pass2_half = qa_half;

  // Look up the column of each pass-2 step
  always_ff @(posedge clk) begin
    if (rst || finished) begin
      q0_valid <= 1'b0;
    end else begin
      q0_valid <= qa_valid;
    end
  end

  always_ff @(posedge clk) begin
    q0_half <= qa_half;
    q0_rank <= qa_rank;
    q0_layer <= qa_layer;
    q0_iteration_end <= qa_iteration_end;
    q0_bank <= COLUMN_BANK[qa_column];
    q0_address <= COLUMN_ADDRESS[qa_column];
    for (int j = 0; j < 3; j++) begin
      q0_column_layer[j] <= COLUMN_LAYER[qa_column][j];
      q0_column_shift[j] <= COLUMN_SHIFT[qa_column][j];
    end
  end

  // Find the column's other two layers and the rotations into them
  assign own_shift = q0_column_shift[q0_rank];
  assign other_shift[0] = (q0_rank == 2'd0) ? q0_column_shift[1] : q0_column_shift[0];
  assign other_shift[1] = (q0_rank == 2'd2) ? q0_column_shift[1] : q0_column_shift[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
    end else begin
      q1_valid <= q0_valid && (HALVES == 1 || q0_half);
      q2_valid <= q1_valid;
    end
  end

  always_ff @(posedge clk) begin
    q1_bank <= q0_bank;
    q1_address <= q0_address;
    q1_sign_address <= {q0_address, q0_rank};
    q1_layer <= q0_layer;
    q1_other_layer[0] <= (q0_rank == 2'd0) ? q0_column_layer[1] : q0_column_layer[0];
    q1_other_layer[1] <= (q0_rank == 2'd2) ? q0_column_layer[1] : q0_column_layer[2];
    for (int j = 0; j < 2; j++) begin
      q1_other_rotate[j] <= shift_difference(other_shift[j], own_shift);
    end
  end

  // Present the write as the lanes form its posterior
  always_ff @(posedge clk) begin
    write_bank <= q1_bank;
    write_address <= q1_address;
    write_sign_address <= q1_sign_address;
    update_layer <= q1_layer;
    update_other_layer <= q1_other_layer;
    update_other_rotate <= q1_other_rotate;
  end

  // Stop the writes once the zero test ends the decode. The schedule leaves
  // five edges from an iteration's last write to the next one's first, so
  // the flag is set before the next iteration can write.
  always_ff @(posedge clk) begin
    if (rst || begin_decode) begin
      stopped <= 1'b0;
    end else if (finish) begin
      stopped <= 1'b1;
    end
  end

  assign write_request = q2_valid;
  assign write_valid = q2_valid && !stopped;

  always_ff @(posedge clk) begin
    if (rst || finished) begin
      iteration_end_delay <= '0;
    end else begin
      iteration_end_delay <= {iteration_end_delay[4:0], q0_valid && q0_iteration_end};
    end
  end

  // Read and save the check state around each layer's first read
  always_ff @(posedge clk) begin
    if (rst || finished) begin
      state_step <= 5'd0;
    end else if (issue && read_position == 5'd0 && !read_half) begin
      state_step <= 5'd1;
    end else if (state_step == 5'(STATE_LAST)) begin
      state_step <= 5'd0;
    end else if (state_step != 5'd0) begin
      state_step <= state_step + 5'd1;
    end
  end

  assign state_read_step = state_step >= 5'(STATE_READ_FIRST) && state_step < 5'(STATE_READ_FIRST + STATE_WORDS);
  assign state_write_step = state_step >= 5'(STATE_WRITE_FIRST) && state_step <= 5'(STATE_LAST);

  always_ff @(posedge clk) begin
    if (issue && read_position == 5'd0 && !read_half) begin
      state_read_address <= 8'(STATE_WORDS * int'(next_layer(read_layer)));
      state_write_address <= 8'(STATE_WORDS * int'(previous_layer(read_layer)));
    end else begin
      if (state_read_step) begin
        state_read_address <= state_read_address + 8'd1;
      end
      if (state_write_step) begin
        state_write_address <= state_write_address + 8'd1;
      end
    end
  end

  assign state_read = state_read_step;
  assign state_write = state_write_step;
  assign state_address = state_read_step ? state_read_address : state_write_address;
  assign state_load_valid = state_step >= 5'(STATE_LOAD_FIRST) && state_step < 5'(STATE_LOAD_FIRST + STATE_WORDS);
  assign state_load_word = 4'(state_step - 5'(STATE_LOAD_FIRST));
  assign state_save_request = state_step >= 5'(STATE_SAVE_FIRST) && state_step < 5'(STATE_SAVE_FIRST + STATE_WORDS);
  assign state_save_word = 4'(state_step - 5'(STATE_SAVE_FIRST));

  // Measure the longest iteration, first read to first read. The pipeline
  // never stalls, and an iteration takes at most 820 cycles at 36 lanes
  // (specification, Latency), so the 10-bit timer cannot wrap between two
  // first reads of one decode.
  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_timer <= 10'd0;
      iteration_longest <= 10'd0;
    end else begin
      if (iteration_start) begin
        iteration_timer <= 10'd1;
        if (later_iteration && iteration_timer > iteration_longest) begin
          iteration_longest <= iteration_timer;
        end
      end else begin
        iteration_timer <= iteration_timer + 10'd1;
      end
    end
  end

  assign figure_iteration_cycles = 16'(iteration_longest);

endmodule
