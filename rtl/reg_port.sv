// Register port in clk_reg. We take a request from the pins, hold its address and data while a
// four-phase level handshake carries it to the register file in clk_core, and answer with a one-cycle
// acknowledge once the synchronized xfer_ack rises. The port only starts a transfer while the core side
// of the handshake reads idle, which also covers a transfer dropped by our own reset.
module reg_port
  import rosetown_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [REG_AW-1:0] reg_addr,
  input  logic [REG_DW-1:0] reg_wdata,
  output logic              reg_ack,
  output logic [REG_DW-1:0] reg_rdata,

  output logic              xfer_req,
  output logic              xfer_we,
  output logic [REG_AW-1:0] xfer_addr,
  output logic [REG_DW-1:0] xfer_wdata,
  input  logic              xfer_ack,
  input  logic [REG_DW-1:0] xfer_rdata
);

  typedef enum logic [1:0] {
    PORT_RECOVER,
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RELEASE
  } port_state_t;

  port_state_t state_q;
  logic [1:0]  recover_q;
  logic        armed_q;
  logic        ack_pulse_q;
  logic        ack_sync;
  logic        start;
  logic        done;

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  assign start = (state_q == PORT_IDLE) & reg_req & armed_q;
  assign done = (state_q == PORT_REQUEST) & ack_sync;

  // Handshake state
  // The synchronizer resets to 0 with us, so after a reset we let it refill from the real xfer_ack
  // before we trust a low reading.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= PORT_RECOVER;
      recover_q <= '0;
      xfer_req <= 1'b0;
    end else begin
      case (state_q)
        PORT_RECOVER: begin
          if (recover_q != 2'd3) begin
            recover_q <= recover_q + 2'd1;
          end else if (!ack_sync) begin
            state_q <= PORT_IDLE;
          end
        end
        PORT_IDLE: begin
          if (start) begin
            state_q <= PORT_REQUEST;
            xfer_req <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (ack_sync) begin
            state_q <= PORT_RELEASE;
            xfer_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Request capture
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_we <= reg_we;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // A request needs reg_req seen low since the last acknowledge. We leave reset armed because our reset
  // ends two edges after the pin, and a requester that raised reg_req in that window would otherwise
  // wait forever. A request held through the reset is then carried out once more.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b1;
    end else if (done) begin
      armed_q <= 1'b0;
    end else if (!reg_req) begin
      armed_q <= 1'b1;
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_pulse_q <= 1'b0;
    end else begin
      ack_pulse_q <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      reg_rdata <= xfer_rdata;
    end
  end

  assign reg_ack = ack_pulse_q & ~rst;

endmodule
