// Premise of the argument for mutant 13 (run records "Mutant search" and "Mutant proofs and patience"): a heap
// macro's enable stuck at 1 makes every edge without ce_in a write of the addressed word, with the write buffer's
// data, and gives read data of that word. This model stands in for sim/fakeram7_128x64.sv in 'make
// survivor-props'. At every edge without ce_in it gives random read data, and where the word would change (its
// content differs from wd_in) it writes random data there instead of wd_in. If the bench's runs pass with it on
// all sixteen heap macros, no output in them used a word or read data that the mutant's idle writes could change,
// whatever data they wrote. Simulation evidence on the bench's runs, not a proof.
//
// With IDLE_REWRITE_ALL defined (the check's failing case) it rewrites the word at every such edge, also where
// the mutant's write would leave it as it is, which the design may read back.
module fakeram7_128x64 (
  output logic [64-1:0] rd_out,
  input  logic [7-1:0]  addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [128];
  int            rewrites = 0;

  function automatic logic [63:0] noise();
    return {$urandom(), $urandom()};
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= noise();
`ifdef IDLE_REWRITE_ALL
      mem[addr_in] <= noise();
      rewrites++;
`else
      if (mem[addr_in] !== wd_in) begin
        mem[addr_in] <= noise();
        rewrites++;
      end
`endif
    end
  end

  final begin
    $display("PREMISE ram in %m: %0d idle rewrites", rewrites);
  end

endmodule
