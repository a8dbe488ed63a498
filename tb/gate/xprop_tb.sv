// Four-state reset of the netlist from an unknown state: no control output may be unknown after the resets, and
// every register reads its reset value. +order=NAME picks the order of the two resets, each at its minimum length:
//   together   both fall at once
//   staggered  the core reset first; the register reset falls after a clk_reg edge that comes 0.6 ns before the core
//              reset ends, so the core runs again before the next clk_reg edge
//   reg_first  the register reset first; the core reset falls inside it and ends after it
`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime CORE_RESET = 4 * CORE_PERIOD;
  localparam realtime REG_RESET = 4 * REG_PERIOD;
  localparam realtime RESET_AT = 20.3;
  localparam realtime STAGGER_EDGE = 25.0;
  localparam realtime STROBE = 0.1;
  localparam int IDLE_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] ID_VALUE = 32'h45430801;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  rosetown_ecr dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks with unrelated phases
  initial begin
    #(CORE_PERIOD / 2);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(REG_PERIOD / 2);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Failures, with the first few reported
  int failures = 0;
  int reported [string];

  function automatic void fail(string check, string message);
    failures++;
    if (!reported.exists(check)) begin
      reported[check] = 0;
    end
    reported[check]++;
    if (reported[check] <= REPORT_LIMIT) begin
      $error("FAIL %s at %0.3f ns: %s", check, $realtime, message);
    end
  endfunction

  // Phases of the run
  bit core_in_reset = 0;
  bit reg_in_reset = 0;
  bit core_released = 0;
  bit reg_released = 0;
  bit reg_ack_expected = 0;

  // Outputs are strobed every 100 ps, and zero-delay cells settle within a time step
  always #(STROBE) begin
    if (core_in_reset) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready", $sformatf("%b during the core reset", s_axis_tready));
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid", $sformatf("%b during the core reset", m_axis_tvalid));
    end
    if (reg_in_reset && reg_ack !== 1'b0) fail("reg_ack", $sformatf("%b during the register-port reset", reg_ack));

    if (core_released) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready", $sformatf("%b after the core reset", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid", $sformatf("%b after the core reset", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) fail("m_axis_tlast", $sformatf("%b after the core reset", m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail("m_axis_tdata", $sformatf("%h with m_axis_tvalid", m_axis_tdata));
      end
      if ($isunknown(scan_out)) fail("scan_out", $sformatf("%b in functional mode", scan_out));
    end
    if (reg_released) begin
      if ($isunknown(reg_ack)) fail("reg_ack", $sformatf("%b after the register-port reset", reg_ack));
      if (reg_ack === 1'b1 && !reg_ack_expected) fail("reg_ack", "high without a request");
    end
  end

  // One register read, answered within a bounded time
  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    int waited;

    @(negedge clk_reg);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    reg_ack_expected = 1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1) begin
      fail("reg_ack", $sformatf("no acknowledge for the %s read within 100 cycles", name));
    end else if ($isunknown(reg_rdata)) begin
      fail("reg_rdata", $sformatf("%h in the acknowledge cycle of the %s read", reg_rdata, name));
    end else if (reg_rdata !== expected) begin
      fail("reg_rdata", $sformatf("%s reads %h, expected %h", name, reg_rdata, expected));
    end else begin
      $display("%s reads %h after %0d register cycles", name, reg_rdata, waited);
    end
    reg_req = 1'b0;
    @(negedge clk_reg);
    reg_ack_expected = 0;
  endtask

  // Each reset: fall at a time, held for its minimum length
  task automatic core_reset(input realtime fall);
    #(fall - $realtime);
    rst_core_n = 1'b0;
    #0.01;
    core_in_reset = 1;
    core_released = 0;
    #(CORE_RESET - 0.01);
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_released = 1;
  endtask

  task automatic reg_reset(input realtime fall);
    #(fall - $realtime);
    rst_reg_n = 1'b0;
    #0.01;
    reg_in_reset = 1;
    reg_released = 0;
    #(REG_RESET - 0.01);
    rst_reg_n = 1'b1;
    reg_in_reset = 0;
    reg_released = 1;
  endtask

  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    case (order)
      // Both resets together, on a netlist that has run from unknown
      "together": fork
        core_reset(RESET_AT);
        reg_reset(RESET_AT);
      join
      // clk_reg rises at STAGGER_EDGE, the register reset falls 0.3 ns later and the core reset ends 0.3 ns after that
      "staggered": fork
        core_reset(STAGGER_EDGE + 0.6 - CORE_RESET);
        reg_reset(STAGGER_EDGE + 0.3);
      join
      "reg_first": fork
        reg_reset(RESET_AT);
        core_reset(RESET_AT + REG_RESET - 3.0);
      join
      default: begin
        $display("XPROP FAIL: unknown order %s", order);
        $finish;
      end
    endcase

    // Idle through the table sweep, then a read of the ID and of every register that has a reset value
    repeat (IDLE_CYCLES) @(posedge clk_core);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready", $sformatf("%b after the sweep", s_axis_tready));
    read_register(8'h00, ID_VALUE, "ID");
    read_register(8'h04, 32'h0, "CONTROL");
    read_register(8'h08, 32'd63, "CAPACITY");
    read_register(8'h0c, 32'h0, "EXPERT_BASE");
    read_register(8'h10, 32'h0, "STATUS");
    repeat (100) @(posedge clk_core);

    $display("order %s: core reset %0.3f ns, register-port reset %0.1f ns, checked to %0.1f ns", order, CORE_RESET,
             REG_RESET, $realtime);
    $display("after reset: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, reg_ack %b, scan_out %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, scan_out);
    foreach (reported[check]) begin
      $display("%s: %0d failing samples", check, reported[check]);
    end
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
