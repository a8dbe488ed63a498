// Untimed reference model of the routing function
package ecr_model_pkg;

  localparam int EXPERTS = 32;
  localparam int LANES = 16;
  localparam int MAX_TOKENS = 1024;
  localparam int MAX_CAPACITY = 63;

  typedef logic [15:0] score_t;

  // Expected output beat, tlast in bit 128
  typedef logic [128:0] out_beat_t;

  // BF16 patterns used by the directed cases
  localparam score_t BF16_POS_ZERO = 16'h0000;
  localparam score_t BF16_NEG_ZERO = 16'h8000;
  localparam score_t BF16_ONE = 16'h3F80;
  localparam score_t BF16_THREE = 16'h4040;
  localparam score_t BF16_FIVE = 16'h40A0;
  localparam score_t BF16_POS_INF = 16'h7F80;
  localparam score_t BF16_NEG_INF = 16'hFF80;
  localparam score_t BF16_POS_NAN = 16'h7FC0;
  localparam score_t BF16_NEG_NAN = 16'hFFC0;

  function automatic logic [15:0] score_key(input score_t score);
    return score[15] ? ~score : (score | 16'h8000);
  endfunction

  // Sort word for one entry: key above the inverted token, so a larger word is a better entry
  function automatic int unsigned entry_rank(input score_t score, input int token);
    return {score_key(score), 10'(MAX_TOKENS - 1 - token)};
  endfunction

  function automatic out_beat_t pack_beat(input int token, input int count, input bit token_end, input bit batch_end,
                                          input logic [23:0] entries [4]);
    out_beat_t beat;
    beat = '0;
    for (int i = 0; i < count; i++) beat[24*i +: 24] = entries[i];
    beat[105:96] = 10'(token);
    beat[108:106] = 3'(count);
    beat[109] = token_end;
    beat[128] = batch_end;
    return beat;
  endfunction

  class ecr_batch;
    int tokens;
    bit cut_beat0;
    bit no_tlast;
    int idle_before_beat;
    int idle_cycles;
    string label;
    score_t score [MAX_TOKENS][EXPERTS];

    function new(int tokens, string label = "");
      this.tokens = tokens;
      this.label = label;
      cut_beat0 = 0;
      no_tlast = 0;
      idle_before_beat = -1;
      idle_cycles = 0;
      for (int t = 0; t < MAX_TOKENS; t++)
        for (int e = 0; e < EXPERTS; e++)
          score[t][e] = '0;
    endfunction

    function int input_beats();
      return cut_beat0 ? 2 * tokens - 1 : 2 * tokens;
    endfunction

    function logic [255:0] beat_data(int index);
      logic [255:0] data;
      int token = index / 2;
      int half = index % 2;
      for (int l = 0; l < LANES; l++) data[16*l +: 16] = score[token][16*half + l];
      return data;
    endfunction

    function bit beat_last(int index);
      if (no_tlast) return 0;
      return index == input_beats() - 1;
    endfunction

    // Expert e took part with token t
    function bit scored(int t, int e);
      return !(cut_beat0 && t == tokens - 1 && e >= LANES);
    endfunction

    // Per-expert top C, then per-token lists packed into beats
    function void expected(int capacity, logic [7:0] expert_base, ref out_beat_t beats [$]);
      bit kept [MAX_TOKENS][EXPERTS];
      int unsigned pool [$];
      logic [23:0] entries [4];
      int count;

      for (int t = 0; t < MAX_TOKENS; t++)
        for (int e = 0; e < EXPERTS; e++)
          kept[t][e] = 0;

      for (int e = 0; e < EXPERTS; e++) begin
        pool.delete();
        for (int t = 0; t < tokens; t++)
          if (scored(t, e)) pool.push_back(entry_rank(score[t][e], t));
        pool.rsort();
        for (int i = 0; i < capacity && i < pool.size(); i++)
          kept[MAX_TOKENS - 1 - int'(pool[i] & 32'h3FF)][e] = 1;
      end

      beats.delete();
      for (int t = 0; t < tokens; t++) begin
        int total = 0;
        for (int e = 0; e < EXPERTS; e++) total += kept[t][e];
        count = 0;
        if (total == 0) begin
          beats.push_back(pack_beat(t, 0, 1, t == tokens - 1, entries));
          continue;
        end
        for (int e = 0; e < EXPERTS; e++) begin
          if (!kept[t][e]) continue;
          entries[count] = {8'(expert_base + 8'(e)), score[t][e]};
          count++;
          total--;
          if (count == 4 || total == 0) begin
            beats.push_back(pack_beat(t, count, total == 0, total == 0 && t == tokens - 1, entries));
            count = 0;
          end
        end
      end
    endfunction

    // Entries kept by one expert, best first, as token IDs
    function void expert_list(int capacity, int expert, ref int token_list [$]);
      int unsigned pool [$];
      token_list.delete();
      for (int t = 0; t < tokens; t++)
        if (scored(t, expert)) pool.push_back(entry_rank(score[t][expert], t));
      pool.rsort();
      for (int i = 0; i < capacity && i < pool.size(); i++)
        token_list.push_back(MAX_TOKENS - 1 - int'(pool[i] & 32'h3FF));
    endfunction
  endclass

  function automatic bit same_list(int seen [$], int wanted [$]);
    if (seen.size() != wanted.size()) return 0;
    foreach (seen[i])
      if (seen[i] != wanted[i]) return 0;
    return 1;
  endfunction

  // Hand-worked cases; returns the number of disagreements
  function automatic int self_check();
    ecr_batch batch;
    out_beat_t beats [$];
    int token_list [$];
    int errors = 0;

    // Token 5 kept by local experts 2, 7, 9, 20 and 31 at EXPERT_BASE 64; the other experts tie at -1.0 and
    // keep token 0
    batch = new(8, "worked example");
    for (int t = 0; t < 8; t++)
      for (int e = 0; e < EXPERTS; e++)
        batch.score[t][e] = 16'hBF80;
    foreach (batch.score[0][e])
      if (e == 2 || e == 7 || e == 9 || e == 20 || e == 31) batch.score[5][e] = 16'h4200;
    batch.expected(1, 8'd64, beats);
    if (beats.size() != 15) errors++;
    else begin
      if (beats[0] !== {1'b0, 18'd0, 1'b0, 3'd4, 10'd0, 8'd68, 16'hBF80, 8'd67, 16'hBF80, 8'd65, 16'hBF80,
                        8'd64, 16'hBF80}) errors++;
      if (beats[6][109:96] !== {1'b1, 3'd3, 10'd0} || beats[6][95:72] !== '0) errors++;
      if (beats[7] !== {1'b0, 18'd0, 1'b1, 3'd0, 10'd1, 96'd0}) errors++;
      if (beats[11] !== {1'b0, 18'd0, 1'b0, 3'd4, 10'd5, 8'd84, 16'h4200, 8'd73, 16'h4200, 8'd71, 16'h4200,
                         8'd66, 16'h4200}) errors++;
      if (beats[12] !== {1'b0, 18'd0, 1'b1, 3'd1, 10'd5, 72'd0, 8'd95, 16'h4200}) errors++;
      if (beats[14] !== {1'b1, 18'd0, 1'b1, 3'd0, 10'd7, 96'd0}) errors++;
    end

    // Order by key, ties to the lower token
    batch = new(6, "key order");
    batch.score[0][0] = BF16_NEG_ZERO;
    batch.score[1][0] = BF16_POS_ZERO;
    batch.score[2][0] = BF16_NEG_INF;
    batch.score[3][0] = BF16_POS_NAN;
    batch.score[4][0] = BF16_POS_INF;
    batch.score[5][0] = BF16_POS_ZERO;
    batch.expert_list(6, 0, token_list);
    if (!same_list(token_list, '{3, 4, 1, 5, 0, 2})) errors++;
    batch.score[2][0] = BF16_NEG_NAN;
    batch.score[0][0] = 16'hBF80;
    batch.expert_list(3, 0, token_list);
    if (!same_list(token_list, '{3, 4, 1})) errors++;
    batch.expert_list(6, 0, token_list);
    if (!same_list(token_list, '{3, 4, 1, 5, 0, 2})) errors++;

    // Beat-0 tlast leaves experts 16 to 31 out of the last token
    batch = new(2, "cut token");
    batch.cut_beat0 = 1;
    for (int e = 0; e < EXPERTS; e++) begin
      batch.score[0][e] = BF16_ONE;
      batch.score[1][e] = BF16_FIVE;
    end
    batch.expected(1, 8'd0, beats);
    if (batch.input_beats() != 3 || !batch.beat_last(2) || batch.beat_last(1)) errors++;
    if (beats.size() != 8) errors++;
    else begin
      if (beats[0][108:106] != 4 || beats[0][95:72] != {8'd19, BF16_ONE}) errors++;
      if (beats[3][109:96] != {1'b1, 3'd4, 10'd0} || beats[3][128]) errors++;
      if (beats[4][23:0] != {8'd0, BF16_FIVE} || beats[7][128:96] != {1'b1, 18'd0, 1'b1, 3'd4, 10'd1}) errors++;
    end

    // Expert IDs wrap modulo 256
    batch.expected(1, 8'd250, beats);
    if (beats.size() != 8 || beats[0][23:16] != 8'd10 || beats[5][23:16] != 8'd254 || beats[5][71:64] != 8'd0)
      errors++;
    return errors;
  endfunction

endpackage
