// Input side of the engine. We register each beat next to the pins, count tokens and beat halves, and
// compare every lane with a registered shadow of its expert's heap root, so the crossbar only carries
// scores that can still enter a heap. Batch framing and the ready register live here too: a batch opens
// at its first accepted beat, and after its last beat tready stays low until the heaps are released.
module ingress
  import rosetown_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [LANES*SCORE_W-1:0]   s_axis_tdata,
  input  logic                       s_axis_tvalid,
  input  logic                       s_axis_tlast,
  output logic                       s_axis_tready,

  input  logic [CAP_W-1:0]           cfg_capacity,
  input  logic [GLOBAL_EXPERT_W-1:0] cfg_expert_base,
  input  logic                       cfg_pause,

  input  logic                       sweep_done,
  input  logic                       heap_release,
  input  logic [EXPERTS*SCORE_W-1:0] root_key,
  input  logic [EXPERTS-1:0]         root_full,
  input  logic [NUM_BANKS-1:0]       queue_room,

  output logic                       beat_valid,
  output logic                       beat_half,
  output logic                       beat_end,
  output logic [LANES-1:0]           lane_survive,
  output logic [LANES*SCORE_W-1:0]   lane_score,
  output logic [TOKEN_W-1:0]         beat_token,

  output logic [CAP_W-1:0]           batch_capacity,
  output logic                       batch_valid,
  output logic [TOKEN_W:0]           batch_tokens,
  output logic [GLOBAL_EXPERT_W-1:0] batch_expert_base,
  output logic [31:0]                batch_stamp,
  input  logic [31:0]                cycle_now,

  output logic                       err_overlong,
  output logic                       err_tlast_beat0,
  output logic                       input_busy
);

  // Cycles we hold tready low after heap_release. The banks clear root_full on the release edge, and
  // with four cycles a bank may publish it up to four edges later and still reach the shadows before the
  // next batch's first compare.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    BATCH_IDLE,
    BATCH_OPEN,
    BATCH_DRAIN,
    BATCH_SETTLE
  } batch_state_t;

  batch_state_t state_q;
  batch_state_t state_d;
  logic [1:0]   settle_q;

  logic               ready_q;
  logic               ready_d;
  logic               half_q;
  logic [TOKEN_W-1:0] token_q;
  logic               final_slot;
  logic               accept;
  logic               last_accept;

  logic [NUM_BANKS-1:0] room_q;
  logic                 room_all_q;

  logic                     in_valid_q;
  logic [LANES*SCORE_W-1:0] in_data_q;
  logic                     in_last_q;
  logic                     in_half_q;
  logic [TOKEN_W-1:0]       in_token_q;
  logic                     in_first_q;
  logic                     in_final_slot;
  logic                     in_end;

  logic [EXPERTS*SCORE_W-1:0] shadow_key_q;
  logic [EXPERTS-1:0]         shadow_full_q;
  logic [LANES-1:0]           survive_d;

  logic [CAP_W-1:0]           capacity_q;
  logic [GLOBAL_EXPERT_W-1:0] expert_base_q;
  logic [31:0]                cycle_q;

  // Pin handshake
  assign final_slot = half_q & (&token_q);
  assign accept = s_axis_tvalid & ready_q;
  assign last_accept = accept & (s_axis_tlast | final_slot);

  // Batch state
  always_comb begin
    state_d = state_q;
    case (state_q)
      BATCH_IDLE: begin
        if (last_accept) begin
          state_d = BATCH_DRAIN;
        end else if (accept) begin
          state_d = BATCH_OPEN;
        end
      end
      BATCH_OPEN: begin
        if (last_accept) begin
          state_d = BATCH_DRAIN;
        end
      end
      BATCH_DRAIN: begin
        if (heap_release) begin
          state_d = BATCH_SETTLE;
        end
      end
      default: begin
        if (settle_q == '0) begin
          state_d = BATCH_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= BATCH_IDLE;
      settle_q <= '0;
    end else begin
      state_q <= state_d;
      if (state_q == BATCH_DRAIN) begin
        settle_q <= 2'(SETTLE_CYCLES - 1);
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 2'd1;
      end
    end
  end

  assign input_busy = state_q != BATCH_IDLE;

  // Token and half counters
  always_ff @(posedge clk) begin
    if (rst) begin
      half_q <= 1'b0;
      token_q <= '0;
    end else if (last_accept) begin
      half_q <= 1'b0;
      token_q <= '0;
    end else if (accept) begin
      half_q <= ~half_q;
      if (half_q) begin
        token_q <= token_q + 1'b1;
      end
    end
  end

  // Ready path
  // The pins reach ready_d through last_accept, so tready is already low in the cycle after a
  // batch's last beat. A ready that fell one cycle later would take the next batch's first beat
  // before its heaps are free.
  assign ready_d = room_all_q & sweep_done
                 & ((state_d == BATCH_OPEN) | ((state_d == BATCH_IDLE) & ~cfg_pause));

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= '0;
      room_all_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      room_q <= queue_room;
      room_all_q <= &room_q;
      ready_q <= ready_d;
    end
  end

  // The ready flop resets synchronously, so it would still read 1 at the first edge of a reset.
  // We mask it with the asynchronously asserted reset to keep that edge from taking a beat.
  assign s_axis_tready = ready_q & ~rst;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= s_axis_tdata;
    in_last_q <= s_axis_tlast;
    in_half_q <= half_q;
    in_token_q <= token_q;
    in_first_q <= state_q == BATCH_IDLE;
  end

  assign in_final_slot = in_half_q & (&in_token_q);
  assign in_end = in_last_q | in_final_slot;

  // Root shadows
  always_ff @(posedge clk) begin
    shadow_key_q <= root_key;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_full_q <= '0;
    end else begin
      shadow_full_q <= root_full;
    end
  end

  // Filter compare
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SCORE_W-1:0] score;
    logic [SCORE_W-1:0] bound;
    logic               full;

    assign score = in_data_q[lane*SCORE_W +: SCORE_W];
    assign bound = in_half_q ? shadow_key_q[(LANES+lane)*SCORE_W +: SCORE_W]
                             : shadow_key_q[lane*SCORE_W +: SCORE_W];
    assign full = in_half_q ? shadow_full_q[LANES+lane] : shadow_full_q[lane];
    assign survive_d[lane] = ~full | (score_key(score) > bound);
  end

  // Filter register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_half <= in_half_q;
    beat_end <= in_end;
    lane_survive <= survive_d;
    lane_score <= in_data_q;
    beat_token <= in_token_q;
  end

  // Batch settings
  // We latch one cycle after the pin handshake to keep the pins off these enables. The settings and
  // the stamp come from copies one cycle old, so they read as at the handshake edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      capacity_q <= CAP_W'(CAP_MAX);
    end else begin
      capacity_q <= cfg_capacity;
    end
  end

  always_ff @(posedge clk) begin
    expert_base_q <= cfg_expert_base;
    cycle_q <= cycle_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_capacity <= CAP_W'(CAP_MAX);
    end else if (in_valid_q & in_first_q) begin
      batch_capacity <= capacity_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q & in_first_q) begin
      batch_expert_base <= expert_base_q;
      batch_stamp <= cycle_q;
    end
  end

  // Batch end and errors
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_valid <= 1'b0;
      err_overlong <= 1'b0;
      err_tlast_beat0 <= 1'b0;
    end else begin
      batch_valid <= in_valid_q & in_end;
      err_overlong <= in_valid_q & in_final_slot & ~in_last_q;
      err_tlast_beat0 <= in_valid_q & ~in_half_q & in_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q & in_end) begin
      batch_tokens <= {1'b0, in_token_q} + 1'b1;
    end
  end

endmodule
