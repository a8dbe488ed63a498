package rosetown_pkg;

  // Stream geometry
  localparam int LANES = 16;
  localparam int EXPERTS = 32;
  localparam int SCORE_W = 16;
  localparam int TOKEN_W = 10;
  localparam int MAX_TOKENS = 1024;
  localparam int EXPERT_W = 5;
  localparam int GLOBAL_EXPERT_W = 8;

  // Heap geometry
  localparam int CAP_W = 6;
  localparam int CAP_MAX = 63;
  localparam int ODD_WORDS_PER_EXPERT = 21;
  localparam int EVEN_WORDS_PER_EXPERT = 10;

  // Inversion slices
  localparam int SLICES = 8;
  localparam int SLICE_TOKENS = 128;
  localparam int SLOT_AW = 11;
  localparam int SLOT_DW = 39;

  // Register port
  localparam int REG_AW = 8;
  localparam int REG_DW = 32;

  // Experts per bank, the largest bank's share
  function automatic int experts_per_bank(input int num_banks);
    return (EXPERTS + num_banks - 1) / num_banks;
  endfunction

  // First expert of bank b; ranges are as even as the bank count allows
  function automatic int bank_first_expert(input int num_banks, input int bank);
    return (bank * EXPERTS) / num_banks;
  endfunction

  // Survivors that can still arrive after a queue crosses its threshold:
  // 9 beats (5 input cycles plus 4 ready cycles), at most every other beat
  // for a bank whose experts all sit in one beat half
  function automatic int queue_headroom(input int num_banks);
    return (num_banks == 8) ? 20 : 30;
  endfunction

  function automatic int queue_depth(input int num_banks);
    return (num_banks == 8) ? 32 : 42;
  endfunction

  // BF16 bit pattern to a key in IEEE 754 total order
  function automatic logic [SCORE_W-1:0] score_key(input logic [SCORE_W-1:0] score);
    return score[SCORE_W-1] ? ~score : {1'b1, score[SCORE_W-2:0]};
  endfunction

endpackage
