// Inversion engine. We turn the settled heaps into per-token slot lists, one slice of 128 tokens at a time: a count
// pass sets a bitmap bit per kept entry in the token table, an offset pass turns the bitmaps into counts and running
// slot offsets, and a scatter pass writes each entry to offset plus its rank among the token's bits. One sweep of the
// heaps serves the count pass of slice j and the scatter pass of slice j-1. Each step read keeps only the entries of
// those two slices, in a single step register that count picks drain into small per-macro queues and scatter picks
// drain into the slot write path, and a new step may land beside entries that are still waiting.
module inversion
  import rosetown_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_en,
  input  logic                           batch_valid,
  input  logic [10:0]                    batch_tokens,
  input  logic [7:0]                     batch_expert_base,
  input  logic [31:0]                    batch_stamp,
  input  logic [NUM_BANKS-1:0]           bank_done,
  output logic                           heap_release,
  output logic                           read_valid,
  output logic [6:0]                     read_step,
  input  logic [NUM_BANKS-1:0]           read_data_valid,
  input  logic [NUM_BANKS*5-1:0]         read_entry_valid,
  input  logic [NUM_BANKS*5*16-1:0]      read_entry_score,
  input  logic [NUM_BANKS*5*TOKEN_W-1:0] read_entry_token,
  input  logic [NUM_BANKS*5*3-1:0]       read_entry_expert,
  output logic                           slot_write_valid,
  input  logic                           slot_write_ready,
  output logic [10:0]                    slot_write_addr,
  output logic [38:0]                    slot_write_data,
  output logic                           stream_batch_valid,
  output logic [10:0]                    stream_tokens,
  output logic [7:0]                     stream_expert_base,
  output logic [31:0]                    stream_stamp,
  output logic                           slice_valid,
  output logic [11:0]                    slice_slots_end,
  input  logic                           stream_done,
  output logic                           sweep_done,
  output logic                           busy
);

  localparam int EPB = experts_per_bank(NUM_BANKS);
  localparam int LOCAL_W = (EPB > 1) ? $clog2(EPB) : 1;
  localparam int STEPS = ODD_WORDS_PER_EXPERT * EPB;
  localparam int READS = STEPS + EPB;
  localparam int STEP_W = $clog2(READS + 1);
  localparam int ENTRIES = NUM_BANKS * 4;
  localparam int HALF = ENTRIES / 2;
  localparam int MACROS = 4;
  localparam int OUT_DEPTH = 3;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    HEAP,
    OFFSET,
    DRAIN
  } phase_t;

  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] x);
    return x & (~x + 1'b1);
  endfunction

  // Reads past the last step fetch the roots again, for the place of entry 3
  function automatic logic [6:0] step_of(input logic [STEP_W-1:0] read);
    return (read >= STEP_W'(STEPS)) ? 7'(read - STEP_W'(STEPS)) : 7'(read);
  endfunction

  function automatic logic [5:0] popcount32(input logic [31:0] x);
    logic [5:0] sum;
    sum = '0;
    for (int i = 0; i < 32; i++) begin
      sum = sum + 6'(x[i]);
    end
    return sum;
  endfunction

  // Clock gate
  logic gclk;
  logic idle;
  logic clock_on;
  logic gate_enable;

  assign gate_enable = rst | batch_valid | stream_done | clock_on;

  always_ff @(posedge clk) begin
    clock_on <= rst | batch_valid | stream_done | ~idle;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_en),
    .gated_clk   (gclk)
  );

  // Batch sequencing
  phase_t      phase;
  logic [3:0]  slice;
  logic [2:0]  last_slice;
  logic        epoch;
  logic        pend_valid;
  logic [10:0] pend_tokens;
  logic [7:0]  pend_base;
  logic [31:0] pend_stamp;
  logic        stream_owed;
  logic        start;
  logic [NUM_BANKS-1:0] bank_done_q;
  logic [7:0]  sweep_addr;
  logic        sweep_done_q;
  logic        stream_batch_valid_q;
  logic        heap_release_q;
  logic        slice_valid_q;
  logic        close_pending;
  logic [11:0] close_end;
  logic [10:0] run_offset;
  logic [5:0]  off_cnt;
  logic        sweep_end;
  logic        offset_end;
  logic [3:0]  next_slice;

  // Heap reads
  logic [STEP_W-1:0] issue_step;
  logic [STEP_W-1:0] accept_step;
  logic        root_pass;
  logic        in_flight;
  logic        retry;
  logic        read_valid_q;
  logic [6:0]  read_step_q;
  logic        flight1_valid;
  logic        flight2_valid;
  logic        read_in_order;
  logic        flight1_in_order;
  logic        flight2_in_order;
  logic        arrival;
  logic        count_en;
  logic        scatter_en;
  logic [2:0]  count_slice;
  logic [2:0]  scatter_slice;

  // Step register
  logic               step_collides;
  logic               take;
  logic [ENTRIES-1:0] place_valid;
  logic [15:0]        place_score [ENTRIES];
  logic [TOKEN_W-1:0] place_token [ENTRIES];
  logic [LOCAL_W-1:0] place_expert [ENTRIES];
  logic [ENTRIES-1:0] count_new;
  logic [ENTRIES-1:0] scatter_new;
  logic [ENTRIES-1:0] count_mask;
  logic [ENTRIES-1:0] scatter_mask;
  logic [ENTRIES-1:0] count_picked;
  logic [ENTRIES-1:0] scatter_picked;
  logic [15:0]        step_score [ENTRIES];
  logic [6:0]         step_token [ENTRIES];
  logic [LOCAL_W-1:0] step_expert [ENTRIES];
  logic [4:0]         global_expert [ENTRIES];

  // Count queues, one per half of the step register and token-table macro
  logic [ENTRIES-1:0] half_elig [2];
  logic [ENTRIES-1:0] half_hot [2];
  logic [1:0]         half_go;
  logic [1:0]         half_macro [2];
  logic [4:0]         half_addr [2];
  logic [4:0]         half_expert [2];
  logic [1:0]         queue_fill [2][MACROS];
  logic               queue_tail [2][MACROS];
  logic               queue_head [2][MACROS];
  logic [9:0]         queue_entry [2][MACROS][2];
  logic               queue_pop [2][MACROS];
  logic               queue_empty;

  // Count lanes, one per token-table macro
  logic [MACROS-1:0]  lane_go;
  logic [MACROS-1:0]  lane_from_second;
  logic [MACROS-1:0]  lane_turn;
  logic [MACROS-1:0]  lane_read_q;
  logic [MACROS-1:0]  lane_write_q;
  logic [4:0]         lane_addr_q [MACROS];
  logic [4:0]         lane_expert_q [MACROS];
  logic [MACROS-1:0]  scatter_takes;

  // Scatter pipeline
  logic [MACROS-1:0]  macro_free;
  logic [ENTRIES-1:0] scatter_elig;
  logic [ENTRIES-1:0] scatter_hot;
  logic               scatter_go;
  logic [1:0]         out_count;

  logic [6:0]  pick_token_d;
  logic [4:0]  pick_expert_d;
  logic [15:0] pick_score_d;

  logic        pick_gclk;
  logic        read_stage_valid;
  logic [6:0]  read_stage_token;
  logic [4:0]  read_stage_expert;
  logic [15:0] read_stage_score;

  logic        word_stage_valid;
  logic [6:0]  word_stage_token;
  logic [4:0]  word_stage_expert;
  logic [15:0] word_stage_score;

  logic [31:0] word_bitmap;
  logic [10:0] word_offset;
  logic [31:0] below_bits;
  logic [31:0] above_bits;
  logic [42:0] slot_entry_d;

  logic [42:0] out_entry [OUT_DEPTH];
  logic [1:0]  out_head;
  logic [1:0]  out_tail;
  logic [1:0]  out_fill;
  logic        slot_accept;

  // Token-table macros
  logic        table_ce [MACROS];
  logic        table_we [MACROS];
  logic [7:0]  table_addr [MACROS];
  logic [63:0] table_wdata [MACROS];
  logic [63:0] table_rdata [MACROS];
  logic [63:0] count_word [MACROS];

  // Offset pass
  logic        off_write;
  logic        off_load;
  logic        off_gclk;
  logic [MACROS-1:0] off_fresh;
  logic [31:0] off_bitmap [MACROS];
  logic [5:0]  off_count [MACROS];
  logic [7:0]  off_below [MACROS];
  logic [10:0] off_offset [MACROS];

  // Sequencer

  assign start = (phase == IDLE) & pend_valid & (&bank_done_q) & ~stream_owed;
  assign next_slice = slice + 4'd1;
  assign offset_end = (phase == OFFSET) & (off_cnt == 6'd63);

  assign sweep_end = (phase == HEAP) & (accept_step == STEP_W'(READS)) & (count_mask == '0) & (scatter_mask == '0)
                     & queue_empty & ~(|lane_read_q) & ~(|lane_write_q) & ~read_stage_valid & ~in_flight
                     & ~close_pending;

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= SWEEP;
      sweep_addr <= '0;
      sweep_done_q <= 1'b0;
      slice <= '0;
      epoch <= 1'b0;
      off_cnt <= '0;
      heap_release_q <= 1'b0;
      stream_batch_valid_q <= 1'b0;
      close_pending <= 1'b0;
      slice_valid_q <= 1'b0;
    end else begin
      heap_release_q <= 1'b0;
      stream_batch_valid_q <= 1'b0;
      slice_valid_q <= 1'b0;

      case (phase)
        SWEEP: begin
          sweep_addr <= sweep_addr + 8'd1;
          if (sweep_addr == 8'hff) begin
            phase <= IDLE;
            sweep_done_q <= 1'b1;
          end
        end

        IDLE: begin
          if (start) begin
            phase <= HEAP;
            slice <= '0;
            epoch <= ~epoch;
            stream_batch_valid_q <= 1'b1;
          end
        end

        HEAP: begin
          if (sweep_end) begin
            if (slice != 4'd0) begin
              close_pending <= 1'b1;
            end
            if (slice == {1'b0, last_slice} + 4'd1) begin
              heap_release_q <= 1'b1;
            end
            off_cnt <= '0;
            phase <= slice[3] ? DRAIN : OFFSET;
          end
        end

        OFFSET: begin
          off_cnt <= off_cnt + 6'd1;
          if (offset_end) begin
            slice <= next_slice;
            off_cnt <= '0;
            if (next_slice <= {1'b0, last_slice} + 4'd1) begin
              phase <= HEAP;
            end else if (next_slice[3]) begin
              phase <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (~close_pending & (out_count == '0)) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase

      // Slice hand-over to the streamer once its slot writes are all accepted
      if (close_pending & (out_count == '0)) begin
        close_pending <= 1'b0;
        slice_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (phase == IDLE && start) begin
      last_slice <= 3'((pend_tokens - 11'd1) >> 7);
      run_offset <= '0;
    end
    if (phase == HEAP && sweep_end) begin
      close_end <= {1'b0, run_offset};
    end
    if (off_write) begin
      run_offset <= off_offset[MACROS-1] + 11'(off_count[MACROS-1]);
    end
  end

  // Pending batch and stream ownership
  // A released bank still shows bank_done for a cycle, so we clear our copy on the release.
  always_ff @(posedge gclk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      stream_owed <= 1'b0;
      bank_done_q <= '0;
    end else begin
      bank_done_q <= heap_release_q ? '0 : bank_done;
      if (batch_valid) begin
        pend_valid <= 1'b1;
      end else if (start) begin
        pend_valid <= 1'b0;
      end
      if (start) begin
        stream_owed <= 1'b1;
      end else if (stream_done) begin
        stream_owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (batch_valid) begin
      pend_tokens <= batch_tokens;
      pend_base <= batch_expert_base;
      pend_stamp <= batch_stamp;
    end
  end

  assign idle = (phase == IDLE) & ~pend_valid & ~stream_batch_valid_q & ~heap_release_q & ~slice_valid_q;

  assign stream_batch_valid = stream_batch_valid_q;
  assign stream_tokens = pend_tokens;
  assign stream_expert_base = pend_base;
  assign stream_stamp = pend_stamp;
  assign heap_release = heap_release_q;
  assign slice_valid = slice_valid_q;
  assign slice_slots_end = close_end;
  assign sweep_done = sweep_done_q;
  assign busy = pend_valid | (phase == HEAP) | (phase == OFFSET) | (phase == DRAIN);

  // Heap read issue
  // Steps are taken in order. A step that lands on entries still waiting in the step register is read again, and
  // the reads already behind it are marked out of order and ignored, which is safe because the heaps hold still
  // while bank_done is up.
  assign count_en = ~slice[3];
  assign scatter_en = slice != 4'd0;
  assign count_slice = slice[2:0];
  assign scatter_slice = 3'(slice - 4'd1);

  assign in_flight = read_valid_q | flight1_valid | flight2_valid;
  assign retry = arrival & step_collides;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      read_valid_q <= (phase == HEAP) & (retry | (issue_step != STEP_W'(READS)));
      flight1_valid <= read_valid_q;
      flight2_valid <= flight1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_in_order <= 1'b1;
    flight1_in_order <= read_in_order & ~retry;
    flight2_in_order <= flight1_in_order & ~retry;
  end

  always_ff @(posedge gclk) begin
    if (phase != HEAP) begin
      issue_step <= '0;
      accept_step <= '0;
    end else begin
      if (retry) begin
        read_step_q <= step_of(accept_step);
        issue_step <= accept_step + 1'b1;
      end else if (issue_step != STEP_W'(READS)) begin
        read_step_q <= step_of(issue_step);
        issue_step <= issue_step + 1'b1;
      end
      if (take) begin
        accept_step <= accept_step + 1'b1;
      end
    end
  end

  assign read_valid = read_valid_q;
  assign read_step = read_step_q;

  assign arrival = (phase == HEAP) & flight2_valid & flight2_in_order & (&read_data_valid);

  // Step places
  // Each bank has four places, for entries 0 to 3. The roots (entry 4) come in a pass of their own after the last
  // step and take the place of entry 3, which saves a fifth place per bank for four reads a sweep.
  assign root_pass = accept_step >= STEP_W'(STEPS);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      int source;
      source = (root_pass && i % 4 == 3) ? (i / 4) * 5 + 4 : (i / 4) * 5 + i % 4;
      place_valid[i] = read_entry_valid[source] & (~root_pass | (i % 4 == 3));
      place_score[i] = read_entry_score[source*16 +: 16];
      place_token[i] = read_entry_token[source*TOKEN_W +: TOKEN_W];
      place_expert[i] = LOCAL_W'(read_entry_expert[source*3 +: 3]);
      count_new[i] = place_valid[i] & count_en & (place_token[i][9:7] == count_slice);
      scatter_new[i] = place_valid[i] & scatter_en & (place_token[i][9:7] == scatter_slice);
    end
  end

  // Step arrival
  // A step is taken when none of its entries of this sweep's slices lands on a place still waiting, and only those
  // places are loaded.
  assign step_collides = (((count_mask & ~count_picked) | (scatter_mask & ~scatter_picked))
                          & (count_new | scatter_new)) != '0;
  assign take = arrival & ~step_collides;

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_mask <= '0;
      scatter_mask <= '0;
    end else if (take) begin
      count_mask <= (count_mask & ~count_picked) | count_new;
      scatter_mask <= (scatter_mask & ~scatter_picked) | scatter_new;
    end else begin
      count_mask <= count_mask & ~count_picked;
      scatter_mask <= scatter_mask & ~scatter_picked;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [15:0] score;
    logic [6:0] token;
    logic [LOCAL_W-1:0] expert;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (take & (count_new[i] | scatter_new[i]))),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      score <= place_score[i];
      token <= place_token[i][6:0];
      expert <= place_expert[i];
    end

    assign step_score[i] = score;
    assign step_token[i] = token;
    assign step_expert[i] = expert;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      global_expert[i] = 5'(bank_first_expert(NUM_BANKS, i / 4)) + 5'(step_expert[i]);
    end
  end

  // Count picks, one from each half of the step register
  always_comb begin
    count_picked = '0;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        half_elig[h][i] = count_mask[i] & ((i < HALF) == (h == 0))
                          & (queue_fill[h][step_token[i][1:0]] != 2'd2);
      end
      half_hot[h] = lowest_one(half_elig[h]);
      half_go[h] = |half_elig[h];
      half_macro[h] = '0;
      half_addr[h] = '0;
      half_expert[h] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        half_macro[h] = half_macro[h] | (step_token[i][1:0] & {2{half_hot[h][i]}});
        half_addr[h] = half_addr[h] | (step_token[i][6:2] & {5{half_hot[h][i]}});
        half_expert[h] = half_expert[h] | (global_expert[i] & {5{half_hot[h][i]}});
      end
      count_picked = count_picked | half_hot[h];
    end
  end

  // Count queues
  // Each queue place has its own clock gate in place of a load mux.
  always_comb begin
    queue_empty = 1'b1;
    for (int h = 0; h < 2; h++) begin
      for (int m = 0; m < MACROS; m++) begin
        queue_pop[h][m] = lane_go[m] & (lane_from_second[m] == (h == 1));
        queue_empty = queue_empty & (queue_fill[h][m] == '0);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int h = 0; h < 2; h++) begin
        for (int m = 0; m < MACROS; m++) begin
          queue_fill[h][m] <= '0;
          queue_tail[h][m] <= 1'b0;
          queue_head[h][m] <= 1'b0;
        end
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int m = 0; m < MACROS; m++) begin
          logic push;
          push = half_go[h] & (half_macro[h] == 2'(m));
          if (push) begin
            queue_tail[h][m] <= ~queue_tail[h][m];
          end
          if (queue_pop[h][m]) begin
            queue_head[h][m] <= ~queue_head[h][m];
          end
          queue_fill[h][m] <= queue_fill[h][m] + 2'(push) - 2'(queue_pop[h][m]);
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar m = 0; m < MACROS; m++) begin : g_queue
      for (genvar p = 0; p < 2; p++) begin : g_place
        logic place_clk;
        logic [9:0] entry;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (rst | (half_go[h] & (half_macro[h] == 2'(m)) & (queue_tail[h][m] == 1'(p)))),
          .test_enable (test_en),
          .gated_clk   (place_clk)
        );

        always_ff @(posedge place_clk) begin
          entry <= {half_addr[h], half_expert[h]};
        end

        assign queue_entry[h][m][p] = entry;
      end
    end
  end

  // Count lanes
  // A lane starts a read-modify-write every other cycle, alternating between its two queues when both wait.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic first_waits;
      logic second_waits;
      first_waits = queue_fill[0][m] != '0;
      second_waits = queue_fill[1][m] != '0;
      lane_from_second[m] = second_waits & (~first_waits | lane_turn[m]);
      lane_go[m] = (first_waits | second_waits) & ~lane_read_q[m] & ~scatter_takes[m];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_read_q <= '0;
      lane_write_q <= '0;
      lane_turn <= '0;
    end else begin
      lane_read_q <= lane_go;
      lane_write_q <= lane_read_q;
      lane_turn <= lane_turn ^ lane_go;
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (lane_go[m]) begin
        if (lane_from_second[m]) begin
          {lane_addr_q[m], lane_expert_q[m]} <= queue_entry[1][m][queue_head[1][m]];
        end else begin
          {lane_addr_q[m], lane_expert_q[m]} <= queue_entry[0][m][queue_head[0][m]];
        end
      end
    end
  end

  // Set the expert's bit
  // A word last written by another batch has the other epoch and counts as empty.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic [48:0] kept;
      kept = (table_rdata[m][49] == epoch) ? table_rdata[m][48:0] : '0;
      kept[31:0] = kept[31:0] | (32'd1 << lane_expert_q[m]);
      count_word[m] = {14'd0, epoch, kept};
    end
  end

  // Scatter pick
  // The scatter read goes first on a macro that no lane is writing next cycle, and a lane waits for it, because the
  // slot memory behind the scatter is the batch's bottleneck.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_free[m] = ~lane_read_q[m];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      scatter_elig[i] = scatter_mask[i] & macro_free[step_token[i][1:0]];
    end
  end

  assign scatter_go = ((out_count != 2'(OUT_DEPTH)) | slot_accept) & (|scatter_elig);
  assign scatter_hot = lowest_one(scatter_elig);
  assign scatter_picked = scatter_go ? scatter_hot : '0;

  always_comb begin
    pick_token_d = '0;
    pick_expert_d = '0;
    pick_score_d = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_token_d = pick_token_d | (step_token[i] & {7{scatter_hot[i]}});
      pick_expert_d = pick_expert_d | (global_expert[i] & {5{scatter_hot[i]}});
      pick_score_d = pick_score_d | (step_score[i] & {16{scatter_hot[i]}});
    end
    for (int m = 0; m < MACROS; m++) begin
      scatter_takes[m] = scatter_go & (pick_token_d[1:0] == 2'(m));
    end
  end

  // Scatter stages
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_stage_valid <= 1'b0;
      word_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= scatter_go;
      word_stage_valid <= read_stage_valid;
    end
  end

  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (rst | scatter_go),
    .test_enable (test_en),
    .gated_clk   (pick_gclk)
  );

  always_ff @(posedge pick_gclk) begin
    read_stage_token <= pick_token_d;
    read_stage_expert <= pick_expert_d;
    read_stage_score <= pick_score_d;
  end

  always_ff @(posedge gclk) begin
    word_stage_token <= read_stage_token;
    word_stage_expert <= read_stage_expert;
    word_stage_score <= read_stage_score;
  end

  assign word_bitmap = table_rdata[word_stage_token[1:0]][31:0];
  assign word_offset = table_rdata[word_stage_token[1:0]][48:38];
  assign below_bits = word_bitmap & ((32'd1 << word_stage_expert) - 32'd1);
  assign above_bits = word_bitmap & ~((32'd2 << word_stage_expert) - 32'd1);
  assign slot_entry_d = {word_offset + 11'(popcount32(below_bits)), scatter_slice, word_stage_token,
                         (above_bits == '0), word_stage_expert, word_stage_score};

  // Slot write queue
  // Each scatter pick holds a credit until the streamer takes its write, because the macro read behind it can't wait.
  assign slot_accept = slot_write_valid & slot_write_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_head <= '0;
      out_tail <= '0;
      out_fill <= '0;
      out_count <= '0;
    end else begin
      if (word_stage_valid) begin
        out_tail <= (out_tail == 2'(OUT_DEPTH - 1)) ? '0 : out_tail + 2'd1;
      end
      if (slot_accept) begin
        out_head <= (out_head == 2'(OUT_DEPTH - 1)) ? '0 : out_head + 2'd1;
      end
      out_fill <= out_fill + 2'(word_stage_valid) - 2'(slot_accept);
      out_count <= out_count + 2'(scatter_go) - 2'(slot_accept);
    end
  end

  for (genvar k = 0; k < OUT_DEPTH; k++) begin : g_out
    logic place_clk;
    logic [42:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (word_stage_valid & (out_tail == 2'(k)))),
      .test_enable (test_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry <= slot_entry_d;
    end

    assign out_entry[k] = entry;
  end

  always_comb begin
    slot_write_addr = '0;
    slot_write_data = '0;
    for (int k = 0; k < OUT_DEPTH; k++) begin
      if (out_head == 2'(k)) begin
        slot_write_addr = out_entry[k][42:32];
        slot_write_data = {7'd0, out_entry[k][31:0]};
      end
    end
  end

  assign slot_write_valid = out_fill != '0;

  // Offset pass
  // The four macros work in step, in groups of four cycles that read words 2g and 2g+1 and then write them back. We
  // register each word's bitmap and count between the read and the running sum, so the macro read data never reaches
  // the adders or the write data in the same cycle. Each write cycle then offsets four tokens in token order.
  assign off_write = (phase == OFFSET) & off_cnt[1];
  assign off_load = (phase == OFFSET) & (off_cnt[1] ^ off_cnt[0]);

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (rst | off_load),
    .test_enable (test_en),
    .gated_clk   (off_gclk)
  );

  // Stale words count as empty
  // We mask the count after the popcount rather than the bitmap before it, which keeps the epoch compare and its
  // fan-out of 32 off the adder tree.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      off_fresh[m] = table_rdata[m][49] == epoch;
    end
  end

  always_ff @(posedge off_gclk) begin
    for (int m = 0; m < MACROS; m++) begin
      off_bitmap[m] <= table_rdata[m][31:0] & {32{off_fresh[m]}};
      off_count[m] <= popcount32(table_rdata[m][31:0]) & {6{off_fresh[m]}};
    end
  end

  always_comb begin
    off_below[0] = '0;
    for (int m = 1; m < MACROS; m++) begin
      off_below[m] = off_below[m - 1] + 8'(off_count[m - 1]);
    end
    for (int m = 0; m < MACROS; m++) begin
      off_offset[m] = run_offset + 11'(off_below[m]);
    end
  end

  // Token-table port selection
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      table_ce[m] = 1'b0;
      table_we[m] = 1'b0;
      table_addr[m] = '0;
      table_wdata[m] = '0;
      case (phase)
        SWEEP: begin
          table_ce[m] = 1'b1;
          table_we[m] = 1'b1;
          table_addr[m] = sweep_addr;
        end
        OFFSET: begin
          table_ce[m] = 1'b1;
          table_we[m] = off_write;
          table_addr[m] = {slice[2:0], off_cnt[5:2], off_cnt[0]};
          table_wdata[m] = {14'd0, epoch, off_offset[m], off_count[m], off_bitmap[m]};
        end
        HEAP: begin
          if (lane_write_q[m]) begin
            table_ce[m] = 1'b1;
            table_we[m] = 1'b1;
            table_addr[m] = {count_slice, lane_addr_q[m]};
            table_wdata[m] = count_word[m];
          end else if (lane_read_q[m]) begin
            table_ce[m] = 1'b1;
            table_addr[m] = {count_slice, lane_addr_q[m]};
          end else if (read_stage_valid && read_stage_token[1:0] == 2'(m)) begin
            table_ce[m] = 1'b1;
            table_addr[m] = {scatter_slice, read_stage_token[6:2]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_table
    sram_256x64 u_table (
      .clk   (gclk),
      .ce    (table_ce[m]),
      .we    (table_we[m]),
      .addr  (table_addr[m]),
      .wdata (table_wdata[m]),
      .rdata (table_rdata[m])
    );
  end

endmodule
