`timescale 1ns / 1ps

// Unit testbench of one heap bank of the register-file derivative, checked against a reference heap
module rf_engine_tb;
  import rosetown_pkg::*;

  localparam int EXPERTS_HERE = 4;
  localparam int HEAP_MAX = 63;
  localparam int WORDS = 128;
  localparam int USED_WORDS = 124;
  localparam int DONE_TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        in_valid = 1'b0;
  logic [3:0]  in_slot_valid = '0;
  logic [63:0] in_slot_score = '0;
  logic [9:0]  in_token = '0;
  logic        in_end = 1'b0;
  logic [5:0]  capacity = 6'd63;
  logic        heap_release = 1'b0;
  logic        read_valid = 1'b0;
  logic [6:0]  read_step = '0;

  wire         queue_room;
  wire [63:0]  root_key;
  wire [3:0]   root_full;
  wire         bank_done;
  wire         read_data_valid;
  wire [4:0]   read_entry_valid;
  wire [79:0]  read_entry_score;
  wire [49:0]  read_entry_token;
  wire [14:0]  read_entry_expert;
  wire         bank_busy;

  always #0.588 clk = ~clk;

  heap_bank #(
    .NUM_BANKS (8),
    .BANK      (0)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .test_en           (1'b0),
    .in_valid          (in_valid),
    .in_slot_valid     (in_slot_valid),
    .in_slot_score     (in_slot_score),
    .in_token          (in_token),
    .in_end            (in_end),
    .capacity          (capacity),
    .queue_room        (queue_room),
    .root_key          (root_key),
    .root_full         (root_full),
    .bank_done         (bank_done),
    .heap_release      (heap_release),
    .read_valid        (read_valid),
    .read_step         (read_step),
    .read_data_valid   (read_data_valid),
    .read_entry_valid  (read_entry_valid),
    .read_entry_score  (read_entry_score),
    .read_entry_token  (read_entry_token),
    .read_entry_expert (read_entry_expert),
    .bank_busy         (bank_busy)
  );

  // A drop or a root-only update of the active expert must wait while its root can still change: through a sift-up,
  // and in a sift-down's root step
  int unsettled_pops = 0;

  always @(negedge clk) begin
    #0.2;
    if (!rst && dut.u_engine.head_pop && (dut.u_engine.new_drop || dut.u_engine.new_root_only)
        && dut.u_engine.active && dut.u_engine.active_expert == dut.u_engine.head_expert
        && (!dut.u_engine.active_down || dut.u_engine.active_level == 3'd0)) begin
      unsettled_pops++;
    end
  end

  // Reference heaps
  logic [25:0] heap [EXPERTS_HERE][HEAP_MAX];
  int          heap_size [EXPERTS_HERE];
  int          errors = 0;
  int          insertions = 0;
  int          drops = 0;
  int          down_stops [6];
  int          up_moves [2];
  int          up_stays [2];
  logic [9:0]  next_token = '0;

  // Word map, filled from the levels' bases
  int word_expert [WORDS];
  int word_index [WORDS][2];

  function automatic logic [26:0] entry_order(input logic [25:0] entry);
    return {1'b0, score_key(entry[25:10]), ~entry[9:0]};
  endfunction

  function automatic logic [15:0] key_score(input logic [15:0] key);
    return key[15] ? {1'b0, key[14:0]} : ~key;
  endfunction

  function automatic int index_level(input int index);
    int level;
    level = 0;
    while (index >= (1 << (level + 1)) - 1) begin
      level++;
    end
    return level;
  endfunction

  function automatic int word_of(input int expert, input int index);
    int level;
    int position;
    level = index_level(index);
    position = index - ((1 << level) - 1);
    case (level)
      1: return 21 * expert + position / 2;
      2: return 84 + 10 * expert + position / 2;
      3: return 21 * expert + 1 + position / 2;
      4: return 84 + 10 * expert + 2 + position / 2;
      default: return 21 * expert + 5 + position / 2;
    endcase
  endfunction

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      word_expert[w] = -1;
      word_index[w][0] = -1;
      word_index[w][1] = -1;
    end
    for (int e = 0; e < EXPERTS_HERE; e++) begin
      for (int i = 1; i < HEAP_MAX; i++) begin
        int w;
        w = word_of(e, i);
        if (word_index[w][(i - 1) % 2] != -1) begin
          $fatal(1, "RF UNIT FAIL word map: word %0d half %0d taken twice", w, (i - 1) % 2);
        end
        word_expert[w] = e;
        word_index[w][(i - 1) % 2] = i;
      end
    end
  end

  task automatic note_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("RF UNIT FAIL %s (t=%0t)", text, $time);
    end
  endtask

  // Level where a replacement's entry would stop, without changing the heap
  function automatic int sink_level(input int expert, input logic [25:0] entry);
    int index;
    int child;
    index = 0;
    forever begin
      child = 2 * index + 1;
      if (child >= heap_size[expert]) break;
      if (child + 1 < heap_size[expert] && entry_order(heap[expert][child + 1]) < entry_order(heap[expert][child])) begin
        child++;
      end
      if (!(entry_order(heap[expert][child]) < entry_order(entry))) break;
      index = child;
    end
    return index_level(index);
  endfunction

  task automatic reference_insert(input int expert, input logic [25:0] entry);
    int index;
    int child;
    insertions++;
    if (heap_size[expert] >= capacity) begin
      if (!(score_key(entry[25:10]) > score_key(heap[expert][0][25:10]))) begin
        drops++;
        return;
      end
      index = 0;
      forever begin
        child = 2 * index + 1;
        if (child >= heap_size[expert]) break;
        if (child + 1 < heap_size[expert]
            && entry_order(heap[expert][child + 1]) < entry_order(heap[expert][child])) begin
          child++;
        end
        if (!(entry_order(heap[expert][child]) < entry_order(entry))) break;
        heap[expert][index] = heap[expert][child];
        index = child;
      end
      heap[expert][index] = entry;
      if (capacity > 1) begin
        down_stops[index_level(index)]++;
      end
    end else begin
      index = heap_size[expert];
      heap_size[expert]++;
      if (index > 0) begin
        if (entry_order(entry) < entry_order(heap[expert][(index - 1) / 2])) begin
          up_moves[index % 2]++;
        end else begin
          up_stays[index % 2]++;
        end
      end
      while (index > 0 && entry_order(entry) < entry_order(heap[expert][(index - 1) / 2])) begin
        heap[expert][index] = heap[expert][(index - 1) / 2];
        index = (index - 1) / 2;
      end
      heap[expert][index] = entry;
    end
  endtask

  task automatic reference_clear();
    for (int e = 0; e < EXPERTS_HERE; e++) begin
      heap_size[e] = 0;
    end
  endtask

  // Beat driver, inputs change on the falling edge
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_beat(input logic [3:0] valid, input logic [63:0] scores, input logic last);
    @(negedge clk);
    while (!queue_room) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_slot_valid = valid;
    in_slot_score = scores;
    in_token = next_token;
    in_end = last;
    for (int e = 0; e < EXPERTS_HERE; e++) begin
      if (valid[e]) begin
        reference_insert(e, {scores[16 * e +: 16], next_token});
      end
    end
    next_token++;
    @(negedge clk);
    in_valid = 1'b0;
    in_slot_valid = '0;
    in_end = 1'b0;
  endtask

  // Back-to-back beats: the next one goes in on the very next cycle while the queue has room
  task automatic send_beats(input logic [3:0] valid [$], input logic [63:0] scores [$], input int gap_max);
    for (int b = 0; b < valid.size(); b++) begin
      @(negedge clk);
      while (!queue_room) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_slot_valid = valid[b];
      in_slot_score = scores[b];
      in_token = next_token;
      in_end = 1'b0;
      for (int e = 0; e < EXPERTS_HERE; e++) begin
        if (valid[b][e]) begin
          reference_insert(e, {scores[b][16 * e +: 16], next_token});
        end
      end
      next_token++;
      if (gap_max > 0) begin
        int gap;
        gap = $urandom_range(gap_max);
        if (gap > 0) begin
          @(negedge clk);
          in_valid = 1'b0;
          idle_cycles(gap - 1);
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_slot_valid = '0;
  endtask

  task automatic end_batch();
    send_beat(4'b0000, '0, 1'b1);
  endtask

  task automatic check_step(input string label, input int step);
    int expert;
    logic expect_root;
    expert = word_expert[step];
    for (int half = 0; half < 2; half++) begin
      int index;
      logic expect_valid;
      index = word_index[step][half];
      expect_valid = expert >= 0 && index > 0 && index < heap_size[expert];
      if (read_entry_valid[half] !== expect_valid) begin
        note_error($sformatf("%s: step %0d entry %0d valid %b, expected %b", label, step, half,
                             read_entry_valid[half], expect_valid));
      end else if (expect_valid) begin
        logic [25:0] expected;
        expected = heap[expert][index];
        if ({read_entry_score[16 * half +: 16], read_entry_token[10 * half +: 10]} !== expected
            || read_entry_expert[3 * half +: 3] !== 3'(expert)) begin
          note_error($sformatf("%s: expert %0d index %0d reads %h/%0d of expert %0d, expected %h/%0d", label,
                               expert, index, read_entry_score[16 * half +: 16], read_entry_token[10 * half +: 10],
                               read_entry_expert[3 * half +: 3], expected[25:10], expected[9:0]));
        end
      end
    end
    if (read_entry_valid[3:2] !== 2'b00) begin
      note_error($sformatf("%s: step %0d entries 2 and 3 valid", label, step));
    end

    expect_root = step < EXPERTS_HERE && heap_size[step] > 0;
    if (read_entry_valid[4] !== expect_root) begin
      note_error($sformatf("%s: step %0d root valid %b, expected %b", label, step, read_entry_valid[4], expect_root));
    end else if (expect_root && ({read_entry_score[64 +: 16], read_entry_token[40 +: 10]} !== heap[step][0]
                                 || read_entry_expert[12 +: 3] !== 3'(step))) begin
      note_error($sformatf("%s: expert %0d root reads %h/%0d, expected %h/%0d", label, step,
                           read_entry_score[64 +: 16], read_entry_token[40 +: 10], heap[step][0][25:10],
                           heap[step][0][9:0]));
    end
  endtask

  // Drain through the read port and compare every word and root with the reference
  task automatic drain_and_check(input string label);
    int steps [$];
    int issued;
    int checked;
    int waited;
    int errors_before;
    errors_before = errors;

    waited = 0;
    @(negedge clk);
    while (!bank_done) begin
      waited++;
      if (waited > DONE_TIMEOUT) begin
        note_error($sformatf("%s: no bank_done after %0d cycles", label, DONE_TIMEOUT));
        return;
      end
      @(negedge clk);
    end

    // Published roots
    for (int e = 0; e < EXPERTS_HERE; e++) begin
      if (root_full[e] !== (heap_size[e] >= capacity)) begin
        note_error($sformatf("%s: expert %0d root_full %b, size %0d of %0d", label, e, root_full[e],
                             heap_size[e], capacity));
      end
      if (heap_size[e] > 0 && root_key[16 * e +: 16] !== score_key(heap[e][0][25:10])) begin
        note_error($sformatf("%s: expert %0d root_key %h, expected %h", label, e, root_key[16 * e +: 16],
                             score_key(heap[e][0][25:10])));
      end
    end

    // Steps 0 to 123 read words, then four root steps read steps 0 to 3 again
    issued = 0;
    checked = 0;
    waited = 0;
    while (checked < WORDS && waited < WORDS + 8) begin
      if (read_data_valid) begin
        if (steps.size() == 0) begin
          note_error($sformatf("%s: read data with no read outstanding", label));
        end else begin
          check_step(label, steps.pop_front());
        end
        checked++;
      end
      if (issued < WORDS) begin
        read_valid = 1'b1;
        read_step = 7'(issued < USED_WORDS ? issued : issued - USED_WORDS);
        steps.push_back(int'(read_step));
        issued++;
      end else begin
        read_valid = 1'b0;
      end
      @(negedge clk);
      waited++;
    end
    read_valid = 1'b0;
    if (checked != WORDS) begin
      note_error($sformatf("%s: %0d of %0d read steps came back", label, checked, WORDS));
    end
    $display("RF UNIT %s: sizes %0d %0d %0d %0d, %s", label, heap_size[0], heap_size[1], heap_size[2], heap_size[3],
             errors == errors_before ? "matches the reference" : "MISMATCH");
  endtask

  task automatic release_heaps();
    @(negedge clk);
    heap_release = 1'b1;
    @(negedge clk);
    heap_release = 1'b0;
    reference_clear();
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    in_slot_valid = '0;
    read_valid = 1'b0;
    idle_cycles(cycles);
    rst = 1'b0;
    reference_clear();
  endtask

  task automatic start_batch(input int batch_capacity);
    @(negedge clk);
    capacity = 6'(batch_capacity);
  endtask

  function automatic logic [15:0] random_score(input int spread);
    if (spread == 0) begin
      return 16'($urandom);
    end
    return key_score(16'h8000 + 16'($urandom_range(spread)));
  endfunction

  function automatic logic [16:0] clamp_key(input logic [16:0] key);
    return key > 17'hffff ? 17'hffff : key;
  endfunction

  function automatic logic [63:0] random_scores(input int spread);
    logic [63:0] scores;
    for (int e = 0; e < EXPERTS_HERE; e++) begin
      scores[16 * e +: 16] = random_score(spread);
    end
    return scores;
  endfunction

  // Cases
  task automatic case_one_expert();
    logic [3:0]  valid [$];
    logic [63:0] scores [$];
    start_batch(63);
    for (int b = 0; b < 200; b++) begin
      valid.push_back(4'b0001);
      scores.push_back(random_scores(0));
    end
    send_beats(valid, scores, 0);
    end_batch();
    drain_and_check("one_expert");
    release_heaps();
  endtask

  task automatic case_two_experts();
    logic [3:0]  valid [$];
    logic [63:0] scores [$];
    start_batch(63);
    for (int b = 0; b < 160; b++) begin
      valid.push_back(4'b0101);
      scores.push_back(random_scores(b < 80 ? 0 : 40));
    end
    for (int b = 0; b < 120; b++) begin
      valid.push_back((b % 2) ? 4'b0011 : 4'b0010);
      scores.push_back(random_scores(0));
    end
    send_beats(valid, scores, 0);
    end_batch();
    drain_and_check("two_experts");
    release_heaps();
  endtask

  // Falling keys move every new entry up to the root, rising keys keep it in place, and a zigzag moves only right
  // or only left children
  task automatic case_sift_up();
    logic [3:0]  valid [$];
    logic [63:0] scores [$];
    start_batch(63);
    for (int b = 0; b < 63; b++) begin
      logic [63:0] beat;
      beat[0 +: 16] = key_score(16'hc000 - 16'(b * 7));
      beat[16 +: 16] = key_score(16'h9000 + 16'(b * 5));
      beat[32 +: 16] = key_score((b % 2) ? 16'ha000 - 16'(b) : 16'ha000 + 16'(b));
      beat[48 +: 16] = key_score((b % 2) ? 16'hb000 + 16'(b) : 16'hb000 - 16'(b));
      valid.push_back(4'b1111);
      scores.push_back(beat);
    end
    send_beats(valid, scores, 0);
    end_batch();
    drain_and_check("sift_up");
    release_heaps();
  endtask

  // The C-th entry sifts up to the root while the next entries of its expert wait behind it: one between the new and
  // the old root must replace the new root, and one below the new root must be dropped
  task automatic case_fill_edge();
    int capacities [5] = '{63, 40, 31, 3, 2};
    foreach (capacities[c]) begin
      logic [3:0]  valid [$];
      logic [63:0] scores [$];
      start_batch(capacities[c]);
      for (int b = 0; b < capacities[c] - 1; b++) begin
        valid.push_back(4'b1111);
        scores.push_back({4{key_score(16'h9000 + 16'(b * 16))}});
      end
      for (int e = 0; e < EXPERTS_HERE; e++) begin
        valid.push_back(4'(1 << e));
        scores.push_back({4{key_score(16'h8800)}});
        valid.push_back(4'(1 << e));
        scores.push_back({4{key_score(e % 2 ? 16'h8400 : 16'h8c00)}});
        valid.push_back(4'(1 << e));
        scores.push_back({4{key_score(e % 2 ? 16'h8c00 : 16'h8400)}});
      end
      send_beats(valid, scores, 0);
      end_batch();
      drain_and_check($sformatf("fill_edge capacity %0d", capacities[c]));
      release_heaps();
    end
  endtask

  // Each replacement is chosen to stop at a given level, root to level 5, at full and partial last levels
  task automatic case_sift_down();
    int capacities [3] = '{63, 40, 6};
    foreach (capacities[c]) begin
      logic [3:0]  valid [$];
      logic [63:0] scores [$];
      start_batch(capacities[c]);
      for (int b = 0; b < capacities[c]; b++) begin
        valid.push_back(4'b1111);
        scores.push_back(random_scores(3000));
      end
      send_beats(valid, scores, 0);
      for (int round = 0; round < 4; round++) begin
        for (int level = 0; level <= index_level(capacities[c] - 1); level++) begin
          for (int e = 0; e < EXPERTS_HERE; e++) begin
            logic [15:0] score;
            int tries;
            tries = 0;
            do begin
              score = key_score(16'(clamp_key(17'(score_key(heap[e][0][25:10])) + 17'($urandom_range(1, 4000)))));
              tries++;
            end while (sink_level(e, {score, next_token}) != level && tries < 2000);
            send_beat(4'(1 << e), 64'(score) << (16 * e), 1'b0);
          end
        end
      end
      end_batch();
      drain_and_check($sformatf("sift_down capacity %0d", capacities[c]));
      release_heaps();
    end
    for (int level = 0; level < 6; level++) begin
      if (down_stops[level] == 0) begin
        note_error($sformatf("sift_down: no replacement stopped at level %0d", level));
      end
    end
  endtask

  // A core reset while a sift-down, then a sift-up, is part way through, each followed by a refill
  task automatic case_reset();
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [3:0]  valid [$];
      logic [63:0] scores [$];
      bit hit;
      start_batch(attempt == 0 ? 63 : 31);
      hit = 0;
      fork
        begin
          for (int b = 0; b < 120; b++) begin
            valid.push_back(4'b1111);
            scores.push_back(attempt == 0 ? random_scores(0) : {4{key_score(16'hc000 - 16'(b))}});
          end
          send_beats(valid, scores, 0);
        end
        begin
          @(negedge clk);
          while (!(dut.u_engine.active && dut.u_engine.active_level == 3'd3
                   && dut.u_engine.active_down == (attempt == 0) && dut.u_engine.buffer_valid != 2'b00)) begin
            @(negedge clk);
          end
          hit = 1;
        end
      join_any
      disable fork;
      if (!hit) begin
        note_error($sformatf("reset %0d: no sift reached level 3 with a buffered word", attempt));
      end
      core_reset(4);
      begin
        logic [3:0]  refill_valid [$];
        logic [63:0] refill_scores [$];
        for (int b = 0; b < 150; b++) begin
          refill_valid.push_back(4'($urandom));
          refill_scores.push_back(random_scores(200));
        end
        send_beats(refill_valid, refill_scores, 2);
      end
      end_batch();
      drain_and_check($sformatf("reset_%s", attempt == 0 ? "sift_down" : "sift_up"));
      release_heaps();
    end
  endtask

  // Two score values and tokens in any order, so that most compares fall to the token
  task automatic case_ties();
    int capacities [3] = '{63, 7, 3};
    foreach (capacities[c]) begin
      start_batch(capacities[c]);
      for (int b = 0; b < 250; b++) begin
        logic [63:0] scores;
        for (int e = 0; e < EXPERTS_HERE; e++) begin
          scores[16 * e +: 16] = key_score(16'h9000 + 16'($urandom_range(1)));
        end
        next_token = 10'($urandom);
        send_beat(4'($urandom), scores, 1'b0);
      end
      end_batch();
      drain_and_check($sformatf("ties capacity %0d", capacities[c]));
      release_heaps();
    end
  endtask

  task automatic case_full_bank();
    logic [3:0]  valid [$];
    logic [63:0] scores [$];
    start_batch(63);
    for (int b = 0; b < 400; b++) begin
      valid.push_back(4'b1111);
      scores.push_back(random_scores(b < 63 ? 0 : 1000));
    end
    send_beats(valid, scores, 0);
    end_batch();
    for (int e = 0; e < EXPERTS_HERE; e++) begin
      if (heap_size[e] != 63) begin
        note_error($sformatf("full_bank: expert %0d holds %0d entries", e, heap_size[e]));
      end
    end
    drain_and_check("full_bank");
    release_heaps();
  endtask

  task automatic case_random();
    int capacities [11] = '{1, 2, 3, 5, 7, 8, 16, 31, 32, 47, 62};
    foreach (capacities[c]) begin
      logic [3:0]  valid [$];
      logic [63:0] scores [$];
      int beats;
      int density;
      int spread;
      beats = $urandom_range(20, 300);
      density = $urandom_range(1, 4);
      spread = (c % 3 == 0) ? 0 : (c % 3 == 1) ? 30 : 4;
      start_batch(capacities[c]);
      for (int b = 0; b < beats; b++) begin
        logic [3:0] beat_valid;
        for (int e = 0; e < EXPERTS_HERE; e++) begin
          beat_valid[e] = $urandom_range(4) < density;
        end
        valid.push_back(beat_valid);
        scores.push_back(random_scores(spread));
      end
      send_beats(valid, scores, c % 2 ? 3 : 0);
      end_batch();
      drain_and_check($sformatf("random capacity %0d", capacities[c]));
      release_heaps();
    end
  endtask

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("case=%s", name)) name = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    reference_clear();
    foreach (down_stops[l]) down_stops[l] = 0;
    up_moves = '{0, 0};
    up_stays = '{0, 0};

    idle_cycles(4);
    rst = 1'b0;
    idle_cycles(2);

    if (name == "all" || name == "one_expert") case_one_expert();
    if (name == "all" || name == "two_experts") case_two_experts();
    if (name == "all" || name == "sift_up") case_sift_up();
    if (name == "all" || name == "fill_edge") case_fill_edge();
    if (name == "all" || name == "sift_down") case_sift_down();
    if (name == "all" || name == "reset") case_reset();
    if (name == "all" || name == "ties") case_ties();
    if (name == "all" || name == "full_bank") case_full_bank();
    if (name == "all" || name == "random") case_random();

    $display("RF UNIT %0d insertions, %0d drops; replacements stopping at levels 0 to 5: %0d %0d %0d %0d %0d %0d",
             insertions, drops, down_stops[0], down_stops[1], down_stops[2], down_stops[3], down_stops[4],
             down_stops[5]);
    $display("RF UNIT appends moving up: %0d right, %0d left; staying: %0d right, %0d left", up_moves[0],
             up_moves[1], up_stays[0], up_stays[1]);
    if (unsettled_pops != 0) begin
      note_error($sformatf("%0d drops or root updates popped while their expert's root could still change",
                           unsettled_pops));
    end
    if (errors == 0 && insertions > 0) begin
      $display("RF UNIT PASS %s", name);
      $finish;
    end
    $fatal(1, "RF UNIT FAIL %s: %0d errors", name, errors);
  end

endmodule
