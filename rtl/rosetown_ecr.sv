// Rosetown-ECR top, joins the units and the reset synchronizers of both clock domains
module rosetown_ecr
  import rosetown_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk_core,
  input  logic                     clk_reg,
  input  logic                     rst_core_n,
  input  logic                     rst_reg_n,

  input  logic [LANES*SCORE_W-1:0] s_axis_tdata,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,

  output logic [127:0]             m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,

  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_AW-1:0]        reg_addr,
  input  logic [REG_DW-1:0]        reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DW-1:0]        reg_rdata,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  localparam int EPB = experts_per_bank(NUM_BANKS);
  localparam int READ_ENTRIES = 5;
  localparam int LOCAL_EXPERT_W = 3;

  // Resets and test enable
  logic rst_core;
  logic rst_reg;
  logic test_en;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst       (rst_reg)
  );

  assign test_en = scan_en | scan_mode;

  // The chains are stitched in the layout
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

  // Register port
  logic                       xfer_req;
  logic                       xfer_we;
  logic [REG_AW-1:0]          xfer_addr;
  logic [REG_DW-1:0]          xfer_wdata;
  logic                       xfer_ack;
  logic [REG_DW-1:0]          xfer_rdata;

  logic [CAP_W-1:0]           cfg_capacity;
  logic [GLOBAL_EXPERT_W-1:0] cfg_expert_base;
  logic                       cfg_pause;
  logic [31:0]                cycle_now;

  reg_port u_reg_port (
    .clk        (clk_reg),
    .rst        (rst_reg),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  // Input and filter
  logic                       sweep_done;
  logic                       heap_release;
  logic [EXPERTS*SCORE_W-1:0] root_key;
  logic [EXPERTS-1:0]         root_full;
  logic [NUM_BANKS-1:0]       queue_room;

  logic                       beat_valid;
  logic                       beat_half;
  logic                       beat_end;
  logic [LANES-1:0]           lane_survive;
  logic [LANES*SCORE_W-1:0]   lane_score;
  logic [TOKEN_W-1:0]         beat_token;

  logic [CAP_W-1:0]           batch_capacity;
  logic                       batch_valid;
  logic [TOKEN_W:0]           batch_tokens;
  logic [GLOBAL_EXPERT_W-1:0] batch_expert_base;
  logic [31:0]                batch_stamp;
  logic                       err_overlong;
  logic                       err_tlast_beat0;
  logic                       input_busy;

  ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk               (clk_core),
    .rst               (rst_core),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .cfg_capacity      (cfg_capacity),
    .cfg_expert_base   (cfg_expert_base),
    .cfg_pause         (cfg_pause),
    .sweep_done        (sweep_done),
    .heap_release      (heap_release),
    .root_key          (root_key),
    .root_full         (root_full),
    .queue_room        (queue_room),
    .beat_valid        (beat_valid),
    .beat_half         (beat_half),
    .beat_end          (beat_end),
    .lane_survive      (lane_survive),
    .lane_score        (lane_score),
    .beat_token        (beat_token),
    .batch_capacity    (batch_capacity),
    .batch_valid       (batch_valid),
    .batch_tokens      (batch_tokens),
    .batch_expert_base (batch_expert_base),
    .batch_stamp       (batch_stamp),
    .cycle_now         (cycle_now),
    .err_overlong      (err_overlong),
    .err_tlast_beat0   (err_tlast_beat0),
    .input_busy        (input_busy)
  );

  // Crossbar
  logic [NUM_BANKS-1:0]             bank_valid;
  logic [NUM_BANKS*EPB-1:0]         bank_slot_valid;
  logic [NUM_BANKS*EPB*SCORE_W-1:0] bank_slot_score;
  logic [NUM_BANKS*TOKEN_W-1:0]     bank_token;
  logic [NUM_BANKS-1:0]             bank_end;

  crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .clk             (clk_core),
    .rst             (rst_core),
    .beat_valid      (beat_valid),
    .beat_half       (beat_half),
    .beat_end        (beat_end),
    .lane_survive    (lane_survive),
    .lane_score      (lane_score),
    .beat_token      (beat_token),
    .bank_valid      (bank_valid),
    .bank_slot_valid (bank_slot_valid),
    .bank_slot_score (bank_slot_score),
    .bank_token      (bank_token),
    .bank_end        (bank_end)
  );

  // Heap banks
  logic [NUM_BANKS*EPB*SCORE_W-1:0]                 bank_root_key;
  logic [NUM_BANKS*EPB-1:0]                         bank_root_full;
  logic [NUM_BANKS-1:0]                             bank_done;
  logic                                             read_valid;
  logic [6:0]                                       read_step;
  logic [NUM_BANKS-1:0]                             read_data_valid;
  logic [NUM_BANKS*READ_ENTRIES-1:0]                read_entry_valid;
  logic [NUM_BANKS*READ_ENTRIES*SCORE_W-1:0]        read_entry_score;
  logic [NUM_BANKS*READ_ENTRIES*TOKEN_W-1:0]        read_entry_token;
  logic [NUM_BANKS*READ_ENTRIES*LOCAL_EXPERT_W-1:0] read_entry_expert;
  logic [NUM_BANKS-1:0]                             bank_busy;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int FIRST = bank_first_expert(NUM_BANKS, b);
    localparam int COUNT = bank_first_expert(NUM_BANKS, b + 1) - FIRST;

    heap_bank #(
      .NUM_BANKS (NUM_BANKS),
      .BANK      (b)
    ) u_bank (
      .clk               (clk_core),
      .rst               (rst_core),
      .test_en           (test_en),
      .in_valid          (bank_valid[b]),
      .in_slot_valid     (bank_slot_valid[b*EPB +: EPB]),
      .in_slot_score     (bank_slot_score[b*EPB*SCORE_W +: EPB*SCORE_W]),
      .in_token          (bank_token[b*TOKEN_W +: TOKEN_W]),
      .in_end            (bank_end[b]),
      .capacity          (batch_capacity),
      .queue_room        (queue_room[b]),
      .root_key          (bank_root_key[b*EPB*SCORE_W +: EPB*SCORE_W]),
      .root_full         (bank_root_full[b*EPB +: EPB]),
      .bank_done         (bank_done[b]),
      .heap_release      (heap_release),
      .read_valid        (read_valid),
      .read_step         (read_step),
      .read_data_valid   (read_data_valid[b]),
      .read_entry_valid  (read_entry_valid[b*READ_ENTRIES +: READ_ENTRIES]),
      .read_entry_score  (read_entry_score[b*READ_ENTRIES*SCORE_W +: READ_ENTRIES*SCORE_W]),
      .read_entry_token  (read_entry_token[b*READ_ENTRIES*TOKEN_W +: READ_ENTRIES*TOKEN_W]),
      .read_entry_expert (read_entry_expert[b*READ_ENTRIES*LOCAL_EXPERT_W +: READ_ENTRIES*LOCAL_EXPERT_W]),
      .bank_busy         (bank_busy[b])
    );

    // Roots by global expert
    for (genvar k = 0; k < EPB; k++) begin : g_root
      if (k < COUNT) begin : g_expert
        assign root_key[(FIRST+k)*SCORE_W +: SCORE_W] = bank_root_key[(b*EPB+k)*SCORE_W +: SCORE_W];
        assign root_full[FIRST+k] = bank_root_full[b*EPB+k];
      end else begin : g_empty
        logic slot_unused;

        assign slot_unused = ^{bank_root_key[(b*EPB+k)*SCORE_W +: SCORE_W], bank_root_full[b*EPB+k]};
      end
    end
  end

  // Bank activity is seen through bank_done and the ingress batch state
  logic bank_busy_unused;

  assign bank_busy_unused = ^bank_busy;

  // Inversion
  logic                     slot_write_valid;
  logic                     slot_write_ready;
  logic [SLOT_AW-1:0]       slot_write_addr;
  logic [SLOT_DW-1:0]       slot_write_data;
  logic                     stream_batch_valid;
  logic [TOKEN_W:0]         stream_tokens;
  logic [GLOBAL_EXPERT_W-1:0] stream_expert_base;
  logic [31:0]              stream_stamp;
  logic                     slice_valid;
  logic [SLOT_AW:0]         slice_slots_end;
  logic                     stream_done;
  logic                     inversion_busy;

  inversion #(
    .NUM_BANKS (NUM_BANKS)
  ) u_inversion (
    .clk                (clk_core),
    .rst                (rst_core),
    .test_en            (test_en),
    .batch_valid        (batch_valid),
    .batch_tokens       (batch_tokens),
    .batch_expert_base  (batch_expert_base),
    .batch_stamp        (batch_stamp),
    .bank_done          (bank_done),
    .heap_release       (heap_release),
    .read_valid         (read_valid),
    .read_step          (read_step),
    .read_data_valid    (read_data_valid),
    .read_entry_valid   (read_entry_valid),
    .read_entry_score   (read_entry_score),
    .read_entry_token   (read_entry_token),
    .read_entry_expert  (read_entry_expert),
    .slot_write_valid   (slot_write_valid),
    .slot_write_ready   (slot_write_ready),
    .slot_write_addr    (slot_write_addr),
    .slot_write_data    (slot_write_data),
    .stream_batch_valid (stream_batch_valid),
    .stream_tokens      (stream_tokens),
    .stream_expert_base (stream_expert_base),
    .stream_stamp       (stream_stamp),
    .slice_valid        (slice_valid),
    .slice_slots_end    (slice_slots_end),
    .stream_done        (stream_done),
    .sweep_done         (sweep_done),
    .busy               (inversion_busy)
  );

  // Streamer
  logic [31:0]      done_cycles;
  logic [TOKEN_W:0] done_tokens;
  logic             streamer_busy;

  streamer u_streamer (
    .clk                (clk_core),
    .rst                (rst_core),
    .test_en            (test_en),
    .stream_batch_valid (stream_batch_valid),
    .stream_tokens      (stream_tokens),
    .stream_expert_base (stream_expert_base),
    .stream_stamp       (stream_stamp),
    .slice_valid        (slice_valid),
    .slice_slots_end    (slice_slots_end),
    .slot_write_valid   (slot_write_valid),
    .slot_write_ready   (slot_write_ready),
    .slot_write_addr    (slot_write_addr),
    .slot_write_data    (slot_write_data),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .stream_done        (stream_done),
    .done_cycles        (done_cycles),
    .done_tokens        (done_tokens),
    .cycle_now          (cycle_now),
    .busy               (streamer_busy)
  );

  // Register file
  reg_file #(
    .NUM_BANKS (NUM_BANKS)
  ) u_reg_file (
    .clk             (clk_core),
    .rst             (rst_core),
    .xfer_req        (xfer_req),
    .xfer_we         (xfer_we),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .cfg_capacity    (cfg_capacity),
    .cfg_expert_base (cfg_expert_base),
    .cfg_pause       (cfg_pause),
    .status_sweep    (~sweep_done),
    .status_input    (input_busy),
    .status_output   (inversion_busy | streamer_busy),
    .err_overlong    (err_overlong),
    .err_tlast_beat0 (err_tlast_beat0),
    .batch_done      (stream_done),
    .done_cycles     (done_cycles),
    .done_tokens     (done_tokens),
    .cycle_now       (cycle_now)
  );

endmodule
