// Binds the premise checks of tests/survivor_props.sv into the RTL, for 'make survivor-props'

bind sift_engine survivor_engine_props u_survivor_props (
  .clk          (clk),
  .rst          (rst),
  .active       (active),
  .active_down  (active_down),
  .left_child   (left_child),
  .active_size  (active_size),
  .active_entry (active_entry),
  .left_entry   (left_entry),
  .ce           (macro_ce),
  .we           (macro_we),
  .addr0        (macro_addr[0]),
  .addr1        (macro_addr[1]),
  .wdata0       (macro_wdata[0][51:0]),
  .wdata1       (macro_wdata[1][51:0])
);

bind rosetown_ecr survivor_top_props u_survivor_props (
  .clk       (clk_core),
  .rst       (rst_core),
  .end_seen  ({g_bank[7].u_bank.end_seen, g_bank[6].u_bank.end_seen, g_bank[5].u_bank.end_seen,
               g_bank[4].u_bank.end_seen, g_bank[3].u_bank.end_seen, g_bank[2].u_bank.end_seen,
               g_bank[1].u_bank.end_seen, g_bank[0].u_bank.end_seen}),
  .scan_en   (scan_en),
  .scan_mode (scan_mode)
);
