// Register file in clk_core. We synchronize the port's request, copy its address and data once the
// synchronized request is up (they have been stable since before it rose), carry out the access in the
// next cycle and hold xfer_ack with the read data until the request falls. A request that is up while
// we are in reset is carried out after the reset, because the acknowledge flop comes out of it low.
module reg_file
  import rosetown_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               xfer_req,
  input  logic               xfer_we,
  input  logic [REG_AW-1:0]  xfer_addr,
  input  logic [REG_DW-1:0]  xfer_wdata,
  output logic               xfer_ack,
  output logic [REG_DW-1:0]  xfer_rdata,

  output logic [CAP_W-1:0]           cfg_capacity,
  output logic [GLOBAL_EXPERT_W-1:0] cfg_expert_base,
  output logic                       cfg_pause,

  input  logic               status_sweep,
  input  logic               status_input,
  input  logic               status_output,
  input  logic               err_overlong,
  input  logic               err_tlast_beat0,

  input  logic               batch_done,
  input  logic [31:0]        done_cycles,
  input  logic [TOKEN_W:0]   done_tokens,
  output logic [31:0]        cycle_now
);

  localparam logic [REG_DW-1:0] ID_VALUE = {16'h4543, 4'h0, 4'(NUM_BANKS), 8'h01};

  // Word addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_CAPACITY = 6'h02;
  localparam logic [5:0] ADDR_EXPERT_BASE = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_BATCH_COUNT = 6'h05;
  localparam logic [5:0] ADDR_BATCH_CYCLES = 6'h06;
  localparam logic [5:0] ADDR_TOKEN_COUNT = 6'h07;

  logic              req_sync;
  logic              capture;
  logic              access_q;
  logic              we_q;
  logic [5:0]        word_q;
  logic [REG_DW-1:0] wdata_q;
  logic              byte_unused;

  logic              write;
  logic              capacity_ok;
  logic              err_capacity_q;
  logic              err_overlong_q;
  logic              err_tlast_beat0_q;
  logic [REG_DW-1:0] status;
  logic [REG_DW-1:0] read_value;

  logic [31:0]       batch_count_q;
  logic [31:0]       batch_cycles_q;
  logic [TOKEN_W:0]  token_count_q;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // Handshake
  assign capture = req_sync & ~xfer_ack & ~access_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      access_q <= capture;
      if (access_q) begin
        xfer_ack <= 1'b1;
      end else if (!req_sync) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      we_q <= xfer_we;
      word_q <= xfer_addr[REG_AW-1:2];
      wdata_q <= xfer_wdata;
    end
  end

  // Byte offset within the word is ignored
  assign byte_unused = ^xfer_addr[1:0];

  assign write = access_q & we_q;
  assign capacity_ok = (wdata_q[REG_DW-1:CAP_W] == '0) & (wdata_q[CAP_W-1:0] != '0);

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pause <= 1'b0;
      cfg_capacity <= CAP_W'(CAP_MAX);
      cfg_expert_base <= '0;
    end else if (write) begin
      if (word_q == ADDR_CONTROL) begin
        cfg_pause <= wdata_q[0];
      end
      if ((word_q == ADDR_CAPACITY) && capacity_ok) begin
        cfg_capacity <= wdata_q[CAP_W-1:0];
      end
      if (word_q == ADDR_EXPERT_BASE) begin
        cfg_expert_base <= wdata_q[GLOBAL_EXPERT_W-1:0];
      end
    end
  end

  // Sticky errors
  // A set event in the same cycle as a clearing write wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_capacity_q <= 1'b0;
      err_overlong_q <= 1'b0;
      err_tlast_beat0_q <= 1'b0;
    end else begin
      if (write && (word_q == ADDR_CAPACITY) && !capacity_ok) begin
        err_capacity_q <= 1'b1;
      end else if (write && (word_q == ADDR_STATUS) && wdata_q[8]) begin
        err_capacity_q <= 1'b0;
      end
      if (err_overlong) begin
        err_overlong_q <= 1'b1;
      end else if (write && (word_q == ADDR_STATUS) && wdata_q[9]) begin
        err_overlong_q <= 1'b0;
      end
      if (err_tlast_beat0) begin
        err_tlast_beat0_q <= 1'b1;
      end else if (write && (word_q == ADDR_STATUS) && wdata_q[10]) begin
        err_tlast_beat0_q <= 1'b0;
      end
    end
  end

  assign status = {21'd0, err_tlast_beat0_q, err_overlong_q, err_capacity_q, 4'd0,
                   status_sweep | status_input | status_output,
                   status_output, status_input, status_sweep};

  // Batch results
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_count_q <= '0;
      batch_cycles_q <= '0;
      token_count_q <= '0;
    end else if (batch_done) begin
      batch_count_q <= batch_count_q + 32'd1;
      batch_cycles_q <= done_cycles;
      token_count_q <= done_tokens;
    end
  end

  // Cycle counter
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_now <= '0;
    end else begin
      cycle_now <= cycle_now + 32'd1;
    end
  end

  // Read data
  always_comb begin
    case (word_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {31'd0, cfg_pause};
      ADDR_CAPACITY:     read_value = {26'd0, cfg_capacity};
      ADDR_EXPERT_BASE:  read_value = {24'd0, cfg_expert_base};
      ADDR_STATUS:       read_value = status;
      ADDR_BATCH_COUNT:  read_value = batch_count_q;
      ADDR_BATCH_CYCLES: read_value = batch_cycles_q;
      ADDR_TOKEN_COUNT:  read_value = {21'd0, token_count_q};
      default:           read_value = '0;
    endcase
  end

  // The read data takes the registers as they stand before the access's own write, and stays put
  // until the next access.
  always_ff @(posedge clk) begin
    if (access_q) begin
      xfer_rdata <= read_value;
    end
  end

endmodule
