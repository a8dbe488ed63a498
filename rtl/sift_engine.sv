// Sift engine of one heap bank. Each expert has a bounded min-heap with its root in flops and levels 1 to 5 as
// sibling pairs in two single-port macros, odd levels in one and even levels in the other. We run one insertion at a
// time, one heap level a cycle, and start the next insertion in the cycle that compares the last level of the one
// before. Every write waits in a one-entry buffer per macro until that macro has a free edge, and a read of a
// buffered word takes the buffer's copy.
module sift_engine
  import rosetown_pkg::*;
#(
  parameter int EXPERT_SLOTS = 4,
  parameter int LOCAL_EXPERTS = 4,
  parameter int LOCAL_EXPERT_W = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,
  input  logic [5:0]                 capacity,

  input  logic                       head_valid,
  input  logic [LOCAL_EXPERT_W-1:0]        head_expert,
  input  logic [15:0]                head_score,
  input  logic [9:0]                 head_token,
  output logic                       head_pop,

  input  logic                       heap_release,
  output logic [EXPERT_SLOTS*16-1:0] root_key,
  output logic [EXPERT_SLOTS-1:0]    root_full,
  output logic                       idle,
  output logic                       port_busy,

  input  logic                       read_valid,
  input  logic [6:0]                 read_step,
  output logic                       read_data_valid,
  output logic [4:0]                 read_entry_valid,
  output logic [5*16-1:0]            read_entry_score,
  output logic [5*10-1:0]            read_entry_token,
  output logic [5*3-1:0]             read_entry_expert,

  output logic [1:0]                 macro_ce,
  output logic [1:0]                 macro_we,
  output logic [6:0]                 macro_addr [2],
  output logic [63:0]                macro_wdata [2],
  input  logic [63:0]                macro_rdata [2]
);

  // Macros are indexed by level parity, so the odd macro is 1
  localparam bit ODD = 1'b1;

  // A smaller order is a worse entry, and equal keys go against the later token
  function automatic logic [25:0] entry_order(input logic [25:0] entry);
    return {score_key(entry[25:10]), ~entry[9:0]};
  endfunction

  function automatic logic [6:0] level_base(input logic [2:0] level, input logic [LOCAL_EXPERT_W-1:0] expert);
    case (level)
      3'd1: return 7'(ODD_WORDS_PER_EXPERT * int'(expert));
      3'd2: return 7'(EVEN_WORDS_PER_EXPERT * int'(expert));
      3'd3: return 7'(ODD_WORDS_PER_EXPERT * int'(expert) + 1);
      3'd4: return 7'(EVEN_WORDS_PER_EXPERT * int'(expert) + 2);
      3'd5: return 7'(ODD_WORDS_PER_EXPERT * int'(expert) + 5);
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic [2:0] index_level(input logic [5:0] index);
    logic [2:0] level;
    if (index == 6'd0) begin
      level = 3'd0;
    end else if (index < 6'd3) begin
      level = 3'd1;
    end else if (index < 6'd7) begin
      level = 3'd2;
    end else if (index < 6'd15) begin
      level = 3'd3;
    end else if (index < 6'd31) begin
      level = 3'd4;
    end else begin
      level = 3'd5;
    end
    return level;
  endfunction

  function automatic logic [51:0] pair_with(input logic [51:0] pair, input logic side, input logic [25:0] entry);
    return side ? {entry, pair[25:0]} : {pair[51:26], entry};
  endfunction

  // Per-expert state
  logic [25:0]             root_entry [EXPERT_SLOTS];
  logic [5:0]              heap_size [EXPERT_SLOTS];
  logic [EXPERT_SLOTS-1:0] publish;
  logic [EXPERT_SLOTS-1:0][15:0] published_key;
  logic [EXPERT_SLOTS-1:0] published_full;

  // Active insertion
  logic                active;
  logic                active_down;
  logic                active_first;
  logic [LOCAL_EXPERT_W-1:0] active_expert;
  logic [25:0]         active_entry;
  logic [2:0]          active_level;
  logic [4:0]          active_position;
  logic [5:0]          active_index;
  logic [51:0]         active_pair;
  logic [5:0]          active_size;

  // Write buffers and read bypass
  logic [1:0]  buffer_valid;
  logic [6:0]  buffer_address [2];
  logic [51:0] buffer_data [2];
  logic [1:0]  buffer_hit;
  logic [51:0] pair_data [2];

  // Read port pipeline
  logic       port_read;
  logic [6:0] port_step;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pair_data[m] = buffer_hit[m] ? buffer_data[m] : macro_rdata[m][51:0];
    end
  end

  // Sift-down step, with the hole at active_level and its children pair from the other macro
  logic [2:0]  level_below;
  logic [51:0] children;
  logic [25:0] left_entry;
  logic [25:0] right_entry;
  logic [25:0] active_order;
  logic [6:0]  left_child;
  logic [6:0]  right_child;
  logic        right_exists;
  logic        left_has_children;
  logic        right_has_children;
  logic        right_worse;
  logic        left_moves;
  logic        right_moves;
  logic        down_move;
  logic        down_continue;
  logic [25:0] moved_entry;
  logic [25:0] hole_entry;

  assign level_below = active_level + 3'd1;
  assign children = pair_data[level_below[0]];
  assign left_entry = children[25:0];
  assign right_entry = children[51:26];
  assign active_order = entry_order(active_entry);
  assign left_child = {active_index, 1'b1};
  assign right_child = left_child + 7'd1;
  assign right_exists = right_child < 7'(active_size);
  assign left_has_children = {left_child, 1'b1} < 8'(active_size);
  assign right_has_children = {right_child, 1'b1} < 8'(active_size);

  assign right_worse = right_exists && entry_order(right_entry) < entry_order(left_entry);
  assign left_moves = entry_order(left_entry) < active_order;
  assign right_moves = entry_order(right_entry) < active_order;
  assign down_move = right_worse ? right_moves : left_moves;
  assign down_continue = down_move && (right_worse ? right_has_children : left_has_children);
  assign moved_entry = right_worse ? right_entry : left_entry;
  assign hole_entry = down_move ? moved_entry : active_entry;

  // Sift-up step, with the new entry at active_level and its parent pair from the other macro
  logic [51:0] parent_pair;
  logic [25:0] parent_entry;
  logic [51:0] own_pair;
  logic        up_move;
  logic        up_continue;

  assign parent_pair = pair_data[~active_level[0]];
  assign up_move = active_order < entry_order(parent_entry);
  assign up_continue = up_move && active_level > 3'd1;

  always_comb begin
    if (active_level == 3'd1) begin
      parent_entry = root_entry[active_expert];
    end else begin
      parent_entry = active_position[1] ? parent_pair[51:26] : parent_pair[25:0];
    end

    // A left child appended last has no sibling yet, so the other half is left as filler
    if (!active_first) begin
      own_pair = active_pair;
    end else if (active_position[0]) begin
      own_pair = pair_data[active_level[0]];
    end else begin
      own_pair = {active_entry, active_entry};
    end
  end

  logic active_final;

  assign active_final = active_down ? !down_continue : !up_continue;

  // Pair writes of this step
  logic [1:0]  step_write;
  logic [6:0]  step_address [2];
  logic [51:0] step_data [2];
  logic        level_write;
  logic [6:0]  level_address;
  logic [51:0] level_data;
  logic        below_write;
  logic [6:0]  below_address;
  logic [51:0] below_data;

  always_comb begin
    level_write = active && (!active_down || active_level != 3'd0);
    level_address = level_base(active_level, active_expert) + 7'(active_position[4:1]);
    if (active_down) begin
      level_data = pair_with(active_pair, active_position[0], hole_entry);
    end else begin
      level_data = pair_with(own_pair, active_position[0], up_move ? parent_entry : active_entry);
    end

    below_write = active && active_down && down_move && !down_continue;
    below_address = level_base(level_below, active_expert) + 7'(active_position);
    below_data = pair_with(children, right_worse, active_entry);

    for (int m = 0; m < 2; m++) begin
      if (active_level[0] == 1'(m)) begin
        step_write[m] = level_write;
        step_address[m] = level_address;
        step_data[m] = level_data;
      end else begin
        step_write[m] = below_write;
        step_address[m] = below_address;
        step_data[m] = below_data;
      end
    end
  end

  // We issue the next read of the active insertion before the compare settles. It always goes to macro
  // active_level[0] and is simply wasted if the insertion ends here.
  logic       active_read;
  logic [6:0] active_read_address;
  logic [6:0] active_left_address;
  logic [6:0] active_right_address;

  assign active_left_address = level_base(active_level + 3'd2, active_expert) + {1'b0, active_position[4:0], 1'b0};
  assign active_right_address = active_left_address + 7'd1;

  always_comb begin
    if (active_down) begin
      active_read = active && left_has_children;
      active_read_address = right_worse ? active_right_address : active_left_address;
    end else begin
      active_read = active && active_level >= 3'd3;
      active_read_address = level_base(active_level - 3'd2, active_expert) + 7'(active_position[4:3]);
    end
  end

  // Queue head decode
  logic [25:0] head_entry;
  logic [5:0]  head_size;
  logic        head_full;
  logic        head_wins;
  logic        new_drop;
  logic        new_root_only;
  logic        new_down;
  logic        new_up;
  logic [2:0]  new_level;
  logic [4:0]  new_position;
  logic [1:0]  new_read;
  logic [6:0]  new_address [2];
  logic [1:0]  new_clear;
  logic        root_stable;

  assign head_entry = {head_score, head_token};
  assign head_size = heap_size[head_expert];
  assign head_full = head_size >= capacity;
  assign head_wins = score_key(head_score) > score_key(root_entry[head_expert][25:10]);
  assign new_drop = head_full && !head_wins;
  assign new_root_only = head_full ? (head_wins && capacity == 6'd1) : (head_size == 6'd0);
  assign new_down = head_full && head_wins && capacity != 6'd1;
  assign new_up = !head_full && head_size != 6'd0;
  assign new_level = index_level(head_size);
  assign new_position = 5'(head_size - ((6'd1 << new_level) - 6'd1));

  always_comb begin
    new_read = '0;
    new_clear = '0;
    new_address[0] = '0;
    new_address[1] = '0;
    if (new_down) begin
      new_read[ODD] = 1'b1;
      new_address[ODD] = level_base(3'd1, head_expert);
    end
    if (new_up) begin
      // Own pair for the sibling of a right child, then the parent pair
      if (new_position[0]) begin
        new_read[new_level[0]] = 1'b1;
        new_address[new_level[0]] = level_base(new_level, head_expert) + 7'(new_position[4:1]);
      end
      if (new_level >= 3'd2) begin
        new_read[~new_level[0]] = 1'b1;
        new_address[~new_level[0]] = level_base(new_level - 3'd1, head_expert) + 7'(new_position[4:2]);
      end
      // The first step writes this macro while it reads the grandparent, so its buffer must be empty by then
      if (new_level >= 3'd3) begin
        new_clear[new_level[0]] = 1'b1;
      end
    end
  end

  // A head of the active expert waits while that expert's root can still change
  assign root_stable = !active || active_expert != head_expert || (active_down && active_level != 3'd0);

  // Starts: a drop or a root-only update needs no macro and may go while a sift runs. A sift start is worked out
  // for both outcomes of the step's lower write, so the compare only picks one at the end.
  logic       start_zero;
  logic       start_sift;
  logic       head_sift;
  logic [1:0] port_free_plain;
  logic [1:0] port_free_below;
  logic [1:0] level_write_at;
  logic [1:0] below_write_at;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic write_now;
      level_write_at[m] = level_write && active_level[0] == 1'(m);
      below_write_at[m] = active && active_down && active_level[0] != 1'(m);
      for (int below = 0; below < 2; below++) begin
        write_now = level_write_at[m] || (below == 1 && below_write_at[m]);
        if (below == 1) begin
          port_free_below[m] = !(new_read[m] && buffer_valid[m] && write_now)
                               && !(new_clear[m] && (write_now || (buffer_valid[m] && new_read[m])));
        end else begin
          port_free_plain[m] = !(new_read[m] && buffer_valid[m] && write_now)
                               && !(new_clear[m] && (write_now || (buffer_valid[m] && new_read[m])));
        end
      end
    end
  end

  assign head_sift = head_valid && root_stable && (new_down || new_up);
  assign start_zero = head_valid && root_stable && (new_drop || new_root_only);

  always_comb begin
    if (!active) begin
      start_sift = head_sift && &port_free_plain;
    end else if (active_down) begin
      if (!down_move) begin
        start_sift = head_sift && &port_free_plain;
      end else if (right_worse) begin
        start_sift = head_sift && !right_has_children && &port_free_below;
      end else begin
        start_sift = head_sift && !left_has_children && &port_free_below;
      end
    end else begin
      start_sift = head_sift && !up_continue && &port_free_plain;
    end
  end

  assign head_pop = start_zero || start_sift;

  // Macro ports, with a buffer draining only on an edge without a read
  logic [1:0] read_request;
  logic [6:0] read_address [2];
  logic [1:0] drain;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic new_select;
      logic active_select;
      new_select = start_sift && new_read[m];
      active_select = active_read && active_level[0] == 1'(m);
      read_request[m] = new_select || active_select || port_read;
      if (new_select) begin
        read_address[m] = new_address[m];
      end else if (active_select) begin
        read_address[m] = active_read_address;
      end else begin
        read_address[m] = port_step;
      end
      drain[m] = buffer_valid[m] && !read_request[m];

      macro_ce[m] = read_request[m] || buffer_valid[m];
      macro_we[m] = !read_request[m];
      macro_addr[m] = read_request[m] ? read_address[m] : buffer_address[m];
      macro_wdata[m] = {12'd0, buffer_data[m]};
    end
  end

  // Bypass hits, compared per address source ahead of the selects
  logic [1:0] hit_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [6:0] pending_address;
      logic       pending_new;
      logic       pending_left;
      logic       pending_right;
      logic       buffer_new;
      logic       buffer_left;
      logic       buffer_right;
      logic       hit_active;
      logic       hit_new;

      pending_address = (active_level[0] == 1'(m)) ? level_address : below_address;
      pending_new = pending_address == new_address[m];
      buffer_new = buffer_valid[m] && buffer_address[m] == new_address[m];
      if (active_down) begin
        pending_left = pending_address == active_left_address;
        pending_right = pending_address == active_right_address;
        buffer_left = buffer_valid[m] && buffer_address[m] == active_left_address;
        buffer_right = buffer_valid[m] && buffer_address[m] == active_right_address;
      end else begin
        pending_left = pending_address == active_read_address;
        pending_right = pending_left;
        buffer_left = buffer_valid[m] && buffer_address[m] == active_read_address;
        buffer_right = buffer_left;
      end

      if (step_write[m]) begin
        hit_new = pending_new;
        hit_active = right_worse ? pending_right : pending_left;
      end else begin
        hit_new = buffer_new;
        hit_active = right_worse ? buffer_right : buffer_left;
      end

      // The read port works only on a drained, idle engine and its data skips the bypass, so it never hits
      if (start_sift && new_read[m]) begin
        hit_next[m] = hit_new;
      end else if (active_read && active_level[0] == 1'(m)) begin
        hit_next[m] = hit_active;
      end else begin
        hit_next[m] = 1'b0;
      end
    end
  end

  // Write buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_hit <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        buffer_valid[m] <= (buffer_valid[m] && !drain[m]) || step_write[m];
      end
      buffer_hit <= hit_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (step_write[m]) begin
        buffer_address[m] <= step_address[m];
        buffer_data[m] <= step_data[m];
      end
    end
  end

  // Active insertion control
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= start_sift || (active && !active_final);
    end
  end

  always_ff @(posedge clk) begin
    if (start_sift) begin
      active_down <= new_down;
      active_first <= 1'b1;
      active_expert <= head_expert;
      active_entry <= head_entry;
      active_size <= new_down ? head_size : head_size + 6'd1;
      if (new_down) begin
        active_level <= 3'd0;
        active_position <= 5'd0;
        active_index <= 6'd0;
      end else begin
        active_level <= new_level;
        active_position <= new_position;
        active_index <= head_size;
      end
    end else if (active && !active_final) begin
      active_first <= 1'b0;
      if (active_down) begin
        active_level <= level_below;
        active_position <= {active_position[3:0], right_worse};
        active_index <= 6'(left_child) + 6'(right_worse);
      end else begin
        active_level <= active_level - 3'd1;
        active_position <= active_position >> 1;
        active_index <= (active_index - 6'd1) >> 1;
      end
    end
  end

  // A step only uses the pair read by the step before it in the same insertion, and a first step ignores it, so we
  // load it every cycle rather than hold it.
  always_ff @(posedge clk) begin
    active_pair <= children;
  end

  // Roots and sizes
  always_ff @(posedge clk) begin
    for (int e = 0; e < EXPERT_SLOTS; e++) begin
      if (active && active_expert == LOCAL_EXPERT_W'(e) && active_down && active_level == 3'd0) begin
        root_entry[e] <= hole_entry;
      end else if (active && active_expert == LOCAL_EXPERT_W'(e) && !active_down && active_level == 3'd1 && up_move) begin
        root_entry[e] <= active_entry;
      end else if (start_zero && new_root_only && head_expert == LOCAL_EXPERT_W'(e)) begin
        root_entry[e] <= head_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || heap_release) begin
      for (int e = 0; e < EXPERT_SLOTS; e++) begin
        heap_size[e] <= '0;
      end
    end else begin
      for (int e = 0; e < EXPERT_SLOTS; e++) begin
        if (head_pop && head_expert == LOCAL_EXPERT_W'(e) && (new_up || (new_root_only && !head_full))) begin
          heap_size[e] <= head_size + 6'd1;
        end
      end
    end
  end

  // We publish a root on the edge after its insertion ends, never from the middle of one, so a filling heap
  // shows full only together with its settled root.
  always_ff @(posedge clk) begin
    if (rst || heap_release) begin
      publish <= '0;
      published_full <= '0;
    end else begin
      for (int e = 0; e < EXPERT_SLOTS; e++) begin
        publish[e] <= (active && active_final && active_expert == LOCAL_EXPERT_W'(e))
                      || (start_zero && new_root_only && head_expert == LOCAL_EXPERT_W'(e));
        if (publish[e]) begin
          published_full[e] <= heap_size[e] >= capacity;
        end
      end
    end
  end

  for (genvar e = 0; e < EXPERT_SLOTS; e++) begin : g_published
    logic publish_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (publish[e]),
      .test_enable (test_en),
      .gated_clk   (publish_clk)
    );

    always_ff @(posedge publish_clk) begin
      published_key[e] <= score_key(root_entry[e][25:10]);
    end
  end

  always_comb begin
    for (int e = 0; e < EXPERT_SLOTS; e++) begin
      if (e < LOCAL_EXPERTS) begin
        root_key[16*e +: 16] = published_key[e];
        root_full[e] = published_full[e];
      end else begin
        root_key[16*e +: 16] = '0;
        root_full[e] = 1'b0;
      end
    end
  end

  assign idle = !active && buffer_valid == 2'b00 && publish == '0;

  // Read port. The macros read the cycle after read_valid and their data goes out unregistered, so the reader
  // must register it next to the bank.
  logic       output_valid;
  logic [LOCAL_EXPERT_W-1:0] output_step;
  logic [4:0] output_entry_valid;
  logic [2:0] output_expert [5];

  assign port_busy = port_read || output_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_read <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      port_read <= read_valid;
      output_valid <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    port_step <= read_step;
  end

  // Entry validity
  always_ff @(posedge clk) begin
    logic [2:0] odd_expert;
    logic [2:0] even_expert;
    logic [6:0] odd_offset;
    logic [6:0] even_offset;
    logic [6:0] odd_index;
    logic [6:0] even_index;
    logic       odd_used;
    logic       even_used;
    logic [5:0] odd_size;
    logic [5:0] even_size;
    logic [5:0] root_size;

    odd_expert = '0;
    even_expert = '0;
    odd_offset = port_step;
    even_offset = port_step;
    odd_used = 1'b0;
    even_used = 1'b0;
    for (int e = 0; e < LOCAL_EXPERTS; e++) begin
      if (port_step >= 7'(ODD_WORDS_PER_EXPERT * e) && port_step < 7'(ODD_WORDS_PER_EXPERT * (e + 1))) begin
        odd_expert = 3'(e);
        odd_offset = port_step - 7'(ODD_WORDS_PER_EXPERT * e);
        odd_used = 1'b1;
      end
      if (port_step >= 7'(EVEN_WORDS_PER_EXPERT * e) && port_step < 7'(EVEN_WORDS_PER_EXPERT * (e + 1))) begin
        even_expert = 3'(e);
        even_offset = port_step - 7'(EVEN_WORDS_PER_EXPERT * e);
        even_used = 1'b1;
      end
    end

    if (odd_offset == 7'd0) begin
      odd_index = 7'd1;
    end else if (odd_offset < 7'd5) begin
      odd_index = {odd_offset[5:0], 1'b0} + 7'd5;
    end else begin
      odd_index = {odd_offset[5:0], 1'b0} + 7'd21;
    end
    if (even_offset < 7'd2) begin
      even_index = {even_offset[5:0], 1'b0} + 7'd3;
    end else begin
      even_index = {even_offset[5:0], 1'b0} + 7'd11;
    end

    odd_size = heap_size[LOCAL_EXPERT_W'(odd_expert)];
    even_size = heap_size[LOCAL_EXPERT_W'(even_expert)];
    root_size = heap_size[LOCAL_EXPERT_W'(port_step)];

    output_step <= LOCAL_EXPERT_W'(port_step);
    output_expert[0] <= odd_expert;
    output_expert[1] <= odd_expert;
    output_expert[2] <= even_expert;
    output_expert[3] <= even_expert;
    output_expert[4] <= 3'(port_step);
    output_entry_valid[0] <= odd_used && odd_index < 7'(odd_size);
    output_entry_valid[1] <= odd_used && odd_index + 7'd1 < 7'(odd_size);
    output_entry_valid[2] <= even_used && even_index < 7'(even_size);
    output_entry_valid[3] <= even_used && even_index + 7'd1 < 7'(even_size);
    output_entry_valid[4] <= port_step < 7'(LOCAL_EXPERTS) && root_size != 6'd0;
  end

  always_comb begin
    logic [25:0] entry [5];
    entry[0] = macro_rdata[ODD][25:0];
    entry[1] = macro_rdata[ODD][51:26];
    entry[2] = macro_rdata[0][25:0];
    entry[3] = macro_rdata[0][51:26];
    entry[4] = root_entry[output_step];
    read_data_valid = output_valid;
    for (int j = 0; j < 5; j++) begin
      read_entry_valid[j] = output_valid && output_entry_valid[j];
      read_entry_score[16*j +: 16] = entry[j][25:10];
      read_entry_token[10*j +: 10] = entry[j][9:0];
      read_entry_expert[3*j +: 3] = output_expert[j];
    end
  end

endmodule
