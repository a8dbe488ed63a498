// Scan shift through every chain of the netlist, against the lengths and parities traced from it
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MATCH_WINDOW = 256;
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [127:0] m_axis_tdata;
  wire [31:0] reg_rdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axis_tready;
  wire reg_ack;

  // Both clock pins carry the shift clock. The resets are held off because shift takes SI whatever they do.
  rosetown_ecr dut (
    .clk_core      (clk),
    .clk_reg       (clk),
    .rst_core_n    (1'b1),
    .rst_reg_n     (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Traced chains
  int traced_length [CHAINS];
  int traced_parity [CHAINS];
  string traced_clock [CHAINS];

  task automatic read_table();
    string path;
    int file;
    int chain;
    int length;
    int parity;
    string clock;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      traced_length[k] = -2;
    end
    while ($fscanf(file, "%d %d %d %s\n", chain, length, parity, clock) == 4) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain %0d in %s is out of range", chain, path);
      end
      traced_length[chain] = length;
      traced_parity[chain] = parity;
      traced_clock[chain] = clock;
    end
    $fclose(file);
  endtask

  // Pattern and what comes back
  bit pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;

  function automatic bit comes_back(int chain, int delay, bit parity);
    for (int t = delay; t < cycles; t++) begin
      if (seen[chain][t] !== (pattern[chain][t - delay] ^ parity)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int seed;
    int longest;
    int failures;
    int delay;
    bit parity;
    bit found;
    logic [31:0] lfsr [CHAINS];

    read_table();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (traced_length[k] > longest) begin
        longest = traced_length[k];
      end
      lfsr[k] = 32'h1 + seed * 32'h9e3779b9 + k * 32'h7f4a7c15;
    end
    cycles = longest + 2 * MATCH_WINDOW;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end

    // Shift: sample the outputs, then drive the next bit, both at the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        pattern[k][t] = lfsr[k][0];
        scan_in[k] = pattern[k][t];
      end
    end

    // Each chain: the first delay and parity at which the pattern comes back to the end
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      found = 0;
      for (delay = 1; delay <= cycles - MATCH_WINDOW && !found; delay++) begin
        for (int p = 0; p < 2 && !found; p++) begin
          if (comes_back(k, delay, p[0])) begin
            found = 1;
            parity = p[0];
          end
        end
      end
      delay--;
      if (traced_length[k] == -2) begin
        $error("FAIL chain %0d: not in the trace table", k);
        failures++;
      end else if (traced_length[k] < 0) begin
        if (found) begin
          $error("FAIL chain %0d: the trace does not reach scan_out[%0d]; the simulation sees the pattern after %0d cycles, %s",
                 k, k, delay, parity ? "inverted" : "true");
        end else begin
          $error("FAIL chain %0d: the trace does not reach scan_out[%0d], and the pattern never comes back", k, k);
        end
        failures++;
      end else if (!found) begin
        $error("FAIL chain %0d: the pattern never comes back to scan_out[%0d] (traced %0d flops, %s, %s)", k, k,
               traced_length[k], traced_parity[k] ? "inverting" : "true", traced_clock[k]);
        failures++;
      end else if (delay != traced_length[k] || parity != traced_parity[k]) begin
        $error("FAIL chain %0d: the pattern comes back after %0d cycles %s, the trace gives %0d flops %s", k, delay,
               parity ? "inverted" : "true", traced_length[k], traced_parity[k] ? "inverting" : "true");
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops on %s, the pattern comes back after %0d cycles %s, as traced", k,
                 traced_length[k], traced_clock[k], delay, parity ? "inverted" : "true");
      end
    end

    $display("%0d shift cycles at %0.1f ns, %0d of %0d chains fail", cycles, PERIOD, failures, CHAINS);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
