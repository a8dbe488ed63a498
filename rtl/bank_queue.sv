// Insertion queue of one heap bank, several writes and one read a cycle
module bank_queue #(
  parameter int SLOTS = 4,
  parameter int LOCAL_SLOTS = 4,
  parameter int DEPTH = 32,
  parameter int HEADROOM = 20,
  parameter int LOCAL_EXPERT_W = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [SLOTS-1:0]    in_slot_valid,
  input  logic [SLOTS*16-1:0] in_slot_score,
  input  logic [9:0]          in_token,
  input  logic                pop,
  output logic                head_valid,
  output logic [LOCAL_EXPERT_W-1:0] head_expert,
  output logic [15:0]         head_score,
  output logic [9:0]          head_token,
  output logic                room
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = LOCAL_EXPERT_W + 26;

  logic [ENTRY_W-1:0]   entries [DEPTH];
  logic [DEPTH-1:0]     write_place;
  logic [POINTER_W-1:0] read_pointer;
  logic [FILL_W-1:0]    fill;

  logic [SLOTS-1:0]     slot_write;
  logic [SLOTS-1:0]     packed_valid;
  logic [ENTRY_W-1:0]   packed_entry [SLOTS];
  logic [POINTER_W:0]   write_count;
  logic [FILL_W-1:0]    fill_next;

  // Pack the valid slots to the front, in slot order
  always_comb begin
    write_count = '0;
    packed_valid = '0;
    for (int c = 0; c < SLOTS; c++) begin
      packed_entry[c] = '0;
    end
    for (int k = 0; k < SLOTS; k++) begin
      slot_write[k] = in_valid && in_slot_valid[k] && (k < LOCAL_SLOTS);
      for (int c = 0; c < SLOTS; c++) begin
        if (slot_write[k] && write_count == (POINTER_W + 1)'(c)) begin
          packed_valid[c] = 1'b1;
          packed_entry[c] = {LOCAL_EXPERT_W'(k), in_slot_score[16*k +: 16], in_token};
        end
      end
      write_count = write_count + (POINTER_W + 1)'(slot_write[k]);
    end
  end

  // Entry j takes packed entry c when the write pointer sits c places before it. The pointer is one-hot so that
  // the select comes straight from flops and the input path is only the packing.
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    always_ff @(posedge clk) begin
      for (int c = 0; c < SLOTS; c++) begin
        if (packed_valid[c] && write_place[(j - c + DEPTH) % DEPTH]) begin
          entries[j] <= packed_entry[c];
        end
      end
    end
  end

  // Pointers and fill
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] place, input logic [POINTER_W:0] step);
    logic [DEPTH-1:0] result;
    result = place;
    for (int c = 1; c <= SLOTS; c++) begin
      if (step == (POINTER_W + 1)'(c)) begin
        for (int i = 0; i < DEPTH; i++) begin
          result[i] = place[(i - c + DEPTH) % DEPTH];
        end
      end
    end
    return result;
  endfunction

  assign fill_next = fill + FILL_W'(write_count) - FILL_W'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_place <= DEPTH'(1);
      read_pointer <= '0;
      fill <= '0;
      room <= 1'b1;
    end else begin
      write_place <= rotate(write_place, write_count);
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill_next;
      room <= (fill_next <= FILL_W'(DEPTH - HEADROOM));
    end
  end

  // Head
  assign head_valid = fill != '0;
  assign {head_expert, head_score, head_token} = entries[read_pointer];

endmodule
