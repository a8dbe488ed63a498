`timescale 1ns / 1ps

// Bad input for the register file model: word 9 read and written at one edge, after a legal edge on two words
module rf_same_word;

  logic        clk = 1'b0;
  logic        read = 1'b0;
  logic [6:0]  read_addr = '0;
  logic        write = 1'b0;
  logic [6:0]  write_addr = '0;
  logic [63:0] write_data = '0;
  wire  [63:0] read_data;

  always #0.588 clk = ~clk;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ('1)
  );

  initial begin
    @(negedge clk);
    write = 1'b1;
    write_addr = 7'd9;
    write_data = 64'h1234;

    @(negedge clk);
    read = 1'b1;
    read_addr = 7'd9;
    write_addr = 7'd10;
    write_data = 64'h5678;

    @(negedge clk);
    if (read_data !== 64'h1234) begin
      $display("CASE FAIL word 9 reads %h", read_data);
    end
    write_addr = 7'd9;
    write_data = 64'h9abc;

    @(negedge clk);
    $display("CASE END: the same-word edge passed unnoticed");
    $finish;
  end

endmodule
