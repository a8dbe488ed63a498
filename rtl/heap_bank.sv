// One heap bank: the insertion queue, the sift engine with its two heap macros, and the bank's clock gate. We keep
// the C best (score, token) entries of each of the bank's experts and publish each expert's settled root to the
// filter. The gate opens on any input activity and stays open while the queue, the engine or the read port has work.
module heap_bank
  import rosetown_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK = 0,
  localparam int EPB = experts_per_bank(NUM_BANKS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 in_valid,
  input  logic [EPB-1:0]       in_slot_valid,
  input  logic [EPB*16-1:0]    in_slot_score,
  input  logic [TOKEN_W-1:0]   in_token,
  input  logic                 in_end,

  input  logic [5:0]           capacity,
  output logic                 queue_room,
  output logic [EPB*16-1:0]    root_key,
  output logic [EPB-1:0]       root_full,
  output logic                 bank_done,
  input  logic                 heap_release,

  input  logic                 read_valid,
  input  logic [6:0]           read_step,
  output logic                 read_data_valid,
  output logic [4:0]           read_entry_valid,
  output logic [5*16-1:0]      read_entry_score,
  output logic [5*TOKEN_W-1:0] read_entry_token,
  output logic [5*3-1:0]       read_entry_expert,
  output logic                 bank_busy
);

  localparam int LOCAL_EXPERTS = bank_first_expert(NUM_BANKS, BANK + 1) - bank_first_expert(NUM_BANKS, BANK);
  localparam int LOCAL_EXPERT_W = (EPB > 1) ? $clog2(EPB) : 1;

  logic bank_clk;
  logic gate_enable;

  logic                head_valid;
  logic [LOCAL_EXPERT_W-1:0] head_expert;
  logic [15:0]         head_score;
  logic [TOKEN_W-1:0]  head_token;
  logic                head_pop;
  logic                engine_idle;
  logic                port_busy;
  logic                end_seen;

  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [6:0]  macro_addr [2];
  logic [63:0] macro_wdata [2];
  logic [63:0] macro_rdata [2];

  // Clock gate, open through reset so every control flop sees its reset edge
  assign gate_enable = rst || in_valid || heap_release || read_valid || head_valid || !engine_idle || port_busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_en),
    .gated_clk   (bank_clk)
  );

  bank_queue #(
    .SLOTS       (EPB),
    .LOCAL_SLOTS (LOCAL_EXPERTS),
    .DEPTH       (queue_depth(NUM_BANKS)),
    .HEADROOM    (queue_headroom(NUM_BANKS)),
    .LOCAL_EXPERT_W    (LOCAL_EXPERT_W)
  ) u_queue (
    .clk           (bank_clk),
    .rst           (rst),
    .test_en       (test_en),
    .in_valid      (in_valid),
    .in_slot_valid (in_slot_valid),
    .in_slot_score (in_slot_score),
    .in_token      (in_token),
    .pop           (head_pop),
    .head_valid    (head_valid),
    .head_expert   (head_expert),
    .head_score    (head_score),
    .head_token    (head_token),
    .room          (queue_room)
  );

  sift_engine #(
    .EXPERT_SLOTS  (EPB),
    .LOCAL_EXPERTS (LOCAL_EXPERTS),
    .LOCAL_EXPERT_W      (LOCAL_EXPERT_W)
  ) u_engine (
    .clk               (bank_clk),
    .rst               (rst),
    .test_en           (test_en),
    .capacity          (capacity),
    .head_valid        (head_valid),
    .head_expert       (head_expert),
    .head_score        (head_score),
    .head_token        (head_token),
    .head_pop          (head_pop),
    .heap_release      (heap_release),
    .root_key          (root_key),
    .root_full         (root_full),
    .idle              (engine_idle),
    .port_busy         (port_busy),
    .read_valid        (read_valid),
    .read_step         (read_step),
    .read_data_valid   (read_data_valid),
    .read_entry_valid  (read_entry_valid),
    .read_entry_score  (read_entry_score),
    .read_entry_token  (read_entry_token),
    .read_entry_expert (read_entry_expert),
    .macro_ce          (macro_ce),
    .macro_we          (macro_we),
    .macro_addr        (macro_addr),
    .macro_wdata       (macro_wdata),
    .macro_rdata       (macro_rdata)
  );

  // Heap macros, odd levels in u_odd and even levels in u_even
  sram_128x64 u_odd (
    .clk   (bank_clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  sram_128x64 u_even (
    .clk   (bank_clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  // End of batch
  always_ff @(posedge bank_clk) begin
    if (rst || heap_release) begin
      end_seen <= 1'b0;
    end else if (in_valid && in_end) begin
      end_seen <= 1'b1;
    end
  end

  assign bank_done = end_seen && !head_valid && engine_idle;
  assign bank_busy = head_valid || !engine_idle;

endmodule
