// Insertion queue of one heap bank, several writes and one read a cycle. Queue place p sits in column p mod SLOTS
// and row p div SLOTS, so a beat's survivors land in distinct columns and each column takes at most one of them.
// Every row of a column has its own clock gate in place of a load mux on each flop.
module bank_queue #(
  parameter int SLOTS = 4,
  parameter int LOCAL_SLOTS = 4,
  parameter int DEPTH = 32,
  parameter int HEADROOM = 20,
  parameter int LOCAL_EXPERT_W = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,
  input  logic                      in_valid,
  input  logic [SLOTS-1:0]          in_slot_valid,
  input  logic [SLOTS*16-1:0]       in_slot_score,
  input  logic [9:0]                in_token,
  input  logic                      pop,
  output logic                      head_valid,
  output logic [LOCAL_EXPERT_W-1:0] head_expert,
  output logic [15:0]               head_score,
  output logic [9:0]                head_token,
  output logic                      room
);

  localparam int ROWS = (DEPTH + SLOTS - 1) / SLOTS;
  localparam int ROW_W = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int COLUMN_W = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = LOCAL_EXPERT_W + 26;

  logic [ROW_W-1:0]    write_row;
  logic [COLUMN_W-1:0] write_column;
  logic [ROW_W-1:0]    read_row;
  logic [COLUMN_W-1:0] read_column;
  logic [FILL_W-1:0]   fill;

  logic [SLOTS-1:0]    slot_write;
  logic [COUNT_W-1:0]  write_count;
  logic [SLOTS-1:0]    column_write;
  logic [ENTRY_W-1:0]  column_entry [SLOTS];
  logic [ROW_W-1:0]    column_row [SLOTS];
  logic [ROW_W-1:0]    next_write_row;
  logic [FILL_W-1:0]   fill_next;

  function automatic logic [ROW_W-1:0] row_after(input logic [ROW_W-1:0] row);
    return (row == ROW_W'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // Steer each survivor to its column, in slot order from the write column
  always_comb begin
    logic [COLUMN_W:0] target;
    write_count = '0;
    column_write = '0;
    for (int q = 0; q < SLOTS; q++) begin
      column_entry[q] = '0;
    end
    for (int k = 0; k < SLOTS; k++) begin
      slot_write[k] = in_valid && in_slot_valid[k] && (k < LOCAL_SLOTS);
      target = (COLUMN_W + 1)'(write_column) + (COLUMN_W + 1)'(write_count);
      if (target >= (COLUMN_W + 1)'(SLOTS)) begin
        target = target - (COLUMN_W + 1)'(SLOTS);
      end
      // At most one slot lands in a column, so the entries are simply ORed together
      for (int q = 0; q < SLOTS; q++) begin
        if (slot_write[k] && target == (COLUMN_W + 1)'(q)) begin
          column_write[q] = 1'b1;
          column_entry[q] = column_entry[q] | {LOCAL_EXPERT_W'(k), in_slot_score[16*k +: 16], 10'd0};
        end
      end
      write_count = write_count + COUNT_W'(slot_write[k]);
    end
    for (int q = 0; q < SLOTS; q++) begin
      column_entry[q][9:0] = in_token;
    end
  end

  // Columns behind the write column have wrapped into the next row
  assign next_write_row = row_after(write_row);

  always_comb begin
    for (int q = 0; q < SLOTS; q++) begin
      column_row[q] = (COLUMN_W'(q) < write_column) ? next_write_row : write_row;
    end
  end

  // Storage
  logic [ENTRY_W-1:0] stored [ROWS][SLOTS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar q = 0; q < SLOTS; q++) begin : g_column
      logic               place_clk;
      logic [ENTRY_W-1:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (column_write[q] && column_row[q] == ROW_W'(r)),
        .test_enable (test_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        entry <= column_entry[q];
      end

      assign stored[r][q] = entry;
    end
  end

  // Pointers and fill
  assign fill_next = fill + FILL_W'(write_count) - FILL_W'(pop);

  always_ff @(posedge clk) begin
    logic [COLUMN_W:0] column_sum;
    column_sum = (COLUMN_W + 1)'(write_column) + (COLUMN_W + 1)'(write_count);
    if (rst) begin
      write_row <= '0;
      write_column <= '0;
      read_row <= '0;
      read_column <= '0;
      fill <= '0;
      room <= 1'b1;
    end else begin
      if (column_sum >= (COLUMN_W + 1)'(SLOTS)) begin
        write_row <= next_write_row;
        write_column <= COLUMN_W'(column_sum - (COLUMN_W + 1)'(SLOTS));
      end else begin
        write_column <= COLUMN_W'(column_sum);
      end
      if (pop) begin
        if (read_column == COLUMN_W'(SLOTS - 1)) begin
          read_column <= '0;
          read_row <= row_after(read_row);
        end else begin
          read_column <= read_column + 1'b1;
        end
      end
      fill <= fill_next;
      room <= (fill_next <= FILL_W'(DEPTH - HEADROOM));
    end
  end

  // Head
  assign head_valid = fill != '0;
  assign {head_expert, head_score, head_token} = stored[read_row][read_column];

endmodule
