// Behavioural model of the fakeregfile_128x64 macro for simulation, written from its Liberty view: one read port and
// one write port with a bit mask, both on the rising edge. The kit's own Verilog model describes another macro.
module fakeregfile_128x64 (
  output logic [64-1:0] rdata_out,
  input  logic [7-1:0]  raddr_in,
  input  logic          ren_in,
  input  logic          rclk,
  input  logic [7-1:0]  waddr_in,
  input  logic          wen_in,
  input  logic [64-1:0] wdata_in,
  input  logic [64-1:0] wmask_in,
  input  logic          wclk
);

  logic [64-1:0] mem [128];
  logic          armed = 1'b0;

  // The kit gives no result for a word that is read and written at one edge. The design never does it once reset,
  // so such an edge stops the run. Before that the flops hold whatever they woke up in, so the check arms at the
  // first edge with both ports idle, which the design gives while its reset is held and in its test modes.
  always_ff @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      armed <= 1'b1;
    end
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        if (armed) begin
          $fatal(1, "fakeregfile_128x64 %m: word %0d read and written at one edge", raddr_in);
        end
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= 'x;
    end
  end

  // An unknown enable or address spoils the whole array, as the kit's models do
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < 128; word++) begin
        mem[word] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
