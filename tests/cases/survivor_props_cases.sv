// Bad inputs for the premise checks of tests/survivor_props.sv: after a reset, one cycle breaks each premise
// (for ram_read, a read of macro 1's word 4 after an idle edge that would change it). The
// case passes when each premise's check reports it ('make survivor-props-fails').
module survivor_props_cases;

  logic        clk = 1'b0;
  logic        rst = 1'b0;
  logic [7:0]  end_seen = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic        active = 1'b0;
  logic        active_down = 1'b0;
  logic [6:0]  left_child = 7'd1;
  logic [5:0]  active_size = 6'd5;
  logic [25:0] active_entry = {16'h3c00, 10'd5};
  logic [25:0] left_entry = {16'h3c00, 10'd3};
  logic [1:0]  ce = 2'b11;
  logic [1:0]  we = 2'b00;
  logic [6:0]  addr = 7'd4;
  logic [51:0] wdata = 52'h1;

  survivor_top_props u_top (
    .clk       (clk),
    .rst       (rst),
    .end_seen  (end_seen),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  survivor_engine_props u_engine (
    .clk          (clk),
    .rst          (rst),
    .active       (active),
    .active_down  (active_down),
    .left_child   (left_child),
    .active_size  (active_size),
    .active_entry (active_entry),
    .left_entry   (left_entry),
    .ce           (ce),
    .we           (we),
    .addr0        (addr),
    .addr1        (addr),
    .wdata0       (wdata),
    .wdata1       (wdata)
  );

  always #1 clk = ~clk;

  initial begin
    rst = 1'b1;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    repeat (3) @(posedge clk);
    // A tie that holds: the equal-score left child has the lower token
    active = 1'b1;
    active_down = 1'b1;
    @(posedge clk);
    // Tie: equal score, and the left child's token is above the sinking entry's
    left_entry = {16'h3c00, 10'd9};
    @(posedge clk);
    active = 1'b0;
    // End-seen flags that differ
    end_seen = 8'b0000_0001;
    @(posedge clk);
    end_seen = '0;
    // scan_en high in functional operation
    scan_en = 1'b1;
    @(posedge clk);
    scan_en = 1'b0;
    // An idle edge of macro 1 that would change word 4, then a read of it
    ce = 2'b01;
    @(posedge clk);
    ce = 2'b11;
    @(posedge clk);
    we = 2'b11;
    repeat (3) @(posedge clk);
    $display("CASES DONE");
    $finish;
  end

endmodule
