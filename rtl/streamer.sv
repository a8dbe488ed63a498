// Streamer. We read the slot memory in order and pack each token's entries into output beats, four to a beat, with
// one empty beat for every token that no expert kept. Scatter writes take the single memory port first and our reads
// fill the other cycles, but only below the end of the last finished slice. Beats leave through a skid buffer whose
// output register sits next to the pins.
module streamer
  import rosetown_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         stream_batch_valid,
  input  logic [10:0]  stream_tokens,
  input  logic [7:0]   stream_expert_base,
  input  logic [31:0]  stream_stamp,
  input  logic         slice_valid,
  input  logic [11:0]  slice_slots_end,
  input  logic         slot_write_valid,
  output logic         slot_write_ready,
  input  logic [10:0]  slot_write_addr,
  input  logic [38:0]  slot_write_data,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         stream_done,
  output logic [31:0]  done_cycles,
  output logic [10:0]  done_tokens,
  input  logic [31:0]  cycle_now,
  output logic         busy
);

  localparam int ENTRY_DEPTH = 4;
  localparam int BEAT_W = 110;

  // Clock gate
  logic gclk;
  logic idle;
  logic clock_on;
  logic wake;
  logic gate_enable;

  assign wake = stream_batch_valid | slice_valid | slot_write_valid;
  assign gate_enable = rst | wake | clock_on;

  always_ff @(posedge clk) begin
    clock_on <= rst | wake | ~idle;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_en),
    .gated_clk   (gclk)
  );

  // Batch state
  logic        active;
  logic [10:0] tokens;
  logic [7:0]  expert_base;
  logic [31:0] stamp;
  logic [3:0]  slices_done;
  logic [11:0] slots_end;
  logic        stream_done_q;
  logic [31:0] done_cycles_q;
  logic [10:0] done_tokens_q;

  // Slot reads
  logic [11:0] read_ptr;
  logic        read_pending;
  logic        do_read;
  logic [38:0] slot_rdata;

  logic [9:0]  entry_token [ENTRY_DEPTH];
  logic        entry_last [ENTRY_DEPTH];
  logic [23:0] entry_pair [ENTRY_DEPTH];
  logic [1:0]  entry_head;
  logic [1:0]  entry_tail;
  logic [2:0]  entry_fill;

  // Beat builder
  logic [10:0] next_token;
  logic [1:0]  held_count;
  logic [23:0] held_pair [3];
  logic        head_valid;
  logic [9:0]  head_token;
  logic        head_last;
  logic [23:0] head_pair;
  logic        building;
  logic        reads_caught_up;
  logic        gap_beat;
  logic        tail_beat;
  logic        empty_beat;
  logic        take;
  logic        take_closes;
  logic        can_push;
  logic        push;
  logic        pop;
  logic        beat_end;
  logic        beat_last;
  logic [BEAT_W-1:0] beat;

  // Output skid buffer
  logic              out_valid;
  logic              out_last;
  logic [BEAT_W-1:0] out_data;
  logic              skid_valid;
  logic              skid_last;
  logic [BEAT_W-1:0] skid_data;
  logic              out_free;
  logic              last_accepted;

  // Batch control
  assign last_accepted = out_valid & m_axis_tready & out_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
      stream_done_q <= 1'b0;
      slices_done <= '0;
    end else begin
      stream_done_q <= last_accepted;
      if (stream_batch_valid) begin
        active <= 1'b1;
        slices_done <= '0;
      end else begin
        if (last_accepted) begin
          active <= 1'b0;
        end
        if (slice_valid) begin
          slices_done <= slices_done + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stream_batch_valid) begin
      tokens <= stream_tokens;
      expert_base <= stream_expert_base;
      stamp <= stream_stamp;
      slots_end <= '0;
    end else if (slice_valid) begin
      slots_end <= slice_slots_end;
    end
    if (last_accepted) begin
      done_cycles_q <= cycle_now - stamp;
      done_tokens_q <= tokens;
    end
  end

  assign idle = ~active & ~stream_done_q;
  assign busy = active;
  assign stream_done = stream_done_q;
  assign done_cycles = done_cycles_q;
  assign done_tokens = done_tokens_q;

  // Slot memory port, writes first
  assign slot_write_ready = 1'b1;
  assign do_read = active & ~slot_write_valid & (read_ptr < slots_end)
                   & ((entry_fill + 3'(read_pending)) < 3'(ENTRY_DEPTH));

  sram_2048x39 u_slots (
    .clk   (gclk),
    .ce    (slot_write_valid | do_read),
    .we    (slot_write_valid),
    .addr  (slot_write_valid ? slot_write_addr : read_ptr[10:0]),
    .wdata (slot_write_data),
    .rdata (slot_rdata)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= do_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (stream_batch_valid) begin
      read_ptr <= '0;
    end else if (do_read) begin
      read_ptr <= read_ptr + 12'd1;
    end
  end

  // Entry queue between the memory and the beat builder
  always_ff @(posedge gclk) begin
    if (rst) begin
      entry_head <= '0;
      entry_tail <= '0;
      entry_fill <= '0;
    end else begin
      if (read_pending) begin
        entry_tail <= entry_tail + 2'd1;
      end
      if (pop) begin
        entry_head <= entry_head + 2'd1;
      end
      entry_fill <= entry_fill + 3'(read_pending) - 3'(pop);
    end
  end

  always_ff @(posedge gclk) begin
    if (read_pending) begin
      entry_token[entry_tail] <= slot_rdata[31:22];
      entry_last[entry_tail] <= slot_rdata[21];
      entry_pair[entry_tail] <= {expert_base + 8'(slot_rdata[20:16]), slot_rdata[15:0]};
    end
  end

  assign head_valid = entry_fill != '0;
  assign head_token = entry_token[entry_head];
  assign head_last = entry_last[entry_head];
  assign head_pair = entry_pair[entry_head];

  // Beat builder
  // Entries of a later token are gathered while empty beats still go out for the tokens before it, so the reads keep
  // going across gaps. A token with no entries is only known to be empty once every slot of its slice has been read.
  assign building = active & (next_token < tokens);
  assign reads_caught_up = ~read_pending & (read_ptr == slots_end) & (slices_done > {1'b0, next_token[9:7]});
  assign gap_beat = building & head_valid & (head_token != next_token[9:0]);
  assign tail_beat = building & ~head_valid & reads_caught_up;
  assign empty_beat = gap_beat | tail_beat;
  assign take = building & head_valid;
  assign take_closes = take & (head_last | (held_count == 2'd3));
  assign can_push = ~skid_valid;
  assign push = can_push & (empty_beat | (take_closes & ~gap_beat));
  assign pop = take & (~take_closes | (push & ~gap_beat));
  assign beat_end = empty_beat | head_last;
  assign beat_last = beat_end & (next_token == tokens - 11'd1);

  always_comb begin
    logic [23:0] pairs [4];
    for (int j = 0; j < 4; j++) begin
      if (empty_beat) begin
        pairs[j] = '0;
      end else if (j < 3 && 2'(j) < held_count) begin
        pairs[j] = held_pair[j];
      end else if (3'(j) == {1'b0, held_count}) begin
        pairs[j] = head_pair;
      end else begin
        pairs[j] = '0;
      end
    end
    beat = {beat_end, empty_beat ? 3'd0 : {1'b0, held_count} + 3'd1, next_token[9:0],
            pairs[3], pairs[2], pairs[1], pairs[0]};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      held_count <= '0;
    end else if (stream_batch_valid) begin
      held_count <= '0;
    end else if (pop) begin
      held_count <= take_closes ? 2'd0 : held_count + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop & ~take_closes) begin
      held_pair[held_count] <= head_pair;
    end
  end

  always_ff @(posedge gclk) begin
    if (stream_batch_valid) begin
      next_token <= '0;
    end else if (push & beat_end) begin
      next_token <= next_token + 11'd1;
    end
  end

  // Output skid buffer
  assign out_free = ~out_valid | m_axis_tready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
      end else begin
        out_data <= beat;
        out_last <= beat_last;
      end
    end else if (push) begin
      skid_data <= beat;
      skid_last <= beat_last;
    end
  end

  assign m_axis_tdata = {18'd0, out_data};
  assign m_axis_tvalid = out_valid & ~rst;
  assign m_axis_tlast = out_last & m_axis_tvalid;

endmodule
