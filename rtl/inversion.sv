// Inversion engine. We turn the settled heaps into per-token slot lists, one slice of 128 tokens at a time: a count
// pass sets a bitmap bit per kept entry in the token table, an offset pass turns the bitmaps into counts and running
// slot offsets, and a scatter pass writes each entry to offset plus its rank among the token's bits. One sweep of the
// heaps serves the count pass of slice j and the scatter pass of slice j-1 at once, with offset passes in between.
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
  localparam int STEPS = ODD_WORDS_PER_EXPERT * EPB;
  localparam int ENTRIES = NUM_BANKS * 5;
  localparam int FIFO_DEPTH = 5;
  localparam int MACROS = 4;
  localparam int LANE_DEPTH = 4;

  // Picks left in the working step when a read may go out behind a landed one
  localparam int ROOM_PICKS = 4;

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

  function automatic logic at_most_one(input logic [ENTRIES-1:0] x);
    return (x & (x - 1'b1)) == '0;
  endfunction

  function automatic logic [5:0] count_ones(input logic [ENTRIES-1:0] x);
    logic [5:0] sum;
    sum = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      sum = sum + 6'(x[i]);
    end
    return sum;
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
  logic [7:0]  sweep_addr;
  logic        sweep_done_q;
  logic        stream_batch_valid_q;
  logic        heap_release_q;
  logic        slice_valid_q;
  logic [11:0] slice_end_q;
  logic        close_pending;
  logic [11:0] close_end;
  logic [10:0] run_offset;
  logic [6:0]  off_cnt;
  logic [2:0]  off_pipe;
  logic        sweep_end;
  logic        offset_end;
  logic [3:0]  next_slice;

  // Heap reads and step buffer
  logic [6:0]  issue_step;
  logic [6:0]  accept_step;
  logic        read_valid_q;
  logic [6:0]  read_step_q;
  logic        flight1_valid;
  logic [6:0]  flight1_step;
  logic        flight2_valid;
  logic [6:0]  flight2_step;
  logic        arrival;
  logic        data_ok;
  logic        any_new;
  logic        step_free;
  logic        to_work;
  logic        to_land;
  logic        move;
  logic        drop;
  logic        room;
  logic [1:0]  in_flight;
  logic [1:0]  occupancy;
  logic        count_en;
  logic        scatter_en;
  logic [2:0]  count_slice;
  logic [2:0]  scatter_slice;

  logic [ENTRIES-1:0] count_mask;
  logic [ENTRIES-1:0] scatter_mask;
  logic [ENTRIES-1:0] count_new;
  logic [ENTRIES-1:0] scatter_new;
  logic [ENTRIES-1:0] count_picked;
  logic [ENTRIES-1:0] scatter_picked;
  logic [15:0]        step_score [ENTRIES];
  logic [6:0]         step_token [ENTRIES];
  logic [2:0]         step_expert [ENTRIES];
  logic [4:0]         global_expert [ENTRIES];

  logic               land_valid;
  logic [ENTRIES-1:0] land_count_mask;
  logic [ENTRIES-1:0] land_scatter_mask;
  logic [15:0]        land_score [ENTRIES];
  logic [6:0]         land_token [ENTRIES];
  logic [2:0]         land_expert [ENTRIES];

  // Count lanes, one per token-table macro
  logic [ENTRIES-1:0] lane_mask [MACROS];
  logic [ENTRIES-1:0] lane_hot [MACROS];
  logic [MACROS-1:0]  lane_any;
  logic [MACROS-1:0]  lane_room;
  logic [MACROS-1:0]  lane_move;
  logic [MACROS-1:0]  lane_go;
  logic [MACROS-1:0]  lane_done_after;
  logic [MACROS-1:0]  lane_read_q;
  logic [MACROS-1:0]  lane_write_q;
  logic [4:0]         lane_addr_d [MACROS];
  logic [4:0]         lane_expert_d [MACROS];
  logic [4:0]         lane_addr_q [MACROS];
  logic [4:0]         lane_expert_q [MACROS];
  logic [5:0]         lane_left [MACROS];
  logic [4:0]         lane_queue_addr [MACROS][LANE_DEPTH];
  logic [4:0]         lane_queue_expert [MACROS][LANE_DEPTH];
  logic [1:0]         lane_head [MACROS];
  logic [1:0]         lane_tail [MACROS];
  logic [2:0]         lane_fill [MACROS];
  logic [MACROS-1:0]  scatter_takes;

  // Scatter pipeline
  logic [MACROS-1:0]  macro_free;
  logic [ENTRIES-1:0] scatter_elig;
  logic [ENTRIES-1:0] scatter_hot;
  logic               scatter_go;
  logic               scatter_done_after;
  logic [5:0]         scatter_left;
  logic [2:0]         out_count;

  logic [1:0]  pick_macro_d;
  logic [4:0]  pick_addr_d;
  logic [6:0]  pick_token_d;
  logic [4:0]  pick_expert_d;
  logic [15:0] pick_score_d;

  logic        read_stage_valid;
  logic [1:0]  read_stage_macro;
  logic [4:0]  read_stage_addr;
  logic [9:0]  read_stage_token;
  logic [4:0]  read_stage_expert;
  logic [15:0] read_stage_score;

  logic        word_stage_valid;
  logic [1:0]  word_stage_macro;
  logic [9:0]  word_stage_token;
  logic [4:0]  word_stage_expert;
  logic [15:0] word_stage_score;

  logic        rank_stage_valid;
  logic [9:0]  rank_stage_token;
  logic [4:0]  rank_stage_expert;
  logic [15:0] rank_stage_score;
  logic [31:0] rank_stage_bitmap;
  logic [10:0] rank_stage_offset;

  logic [31:0] below_bits;
  logic [31:0] above_bits;
  logic [10:0] slot_addr_d;
  logic [31:0] slot_data_d;

  logic [10:0] fifo_addr [FIFO_DEPTH];
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_tail;
  logic [2:0]  fifo_fill;
  logic        slot_accept;

  // Token-table macros
  logic        table_ce [MACROS];
  logic        table_we [MACROS];
  logic [7:0]  table_addr [MACROS];
  logic [63:0] table_wdata [MACROS];
  logic [63:0] table_rdata [MACROS];
  logic [63:0] count_word [MACROS];

  // Offset pass
  logic [31:0] off_bitmap [MACROS];
  logic [5:0]  off_count [MACROS];
  logic [10:0] off_offset [MACROS];
  logic        off_read;
  logic [4:0]  off_write_group;

  // Sequencer

  assign start = (phase == IDLE) & pend_valid & (&bank_done) & ~stream_owed;
  assign next_slice = slice + 4'd1;
  assign offset_end = (phase == OFFSET) & (off_cnt == 7'd65);

  assign sweep_end = (phase == HEAP) & (accept_step == 7'(STEPS)) & (count_mask == '0) & (scatter_mask == '0)
                     & ~land_valid & (lane_fill[0] == '0) & (lane_fill[1] == '0) & (lane_fill[2] == '0)
                     & (lane_fill[3] == '0) & ~(|lane_read_q) & ~(|lane_write_q) & ~read_stage_valid
                     & ~read_valid_q & ~flight1_valid & ~flight2_valid & ~close_pending;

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
          off_cnt <= off_cnt + 7'd1;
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
    if (close_pending & (out_count == '0)) begin
      slice_end_q <= close_end;
    end
    if (off_pipe[1]) begin
      run_offset <= run_offset + 11'(off_count[0]) + 11'(off_count[1]) + 11'(off_count[2]) + 11'(off_count[3]);
    end
  end

  // Pending batch and stream ownership
  always_ff @(posedge gclk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      stream_owed <= 1'b0;
    end else begin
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
  assign slice_slots_end = slice_end_q;
  assign sweep_done = sweep_done_q;
  assign busy = pend_valid | (phase == HEAP) | (phase == OFFSET) | (phase == DRAIN);

  // Heap read issue and arrival

  assign count_en = ~slice[3];
  assign scatter_en = slice != 4'd0;
  assign count_slice = slice[2:0];
  assign scatter_slice = 3'(slice - 4'd1);

  assign arrival = (phase == HEAP) & flight2_valid & (flight2_step == accept_step);
  assign data_ok = &read_data_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [TOKEN_W-1:0] token;
      token = read_entry_token[i*TOKEN_W +: TOKEN_W];
      count_new[i] = read_entry_valid[i] & count_en & (token[9:7] == count_slice);
      scatter_new[i] = read_entry_valid[i] & scatter_en & (token[9:7] == scatter_slice);
    end
  end

  assign any_new = |(count_new | scatter_new);
  assign step_free = (&lane_done_after) & scatter_done_after;
  assign move = step_free & land_valid;
  assign to_work = arrival & data_ok & any_new & step_free & ~land_valid;
  assign to_land = arrival & data_ok & any_new & ~to_work & (~land_valid | move);
  assign drop = arrival & ~(data_ok & (~any_new | to_work | to_land));

  // A read goes out while a buffer will be free when it lands. An arrival that still finds both busy is dropped and
  // read again, which is safe because the heaps hold still while bank_done is up.
  assign in_flight = 2'(read_valid_q) + 2'(flight1_valid);
  assign occupancy = in_flight + 2'(land_valid);

  always_comb begin
    logic short;
    short = scatter_left <= 6'(ROOM_PICKS);
    for (int m = 0; m < MACROS; m++) begin
      short = short & (lane_left[m] <= 6'(ROOM_PICKS));
    end
    room = (occupancy == 2'd0) | ((occupancy != 2'd3) & short);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      read_valid_q <= (phase == HEAP) & (drop | ((issue_step < 7'(STEPS)) & room));
      flight1_valid <= read_valid_q;
      flight2_valid <= flight1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    flight1_step <= read_step_q;
    flight2_step <= flight1_step;
    if (phase != HEAP) begin
      issue_step <= '0;
      accept_step <= '0;
    end else begin
      if (drop) begin
        read_step_q <= flight2_step;
        issue_step <= flight2_step + 7'd1;
      end else if ((issue_step < 7'(STEPS)) & room) begin
        read_step_q <= issue_step;
        issue_step <= issue_step + 7'd1;
      end
      if (arrival & ~drop) begin
        accept_step <= accept_step + 7'd1;
      end
    end
  end

  assign read_valid = read_valid_q;
  assign read_step = read_step_q;

  // Working and landing step buffers
  always_ff @(posedge gclk) begin
    if (rst) begin
      count_mask <= '0;
      scatter_mask <= '0;
      land_valid <= 1'b0;
    end else begin
      if (move) begin
        count_mask <= land_count_mask;
        scatter_mask <= land_scatter_mask;
      end else if (to_work) begin
        count_mask <= count_new;
        scatter_mask <= scatter_new;
      end else begin
        count_mask <= count_mask & ~count_picked;
        scatter_mask <= scatter_mask & ~scatter_picked;
      end
      if (to_land) begin
        land_valid <= 1'b1;
        land_count_mask <= count_new;
        land_scatter_mask <= scatter_new;
      end else if (move) begin
        land_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (move) begin
        step_score[i] <= land_score[i];
        step_token[i] <= land_token[i];
        step_expert[i] <= land_expert[i];
      end else if (to_work) begin
        step_score[i] <= read_entry_score[i*16 +: 16];
        step_token[i] <= read_entry_token[i*TOKEN_W +: 7];
        step_expert[i] <= read_entry_expert[i*3 +: 3];
      end
      if (to_land) begin
        land_score[i] <= read_entry_score[i*16 +: 16];
        land_token[i] <= read_entry_token[i*TOKEN_W +: 7];
        land_expert[i] <= read_entry_expert[i*3 +: 3];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      global_expert[i] = 5'(bank_first_expert(NUM_BANKS, i / 5)) + 5'(step_expert[i]);
    end
  end

  // Count lanes
  // The step buffer hands each lane its entries, and the lane starts a read-modify-write every other cycle.
  always_comb begin
    count_picked = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        lane_mask[m][i] = count_mask[i] & (step_token[i][1:0] == 2'(m));
      end
      lane_any[m] = |lane_mask[m];
      lane_left[m] = count_ones(lane_mask[m]);
      lane_room[m] = lane_fill[m] != 3'(LANE_DEPTH);
      lane_move[m] = lane_any[m] & lane_room[m];
      lane_hot[m] = lowest_one(lane_mask[m]);
      lane_done_after[m] = ~lane_any[m] | (at_most_one(lane_mask[m]) & lane_room[m]);
      lane_addr_d[m] = '0;
      lane_expert_d[m] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        lane_addr_d[m] = lane_addr_d[m] | (step_token[i][6:2] & {5{lane_hot[m][i]}});
        lane_expert_d[m] = lane_expert_d[m] | (global_expert[i] & {5{lane_hot[m][i]}});
      end
      if (lane_move[m]) begin
        count_picked = count_picked | lane_hot[m];
      end
      lane_go[m] = (lane_fill[m] != '0) & ~lane_read_q[m] & ~scatter_takes[m];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_read_q <= '0;
      lane_write_q <= '0;
      for (int m = 0; m < MACROS; m++) begin
        lane_head[m] <= '0;
        lane_tail[m] <= '0;
        lane_fill[m] <= '0;
      end
    end else begin
      lane_read_q <= lane_go;
      lane_write_q <= lane_read_q;
      for (int m = 0; m < MACROS; m++) begin
        if (lane_move[m]) begin
          lane_tail[m] <= lane_tail[m] + 2'd1;
        end
        if (lane_go[m]) begin
          lane_head[m] <= lane_head[m] + 2'd1;
        end
        lane_fill[m] <= lane_fill[m] + 3'(lane_move[m]) - 3'(lane_go[m]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (lane_move[m]) begin
        lane_queue_addr[m][lane_tail[m]] <= lane_addr_d[m];
        lane_queue_expert[m][lane_tail[m]] <= lane_expert_d[m];
      end
      if (lane_go[m]) begin
        lane_addr_q[m] <= lane_queue_addr[m][lane_head[m]];
        lane_expert_q[m] <= lane_queue_expert[m][lane_head[m]];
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
    for (int m = 0; m < MACROS; m++) begin
      scatter_takes[m] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        scatter_takes[m] = scatter_takes[m] | (scatter_picked[i] & (step_token[i][1:0] == 2'(m)));
      end
    end
  end

  assign scatter_go = (out_count < 3'(FIFO_DEPTH)) & (|scatter_elig);
  assign scatter_hot = lowest_one(scatter_elig);
  assign scatter_picked = scatter_go ? scatter_hot : '0;
  assign scatter_left = count_ones(scatter_mask);
  assign scatter_done_after = (scatter_mask == '0) | (at_most_one(scatter_mask) & scatter_go);

  always_comb begin
    pick_macro_d = '0;
    pick_addr_d = '0;
    pick_token_d = '0;
    pick_expert_d = '0;
    pick_score_d = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_macro_d = pick_macro_d | (step_token[i][1:0] & {2{scatter_hot[i]}});
      pick_addr_d = pick_addr_d | (step_token[i][6:2] & {5{scatter_hot[i]}});
      pick_token_d = pick_token_d | (step_token[i] & {7{scatter_hot[i]}});
      pick_expert_d = pick_expert_d | (global_expert[i] & {5{scatter_hot[i]}});
      pick_score_d = pick_score_d | (step_score[i] & {16{scatter_hot[i]}});
    end
  end

  // Scatter stages: macro read, word capture, rank and slot address
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_stage_valid <= 1'b0;
      word_stage_valid <= 1'b0;
      rank_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= scatter_go;
      word_stage_valid <= read_stage_valid;
      rank_stage_valid <= word_stage_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (scatter_go) begin
      read_stage_macro <= pick_macro_d;
      read_stage_addr <= pick_addr_d;
      read_stage_token <= {scatter_slice, pick_token_d};
      read_stage_expert <= pick_expert_d;
      read_stage_score <= pick_score_d;
    end
    word_stage_macro <= read_stage_macro;
    word_stage_token <= read_stage_token;
    word_stage_expert <= read_stage_expert;
    word_stage_score <= read_stage_score;
    if (word_stage_valid) begin
      rank_stage_token <= word_stage_token;
      rank_stage_expert <= word_stage_expert;
      rank_stage_score <= word_stage_score;
      rank_stage_bitmap <= table_rdata[word_stage_macro][31:0];
      rank_stage_offset <= table_rdata[word_stage_macro][48:38];
    end
  end

  assign below_bits = rank_stage_bitmap & ((32'd1 << rank_stage_expert) - 32'd1);
  assign above_bits = rank_stage_bitmap & ~((32'd2 << rank_stage_expert) - 32'd1);
  assign slot_addr_d = rank_stage_offset + 11'(popcount32(below_bits));
  assign slot_data_d = {rank_stage_token, (above_bits == '0), rank_stage_expert, rank_stage_score};

  // Slot write queue
  // Each scatter pick holds a credit until the streamer takes its write, because the macro read behind it can't wait.
  assign slot_accept = slot_write_valid & slot_write_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_fill <= '0;
      out_count <= '0;
    end else begin
      if (rank_stage_valid) begin
        fifo_tail <= (fifo_tail == 3'(FIFO_DEPTH - 1)) ? '0 : fifo_tail + 3'd1;
      end
      if (slot_accept) begin
        fifo_head <= (fifo_head == 3'(FIFO_DEPTH - 1)) ? '0 : fifo_head + 3'd1;
      end
      fifo_fill <= fifo_fill + 3'(rank_stage_valid) - 3'(slot_accept);
      out_count <= out_count + 3'(scatter_go) - 3'(slot_accept);
    end
  end

  always_ff @(posedge gclk) begin
    if (rank_stage_valid) begin
      fifo_addr[fifo_tail] <= slot_addr_d;
      fifo_data[fifo_tail] <= slot_data_d;
    end
  end

  always_comb begin
    slot_write_addr = '0;
    slot_write_data = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      if (fifo_head == 3'(k)) begin
        slot_write_addr = fifo_addr[k];
        slot_write_data = {7'd0, fifo_data[k]};
      end
    end
  end

  assign slot_write_valid = fifo_fill != '0;

  // Offset pass
  // Reads go out on even cycles and each write follows three cycles later, so every macro alternates.
  assign off_read = (phase == OFFSET) & ~off_cnt[0] & ~off_cnt[6];
  assign off_write_group = 5'((off_cnt - 7'd3) >> 1);

  always_ff @(posedge gclk) begin
    if (rst) begin
      off_pipe <= '0;
    end else begin
      off_pipe <= {off_pipe[1:0], off_read};
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (off_pipe[0]) begin
        off_bitmap[m] <= (table_rdata[m][49] == epoch) ? table_rdata[m][31:0] : '0;
        off_count[m] <= (table_rdata[m][49] == epoch) ? popcount32(table_rdata[m][31:0]) : '0;
      end
    end
    if (off_pipe[1]) begin
      off_offset[0] <= run_offset;
      off_offset[1] <= run_offset + 11'(off_count[0]);
      off_offset[2] <= run_offset + 11'(off_count[0]) + 11'(off_count[1]);
      off_offset[3] <= run_offset + 11'(off_count[0]) + 11'(off_count[1]) + 11'(off_count[2]);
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
          if (off_pipe[2]) begin
            table_ce[m] = 1'b1;
            table_we[m] = 1'b1;
            table_addr[m] = {slice[2:0], off_write_group};
            table_wdata[m] = {14'd0, epoch, off_offset[m], off_count[m], off_bitmap[m]};
          end else if (off_read) begin
            table_ce[m] = 1'b1;
            table_addr[m] = {slice[2:0], off_cnt[5:1]};
          end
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
          end else if (read_stage_valid && read_stage_macro == 2'(m)) begin
            table_ce[m] = 1'b1;
            table_addr[m] = {scatter_slice, read_stage_addr};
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
