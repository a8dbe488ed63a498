`timescale 1ns / 1ps

// Top-level testbench of rosetown_ecr
module rosetown_ecr_tb;
  import ecr_model_pkg::*;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_CAPACITY = 8'h08;
  localparam logic [7:0] ADDR_BASE = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_BATCH_COUNT = 8'h14;
  localparam logic [7:0] ADDR_BATCH_CYCLES = 8'h18;
  localparam logic [7:0] ADDR_TOKEN_COUNT = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4543_0801;

  localparam int SWEEP = 0;
  localparam int INPUT = 1;
  localparam int OUTPUT = 2;
  localparam int BUSY = 3;
  localparam int ERR_CAPACITY = 8;
  localparam int ERR_OVERLONG = 9;
  localparam int ERR_TLAST_BEAT0 = 10;

  localparam real REG_PERIOD = 5.0;
  localparam real REG_RESET_MIN = 20.0;
  localparam int SWEEP_MIN_CYCLES = 250;
  localparam int BATCH_CYCLES_LIMIT = 10000;
  localparam int STALL_LIMIT = 40000;

  // The inversion engine may still sweep the unused slices of a short batch after its last beat
  localparam int SETTLE_CYCLES = 1000;

  // Clocks and pins
  real core_period = 1.176;
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 1;
  logic rst_reg_n = 1;

  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tlast = 0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 0;

  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rosetown_ecr dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;

      // First edge at 2.501 ns, so clk_reg edges never share a time step with clk_core edges at 1.176 ns
      begin
        #2.501;
        forever begin
          clk_reg = ~clk_reg;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none
  end

  // Random numbers, own generator so runs repeat on every simulator. It sits in a class because the simulator
  // inlines module tasks and functions at every call, and the batch builders are called from many places.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
      for (int i = 0; i < 8; i++) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function score_t score();
      return {next()[31], 8'(range(100, 130)), 7'(next())};
    endfunction

    function score_t special();
      case (range(0, 13))
        0: return BF16_POS_ZERO;
        1: return BF16_NEG_ZERO;
        2: return BF16_POS_INF;
        3: return BF16_NEG_INF;
        4: return BF16_POS_NAN;
        5: return BF16_NEG_NAN;
        6: return 16'h7F81;
        7: return 16'h7FFF;
        8: return 16'hFF81;
        9: return 16'hFFFF;
        10: return 16'h0001;
        11: return 16'h8001;
        12: return BF16_ONE;
        default: return 16'hBF80;
      endcase
    endfunction

    function ecr_batch batch(int tokens, string label, int special_percent);
      ecr_batch result = new(tokens, label);
      for (int t = 0; t < tokens; t++)
        for (int e = 0; e < EXPERTS; e++)
          result.score[t][e] = chance(special_percent) ? special() : score();
      return result;
    endfunction

    function int tokens();
      case (range(0, 5))
        0: return range(1, 8);
        1: return range(9, 80);
        2: return range(81, 400);
        3: return range(401, 1023);
        default: return 1024;
      endcase
    endfunction
  endclass

  random_source generator = new(64'h2545_F491_4F6C_DD1D);

  function automatic int unsigned random32();
    return generator.next();
  endfunction

  function automatic int random_range(int low, int high);
    return generator.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return generator.chance(percent);
  endfunction

  function automatic real random_offset();
    return core_period * real'(random_range(1, 999)) / 1000.0;
  endfunction

  // Error bookkeeping
  int errors = 0;
  bit checks_on = 0;
  bit verbose = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %0t ps: %s", $time, message);
    if (errors == 25) $display("ERROR further messages suppressed");
  endfunction

  // Core edge counter, read by every block before the current edge updates it
  longint core_edges = 0;
  always @(posedge clk_core) core_edges <= core_edges + 1;

  // Batch bookkeeping
  class live_batch;
    ecr_batch batch;
    int number;
    int candidates;
    int capacity [4];
    logic [7:0] base [4];
    out_beat_t beats0 [$];
    out_beat_t beats1 [$];
    out_beat_t beats2 [$];
    out_beat_t beats3 [$];
    bit alive [4];
    int next_beat;
    longint first_edge;
    longint last_input_edge;
    longint first_output_edge;
    bit input_done;
    bit output_started;

    function out_beat_t beat(int candidate, int index);
      case (candidate)
        0: return index < beats0.size() ? beats0[index] : 'x;
        1: return index < beats1.size() ? beats1[index] : 'x;
        2: return index < beats2.size() ? beats2[index] : 'x;
        default: return index < beats3.size() ? beats3[index] : 'x;
      endcase
    endfunction

    function int length(int candidate);
      case (candidate)
        0: return beats0.size();
        1: return beats1.size();
        2: return beats2.size();
        default: return beats3.size();
      endcase
    endfunction
  endclass

  typedef struct {
    longint edge_index;
    int tokens;
    longint cycles;
  } completion_t;

  ecr_batch send_queue [$];
  ecr_batch send_batch = null;
  int send_index = 0;
  bit source_hold = 0;
  bit source_dead = 0;
  int source_valid_percent = 100;
  int source_gap_max = 0;
  int source_gap = 0;
  int source_idle = 0;

  live_batch expect_queue [$];
  live_batch arriving = null;
  live_batch streaming = null;
  completion_t completions [$];
  int batches_started = 0;
  int batches_done = 0;
  longint max_batch_cycles = 0;
  longint first_edges [$];
  bit quiet_batches = 0;

  int sink_ready_percent = 100;
  bit sink_stall = 0;
  bit sink_stall_on_output = 0;
  bit reset_coming = 0;

  longint input_beats = 0;
  longint output_beats = 0;
  int register_accesses = 0;
  longint last_progress_edge = 0;

  // Register model
  logic [31:0] model_control = 0;
  int model_capacity = 63;
  logic [7:0] model_base = 0;
  bit capacity_alt_valid = 0;
  int capacity_alt = 0;
  bit base_alt_valid = 0;
  logic [7:0] base_alt = 0;
  bit control_alt_valid = 0;
  logic [31:0] control_alt = 0;
  bit model_error [3];
  bit error_unknown [3];
  longint error_event_edge [3];

  // Reset bookkeeping
  int core_resets = 0;
  int reg_resets = 0;
  longint core_release_edge = -100000;
  realtime core_release_time = 0;
  bit sweep_measuring = 0;
  int resets_input_offered = 0;
  int resets_output_pending = 0;
  longint sweep_min = 0;
  longint sweep_max = 0;
  bit reg_dropped = 0;

  function automatic void error_event(int flag, bit value);
    model_error[flag] = value;
    error_event_edge[flag] = core_edges;
  endfunction

  function automatic void model_reset();
    model_control = 0;
    model_capacity = 63;
    model_base = 0;
    capacity_alt_valid = 0;
    base_alt_valid = 0;
    control_alt_valid = 0;
    for (int f = 0; f < 3; f++) begin
      model_error[f] = 0;
      error_unknown[f] = 0;
      error_event_edge[f] = core_edges;
    end
    completions.delete();
  endfunction

  // Configuration a batch may latch at its first beat
  function automatic void latch_config(live_batch record);
    int capacities [$];
    logic [7:0] bases [$];
    out_beat_t beats [$];
    capacities.push_back(model_capacity);
    if (capacity_alt_valid && capacity_alt != model_capacity) capacities.push_back(capacity_alt);
    bases.push_back(model_base);
    if (base_alt_valid && base_alt != model_base) bases.push_back(base_alt);
    record.candidates = 0;
    foreach (capacities[i])
      foreach (bases[j]) begin
        int c = record.candidates;
        record.capacity[c] = capacities[i];
        record.base[c] = bases[j];
        record.batch.expected(capacities[i], bases[j], beats);
        case (c)
          0: record.beats0 = beats;
          1: record.beats1 = beats;
          2: record.beats2 = beats;
          default: record.beats3 = beats;
        endcase
        record.alive[c] = 1;
        record.candidates++;
      end
  endfunction

  // Input stream
  always @(posedge clk_core) begin
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;

    if (accepted && checks_on) begin
      last_progress_edge = core_edges;
      if (!rst_core_n) fail("input beat accepted during core reset");
      else if (core_edges < core_release_edge + SWEEP_MIN_CYCLES)
        fail($sformatf("input beat accepted %0d cycles after core reset, during the table sweep",
                       core_edges - core_release_edge));
      else if (send_batch == null) fail("input beat accepted with nothing presented");
      else accept_input();
    end

    if (!rst_core_n) begin
      if (send_batch != null) source_dead = 1;
      send_batch = null;
    end else if (source_dead) begin
      source_dead = 0;
      s_axis_tvalid <= 0;
      s_axis_tlast <= 0;
    end else if (!(s_axis_tvalid && !accepted)) begin
      if (send_batch == null) begin
        if (source_gap > 0) source_gap--;
        else if (!source_hold && send_queue.size() > 0) begin
          send_batch = send_queue.pop_front();
          send_index = 0;
          source_idle = 0;
        end
      end
      if (send_batch != null && send_index == send_batch.idle_before_beat && source_idle < send_batch.idle_cycles) begin
        source_idle++;
        s_axis_tvalid <= 0;
        s_axis_tlast <= 0;
      end else if (send_batch != null && (reset_coming || chance(source_valid_percent))) begin
        s_axis_tvalid <= 1;
        s_axis_tdata <= send_batch.beat_data(send_index);
        s_axis_tlast <= send_batch.beat_last(send_index);
      end else begin
        s_axis_tvalid <= 0;
        s_axis_tlast <= 0;
      end
    end
  end

  task automatic accept_input();
    live_batch record;
    input_beats++;
    if (send_index == 0) begin
      if (model_control[0] && !control_alt_valid) fail("batch started while CONTROL.PAUSE is set");
      record = new;
      record.batch = send_batch;
      record.number = batches_started++;
      record.first_edge = core_edges;
      record.next_beat = 0;
      latch_config(record);
      expect_queue.push_back(record);
      arriving = record;
      first_edges.push_back(core_edges);
      if (verbose)
        $display("%0t ps: batch %0d (%s) starts, C %0d base %0d, %0d candidates", $time, record.number,
                 record.batch.label, record.capacity[0], record.base[0], record.candidates);
    end
    if (send_index == send_batch.input_beats() - 1) begin
      if (arriving != null) begin
        arriving.input_done = 1;
        arriving.last_input_edge = core_edges;
      end
      if (send_batch.cut_beat0) error_event(2, 1);
      if (send_batch.no_tlast) error_event(1, 1);
      arriving = null;
      send_batch = null;
      source_gap = source_gap_max > 0 ? random_range(0, source_gap_max) : 0;
    end else begin
      send_index++;
    end
  endtask

  // Output stream
  logic prev_m_valid = 0;
  logic prev_m_ready = 0;
  out_beat_t prev_m_beat = '0;
  int prev_core_resets = 0;

  always @(posedge clk_core) begin
    out_beat_t seen;
    longint sweep;
    seen = {m_axis_tlast, m_axis_tdata};

    if (checks_on) begin
      if (scan_out !== 8'd0) fail($sformatf("scan_out is %h in functional mode", scan_out));
      if (!rst_core_n && s_axis_tready) fail("s_axis_tready high during core reset");
      if (!rst_core_n && m_axis_tvalid) fail("m_axis_tvalid high during core reset");
      if (rst_core_n && prev_m_valid && !prev_m_ready && prev_core_resets == core_resets) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid dropped before the beat was taken");
        else if (seen !== prev_m_beat) fail("output beat changed while stalled");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        last_progress_edge = core_edges;
        if (!rst_core_n) fail("output beat accepted during core reset");
        else check_output(seen);
      end
    end
    if (rst_core_n && sweep_measuring && s_axis_tready) begin
      sweep = core_edges - core_release_edge;
      sweep_measuring = 0;
      if (sweep_min == 0 || sweep < sweep_min) sweep_min = sweep;
      if (sweep > sweep_max) sweep_max = sweep;
    end
    prev_m_valid = m_axis_tvalid;
    prev_m_ready = m_axis_tready;
    prev_m_beat = seen;
    prev_core_resets = core_resets;

    if ((reset_coming && !sink_stall) || !rst_core_n) m_axis_tready <= 1;
    else m_axis_tready <= !sink_stall && chance(sink_ready_percent);
  end

  function automatic string describe(out_beat_t beat);
    return $sformatf("token %0d count %0d end %0d last %0d entries %h", beat[105:96], beat[108:106], beat[109],
                     beat[128], beat[95:0]);
  endfunction

  task automatic check_output(out_beat_t seen);
    live_batch record;
    bit matched;
    bit batch_end;
    output_beats++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat with no batch outstanding: %s", describe(seen)));
      return;
    end
    record = expect_queue[0];
    if (!record.output_started) begin
      record.output_started = 1;
      record.first_output_edge = core_edges;
      streaming = record;
      if (sink_stall_on_output) begin
        sink_stall = 1;
        sink_stall_on_output = 0;
      end
    end

    matched = 0;
    for (int c = 0; c < record.candidates; c++)
      if (record.alive[c]) begin
        if (record.next_beat < record.length(c) && record.beat(c, record.next_beat) === seen) matched = 1;
        else record.alive[c] = 0;
      end
    if (!matched) begin
      int c = 0;
      for (int i = 0; i < record.candidates; i++)
        if (record.length(i) > record.next_beat) c = i;
      fail($sformatf("batch %0d (%s, %0d tokens, C %0d, base %0d) beat %0d\n    expected %s\n    seen     %s",
                     record.number, record.batch.label, record.batch.tokens, record.capacity[c], record.base[c],
                     record.next_beat, describe(record.beat(c, record.next_beat)), describe(seen)));
      for (int i = 0; i < record.candidates; i++) record.alive[i] = 1;
    end

    batch_end = seen[128];
    for (int c = 0; c < record.candidates; c++)
      if (record.alive[c] && record.beat(c, record.next_beat)[128]) batch_end = 1;
    record.next_beat++;
    if (batch_end) finish_batch(record);
  endtask

  task automatic finish_batch(live_batch record);
    completion_t done;
    int c = 0;
    void'(expect_queue.pop_front());
    if (streaming == record) streaming = null;
    for (int i = record.candidates - 1; i >= 0; i--)
      if (record.alive[i]) c = i;
    if (record.next_beat != record.length(c))
      fail($sformatf("batch %0d ended after %0d beats, expected %0d", record.number, record.next_beat,
                     record.length(c)));
    done.edge_index = core_edges;
    done.tokens = record.batch.tokens;
    done.cycles = core_edges - record.first_edge;
    completions.push_back(done);
    batches_done++;
    if (done.cycles > max_batch_cycles) max_batch_cycles = done.cycles;
    if (!quiet_batches)
      $display("batch %0d done: %s, %0d tokens, C %0d, base %0d, %0d beats, %0d cycles", record.number,
               record.batch.label, record.batch.tokens, record.capacity[c], record.base[c], record.next_beat,
               done.cycles);
  endtask

  // Progress watchdog
  always @(posedge clk_core) begin
    if (checks_on && rst_core_n && (expect_queue.size() > 0 || send_batch != null) &&
        core_edges - last_progress_edge > STALL_LIMIT && !sink_stall && model_control[0] == 0) begin
      fail($sformatf("no stream progress for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (expect_queue.size() == 0 && send_batch == null) last_progress_edge = core_edges;
  end

  // Reset checks
  always @(negedge rst_core_n) begin
    #0.01;
    if (checks_on && (s_axis_tready !== 0 || m_axis_tvalid !== 0))
      fail("s_axis_tready or m_axis_tvalid still high just after core reset asserted");
  end

  always @(negedge rst_reg_n) begin
    #0.01;
    if (checks_on && reg_ack !== 0) fail("reg_ack still high just after register reset asserted");
  end

  always @(posedge clk_reg) begin
    if (checks_on && reg_ack && !rst_reg_n) fail("reg_ack during register reset");
    if (checks_on && reg_ack && !reg_req) fail("reg_ack with no request up");
  end

  // Register port
  // Requests are driven this long after a clk_reg edge, clear of the sampling edge
  localparam real REG_SKEW = 0.5;

  bit reg_lock = 0;
  bit reg_immediate = 0;
  bit reg_active = 0;
  bit reg_active_we = 0;
  logic [7:0] reg_active_addr = 0;
  logic [31:0] reg_active_data = 0;
  longint reg_request_edge = 0;
  longint reg_ack_edge = 0;
  realtime reg_ack_time = 0;
  realtime reg_release_time = 0;
  bit reg_ack_in_core_reset = 0;

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited = 0;
    done = 0;
    rdata = '0;
    wait (!reg_lock);
    reg_lock = 1;
    if (reg_immediate && $realtime - reg_release_time > REG_PERIOD) reg_immediate = 0;
    else begin
      reg_immediate = 0;
      @(posedge clk_reg);
      while (!rst_reg_n) @(posedge clk_reg);
      #(REG_SKEW);
    end
    reg_req = 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_active = 1;
    reg_dropped = 0;
    reg_active_we = we;
    reg_active_addr = addr;
    reg_active_data = wdata;
    reg_request_edge = core_edges;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n || reg_dropped) break;
      if (reg_ack) begin
        rdata = reg_rdata;
        done = 1;
        reg_ack_edge = core_edges;
        reg_ack_time = $realtime;
        // The acknowledge of a write done just before a core reset can surface through the
        // synchronizers up to three register cycles after the reset ends, so that window counts too
        reg_ack_in_core_reset = !rst_core_n || (core_resets > 1 && $realtime - core_release_time <= 3 * REG_PERIOD);
        #(REG_SKEW);
        reg_req = 0;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register access at %h got no acknowledge", addr));
        reg_req = 0;
        break;
      end
    end
    reg_active = 0;
    reg_release_time = $realtime;
    register_accesses++;
    reg_lock = 0;
  endtask

  function automatic bit capacity_ok(logic [31:0] value);
    return value >= 1 && value <= 63;
  endfunction

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, output bit done);
    logic [31:0] unused;
    int resets_before = core_resets;
    int old_capacity = model_capacity;
    logic [7:0] old_base = model_base;
    logic [31:0] old_control = model_control;

    // Until the acknowledge either value can be latched
    if (addr[7:2] == ADDR_CAPACITY[7:2] && capacity_ok(data)) begin
      capacity_alt_valid = 1;
      capacity_alt = data;
    end
    if (addr[7:2] == ADDR_BASE[7:2]) begin
      base_alt_valid = 1;
      base_alt = data[7:0];
    end
    if (addr[7:2] == ADDR_CONTROL[7:2]) begin
      control_alt_valid = 1;
      control_alt = data & 32'h1;
    end

    reg_access(1, addr, data, unused, done);

    // A write still pending at a core reset is carried out after it, and one acknowledged during it may be undone
    if (done && (resets_before == core_resets || !reg_ack_in_core_reset)) begin
      apply_write(addr, data);
    end else if (done) begin
      apply_write(addr, data);
      case (addr[7:2])
        ADDR_CAPACITY[7:2]: begin
          capacity_alt_valid = capacity_ok(data);
          capacity_alt = 63;
          if (!capacity_ok(data)) error_unknown[0] = 1;
        end
        ADDR_BASE[7:2]: begin
          base_alt_valid = 1;
          base_alt = 0;
        end
        ADDR_CONTROL[7:2]: begin
          control_alt_valid = 1;
          control_alt = 0;
        end
        ADDR_STATUS[7:2]: ;
        default: ;
      endcase
    end else begin
      // Dropped by a register reset: carried out or not
      if (resets_before != core_resets) begin
        old_capacity = 63;
        old_base = 0;
        old_control = 0;
      end
      if (addr[7:2] == ADDR_CAPACITY[7:2]) begin
        model_capacity = old_capacity;
        if (!capacity_ok(data)) error_unknown[0] = 1;
      end
      if (addr[7:2] == ADDR_BASE[7:2]) model_base = old_base;
      if (addr[7:2] == ADDR_CONTROL[7:2]) model_control = old_control;
      if (addr[7:2] == ADDR_STATUS[7:2])
        for (int f = 0; f < 3; f++)
          if (data[ERR_CAPACITY + f]) error_unknown[f] = 1;
    end
  endtask

  function automatic void apply_write(logic [7:0] addr, logic [31:0] data);
    case (addr[7:2])
      ADDR_CONTROL[7:2]: begin
        model_control = data & 32'h1;
        control_alt_valid = 0;
      end
      ADDR_CAPACITY[7:2]: begin
        if (capacity_ok(data)) begin
          model_capacity = data;
          capacity_alt_valid = 0;
        end else begin
          error_event(0, 1);
          error_unknown[0] = 0;
        end
      end
      ADDR_BASE[7:2]: begin
        model_base = data[7:0];
        base_alt_valid = 0;
      end
      ADDR_STATUS[7:2]: begin
        for (int f = 0; f < 3; f++)
          if (data[ERR_CAPACITY + f]) begin
            error_event(f, 0);
            error_unknown[f] = 0;
          end
      end
      default: ;
    endcase
  endfunction

  // Window of completions a counter read may reflect
  function automatic int completions_before(longint edge_index);
    int count = 0;
    foreach (completions[i])
      if (completions[i].edge_index < edge_index) count++;
    return count;
  endfunction

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value, output bit done);
    int resets_before = core_resets;
    bit in_arriving;
    bit in_streaming;
    live_batch arriving_before = arriving;
    live_batch streaming_before = streaming;
    longint request_edge;

    reg_access(0, addr, '0, value, done);
    if (!done) return;
    request_edge = reg_request_edge;

    // ID and unmapped hold across resets
    if (addr[7:2] > 7) begin
      if (value !== 0) fail($sformatf("unmapped address %h reads %h", addr, value));
      return;
    end
    if (addr[7:2] == 0) begin
      if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
      return;
    end
    if (resets_before != core_resets && reg_ack_in_core_reset) return;

    case (addr[7:2])
      ADDR_CONTROL[7:2]: begin
        if (value !== model_control && !(control_alt_valid && value === control_alt))
          fail($sformatf("CONTROL reads %h, expected %h", value, model_control));
        model_control = value;
        control_alt_valid = 0;
      end
      ADDR_CAPACITY[7:2]: begin
        if (value !== model_capacity && !(capacity_alt_valid && value === capacity_alt))
          fail($sformatf("CAPACITY reads %h, expected %0d", value, model_capacity));
        model_capacity = value;
        capacity_alt_valid = 0;
      end
      ADDR_BASE[7:2]: begin
        if (value !== 32'(model_base) && !(base_alt_valid && value === 32'(base_alt)))
          fail($sformatf("EXPERT_BASE reads %h, expected %h", value, model_base));
        model_base = value[7:0];
        base_alt_valid = 0;
      end
      ADDR_STATUS[7:2]: begin
        in_arriving = arriving_before != null && arriving_before == arriving;
        in_streaming = streaming_before != null && streaming_before == streaming;
        check_status(value, request_edge, reg_ack_edge, in_arriving, in_streaming);
      end
      default: check_counter(addr, value, request_edge, reg_ack_edge);
    endcase
  endtask

  function automatic void check_status(logic [31:0] value, longint request_edge, longint ack_edge, bit in_arriving,
                                       bit in_streaming);
    bit idle;
    if (value[31:11] != 0 || value[7:4] != 0) fail($sformatf("STATUS reads %h, unlisted bits set", value));
    if (value[BUSY] != |value[2:0]) fail($sformatf("STATUS reads %h, BUSY is not the OR of the phases", value));
    if (in_arriving && !value[INPUT]) fail($sformatf("STATUS reads %h while a batch arrives", value));
    if (in_streaming && !value[OUTPUT]) fail($sformatf("STATUS reads %h while a batch streams", value));
    if (ack_edge < core_release_edge + 200 && request_edge > core_release_edge && !value[SWEEP])
      fail($sformatf("STATUS reads %h right after core reset, SWEEP clear", value));
    if (request_edge > core_release_edge + 600 && value[SWEEP])
      fail($sformatf("STATUS reads %h, SWEEP still set %0d cycles after core reset", value,
                     request_edge - core_release_edge));
    idle = expect_queue.size() == 0 && send_batch == null && request_edge > core_release_edge + 600 &&
           (completions.size() == 0 || completions[$].edge_index < request_edge - SETTLE_CYCLES);
    if (idle && value[2:0] != 0) fail($sformatf("STATUS reads %h with no batch in flight", value));
    for (int f = 0; f < 3; f++)
      if (!error_unknown[f] && error_event_edge[f] < request_edge - 300) begin
        if (value[ERR_CAPACITY + f] != model_error[f])
          fail($sformatf("STATUS reads %h, error flag %0d expected %0d", value, ERR_CAPACITY + f, model_error[f]));
      end else if (error_event_edge[f] < request_edge - 300) begin
        model_error[f] = value[ERR_CAPACITY + f];
        error_unknown[f] = 0;
      end
  endfunction

  function automatic void check_counter(logic [7:0] addr, logic [31:0] value, longint request_edge,
                                        longint ack_edge);
    int low = completions_before(request_edge - 16);
    int high = completions_before(ack_edge + 1);
    bit ok = 0;
    for (int n = low; n <= high; n++) begin
      case (addr[7:2])
        ADDR_BATCH_COUNT[7:2]: if (value == n) ok = 1;
        ADDR_TOKEN_COUNT[7:2]: if (value == (n == 0 ? 0 : completions[n-1].tokens)) ok = 1;
        default:
          if (value == (n == 0 ? 0 : completions[n-1].cycles)) ok = 1;
      endcase
    end
    if (!ok) begin
      string wanted;
      case (addr[7:2])
        ADDR_BATCH_COUNT[7:2]: wanted = $sformatf("%0d", high);
        ADDR_TOKEN_COUNT[7:2]: wanted = high == 0 ? "0" : $sformatf("%0d", completions[high-1].tokens);
        default: wanted = high == 0 ? "0" : $sformatf("%0d", completions[high-1].cycles);
      endcase
      fail($sformatf("register %h reads %0d, expected %s", addr, value, wanted));
    end
  endfunction

  // Register agent. Every access goes through this one process, and callers only queue a command and wait.
  typedef struct {
    bit we;
    logic [7:0] addr;
    logic [31:0] data;
    logic [31:0] wanted;
    logic [31:0] mask;
    bit compare;
  } reg_command_t;

  reg_command_t reg_commands [$];
  int reg_issued = 0;
  int reg_completed = 0;
  event reg_kick;
  event reg_finished;

  task automatic issue(input bit we, input logic [7:0] addr, input logic [31:0] data, input logic [31:0] wanted,
                       input logic [31:0] mask, input bit compare);
    reg_command_t command;
    int ticket;
    command.we = we;
    command.addr = addr;
    command.data = data;
    command.wanted = wanted;
    command.mask = mask;
    command.compare = compare;
    ticket = reg_issued++;
    reg_commands.push_back(command);
    ->reg_kick;
    while (reg_completed <= ticket) @(reg_finished);
  endtask

  initial begin
    reg_command_t command;
    logic [31:0] value;
    bit done;
    forever begin
      while (reg_commands.size() == 0) @(reg_kick);
      command = reg_commands.pop_front();
      if (command.we) begin
        reg_write(command.addr, command.data, done);
      end else begin
        reg_read(command.addr, value, done);
        if (command.compare && !done) fail($sformatf("read of %h dropped", command.addr));
        else if (command.compare && (value & command.mask) !== (command.wanted & command.mask))
          fail($sformatf("register %h reads %h, expected %h under mask %h", command.addr, value, command.wanted,
                         command.mask));
      end
      if (verbose)
        $display("%0t ps: register %s %h data %h %s", $time, command.we ? "write" : "read", command.addr,
                 command.we ? command.data : value, done ? "" : "dropped");
      reg_completed++;
      ->reg_finished;
    end
  end

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    issue(1, addr, data, '0, '0, 0);
  endtask

  task automatic read(input logic [7:0] addr);
    issue(0, addr, '0, '0, '0, 0);
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] wanted, input logic [31:0] mask = '1);
    issue(0, addr, '0, wanted, mask, 1);
  endtask

  // Resets
  task automatic assert_core_reset();
    if (verbose)
      $display("%0t ps: core reset asserted, s_axis_tvalid %0d, m_axis_tvalid %0d, %0d batches live", $time,
               s_axis_tvalid, m_axis_tvalid, expect_queue.size());
    rst_core_n = 0;
    core_resets++;
    sweep_measuring = 0;
    if (s_axis_tvalid) resets_input_offered++;
    if (m_axis_tvalid) resets_output_pending++;
    expect_queue.delete();
    arriving = null;
    streaming = null;
    model_reset();
    if (reg_active && reg_active_we) begin
      if (reg_active_addr[7:2] == ADDR_CAPACITY[7:2] && capacity_ok(reg_active_data)) begin
        capacity_alt_valid = 1;
        capacity_alt = reg_active_data;
      end
      if (reg_active_addr[7:2] == ADDR_BASE[7:2]) begin
        base_alt_valid = 1;
        base_alt = reg_active_data[7:0];
      end
      if (reg_active_addr[7:2] == ADDR_CONTROL[7:2]) begin
        control_alt_valid = 1;
        control_alt = reg_active_data & 1;
      end
    end
  endtask

  task automatic release_core_reset();
    if (verbose) $display("%0t ps: core reset released", $time);
    rst_core_n = 1;
    core_release_time = $realtime;
    sweep_measuring = 1;
    core_release_edge = core_edges;
  endtask

  task automatic assert_reg_reset();
    if (verbose) $display("%0t ps: register reset asserted", $time);
    rst_reg_n = 0;
    reg_resets++;
    if (reg_active) reg_dropped = 1;
    reg_req = 0;
  endtask

  // Core reset at a sub-cycle offset after a clk_core edge, with both streams lined up to leak a beat
  task automatic core_reset(input real offset, input real length, input bit want_output = 0);
    int waited = 0;
    reset_coming = 1;
    repeat (2) @(posedge clk_core);

    // Hold an output beat so it is offered when the reset arrives
    if (want_output) begin
      sink_stall = 1;
      while (!m_axis_tvalid && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    #(offset);
    m_axis_tready = 1;
    sink_stall = 0;
    assert_core_reset();
    reset_coming = 0;
    #(length);
    release_core_reset();
  endtask

  task automatic reg_reset(input real offset, input real length);
    @(posedge clk_reg);
    #(offset);
    assert_reg_reset();
    #(length);
    rst_reg_n = 1;
  endtask

  task automatic both_resets(input real offset, input real core_length, input real reg_length);
    reset_coming = 1;
    repeat (2) @(posedge clk_core);
    #(offset);
    assert_core_reset();
    assert_reg_reset();
    reset_coming = 0;
    fork
      begin
        #(core_length);
        release_core_reset();
      end
      begin
        #(reg_length);
        rst_reg_n = 1;
      end
    join
  endtask

  task automatic core_reset_min(input real offset, input bit want_output = 0);
    core_reset(offset, 4.0 * core_period, want_output);
  endtask

  // First access after a reset, raised as the reset ends
  task automatic access_after_core_reset();
    @(posedge rst_core_n);
    reg_immediate = 1;
    read_expect(ADDR_CAPACITY, 63);
    read(ADDR_STATUS);
  endtask

  // Stimulus helpers
  function automatic score_t random_score();
    return generator.score();
  endfunction

  function automatic ecr_batch random_batch(int tokens, string label, int special_percent = 0);
    return generator.batch(tokens, label, special_percent);
  endfunction

  // Ascending scores from a start value: every entry beats all before it
  function automatic score_t ascending(int step);
    return 16'h3C00 + 16'(step);
  endfunction

  function automatic int random_tokens();
    return generator.tokens();
  endfunction

  task automatic send(ecr_batch batch);
    send_queue.push_back(batch);
  endtask

  function automatic bit traffic_idle();
    return expect_queue.size() == 0 && send_queue.size() == 0 && send_batch == null;
  endfunction

  task automatic wait_idle(input int limit = 400000);
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not drained after %0d cycles (%0d batches outstanding)", limit,
                       expect_queue.size() + send_queue.size()));
        finish_run();
      end
    end
    repeat (4) @(posedge clk_core);
  endtask

  task automatic wait_settled();
    wait_idle();
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic set_capacity(input int capacity);
    write(ADDR_CAPACITY, capacity);
  endtask

  // Background traffic that keeps two batches queued
  bit feed_on = 0;
  int feed_special_percent = 0;
  task automatic feeder();
    while (feed_on) begin
      if (send_queue.size() < 2) send(random_batch(random_tokens(), "feed", feed_special_percent));
      wait_cycles(50);
    end
  endtask

  bit shake_on = 0;
  task automatic shaker(input int valid_low, input int ready_low);
    while (shake_on) begin
      source_valid_percent = random_range(valid_low, 100);
      sink_ready_percent = random_range(ready_low, 100);
      wait_cycles(random_range(50, 800));
    end
    source_valid_percent = 100;
    sink_ready_percent = 100;
  endtask

  // Run ending
  task automatic finish_run();
    $display("summary %s: %0d input beats, %0d output beats checked, %0d batches started, %0d completed, %0d register accesses, %0d core resets, %0d register resets",
             test_name, input_beats, output_beats, batches_started, batches_done, register_accesses, core_resets,
             reg_resets);
    if (core_resets > 1)
      $display("core resets: %0d with an input beat offered and %0d with an output beat pending at the asserting edge, table sweep %0d to %0d cycles",
               resets_input_offered, resets_output_pending, sweep_min, sweep_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    #2000000;
    fail("time limit reached");
    finish_run();
  end

  // Runs

  task automatic run_workload();
    longint interval_min = 0;
    longint interval_max = 0;
    source_valid_percent = 100;
    sink_ready_percent = 100;
    write(ADDR_BASE, 32'h40);
    for (int i = 0; i < 4; i++) send(random_batch(1024, $sformatf("workload %0d", i)));
    wait_idle();
    for (int i = 1; i < first_edges.size(); i++) begin
      longint interval = first_edges[i] - first_edges[i-1];
      if (i == 1 || interval < interval_min) interval_min = interval;
      if (interval > interval_max) interval_max = interval;
    end
    $display("FIGURE batch_cycles %0d", max_batch_cycles);
    $display("back-to-back interval %0d to %0d cycles between first input beats", interval_min, interval_max);
    if (max_batch_cycles > BATCH_CYCLES_LIMIT)
      fail($sformatf("batch took %0d cycles, limit %0d", max_batch_cycles, BATCH_CYCLES_LIMIT));
    if (batches_done != 4) fail($sformatf("%0d of 4 batches completed", batches_done));
    read_expect(ADDR_BATCH_COUNT, 4);
    read_expect(ADDR_TOKEN_COUNT, 1024);
    read(ADDR_BATCH_CYCLES);
    wait_cycles(SETTLE_CYCLES);
    read_expect(ADDR_STATUS, 0);
  endtask

  task automatic run_backpressure();
    shake_on = 1;
    fork
      shaker(20, 15);
    join_none
    for (int i = 0; i < 16; i++) begin
      if (chance(50)) set_capacity(random_range(1, 63));
      if (chance(40)) write(ADDR_BASE, random32());
      send(random_batch(i % 4 == 0 ? 1024 : random_tokens(), "backpressure"));
      source_gap_max = random_range(0, 3) == 0 ? 40 : 0;
      wait (send_queue.size() == 0);
      if (chance(50)) read(ADDR_STATUS);
      if (chance(50)) read(ADDR_BATCH_COUNT);
    end
    shake_on = 0;
    wait_idle();
    read(ADDR_BATCH_COUNT);
    read(ADDR_TOKEN_COUNT);
    read(ADDR_BATCH_CYCLES);
  endtask

  // Batch whose kept tokens all lie in the last 128 tokens
  function automatic ecr_batch last_slice_batch();
    ecr_batch batch = new(1024, "last slice");
    for (int t = 0; t < 1024; t++)
      for (int e = 0; e < EXPERTS; e++)
        batch.score[t][e] = t < 896 ? {1'b1, 8'(random_range(100, 126)), 7'(random32())} : random_score() & 16'h7FFF;
    return batch;
  endfunction

  task automatic run_stalls();
    // Sink held from the first output beat while a short batch follows
    sink_stall_on_output = 1;
    send(random_batch(1024, "stalled"));
    send(random_batch(40, "short after stall"));
    while (streaming == null) wait_cycles(1);
    fork
      begin
        int waited = 0;
        while (!(expect_queue.size() > 1 && expect_queue[1].input_done) && waited < 30000) begin
          wait_cycles(1);
          waited++;
        end
        if (waited < 30000) $display("short batch input completed while the first is stalled");
        else $display("short batch input did not complete while the first is stalled");
      end
    join
    read(ADDR_STATUS);
    wait_cycles(3000);
    sink_stall = 0;
    wait_idle();

    // Long stalls over a mix of batch sizes
    fork
      begin
        for (int i = 0; i < 10; i++) begin
          sink_stall = 1;
          wait_cycles(random_range(500, 2500));
          sink_stall = 0;
          wait_cycles(random_range(50, 300));
        end
      end
    join_none
    send(random_batch(1024, "periodic stall"));
    send(random_batch(30, "periodic stall"));
    send(random_batch(700, "periodic stall"));
    send(random_batch(5, "periodic stall"));
    wait_idle();
    sink_stall = 0;

    // All kept tokens in the last slice, ready sink, short batch straight after
    wait_cycles(2000);
    send(last_slice_batch());
    send(random_batch(20, "short after last slice"));
    send(random_batch(1024, "full after last slice"));
    wait_idle();

    // The same with the sink stalled from the first output beat
    sink_stall_on_output = 1;
    send(last_slice_batch());
    send(random_batch(3, "short after last slice"));
    while (streaming == null) wait_cycles(1);
    wait_cycles(12000);
    sink_stall = 0;
    wait_idle();
    read(ADDR_BATCH_COUNT);
    read(ADDR_TOKEN_COUNT);
  endtask

  task automatic run_reset_core();
    real offsets [6] = '{0.001, 0.2, 0.5, 0.8, 1.0, 1.175};
    feed_on = 1;
    shake_on = 1;
    fork
      feeder();
      shaker(60, 50);
    join_none

    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(1500, 4500));
      if (i % 2 == 0) set_capacity(random_range(20, 62));
      wait (s_axis_tvalid && expect_queue.size() > 0);
      $display("core reset %0d at %.3f ns after an edge, in flight: %0d batches", i,
               offsets[i] * core_period / 1.176, expect_queue.size());

      // A read in flight across the reset, and one in the first cycle after it
      fork
        if (i % 3 == 1) read(ADDR_CAPACITY);
      join_none
      fork
        core_reset(offsets[i] * core_period / 1.176, core_period * real'(random_range(4, 20)), i % 2);
        access_after_core_reset();
      join
    end

    // A request raised during a core reset is carried out after it
    wait_cycles(1000);
    set_capacity(9);
    reset_coming = 1;
    wait_cycles(2);
    #(random_offset());
    assert_core_reset();
    reset_coming = 0;
    fork
      begin
        #12.3;
        read_expect(ADDR_CAPACITY, 63);
        if (reg_ack_time < core_release_time)
          fail("register access raised during core reset acknowledged before the reset ended");
      end
      begin
        #40.0;
        release_core_reset();
      end
    join
    feed_on = 0;
    shake_on = 0;
    wait_idle();

    // Every unit idle
    wait_cycles(500);
    read_expect(ADDR_STATUS, 0);
    write(ADDR_BASE, 8'h22);
    fork
      core_reset_min(random_offset());
      access_after_core_reset();
    join
    read_expect(ADDR_BASE, 0);
    read_expect(ADDR_BATCH_COUNT, 0);
    send(random_batch(300, "after idle reset"));
    wait_idle();
    read_expect(ADDR_BATCH_COUNT, 1);
    read_expect(ADDR_TOKEN_COUNT, 300);
  endtask

  task automatic run_registers();
    logic [31:0] bad_capacity [6] = '{32'd0, 32'd64, 32'h100, 32'h8000_003F, 32'hFFFF_FFFF, 32'h1_0025};
    logic [31:0] good_capacity [3] = '{32'd1, 32'd63, 32'd37};
    logic [7:0] unmapped [5] = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hFC};
    int started;

    // Reset values
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CONTROL, 0);
    read_expect(ADDR_CAPACITY, 63);
    read_expect(ADDR_BASE, 0);
    read_expect(ADDR_STATUS, 0);
    read_expect(ADDR_BATCH_COUNT, 0);
    read_expect(ADDR_BATCH_CYCLES, 0);
    read_expect(ADDR_TOKEN_COUNT, 0);
    foreach (unmapped[i]) read_expect(unmapped[i], 0);
    read_expect(8'h0B, 63);
    read_expect(8'h03, ID_VALUE);

    // Read-write registers and their unlisted bits
    write(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_expect(ADDR_CONTROL, 1);
    write(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_expect(ADDR_CONTROL, 0);
    foreach (good_capacity[i]) begin
      write(ADDR_CAPACITY, good_capacity[i]);
      read_expect(ADDR_CAPACITY, good_capacity[i]);
    end
    write(ADDR_BASE, 32'hFFFF_FFA5);
    read_expect(ADDR_BASE, 32'hA5);
    write(8'h0E, 32'h3C);
    read_expect(ADDR_BASE, 32'h3C);
    write(8'h0A, 32'd12);
    read_expect(ADDR_CAPACITY, 12);

    // Out-of-range CAPACITY leaves the register and sets ERR_CAPACITY
    foreach (bad_capacity[i]) begin
      write(ADDR_CAPACITY, bad_capacity[i]);
      read_expect(ADDR_CAPACITY, 12);
      read_expect(ADDR_STATUS, 32'h100, 32'h700);
      if (i % 2 == 1) begin
        write(ADDR_STATUS, 32'h600);
        read_expect(ADDR_STATUS, 32'h100, 32'h700);
        write(ADDR_STATUS, 32'h100);
        read_expect(ADDR_STATUS, 0);
      end
    end
    write(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 0);

    // Read-only and unmapped addresses ignore writes
    write(ADDR_ID, 0);
    write(ADDR_BATCH_COUNT, 32'h55);
    write(ADDR_BATCH_CYCLES, 32'h1234);
    write(ADDR_TOKEN_COUNT, 32'h77);
    foreach (unmapped[i]) write(unmapped[i], 32'hFFFF_FFFF);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_BATCH_COUNT, 0);
    read_expect(ADDR_BATCH_CYCLES, 0);
    read_expect(ADDR_TOKEN_COUNT, 0);
    foreach (unmapped[i]) read_expect(unmapped[i], 0);
    read_expect(ADDR_CONTROL, 0);
    read_expect(ADDR_CAPACITY, 12);
    read_expect(ADDR_BASE, 32'h3C);
    read_expect(ADDR_STATUS, 0);

    // Counters
    send(random_batch(100, "counted"));
    wait_idle();
    read_expect(ADDR_BATCH_COUNT, 1);
    read_expect(ADDR_TOKEN_COUNT, 100);
    read(ADDR_BATCH_CYCLES);
    send(random_batch(7, "counted"));
    wait_idle();
    read_expect(ADDR_BATCH_COUNT, 2);
    read_expect(ADDR_TOKEN_COUNT, 7);
    read(ADDR_BATCH_CYCLES);

    // PAUSE holds a batch before its first beat
    write(ADDR_CONTROL, 1);
    send(random_batch(50, "paused"));
    wait_cycles(1000);
    if (batches_started != 2) fail("batch started while PAUSE was set");
    read(ADDR_STATUS);
    write(ADDR_CONTROL, 0);
    wait_idle();

    // PAUSE set during a batch stops only the next one
    set_capacity(63);
    send(random_batch(1024, "paused mid-batch"));
    send(random_batch(30, "after pause"));
    wait (arriving != null);
    started = batches_started;
    write(ADDR_CONTROL, 1);
    wait (expect_queue.size() == 0);
    wait_cycles(1500);
    if (batches_started != started) fail("batch started while PAUSE was set");
    read(ADDR_STATUS);
    write(ADDR_CONTROL, 0);
    wait_idle();

    // Status while a batch arrives slowly, then while its output is held
    source_valid_percent = 20;
    sink_stall_on_output = 1;
    send(random_batch(400, "status"));
    wait (arriving != null);
    read(ADDR_STATUS);
    read(ADDR_STATUS);
    wait (streaming != null);
    source_valid_percent = 100;
    read(ADDR_STATUS);
    read(ADDR_BATCH_COUNT);
    sink_stall = 0;
    wait_settled();
    read_expect(ADDR_STATUS, 0);
    read_expect(ADDR_BATCH_COUNT, 6);
  endtask

  // Waits until the oldest live batch streams while a newer one arrives
  task automatic wait_overlap(output bit seen);
    int waited = 0;
    seen = 0;
    while (waited < 40000 && !seen) begin
      wait_cycles(1);
      waited++;
      seen = expect_queue.size() > 1 && arriving != null && arriving != expect_queue[0] &&
             expect_queue[0].output_started;
    end
  endtask

  task automatic run_config();
    bit overlap;
    longint cycles_before;

    // Writes during a batch apply to the next one
    send(random_batch(1024, "config A"));
    while (batches_started < 1) wait_cycles(1);
    source_hold = 1;
    send(random_batch(1024, "config B"));
    wait (arriving != null);
    set_capacity(20);
    write(ADDR_BASE, 32'h40);
    if (arriving == null) fail("config writes outlasted batch A's input");
    source_hold = 0;
    while (batches_started < 2) wait_cycles(1);
    if (expect_queue[0].capacity[0] != 63 || expect_queue[0].base[0] != 0 || expect_queue[0].candidates != 1)
      fail("batch A did not keep C 63, base 0");
    if (expect_queue[1].capacity[0] != 20 || expect_queue[1].base[0] != 8'h40 || expect_queue[1].candidates != 1)
      fail("batch B is not set up with C 20, base 0x40");

    // Writes while B streams and C arrives
    sink_ready_percent = 25;
    source_hold = 1;
    send(random_batch(600, "config D"));
    send_queue.push_front(random_batch(1024, "config C"));
    source_hold = 0;
    wait (batches_started == 3);
    source_hold = 1;
    wait_overlap(overlap);
    if (overlap) $display("overlap of a streaming and an arriving batch seen");
    else $display("overlap of a streaming and an arriving batch not seen");
    set_capacity(5);
    write(ADDR_BASE, 32'h80);
    if (overlap && !(expect_queue.size() > 1 && arriving != null)) fail("config writes outlasted the overlap");
    source_hold = 0;

    // Each completion updates the counters with its own batch
    while (batches_done < 3) begin
      int done_before = batches_done;
      wait (batches_done > done_before);
      if (expect_queue.size() > 0 && !expect_queue[0].input_done) begin
        read(ADDR_BATCH_CYCLES);
        read(ADDR_TOKEN_COUNT);
        read(ADDR_BATCH_COUNT);
      end
    end
    sink_ready_percent = 100;
    wait_idle();
    read_expect(ADDR_BATCH_COUNT, 4);
    read_expect(ADDR_TOKEN_COUNT, 600);
    read(ADDR_BATCH_CYCLES);
    read_expect(ADDR_CAPACITY, 5);
    read_expect(ADDR_BASE, 32'h80);
  endtask

  function automatic ecr_batch cut_batch(int last_token, string label);
    ecr_batch batch = random_batch(last_token + 1, label);
    batch.cut_beat0 = 1;
    return batch;
  endfunction

  function automatic ecr_batch overlong_batch(string label);
    ecr_batch batch = random_batch(1024, label);
    batch.no_tlast = 1;
    return batch;
  endfunction

  task automatic run_malformed();
    send(cut_batch(37, "tlast on beat 0 of token 37"));
    send(random_batch(100, "after beat-0 tlast"));
    wait_settled();
    read_expect(ADDR_STATUS, 32'h400, 32'h70F);
    read_expect(ADDR_BATCH_COUNT, 2);
    write(ADDR_STATUS, 32'h400);
    read_expect(ADDR_STATUS, 0);

    set_capacity(5);
    send(cut_batch(0, "tlast on beat 0 of token 0"));
    send(cut_batch(0, "tlast on beat 0 of token 0"));
    wait_settled();
    read_expect(ADDR_TOKEN_COUNT, 1);
    set_capacity(63);
    send(cut_batch(600, "tlast on beat 0 of token 600"));
    wait_settled();
    read_expect(ADDR_TOKEN_COUNT, 601);

    send(overlong_batch("no tlast"));
    send(random_batch(50, "after overlong"));
    wait_settled();
    read_expect(ADDR_STATUS, 32'h600, 32'h700);
    write(ADDR_STATUS, 32'h400);
    read_expect(ADDR_STATUS, 32'h200, 32'h700);
    write(ADDR_STATUS, 32'h200);
    read_expect(ADDR_STATUS, 0);

    source_valid_percent = 70;
    sink_ready_percent = 60;
    send(cut_batch(1023, "tlast on beat 0 of token 1023"));
    send(overlong_batch("no tlast"));
    send(overlong_batch("no tlast"));
    send(cut_batch(3, "tlast on beat 0 of token 3"));
    wait_settled();
    read_expect(ADDR_STATUS, 32'h600, 32'h700);
    read_expect(ADDR_TOKEN_COUNT, 4);
    write(ADDR_STATUS, 32'h700);
    read_expect(ADDR_STATUS, 0);
    send(random_batch(200, "well formed"));
    wait_settled();
    read_expect(ADDR_STATUS, 0);
  endtask

  function automatic ecr_batch decreasing_batch(int tokens, string label);
    ecr_batch batch = new(tokens, label);
    for (int t = 0; t < tokens; t++)
      for (int e = 0; e < EXPERTS; e++)
        batch.score[t][e] = 16'h4300 - 16'(4 * t) - 16'(e % 3);
    return batch;
  endfunction

  task automatic run_corners();
    ecr_batch batch;

    // C = 1 and N = 1
    set_capacity(1);
    send(random_batch(300, "C 1"));
    send(random_batch(1, "C 1, N 1"));
    wait_idle();
    set_capacity(63);
    send(random_batch(1, "N 1"));

    // Fewer tokens than C, first and after a full batch
    send(decreasing_batch(40, "decreasing, N 40"));
    send(random_batch(1024, "full"));
    send(decreasing_batch(40, "decreasing, N 40 after full"));
    send(decreasing_batch(62, "decreasing, N 62"));
    send(decreasing_batch(63, "decreasing, N 63"));
    wait_idle();

    // Ties go to the lower token
    batch = new(200, "all tied");
    for (int t = 0; t < 200; t++)
      for (int e = 0; e < EXPERTS; e++)
        batch.score[t][e] = BF16_ONE;
    send(batch);
    set_capacity(17);
    batch = new(500, "few values");
    for (int t = 0; t < 500; t++)
      for (int e = 0; e < EXPERTS; e++)
        batch.score[t][e] = 16'h3F80 + 16'(random_range(0, 2) * 128);
    send(batch);

    // -0 against +0
    batch = new(100, "signed zeros");
    for (int t = 0; t < 100; t++)
      for (int e = 0; e < EXPERTS; e++)
        batch.score[t][e] = (t + e) % 2 ? BF16_POS_ZERO : BF16_NEG_ZERO;
    send(batch);
    wait_idle();

    // NaN and infinities
    set_capacity(40);
    send(random_batch(300, "specials", 60));
    send(random_batch(1024, "specials", 10));
    wait_idle();

    // 1,024 then 100 then 1,024 tokens
    set_capacity(63);
    send(random_batch(1024, "epoch 1024"));
    send(random_batch(100, "epoch 100"));
    batch = random_batch(1024, "epoch 1024 sparse");
    for (int t = 100; t < 1024; t++)
      for (int e = 0; e < EXPERTS; e++)
        batch.score[t][e] = {1'b1, batch.score[t][e][14:0]} | 16'h4000;
    send(batch);
    wait_idle();

    // Expert IDs past 255 wrap
    write(ADDR_BASE, 32'hF0);
    send(random_batch(64, "base wraps"));
    wait_idle();
  endtask

  // Heap filled by tokens 0 to 62, then ascending scores replace the root at every token
  function automatic ecr_batch ascending_batch(string label, int first_expert, int last_expert, bit jitter);
    ecr_batch batch = random_batch(1024, label);
    for (int e = first_expert; e <= last_expert; e++) begin
      for (int t = 0; t < 63; t++) batch.score[t][e] = 16'h3F00 + 16'(random_range(0, 127));
      for (int t = 63; t < 1024; t++)
        batch.score[t][e] = jitter ? ascending(4 * t + random_range(0, 12)) : ascending(t);
    end
    return batch;
  endfunction

  // Heap filled by tokens 0 to 62, then a large score that sinks, then one that beats the root it leaves behind
  function automatic ecr_batch alternating_batch(string label, int first_expert, int last_expert);
    ecr_batch batch = random_batch(1024, label);
    for (int e = first_expert; e <= last_expert; e++) begin
      for (int t = 0; t < 63; t++) batch.score[t][e] = ascending(8 * t);
      for (int t = 63; t < 1024; t++)
        batch.score[t][e] = (t % 2) ? ascending(8000 + t) : ascending(8 * ((t - 64) / 2 + 1) + 4);
    end
    return batch;
  endfunction

  // Heap of the first expert of every bank filled by tokens 0 to 62, then at token 200 a score that sinks to level 5,
  // one that replaces the root it leaves behind and stays there, and one between those two roots, which must be
  // dropped. The other experts hold 1.0 throughout, so after the fill none of their entries passes the filter and the
  // three meet back to back in the queue.
  localparam int STAY_TOKEN = 200;
  localparam score_t BF16_LOW = 16'h3000;

  function automatic ecr_batch root_stay_batch(string label);
    ecr_batch batch = new(256, label);
    for (int e = 0; e < EXPERTS; e++) begin
      for (int t = 0; t < 256; t++) batch.score[t][e] = (e % 4) ? BF16_ONE : BF16_LOW;
      if (e % 4 == 0) begin
        for (int t = 0; t < 63; t++) batch.score[t][e] = ascending(8 * t);
        batch.score[STAY_TOKEN][e] = ascending(9000);
        batch.score[STAY_TOKEN + 1][e] = ascending(12);
        batch.score[STAY_TOKEN + 2][e] = ascending(10);
      end
    end
    return batch;
  endfunction

  function automatic ecr_batch filter_batch(string label, int first_expert, int last_expert);
    ecr_batch batch = random_batch(64, label);
    for (int e = first_expert; e <= last_expert; e++) begin
      for (int t = 0; t < 62; t++) batch.score[t][e] = t == 30 ? BF16_FIVE : BF16_FIVE + 16'(random_range(1, 200));
      batch.score[62][e] = BF16_ONE;
      batch.score[63][e] = BF16_THREE;
    end
    return batch;
  endfunction

  function automatic ecr_batch ordered_batch(int tokens, int order, string label);
    ecr_batch batch = random_batch(tokens, label);
    for (int t = 0; t < tokens; t++)
      for (int e = 0; e < EXPERTS; e++)
        case (order)
          1: batch.score[t][e] = ascending(8 * t + e);
          2: batch.score[t][e] = ascending(8 * (tokens - t) + e);
          3: batch.score[t][e] = t == tokens - 1 ? BF16_POS_INF : ascending(8 * (tokens - t) + e);
          4: batch.score[t][e] = ascending(8 * (t < tokens / 2 ? tokens - t : t) + e);
          default: ;
        endcase
    return batch;
  endfunction

  // Ties met by a sinking entry. At C = 3 token 0 (1.0) is the root of a full heap and tokens 1 and 2 hold 9.0 and 2.0,
  // the 2.0 on the right for even experts and on the left for odd ones. A 2.0 at token LATE then replaces the root
  // and meets the child of equal score, and a 3.0 at LATE + 88 replaces the root again. LATE is 512 for experts 4k
  // and 4k + 1 and 100 for the others, so every bank sinks a token on each side of 512 against a tie on each side.
  // The lower token wins each tie, so C = 3 keeps tokens 1, 2 and LATE + 88. At C = 2 token 1 holds the 2.0 and
  // token 2 a 0.5, so the 2.0 that sinks meets a lone left child, and C = 2 keeps tokens 1 and LATE + 88.
  localparam score_t BF16_HALF = 16'h3F00;
  localparam score_t BF16_TWO = 16'h4000;
  localparam score_t BF16_NINE = 16'h4110;

  function automatic int tie_late(int expert);
    return (expert % 4 < 2) ? 512 : 100;
  endfunction

  function automatic ecr_batch tie_sink_batch(string label, bit lone_child);
    ecr_batch batch = new(1024, label);
    for (int e = 0; e < EXPERTS; e++) begin
      bit left = lone_child || e % 2;
      int late = tie_late(e);
      for (int t = 0; t < 1024; t++) batch.score[t][e] = BF16_HALF;
      batch.score[0][e] = BF16_ONE;
      batch.score[1][e] = left ? BF16_TWO : BF16_NINE;
      batch.score[2][e] = lone_child ? BF16_HALF : left ? BF16_NINE : BF16_TWO;
      batch.score[late][e] = BF16_TWO;
      batch.score[late + 88][e] = BF16_THREE;
    end
    return batch;
  endfunction

  task automatic run_sift();
    int capacities [4] = '{63, 32, 7, 1};
    ecr_batch batch;
    int kept [$];

    // Root lowered to 1.0 by the token that fills the heap, 3.0 straight after
    batch = filter_batch("filter, expert 0", 0, 0);
    batch.expert_list(63, 0, kept);
    if (kept.size() != 63 || kept[62] != 63) fail("model keeps the wrong tokens in the filter case");
    foreach (kept[i])
      if (kept[i] == 62) fail("model keeps token 62 in the filter case");
    send(batch);
    send(filter_batch("filter, all experts", 0, 31));
    send(filter_batch("filter, experts 12 to 19", 12, 19));
    wait_idle();

    // The same with the input idle before token 63, so that it reaches the filter while token 62 still sifts up
    for (int idle = 1; idle <= 24; idle++) begin
      batch = filter_batch($sformatf("filter, idle %0d", idle), 0, 31);
      batch.idle_before_beat = 126;
      batch.idle_cycles = idle;
      send(batch);
    end
    wait_idle();

    // Back-to-back replacements sinking to level 5
    send(ascending_batch("ascending, expert 0", 0, 0, 0));
    send(ascending_batch("ascending, experts 0 to 3", 0, 3, 0));
    send(ascending_batch("ascending, experts 16 to 19", 16, 19, 1));
    send(ascending_batch("ascending, every expert", 0, 31, 1));
    wait_idle();

    // A survivor queued behind a replacement must wait for the root that the replacement leaves
    set_capacity(63);
    send(alternating_batch("alternating, expert 0", 0, 0));
    send(alternating_batch("alternating, experts 20 and 21", 20, 21));
    wait_idle();

    // A head queued behind a replacement that stays at the root must be compared with that root, not the one before
    batch = root_stay_batch("root kept, every bank");
    for (int e = 0; e < EXPERTS; e += 4) begin
      int found = 0;
      batch.expert_list(63, e, kept);
      foreach (kept[i]) begin
        if (kept[i] == STAY_TOKEN + 1) found++;
        if (kept[i] == STAY_TOKEN + 2 || kept[i] < 2) found = -100;
      end
      if (kept.size() != 63 || found != 1)
        fail($sformatf("model keeps %p in the kept root case, expert %0d", kept, e));
    end
    send(batch);
    wait_idle();

    // Ties against the sinking entry, at C = 3 with two children and at C = 2 with a lone left child
    batch = tie_sink_batch("sinking tie, C 3", 0);
    for (int e = 0; e < 4; e++) begin
      batch.expert_list(3, e, kept);
      if (!same_list(kept, '{e % 2 ? 2 : 1, tie_late(e) + 88, e % 2 ? 1 : 2}))
        fail($sformatf("model keeps %p in the sinking tie case at C = 3, expert %0d", kept, e));
    end
    set_capacity(3);
    send(batch);
    wait_idle();
    batch = tie_sink_batch("sinking tie, C 2", 1);
    for (int e = 0; e < 4; e++) begin
      batch.expert_list(2, e, kept);
      if (!same_list(kept, '{tie_late(e) + 88, 1}))
        fail($sformatf("model keeps %p in the sinking tie case at C = 2, expert %0d", kept, e));
    end
    set_capacity(2);
    send(batch);
    wait_idle();

    // Slightly more tokens than C
    foreach (capacities[i]) begin
      set_capacity(capacities[i]);
      for (int extra = 1; extra <= 4; extra++)
        for (int order = 0; order < 5; order++)
          send(ordered_batch(capacities[i] + extra, order, $sformatf("C+%0d order %0d", extra, order)));
      wait_idle();
    end
  endtask

  task automatic run_reset_reg();
    real offsets [5] = '{0.01, 1.0, 2.5, 4.0, 4.99};
    feed_on = 1;
    shake_on = 1;
    fork
      feeder();
      shaker(60, 50);
    join_none

    for (int i = 0; i < 10; i++) begin
      int op = i % 5;
      logic [31:0] data;
      logic [7:0] addr;
      bit we;
      case (op)
        0: begin addr = ADDR_CAPACITY; data = random_range(20, 63); we = 1; end
        1: begin addr = ADDR_BASE; data = random32(); we = 1; end
        2: begin addr = ADDR_STATUS; data = 0; we = 0; end
        3: begin addr = ADDR_CAPACITY; data = 64; we = 1; end
        default: begin addr = ADDR_BATCH_COUNT; data = 0; we = 0; end
      endcase
      wait_cycles(random_range(300, 1500));
      $display("register reset %0d during access to %h, %0d cycles into it", i, addr, i + 1);
      fork
        if (we) write(addr, data);
        else read(addr);
      join_none
      wait (reg_active);
      wait_reg_cycles(i + 1);
      reg_reset(offsets[i % 5], REG_RESET_MIN + real'(random_range(0, 8)) * 5.0);
      reg_immediate = 1;
      if (we) write(addr, data);
      else read(addr);
      read(ADDR_CAPACITY);
      read(ADDR_BASE);
      read(ADDR_STATUS);
    end
    feed_on = 0;
    shake_on = 0;
    wait_idle();

    // Register reset with the streams idle
    reg_reset(random_offset(), REG_RESET_MIN);
    reg_immediate = 1;
    read(ADDR_CAPACITY);
    send(random_batch(80, "after register reset"));
    wait_idle();
  endtask

  // One of the three reset kinds at minimum length; the first access follows as soon as the port is free
  task automatic reset_kind(input int kind, input real offset, input bit want_output = 0);
    case (kind)
      0: core_reset_min(offset, want_output);
      1: reg_reset(offset, REG_RESET_MIN);
      default: both_resets(offset, 4.0 * core_period, REG_RESET_MIN);
    endcase
  endtask

  task automatic run_reset_min();
    string kind_names [3] = '{"core", "register", "both"};
    int latency;
    longint start_time;

    // From a random state under traffic
    feed_on = 1;
    shake_on = 1;
    fork
      feeder();
      shaker(50, 40);
    join_none
    for (int j = 0; j < 6; j++) begin
      wait_cycles(random_range(500, 4000));
      fork
        if (j % 2 == 1) write(ADDR_BASE, random32());
      join_none
      reset_kind(j % 3, j % 3 == 1 ? 4.99 * real'(random_range(1, 99)) / 100.0 : random_offset(), j % 2);
      if (!reg_lock) reg_immediate = 1;
      read(ADDR_CAPACITY);
      read(ADDR_BASE);
    end
    feed_on = 0;
    shake_on = 0;
    wait_idle();

    // Handshake length
    start_time = core_edges;
    read(ADDR_CAPACITY);
    latency = int'((core_edges - start_time) * core_period / REG_PERIOD) + 1;
    $display("register access takes about %0d clk_reg cycles", latency);

    // In every cycle of a register write
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k <= latency + 6; k++) begin
        fork
          write(ADDR_BASE, 32'(k * 7 + kind * 50 + 1));
        join_none
        wait (reg_active);
        wait_reg_cycles(k);
        #(1.3);
        reset_kind(kind, 0.2);
        if (!reg_lock) reg_immediate = 1;
        read(ADDR_BASE);
        read(ADDR_STATUS);
        if (k % 4 == 3) begin
          send(random_batch(12, $sformatf("after %s reset", kind_names[kind])));
          wait_idle();
        end
      end
    read_expect(ADDR_CONTROL, 0);
    read(ADDR_CAPACITY);
    send(random_batch(300, "after resets"));
    wait_idle();
  endtask

  task automatic run_random();
    shake_on = 1;
    fork
      shaker(30, 20);
    join_none
    for (int i = 0; i < 18; i++) begin
      ecr_batch batch;
      int tokens = random_tokens();
      case (random_range(0, 9))
        0: batch = cut_batch(tokens - 1, "random, beat-0 tlast");
        1: batch = overlong_batch("random, no tlast");
        2: batch = random_batch(tokens, "random specials", 25);
        default: batch = random_batch(tokens, "random");
      endcase
      send(batch);
      if (chance(40)) set_capacity(random_range(1, 63));
      if (chance(30)) write(ADDR_BASE, random32());
      if (chance(30)) read(ADDR_STATUS);
      if (chance(30)) read(ADDR_BATCH_COUNT);
      if (chance(20)) read(ADDR_TOKEN_COUNT);
      if (chance(20)) read(ADDR_BATCH_CYCLES);
      if (i == 8) begin
        wait_cycles(random_range(100, 3000));
        core_reset(random_offset(), core_period * real'(random_range(4, 30)));
      end
      if (i == 12) begin
        fork
          write(ADDR_CAPACITY, random_range(1, 63));
        join_none
        wait (reg_active);
        wait_reg_cycles(random_range(0, 8));
        reg_reset(random_offset(), REG_RESET_MIN);
        read(ADDR_CAPACITY);
      end
      wait (send_queue.size() == 0);
    end
    shake_on = 0;
    wait_idle();
    read(ADDR_BATCH_COUNT);
    read(ADDR_TOKEN_COUNT);
    read(ADDR_BATCH_CYCLES);
    read(ADDR_STATUS);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    generator = new(64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15));
    $display("run %s, seed %0d, clk_core period %.3f ns", test_name, seed, core_period);

    if (self_check() != 0) fail("reference model disagrees with its hand-worked cases");

    // Power-on reset of both domains
    #2.0;
    checks_on = 1;
    rst_core_n = 0;
    rst_reg_n = 0;
    core_resets++;
    #30.0;
    rst_reg_n = 1;
    #10.0;
    release_core_reset();
    wait_cycles(SWEEP_MIN_CYCLES + 100);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_min": run_reset_min();
      "registers": run_registers();
      "config": run_config();
      "malformed": run_malformed();
      "corners": run_corners();
      "sift": run_sift();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
