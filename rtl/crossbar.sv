// Survivor steering from the filter to the bank queues, a crossbar register and a transport register
module crossbar
  import rosetown_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int EPB = experts_per_bank(NUM_BANKS)
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               beat_valid,
  input  logic                               beat_half,
  input  logic                               beat_end,
  input  logic [LANES-1:0]                   lane_survive,
  input  logic [LANES*SCORE_W-1:0]           lane_score,
  input  logic [TOKEN_W-1:0]                 beat_token,

  output logic [NUM_BANKS-1:0]               bank_valid,
  output logic [NUM_BANKS*EPB-1:0]           bank_slot_valid,
  output logic [NUM_BANKS*EPB*SCORE_W-1:0]   bank_slot_score,
  output logic [NUM_BANKS*TOKEN_W-1:0]       bank_token,
  output logic [NUM_BANKS-1:0]               bank_end
);

  logic [NUM_BANKS-1:0]             valid_d;
  logic [NUM_BANKS*EPB-1:0]         slot_valid_d;
  logic [NUM_BANKS*EPB*SCORE_W-1:0] slot_score_d;

  logic [NUM_BANKS-1:0]             valid_q;
  logic [NUM_BANKS*EPB-1:0]         slot_valid_q;
  logic [NUM_BANKS*EPB*SCORE_W-1:0] slot_score_q;
  logic [NUM_BANKS*TOKEN_W-1:0]     token_q;
  logic [NUM_BANKS-1:0]             end_q;

  // Lane to slot map
  // Every slot belongs to one fixed expert, so the steering is a lane select and a half match
  // fixed at elaboration. Slots past a smaller bank's last expert stay empty.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int FIRST = bank_first_expert(NUM_BANKS, b);
    localparam int COUNT = bank_first_expert(NUM_BANKS, b + 1) - FIRST;

    for (genvar k = 0; k < EPB; k++) begin : g_slot
      if (k < COUNT) begin : g_expert
        localparam int LANE = (FIRST + k) % LANES;
        localparam bit HALF = ((FIRST + k) / LANES) != 0;

        assign slot_valid_d[b*EPB+k] = beat_valid & (beat_half == HALF) & lane_survive[LANE];
        assign slot_score_d[(b*EPB+k)*SCORE_W +: SCORE_W] = lane_score[LANE*SCORE_W +: SCORE_W];
      end else begin : g_empty
        assign slot_valid_d[b*EPB+k] = 1'b0;
        assign slot_score_d[(b*EPB+k)*SCORE_W +: SCORE_W] = '0;
      end
    end

    assign valid_d[b] = beat_valid & (beat_end | (|slot_valid_d[b*EPB +: EPB]));
  end

  // Crossbar register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      slot_valid_q <= '0;
      end_q <= '0;
    end else begin
      valid_q <= valid_d;
      slot_valid_q <= slot_valid_d;
      end_q <= {NUM_BANKS{beat_valid & beat_end}};
    end
  end

  always_ff @(posedge clk) begin
    slot_score_q <= slot_score_d;
    token_q <= {NUM_BANKS{beat_token}};
  end

  // Transport register
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
      bank_slot_valid <= '0;
      bank_end <= '0;
    end else begin
      bank_valid <= valid_q;
      bank_slot_valid <= slot_valid_q;
      bank_end <= end_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_slot_score <= slot_score_q;
    bank_token <= token_q;
  end

endmodule
