// Cycle counts of the drain and the sift engines for the workload run, printed at the end of the simulation
module drain_probe (
  input logic       clk,
  input logic [2:0] phase,
  input logic       take,
  input logic       retry
);

  localparam logic [2:0] HEAP = 3'd2;

  int   heap_cycles = 0;
  int   sweeps = 0;
  int   takes = 0;
  int   retries = 0;
  logic in_heap = 1'b0;

  always @(posedge clk) begin
    if (phase == HEAP) begin
      heap_cycles++;
      if (!in_heap) begin
        sweeps++;
      end
    end
    in_heap <= phase == HEAP;
    takes += int'(take);
    retries += int'(retry);
  end

  final begin
    $display("CYCLES drain: %0d sweeps, %0d cycles in the heap phase, %0d steps taken, %0d read again",
             sweeps, heap_cycles, takes, retries);
  end

endmodule

module engine_probe (
  input logic clk,
  input logic head_valid,
  input logic head_pop,
  input logic active
);

  int waits = 0;
  int busy = 0;

  always @(posedge clk) begin
    waits += int'(head_valid && !head_pop);
    busy += int'(active);
  end

  final begin
    $display("CYCLES engine %m: %0d cycles with a head waiting, %0d cycles with an insertion running", waits, busy);
  end

endmodule

bind inversion drain_probe u_drain_probe (.clk(gclk), .phase(phase), .take(take), .retry(retry));
bind sift_engine engine_probe u_engine_probe (.clk(clk), .head_valid(head_valid), .head_pop(head_pop), .active(active));
