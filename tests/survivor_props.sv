// Premises of the arguments for the five mutants that the sign-off command's proofs leave undecided (run records
// "Mutant search" and "Mutant proofs and patience"). Bound into the RTL for the bench's twelve runs by
// 'make survivor-props'; not part of the design, of its bench or of the sign-off command's checks. Each premise is
// checked in every cycle that the bench reaches, so it is simulation evidence, not a proof.
//
//   end_seen  (mutants 2 and 8)  the eight banks' end-seen flags are equal in every cycle after the core reset
//   scan      (mutant 16)        scan_en and scan_mode are 0 in functional operation
//   tie       (mutant 30)        in every sift-down step, a left child with the same score as the sinking entry
//                                has a lower token
//   ram_read  (mutant 13)        no word that an idle macro edge would change, written with the write buffer's
//                                address and data, is read before a real write of it. This premise is stricter than
//                                the argument needs, and it fails after core resets: a listed miss in
//                                tests/survivor_props_misses.txt
//
// Mutant 13 (an enable of a heap macro stuck at 1) also has its own model, tests/fakeram7_128x64_idle.sv. Each failure
// prints a line starting with "PREMISE FAIL" and the premise's name; each module prints how often it checked.

module survivor_top_props #(
  parameter int NUM_BANKS = 8
) (
  input logic                 clk,
  input logic                 rst,
  input logic [NUM_BANKS-1:0] end_seen,
  input logic                 scan_en,
  input logic                 scan_mode
);

  // Armed once a reset has been seen at two sampling edges, when every flag has taken its reset
  logic [1:0] armed = 2'b00;
  int         cycles = 0;
  int         fails = 0;

  // The flags sit on gated clocks of clk_core, so they are sampled half a cycle away from their edges
  always @(negedge clk) begin
    if (rst === 1'b1) begin
      armed <= {armed[0], 1'b1};
    end
    if (armed[1]) begin
      cycles++;
      if (!(end_seen == '0 || end_seen == '1)) begin
        fails++;
        $display("PREMISE FAIL end_seen at %0t ps: flags %b", $time, end_seen);
        $error("premise end_seen");
      end
      if (scan_en !== 1'b0 || scan_mode !== 1'b0) begin
        fails++;
        $display("PREMISE FAIL scan at %0t ps: scan_en %b scan_mode %b", $time, scan_en, scan_mode);
        $error("premise scan");
      end
    end
  end

  final begin
    $display("PREMISE end_seen and scan: %0d cycles checked, %0d failed", cycles, fails);
  end

endmodule

module survivor_engine_props (
  input logic        clk,
  input logic        rst,
  input logic        active,
  input logic        active_down,
  input logic [6:0]  left_child,
  input logic [5:0]  active_size,
  input logic [25:0] active_entry,
  input logic [25:0] left_entry,
  input logic [1:0]  ce,
  input logic [1:0]  we,
  input logic [6:0]  addr0,
  input logic [6:0]  addr1,
  input logic [51:0] wdata0,
  input logic [51:0] wdata1
);

  logic armed = 1'b0;
  int   steps = 0;
  int   ties = 0;
  int   fails = 0;
  int   reads = 0;
  int   read_fails = 0;

  // For each macro and word: the word as real writes left it, whether a real write has set it since the check was
  // armed, and whether an idle edge would have changed it since
  logic [51:0] word [2][128];
  logic        known [2][128];
  logic        differs [2][128];

  initial begin
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 128; a++) begin
        known[m][a] = 1'b0;
        differs[m][a] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (armed || rst === 1'b1) begin
      for (int m = 0; m < 2; m++) begin
        logic [6:0]  addr;
        logic [51:0] data;
        addr = m == 0 ? addr0 : addr1;
        data = m == 0 ? wdata0 : wdata1;
        if (ce[m] === 1'b1 && we[m] === 1'b1) begin
          word[m][addr] <= data;
          known[m][addr] <= 1'b1;
          differs[m][addr] <= 1'b0;
        end else if (ce[m] === 1'b1 && we[m] === 1'b0) begin
          reads++;
          if (differs[m][addr]) begin
            read_fails++;
            $display("PREMISE FAIL ram_read at %0t ps in %m: macro %0d word %0d read after an idle rewrite", $time,
                     m, addr);
          end
        end else if (ce[m] === 1'b0) begin
          // An idle edge of the mutant writes the buffer's data at the buffer's address
          if (!(known[m][addr] && word[m][addr] === data)) begin
            differs[m][addr] <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      armed <= 1'b1;
    end
    // Sift-down step: the left child is read and compared with the sinking entry
    if (armed && rst !== 1'b1 && active === 1'b1 && active_down === 1'b1 && left_child < 7'(active_size)) begin
      steps++;
      if (left_entry[25:10] == active_entry[25:10]) begin
        ties++;
        if (!(left_entry[9:0] < active_entry[9:0])) begin
          fails++;
          $display("PREMISE FAIL tie at %0t ps in %m: sinking %h, left child %h", $time, active_entry, left_entry);
          $error("premise tie");
        end
      end
    end
  end

  final begin
    if (reads > 0) begin
      $display("PREMISE ram_read in %m: %0d reads, %0d failed", reads, read_fails);
    end
    if (steps > 0) begin
      $display("PREMISE tie in %m: %0d sift-down steps, %0d with an equal-score left child, %0d failed", steps, ties,
               fails);
    end
  end

endmodule
