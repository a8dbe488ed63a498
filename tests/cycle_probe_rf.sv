// The register-file derivative's head waits for an expert with an insertion running or a word buffered
module settle_probe (
  input logic clk,
  input logic head_valid,
  input logic head_pop,
  input logic expert_settled
);

  int waits = 0;

  always @(posedge clk) begin
    waits += int'(head_valid && !head_pop && !expert_settled);
  end

  final begin
    $display("CYCLES settle %m: %0d cycles with a head waiting for its expert to settle", waits);
  end

endmodule

bind sift_engine settle_probe u_settle_probe (.clk(clk), .head_valid(head_valid), .head_pop(head_pop),
                                              .expert_settled(expert_settled));
