`timescale 1ns/1ps

module jd_tb;

  localparam logic [31:0] RESET_SET = 32'h0000_0510;
  localparam logic [31:0] ID_VALUE = 32'h4A44_0100;
  localparam int SETTLE = 24;                // clk_core cycles for an event to reach STATUS
  localparam int FE = 0, ILL = 1, PIV = 2;   // status flags, at STATUS bits 1 to 3

  // CLOCKS

  real period_ns = 8.333;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  longint cycle = 0;                         // index of the latest clk_core rising edge
  realtime edge_time = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      edge_time = $realtime;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // DESIGN

  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [31:0] fe_data = '0;
  logic fe_valid = 1'b0;
  wire fe_ready;
  wire [63:0] sym_data;
  wire sym_valid;
  wire sym_last;
  logic sym_ready = 1'b0;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  jd_top dut (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
    .fe_data(fe_data), .fe_valid(fe_valid), .fe_ready(fe_ready),
    .sym_data(sym_data), .sym_valid(sym_valid), .sym_last(sym_last), .sym_ready(sym_ready),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // REPORTING

  int errors = 0;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 2_000_000;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: %0d clk_core cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  always @(posedge clk_core)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d clk_core cycles", cycle));
      finish_run();
    end

  // RANDOM NUMBERS

  int unsigned main_random = 32'h2545_f491;
  int unsigned fe_random = 32'h9e37_79b9;
  int unsigned sym_random = 32'h7f4a_7c15;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(main_random) % (high - low + 1));
  endfunction

  // SLOT LIBRARY

  logic [31:0] slot_words [0:0];
  logic [31:0] index_words [0:1023];
  logic [31:0] input_words [0:65535];
  logic [63:0] output_words [0:32767];
  int slot_total = 0;

  function automatic int in_offset(int s);  return int'(index_words[8 * s]);     endfunction
  function automatic int in_count(int s);   return int'(index_words[8 * s + 1]); endfunction
  function automatic int out_offset(int s); return int'(index_words[8 * s + 2]); endfunction
  function automatic int out_count(int s);  return int'(index_words[8 * s + 3]); endfunction
  function automatic int codes_of(int s);   return int'(index_words[8 * s + 4]); endfunction
  function automatic int rows_of(int s);    return int'(index_words[8 * s + 5]); endfunction
  function automatic int limit_of(int s);   return int'(index_words[8 * s + 6]); endfunction
  function automatic int frozen_of(int s);  return int'(index_words[8 * s + 7] & 32'h7); endfunction
  function automatic bit pivot_of(int s);   return index_words[8 * s + 7][8]; endfunction

  // parameter sets are kept in the ACTIVE layout
  function automatic logic [31:0] make_set(int codes, int rows, int threshold);
    return {threshold[15:0], 5'd0, rows[2:0], 3'd0, codes[4:0]};
  endfunction

  function automatic logic [31:0] slot_set(int s);
    return make_set(codes_of(s), rows_of(s), limit_of(s));
  endfunction

  function automatic int set_codes(logic [31:0] set);
    return int'(set[4:0]);
  endfunction

  task automatic load_library();
    $readmemh("tests/cases/slots.hex", slot_words);
    $readmemh("tests/cases/index.hex", index_words);
    $readmemh("tests/cases/input.hex", input_words);
    $readmemh("tests/cases/output.hex", output_words);
    slot_total = int'(slot_words[0]);
    if (slot_total < 20 || slot_total > 128) begin
      fail($sformatf("library holds %0d slots", slot_total));
      finish_run();
    end
    for (int s = 0; s < slot_total; s++) begin
      if (in_count(s) != 704 + 31 * codes_of(s) || out_count(s) != 22 * codes_of(s)
          || input_words[in_offset(s)][31] !== 1'b1)
        fail($sformatf("library slot %0d is inconsistent", s));
    end
  endtask

  // RESET TRACKING
  // Edge counts follow the port as the design's synchronizers see it: a port
  // edge placed between clock edges E0 and E1 is first sampled at E1.

  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 0;
  bit core_seen_reset = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  int cfg_last_low = 0;
  bit cfg_seen_reset = 0;
  longint cfg_fall_cycle = -1000;
  bit cfg_abort = 0;                         // the bench's AXI master is in reset

  function automatic bit core_quiet();
    return rst_core_n && !(core_high_edges <= 4 && core_last_low >= 4) && core_seen_reset;
  endfunction

  function automatic bit cfg_active();
    return !rst_cfg_n || (cfg_high_edges <= 4 && cfg_last_low >= 1);
  endfunction

  // PARAMETER AND REGISTER MODEL

  typedef struct {
    longint start;
    longint stop;                            // -1 while open
    logic [31:0] value;
  } change_t;

  change_t changes[$];
  logic [31:0] committed_base = RESET_SET;
  logic [31:0] candidates[$];

  int staged_codes = 16;
  int staged_rows = 5;
  int staged_threshold = 0;

  typedef struct {
    int state;                               // 0 clear, 1 set, 2 either
    int prior;
    longint last_event;
  } flag_t;

  flag_t flags[3];
  int slots_low = 0;
  int slots_high = 0;
  longint slot_events[$];
  int frozen_options[$];                     // -1 allows any value
  int frozen_before[$];

  // register image before the latest write, for a read taken in the same cycle
  longint image_cycle = -1;
  int image_codes, image_rows, image_threshold;
  int image_flags[3];

  function automatic bit contains(logic [31:0] list[$], logic [31:0] value);
    foreach (list[i]) if (list[i] == value) return 1;
    return 0;
  endfunction

  function automatic void find_candidates(longint at);
    logic [31:0] result[$];
    result.push_back(committed_base);
    foreach (changes[i]) begin
      if (at < changes[i].start) continue;
      if (changes[i].stop >= 0 && at > changes[i].stop) begin
        result.delete();
        result.push_back(changes[i].value);
      end else if (!contains(result, changes[i].value)) begin
        result.push_back(changes[i].value);
      end
    end
    candidates = result;
  endfunction

  function automatic void prune_changes();
    while (changes.size() > 0 && changes[0].stop >= 0 && changes[0].stop < cycle - 200) begin
      committed_base = changes[0].value;
      void'(changes.pop_front());
    end
  endfunction

  function automatic int open_change(logic [31:0] value, longint start = -1);
    change_t change;
    change.start = start < 0 ? cycle : start;
    change.stop = -1;
    change.value = value;
    changes.push_back(change);
    return changes.size() - 1;
  endfunction

  function automatic void close_changes();
    foreach (changes[i]) if (changes[i].stop < 0) changes[i].stop = cycle;
  endfunction

  function automatic void flag_event(int f, bit certain);
    if (cfg_active()) certain = 0;
    flags[f].prior = flags[f].state;
    if (certain) flags[f].state = 1;
    else if (flags[f].state == 0) flags[f].state = 2;
    flags[f].last_event = cycle;
  endfunction

  function automatic void flag_clear(int f);
    if (cycle - flags[f].last_event <= SETTLE) begin
      if (flags[f].state != 0) flags[f].state = 2;
    end else begin
      flags[f].state = 0;
    end
  endfunction

  function automatic void take_image();
    image_cycle = cycle;
    image_codes = staged_codes;
    image_rows = staged_rows;
    image_threshold = staged_threshold;
    for (int f = 0; f < 3; f++) image_flags[f] = flags[f].state;
  endfunction

  // OUTPUT EXPECTATIONS

  typedef struct {
    int slot;
    int count;
    bit known;                               // content known from the library
    bit optional;                            // may never appear
    bit pivot;
    bit disturbed;                           // PIVOT outcome left open
    int frozen;
  } entry_t;

  entry_t expected[$];
  int out_index = 0;
  int slots_done = 0;
  longint last_word_cycle[$];

  // framing tracker, following the interface's rules on the words that move
  bit open = 0;
  int open_slot = 0;
  int open_count = 0;
  int open_needed = 0;
  int open_codes = 0;
  bit open_known = 0;
  bit open_optional = 0;
  bit open_pivot = 0;
  bit open_disturbed = 0;
  bit dropping = 0;
  bit ambiguous_tail = 0;                    // last slot may still be open as a 16-code slot

  function automatic void slot_complete();
    entry_t entry;
    entry.slot = open_slot;
    entry.count = 22 * open_codes;
    entry.known = open_known;
    entry.optional = open_optional;
    entry.pivot = open_known ? pivot_of(open_slot) : 1'b1;
    entry.disturbed = open_disturbed || !open_known;
    entry.frozen = open_known ? frozen_of(open_slot) : -1;
    expected.push_back(entry);
    open = 0;
    ambiguous_tail = open_optional;
  endfunction

  typedef struct {
    logic [31:0] data;
    int slot;                                // -1 for a stray word
    int index;
    int gap;                                 // idle cycles before the word
    int parity;                              // -1, or the parity of the edge at which it may move
  } word_t;

  function automatic void track_word(word_t word);
    if (word.data[31]) begin
      logic [31:0] own_set;
      bit all_library, others_longer;
      int matching;
      if (open) flag_event(FE, 1);
      else if (ambiguous_tail) flag_event(FE, 0);
      ambiguous_tail = 0;
      dropping = 0;
      find_candidates(cycle);
      own_set = word.slot >= 0 ? slot_set(word.slot) : 32'h0;
      matching = 0;
      others_longer = 1;
      foreach (candidates[i]) begin
        if (candidates[i] == own_set) matching++;
        else if (set_codes(candidates[i]) <= set_codes(own_set)) others_longer = 0;
      end
      all_library = matching == candidates.size();
      open = 1;
      open_slot = word.slot;
      open_count = 1;
      open_disturbed = 0;
      open_pivot = word.slot >= 0 ? pivot_of(word.slot) : 1'b0;
      if (word.slot >= 0 && all_library) begin
        open_codes = codes_of(word.slot);
        open_known = word.index == 0;
        open_optional = 0;
      end else if (word.slot >= 0 && matching > 0 && others_longer) begin
        open_codes = codes_of(word.slot);
        open_known = word.index == 0;
        open_optional = 1;
        note($sformatf("slot %0d captured its own set or a longer one", word.slot));
      end else if (candidates.size() == 1) begin
        open_codes = set_codes(candidates[0]);
        open_known = 0;
        open_optional = 0;
        note($sformatf("slot %0d captured set %h, output not predicted", word.slot, candidates[0]));
      end else begin
        fail("bench: ambiguous parameter capture that the bench cannot follow");
        open_codes = set_codes(candidates[0]);
        open_known = 0;
        open_optional = 1;
      end
      open_needed = 704 + 31 * open_codes;
    end else if (open) begin
      if (word.slot != open_slot || word.index != open_count) open_known = 0;
      open_count++;
      if (open_count == open_needed) slot_complete();
    end else begin
      if (ambiguous_tail) fail("bench: unmarked word after an ambiguous capture");
      if (!dropping) flag_event(FE, 1);
      dropping = 1;
    end
  endfunction

  function automatic void slot_event(entry_t entry);
    bit certain;
    certain = !cfg_active();
    if (certain) slots_low++;
    slots_high++;
    slot_events.push_back(cycle);
    if (slot_events.size() > 16) void'(slot_events.pop_front());
    frozen_before = frozen_options;
    if (frozen_before.size() == 0) frozen_before.push_back(0);
    frozen_options.delete();
    frozen_options.push_back(entry.frozen);
    if (!certain) frozen_options.push_back(-1);
    if (entry.pivot) flag_event(PIV, !entry.disturbed);
  endfunction

  // lost events and slots at the clk_core reset's fourth edge
  function automatic void core_reset_flush();
    foreach (expected[i])
      if (expected[i].pivot) flag_event(PIV, 0);
    expected.delete();
    out_index = 0;
    open = 0;
    dropping = 0;
    ambiguous_tail = 0;
    for (int f = 0; f < 3; f++)
      if (cycle - flags[f].last_event <= SETTLE && flags[f].prior != 1 && flags[f].state == 1)
        flags[f].state = 2;
    // A slot whose last word moved at edge 2, 3 or 4 of this reset may lose
    // its status event (interface, Collisions and order). Earlier ones count.
    foreach (slot_events[i])
      if (cycle - slot_events[i] <= 2) begin
        if (slots_low > 0) slots_low--;
        foreach (frozen_before[j]) frozen_options.push_back(frozen_before[j]);
      end
    frozen_options.push_back(0);
  endfunction

  // clk_cfg reset, at the fourth clk_cfg edge after the port falls
  function automatic void cfg_reset_flush();
    int recent;
    close_changes();
    for (int f = 0; f < 3; f++) begin
      if (flags[f].last_event >= cfg_fall_cycle - SETTLE && flags[f].state != 0) flags[f].state = 2;
      else flags[f].state = 0;
      flags[f].prior = 0;
    end
    recent = 0;
    foreach (slot_events[i]) if (slot_events[i] >= cfg_fall_cycle - SETTLE) recent++;
    slots_low = 0;
    slots_high = recent;
    frozen_options.push_back(0);
    open_disturbed = 1;
    foreach (expected[i]) expected[i].disturbed = 1;
  endfunction

  // FRONT END

  word_t fe_queue[$];
  word_t fe_current;
  bit fe_offered = 0;
  bit fe_pause = 0;
  int fe_gap_percent = 0;
  int fe_gap_max = 1;
  int fe_wait = 0;
  longint words_pushed = 0;
  longint words_moved = 0;
  longint fe_idle_in_run = 0;
  longint fe_release_cycle = 0;              // no word is offered before this edge
  longint last_move_cycle = -1;
  int next_gap = 0;
  longint probe_number = -1;                 // number of a pushed word whose edge is recorded
  longint probe_cycle = -1;

  function automatic void push_word(logic [31:0] data, int slot, int index, int gap, int parity);
    word_t word;
    word.data = data;
    word.slot = slot;
    word.index = index;
    word.gap = gap + next_gap;
    word.parity = parity;
    next_gap = 0;
    fe_queue.push_back(word);
    words_pushed++;
  endfunction

  // queue a library slot; returns the number of the mark among all pushed words
  function automatic longint push_slot(int s, int first = 0, int last = -1, bit unmark = 0);
    longint mark_number;
    if (last < 0) last = in_count(s) - 1;
    mark_number = words_pushed;
    for (int i = first; i <= last; i++) begin
      logic [31:0] data;
      data = input_words[in_offset(s) + i];
      if (i == 0 && unmark) data[31] = 1'b0;
      push_word(data, s, i, 0, -1);
    end
    return mark_number;
  endfunction

  function automatic void drive_front_end();
    if (fe_offered) return;
    if (fe_wait > 0) begin
      fe_wait--;
    end else if (cycle < fe_release_cycle) begin
    end else if (!fe_pause && fe_queue.size() > 0 && fe_queue[0].gap > 0) begin
      fe_queue[0].gap--;
    end else if (!fe_pause && fe_queue.size() > 0
                 && (fe_queue[0].parity < 0 || (cycle + 1) % 2 == fe_queue[0].parity)) begin
      fe_current = fe_queue.pop_front();
      fe_offered = 1;
      fe_valid <= 1'b1;
      fe_data <= fe_current.data;
      return;
    end
    fe_valid <= 1'b0;
    fe_data <= next_random(fe_random);
  endfunction

  // SYMBOL SINK

  int sym_percent = 100;
  bit sym_hold = 0;                          // forced low by the test
  bit sym_hold_last = 0;                     // hold the last word of a slot
  int sym_last_parity = -1;                  // let the last word move only at this edge parity
  longint sym_last_release = 0;              // nor before this edge
  bit sym_wait_valid = 0;                    // hold low at each slot start until sym_valid
  bit sym_waiting = 0;
  longint sym_wait_start = 0;
  int sym_stall = 0;
  logic [7:0] ready_history = '0;
  bit moved_inner = 0;                       // a word that was not a slot's last moved
  logic [63:0] stalled_data;
  logic stalled_last;
  bit stalled = 0;

  function automatic void drive_sym_ready();
    bit ready;
    bit next_last;
    next_last = expected.size() > 0 && out_index == expected[0].count - 1;
    ready = 1'b1;
    if (sym_percent < 100) begin
      if (sym_stall > 0) begin
        sym_stall--;
        ready = 1'b0;
      end else begin
        if (next_random(sym_random) % 3000 == 0) sym_stall = 40 + int'(next_random(sym_random) % 400);
        ready = (next_random(sym_random) % 100) < sym_percent;
      end
    end
    if (sym_wait_valid && out_index == 0 && expected.size() > 0) begin
      if (!sym_waiting && !sym_valid) begin
        sym_waiting = 1;
        sym_wait_start = cycle;
      end
      if (sym_waiting) begin
        if (sym_valid) sym_waiting = 0;
        else if (cycle - sym_wait_start > 600000) begin
          fail("sym_valid never rose while sym_ready was held low");
          sym_waiting = 0;
        end
        if (sym_waiting) ready = 1'b0;
      end
    end
    if (next_last && sym_last_parity >= 0 && (cycle + 1) % 2 != sym_last_parity) ready = 1'b0;
    if (next_last && (sym_hold_last || cycle + 1 < sym_last_release)) ready = 1'b0;
    if (sym_hold) ready = 1'b0;
    sym_ready <= ready;
  endfunction

  function automatic void take_output();
    entry_t head;
    if (expected.size() > 0 && out_index == 0 && expected[0].optional) begin
      if (sym_data !== output_words[out_offset(expected[0].slot)]) begin
        note($sformatf("slot %0d did not come out (it took the longer set)", expected[0].slot));
        void'(expected.pop_front());
      end else begin
        expected[0].optional = 0;
      end
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected symbol word %h", sym_data));
      return;
    end
    head = expected[0];
    if (head.known && sym_data !== output_words[out_offset(head.slot) + out_index])
      fail($sformatf("slot %0d word %0d: got %h, expected %h", head.slot, out_index, sym_data,
                     output_words[out_offset(head.slot) + out_index]));
    if (sym_last !== (out_index == head.count - 1))
      fail($sformatf("slot %0d word %0d of %0d: sym_last %b", head.slot, out_index, head.count, sym_last));
    out_index++;
    moved_inner = out_index < head.count;
    if (out_index == head.count) begin
      slot_event(head);
      void'(expected.pop_front());
      out_index = 0;
      slots_done++;
      last_word_cycle.push_back(cycle);
    end
  endfunction

  // DESIGN ASSERTIONS
  // The design's own checks are gated by the reset synchronizer's output and
  // the unit and group stages, which hold arbitrary values from power-up
  // until the reset reaches them at the fourth clk_core edge of the first
  // reset. They are switched on after that edge, so that a random start
  // (+verilator+rand+reset+2) is judged from the first defined state.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk_core);
    #(0.1 * period_ns);
    $asserton;
  end

  // CLK_CORE SIDE

  bit monitor_on = 0;
  // From power-up every register holds an arbitrary value, the clock gates'
  // enable flops included. Those take the reset at the fourth edge, so a
  // register behind a closed gate (sym_valid) takes it at the fifth, and the
  // outputs are judged from the sixth edge of the first reset on.
  bit core_power_up = 1;

  always @(posedge clk_core) begin
    bit moved;

    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) core_seen_reset = 1;
    end else begin
      if (core_high_edges == 0) core_last_low = core_low_edges;
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges++;
      core_power_up = 0;
    end
    if (core_low_edges == (core_power_up ? 6 : 4)) monitor_on = 1;

    // input
    if (fe_valid && fe_ready === 1'b1 && fe_offered) begin
      fe_offered = 0;
      words_moved++;
      last_move_cycle = cycle;
      if (words_moved == probe_number + 1) probe_cycle = cycle;
      track_word(fe_current);
      if (fe_gap_percent > 0 && (next_random(fe_random) % 100) < fe_gap_percent)
        fe_wait = 1 + int'(next_random(fe_random) % fe_gap_max);
      if (fe_gap_percent > 0 && next_random(fe_random) % 1500 == 0)
        fe_wait = 100 + int'(next_random(fe_random) % 300);
    end
    if (words_moved > 0 && (fe_queue.size() > 0 || fe_offered) && !fe_valid) fe_idle_in_run++;

    // output
    moved = monitor_on && sym_valid === 1'b1 && sym_ready;
    if (monitor_on && core_quiet()) begin
      if ($isunknown({fe_ready, sym_valid}))
        fail("fe_ready or sym_valid unknown");
      if (sym_valid === 1'b1 && $isunknown({sym_data, sym_last}))
        fail("sym_data or sym_last unknown while sym_valid");
      if (stalled && (sym_valid !== 1'b1 || sym_data !== stalled_data || sym_last !== stalled_last))
        fail("symbol word changed or withdrawn before it moved");
      if (moved_inner && ready_history == 8'hff && sym_ready && !moved)
        fail("gap inside a slot's output with sym_ready held high");
    end
    moved_inner = 0;
    if (moved) take_output();
    stalled = sym_valid === 1'b1 && !sym_ready;
    stalled_data = sym_data;
    stalled_last = sym_last;
    ready_history = {ready_history[6:0], sym_ready};

    // ports held in reset
    // The ports take their reset values at edge 4 after the fall and
    // fe_ready rises at edge 4 after the rise, so both show here one edge
    // later. From power-up fe_ready takes the reset by edge 4 and sym_valid
    // by edge 5.
    if (!rst_core_n && core_low_edges >= 5 ||
        rst_core_n && core_high_edges <= 4 && core_last_low >= 4 && !scan_mode)
      if (fe_ready !== 1'b0) fail("fe_ready not low while clk_core is in reset");
    if (!rst_core_n && core_low_edges >= (core_power_up ? 6 : 5) ||
        rst_core_n && core_high_edges <= 4 && core_last_low >= 4 && !scan_mode)
      if (sym_valid !== 1'b0) fail("sym_valid not low while clk_core is in reset");
    if (rst_core_n && core_high_edges == 5 && core_last_low >= 4 && fe_ready !== 1'b1)
      fail("fe_ready not high from the fourth clk_core edge after the reset");
    if (!rst_core_n && core_low_edges == 4) core_reset_flush();

    drive_front_end();
    drive_sym_ready();
    if (next_random(fe_random) % 64 == 0) scan_in <= next_random(fe_random);
  end

  // CLK_CFG SIDE

  int writes_open = 0;
  int reads_open = 0;
  bit b_stalled = 0;
  bit r_stalled = 0;
  logic [1:0] b_held;
  logic [33:0] r_held;
  bit cfg_monitor_on = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      if (cfg_high_edges == 0) cfg_last_low = cfg_low_edges;
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000) cfg_high_edges++;
    end

    // The committed set returns to the reset set at edge 4. A slot captures
    // one clk_core cycle after its mark moves, so a mark moving before that
    // edge takes the old set and one moving at it the reset set. The step is
    // entered one clk_cfg edge early, because the clk_core side may handle
    // edge 4 before this block does.
    if (!rst_cfg_n && cfg_low_edges == 3) begin
      change_t step;
      step.start = cycle + 2;
      step.stop = cycle + 1;
      step.value = RESET_SET;
      changes.push_back(step);
    end
    if (!rst_cfg_n && cfg_low_edges == 4) begin
      cfg_reset_flush();
      cfg_seen_reset = 1;
      cfg_monitor_on = 1;
      writes_open = 0;
      reads_open = 0;
      b_stalled = 0;
      r_stalled = 0;
    end

    if (!rst_cfg_n && cfg_low_edges >= 5 || rst_cfg_n && cfg_high_edges <= 4 && cfg_last_low >= 4) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI4-Lite ready or valid output not low while clk_cfg is in reset");
    end else if (cfg_monitor_on && rst_cfg_n) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI4-Lite handshake output unknown");
      if (s_axi_awready !== s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
      if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
        fail("write response withdrawn or changed before s_axi_bready");
      if (r_stalled && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("read data withdrawn or changed before s_axi_rready");
      if (s_axi_bvalid === 1'b1 && writes_open == 0) fail("write response without a write");
      if (s_axi_rvalid === 1'b1 && reads_open == 0) fail("read data without a read");
      if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1) writes_open++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) reads_open++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) writes_open--;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) reads_open--;
      if (writes_open > 1) fail("a second write taken while a write response waits");
      if (reads_open > 1) fail("a second read taken while read data waits");
      b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
      b_held = s_axi_bresp;
      r_held = {s_axi_rresp, s_axi_rdata};
    end
    prune_changes();
  end

  // AXI4-LITE MASTER

  int bready_delay = 0;
  int rready_delay = 0;
  longint write_taken_cycle = -1;
  longint read_taken_cycle = -1;
  bit axi_aborted = 0;

  function automatic logic [1:0] write_effect(logic [7:0] address, logic [31:0] data);
    take_image();
    case (address[7:2])
      6'h00: return 2'b00;
      6'h01: begin
        if (data[4:0] >= 1 && data[4:0] <= 16) begin
          staged_codes = int'(data[4:0]);
          return 2'b00;
        end
        flag_event(ILL, 1);
        return 2'b10;
      end
      6'h02: begin
        staged_threshold = int'(data[15:0]);
        return 2'b00;
      end
      6'h03: begin
        if (data[2:0] >= 2 && data[2:0] <= 5) begin
          staged_rows = int'(data[2:0]);
          return 2'b00;
        end
        flag_event(ILL, 1);
        return 2'b10;
      end
      6'h04: begin
        for (int f = 0; f < 3; f++) if (data[f + 1]) flag_clear(f);
        if (data[3]) begin
          open_disturbed = 1;
          foreach (expected[i]) expected[i].disturbed = 1;
        end
        return 2'b00;
      end
      default: return 2'b10;
    endcase
  endfunction

  // The master drives a quarter period after a clock edge, since assignments
  // in tasks run as blocking ones, and decides in mid-cycle whether a
  // handshake completes at the coming edge.
  task automatic drive_point();
    if ($realtime == edge_time) #(period_ns / 4.0);
  endtask

  task automatic next_drive_point();
    @(posedge clk_cfg);
    #(period_ns / 4.0);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input int order = 0,
                           input logic [3:0] strobe = 4'hf);
    bit address_done = 0, data_done = 0, address_go, data_go, response_go;
    logic [1:0] response, wanted;
    int waited = 0, delay;
    drive_point();
    axi_aborted = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = 1'b0;
    while (!(address_done && data_done)) begin
      address_go = s_axi_awvalid && s_axi_awready === 1'b1;
      data_go = s_axi_wvalid && s_axi_wready === 1'b1;

      // A mark that moves at the commit's own edge may take either set, so
      // the window opens before the clk_core side handles that edge.
      if ((address_done || address_go) && (data_done || data_go) && address[7:2] == 0 && data[0])
        void'(open_change(make_set(staged_codes, staged_rows, staged_threshold), cycle + (cycle % 2 ? 2 : 1)));
      next_drive_point();
      if (cfg_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_aborted = 1;
        return;
      end
      if (address_go) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_go) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (waited == 3 && order == 1) s_axi_wvalid = 1'b1;
      if (waited == 3 && order == 2) s_axi_awvalid = 1'b1;
      if (waited > 2000) begin
        fail($sformatf("write to %h never taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    write_taken_cycle = cycle;
    wanted = write_effect(address, data);
    delay = bready_delay > 0 ? int'(next_random(main_random) % (bready_delay + 1)) : 0;
    s_axi_bready = delay == 0;
    waited = 0;
    forever begin
      response_go = s_axi_bready && s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      next_drive_point();
      if (cfg_abort) begin
        s_axi_bready = 1'b0;
        axi_aborted = 1;
        return;
      end
      if (response_go) break;
      if (delay > 0) delay--;
      if (delay == 0) s_axi_bready = 1'b1;
      if (++waited > 2000) begin
        fail($sformatf("no write response for %h", address));
        s_axi_bready = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    close_changes();
    if (response !== wanted)
      fail($sformatf("write %h to %h answered %b, expected %b", data, address, response, wanted));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0, delay;
    bit address_go, data_go;
    drive_point();
    axi_aborted = 0;
    data = 'x;
    response = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    forever begin
      address_go = s_axi_arready === 1'b1;
      next_drive_point();
      if (cfg_abort) begin
        s_axi_arvalid = 1'b0;
        axi_aborted = 1;
        return;
      end
      if (address_go) break;
      if (++waited > 2000) begin
        fail($sformatf("read of %h never taken", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    read_taken_cycle = cycle;
    s_axi_arvalid = 1'b0;
    delay = rready_delay > 0 ? int'(next_random(main_random) % (rready_delay + 1)) : 0;
    s_axi_rready = delay == 0;
    waited = 0;
    forever begin
      data_go = s_axi_rready && s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      response = s_axi_rresp;
      next_drive_point();
      if (cfg_abort) begin
        s_axi_rready = 1'b0;
        axi_aborted = 1;
        return;
      end
      if (data_go) break;
      if (delay > 0) delay--;
      if (delay == 0) s_axi_rready = 1'b1;
      if (++waited > 2000) begin
        fail($sformatf("no read data for %h", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // expected read value, as of the cycle in which the read was taken
  function automatic void check_register(logic [7:0] address, logic [31:0] data, logic [1:0] response,
                                         int busy = -1);
    bit old;
    old = read_taken_cycle == image_cycle;
    if (address[7:2] > 6) begin
      if (data !== 32'h0 || response !== 2'b10)
        fail($sformatf("read of unmapped %h gave %h %b", address, data, response));
      return;
    end
    if (response !== 2'b00) fail($sformatf("read of %h answered %b", address, response));
    case (address[7:2])
      6'h00: if (data !== 32'h0) fail($sformatf("CONTROL reads %h", data));
      6'h01: if (data !== 32'(old ? image_codes : staged_codes))
        fail($sformatf("CODES reads %h, expected %0d", data, old ? image_codes : staged_codes));
      6'h02: if (data !== 32'(old ? image_threshold : staged_threshold))
        fail($sformatf("THRESHOLD reads %h, expected %h", data, old ? image_threshold : staged_threshold));
      6'h03: if (data !== 32'(old ? image_rows : staged_rows))
        fail($sformatf("ROW_LIMIT reads %h, expected %0d", data, old ? image_rows : staged_rows));
      6'h04: check_status_value(data, busy, old);
      6'h05: begin
        find_candidates(read_taken_cycle);
        if (!contains(candidates, data))
          fail($sformatf("ACTIVE reads %h, expected %h", data, candidates[0]));
      end
      6'h06: if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
      default: ;
    endcase
  endfunction

  function automatic void check_status_value(logic [31:0] data, int busy, bit old);
    int state[3];
    int extra;
    int slots;
    bit frozen_ok;
    string names[3] = '{"FRAME_ERROR", "ILLEGAL", "PIVOT"};
    for (int f = 0; f < 3; f++) state[f] = old ? image_flags[f] : flags[f].state;
    extra = 0;
    foreach (expected[i]) begin
      if (expected[i].pivot && state[PIV] == 0) state[PIV] = 2;
      if (expected[i].optional) extra++;
    end
    if (open && open_pivot && state[PIV] == 0) state[PIV] = 2;
    if (ambiguous_tail && state[FE] == 0) state[FE] = 2;
    if (data[31:19] !== 0 || data[7:4] !== 0) fail($sformatf("STATUS unused bits set: %h", data));
    if (busy >= 0 && data[0] !== busy[0]) fail($sformatf("STATUS.BUSY is %b, expected %0d", data[0], busy));
    for (int f = 0; f < 3; f++)
      if (state[f] != 2 && data[f + 1] !== state[f][0])
        fail($sformatf("STATUS.%s is %b, expected %0d", names[f], data[f + 1], state[f]));
    slots = (int'(data[15:8]) - slots_low) & 255;
    if (slots > slots_high + extra - slots_low)
      fail($sformatf("STATUS.SLOTS is %0d, expected %0d to %0d (mod 256)", data[15:8], slots_low,
                     slots_high + extra));
    frozen_ok = frozen_options.size() == 0 && data[18:16] == 0;
    foreach (frozen_options[i])
      if (frozen_options[i] < 0 || frozen_options[i] == int'(data[18:16])) frozen_ok = 1;
    foreach (expected[i]) if (expected[i].optional && expected[i].frozen == int'(data[18:16])) frozen_ok = 1;
    if (!frozen_ok) fail($sformatf("STATUS.FROZEN is %0d, expected one of %p", data[18:16], frozen_options));
  endfunction

  task automatic read_check(input logic [7:0] address, input int busy = -1);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (!axi_aborted) check_register(address, data, response, busy);
  endtask

  task automatic read_status(output logic [31:0] data, input int busy = -1);
    logic [1:0] response;
    axi_read(8'h10, data, response);
    if (!axi_aborted) check_register(8'h10, data, response, busy);
  endtask

  task automatic check_registers(input int busy = -1);
    for (int a = 0; a < 7; a++) read_check(8'(4 * a), a == 4 ? busy : -1);
  endtask

  task automatic program_set(logic [31:0] set);
    axi_write(8'h04, {27'd0, set[4:0]});
    axi_write(8'h08, {16'd0, set[31:16]});
    axi_write(8'h0C, {29'd0, set[10:8]});
    axi_write(8'h00, 32'h1);
  endtask

  task automatic clear_status();
    axi_write(8'h10, 32'h0000_000e);
  endtask

  // SEQUENCES

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic cfg_edge();
    @(posedge clk_cfg);
  endtask

  function automatic int pending_outputs();
    int count = 0;
    foreach (expected[i]) if (!expected[i].optional) count++;
    return count;
  endfunction

  task automatic wait_moved(longint count, int limit = 400000);
    longint start = cycle;
    while (words_moved < count) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("front end stuck: %0d of %0d words moved", words_moved, count));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 600000);
    longint start = cycle;
    while (fe_queue.size() > 0 || fe_offered || pending_outputs() > 0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("no progress: %0d words queued, %0d slots awaited", fe_queue.size(), pending_outputs()));
        fe_queue.delete();
        expected.delete();
        return;
      end
    end
    cycles(2 * SETTLE);
    cfg_edge();
  endtask

  // program each slot's set once the previous mark has moved, then queue it
  task automatic send_slots(int list[$]);
    longint mark = -1;
    foreach (list[i]) begin
      if (mark >= 0) wait_moved(mark + 1);
      cfg_edge();
      program_set(slot_set(list[i]));
      mark = push_slot(list[i]);
    end
  endtask

  task automatic run_one(int s);
    int list[$];
    list.push_back(s);
    run_slots(list);
  endtask

  task automatic run_slots(int list[$]);
    send_slots(list);
    wait_idle();
  endtask

  // RESETS
  // The ports change between clock edges, at a fraction of the clk_core
  // period after the latest edge.

  task automatic core_reset(real fraction = 0.3, int length = 4);
    if ($realtime != edge_time) @(posedge clk_core);
    #(fraction * period_ns);
    rst_core_n = 1'b0;
    #(length * period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset(real fraction = 0.3, int length = 8);
    if ($realtime != edge_time) @(posedge clk_core);
    #(fraction * period_ns);
    rst_cfg_n = 1'b0;
    cfg_abort = 1;
    cfg_fall_cycle = cycle;
    staged_codes = 16;
    staged_rows = 5;
    staged_threshold = 0;
    #(length * period_ns);
    rst_cfg_n = 1'b1;
    cfg_abort = 0;
  endtask

  // back at the last clock edge of the reset (its third edge after release)
  task automatic core_reset_end();
    repeat (3) @(posedge clk_core);
  endtask

  task automatic cfg_reset_end();
    repeat (3) @(posedge clk_cfg);
  endtask

  // TESTS

  task automatic wait_slots_done(int count, int limit = 600000);
    longint start = cycle;
    while (slots_done < count) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d slots came out", slots_done, count));
        return;
      end
    end
  endtask

  task automatic check_parameters();
    read_check(8'h04);
    read_check(8'h08);
    read_check(8'h0C);
    read_check(8'h14);
  endtask

  task automatic status_settled(input int busy = -1);
    logic [31:0] status;
    cycles(2 * SETTLE);
    cfg_edge();
    read_status(status, busy);
  endtask

  // reset ports: mode 0 clk_core, 1 clk_cfg, 2 both
  task automatic fire_reset(int mode, real fraction, int delay = 0);
    case (mode)
      0: core_reset(fraction, 4);
      1: cfg_reset(fraction, 8);
      default: fork
        core_reset(fraction + delay, 8);
        cfg_reset(fraction, 8);
      join
    endcase
  endtask

  task automatic fire_reset_at(longint at_cycle, int mode, real fraction, int delay = 0);
    while (cycle < at_cycle) @(posedge clk_core);
    fire_reset(mode, fraction, delay);
  endtask

  task automatic test_workload();
    int list[$];
    list = '{0, 1, 2, 3};
    run_slots(list);
    if (fe_idle_in_run != 0) fail($sformatf("bench: fe_valid low for %0d cycles in the workload", fe_idle_in_run));
    if (last_word_cycle.size() == 4)
      $display("FIGURE slot_cycles %0d", (last_word_cycle[3] - last_word_cycle[0]) / 3);
    else
      fail($sformatf("%0d of 4 workload slots came out", last_word_cycle.size()));
    check_registers(0);
  endtask

  task automatic test_codes();
    int list[$];
    list = '{4, 5, 6, 8, 9, 17, 20};
    run_slots(list);
    check_registers(0);
  endtask

  task automatic test_converge();
    int list[$];
    list = '{10, 11, 15, 7};
    fork
      send_slots(list);
    join_none
    foreach (list[i]) begin
      wait_slots_done(i + 1);
      status_settled();
      note($sformatf("slot %0d out, frozen row %0d expected", list[i], frozen_of(list[i])));
    end
    wait_idle();
    check_registers(0);
  endtask

  task automatic test_backpressure();
    int list[$];
    int pool[$];
    fe_gap_percent = seed == 1 ? 30 : 60;
    fe_gap_max = seed == 1 ? 4 : 12;
    sym_percent = seed == 1 ? 50 : 20;
    sym_wait_valid = 1;
    bready_delay = 4;
    rready_delay = 4;
    if (seed == 1) list = '{12, 4, 14, 13, 6, 16, 9};
    else if (seed == 2) list = '{13, 14, 12, 9, 4, 6, 17};
    else begin
      pool = '{4, 6, 9, 12, 13, 14, 16};
      repeat (7) list.push_back(pool[pick(0, pool.size() - 1)]);
    end
    run_slots(list);
    sym_percent = 100;
    check_registers(0);

    fe_gap_percent = 0;
    response_sweep();
    check_registers(0);
  endtask

  // Slot 12's responses are held back and then offered at each edge around
  // the end of slot 14's factorization, which returns the Gram store to the
  // input. The first trial finds that edge from the stall it causes.
  task automatic response_sweep();
    longint mark, anchor, responses, resume;
    longint moves[$];
    resume = -1;
    for (int trial = 0; trial <= 9; trial++) begin
      wait_idle();
      program_set(slot_set(14));
      mark = push_slot(14);
      wait_moved(mark + 1);
      anchor = last_move_cycle;
      program_set(slot_set(12));
      responses = push_slot(12, 0, 703) + 704;
      wait_moved(responses);
      if (trial > 0) fe_release_cycle = anchor + resume - 9 + trial;
      void'(push_slot(12, 704));

      // stall measure
      if (trial == 0) begin
        moves.delete();
        while (moves.size() < 4) begin
          @(posedge clk_core);
          if (words_moved > responses + moves.size()) moves.push_back(last_move_cycle);
          if (cycle - anchor > 100000) break;
        end
        for (int j = 1; j < moves.size() && resume < 0; j++)
          if (moves[j] - moves[j - 1] > 1) resume = moves[j] - anchor;
        if (resume < 0) begin
          fail("bench: slot 12's responses never waited for the Gram store");
          break;
        end
        note($sformatf("responses resume %0d cycles after slot 14's mark", resume));
      end
      wait_idle();
      fe_release_cycle = 0;
    end
  endtask

  task automatic test_core_reset();
    longint mark, moved, release_edge;
    logic [31:0] data;
    logic [1:0] response;

    // during chips: the rest of the slot is dropped
    cfg_edge();
    program_set(slot_set(14));
    mark = push_slot(14);
    wait_moved(mark + 300);
    core_reset(0.37, 5);
    check_parameters();
    cfg_edge();
    program_set(slot_set(12));
    void'(push_slot(12));
    wait_idle();
    check_registers(0);

    // during responses: the next true mark restarts
    clear_status();
    program_set(slot_set(9));
    mark = push_slot(9);
    wait_moved(mark + 704 + 40);
    core_reset(0.61, 4);
    cfg_edge();
    program_set(slot_set(13));
    void'(push_slot(13));
    wait_idle();
    check_registers(0);

    // during output, with the next slot already in the block
    clear_status();
    sym_percent = 40;
    program_set(slot_set(17));
    mark = push_slot(17);
    wait_moved(mark + in_count(17));
    program_set(slot_set(6));
    void'(push_slot(6));
    while (!(expected.size() > 0 && expected[0].slot == 17 && out_index >= 60)) @(posedge clk_core);
    core_reset(0.85, 4);
    sym_percent = 100;
    check_parameters();
    wait_idle();
    program_set(slot_set(13));
    void'(push_slot(13));
    wait_idle();
    check_registers(0);

    // two slots in the block, and a third mark held at the port through the reset
    clear_status();
    program_set(slot_set(14));
    mark = push_slot(14);
    wait_moved(mark + 1);
    program_set(slot_set(12));
    mark = push_slot(12);
    wait_moved(mark + in_count(12));
    read_check(8'h10, 1);
    program_set(slot_set(4));
    void'(push_slot(4));
    cycles(20);
    core_reset(0.2, 4);
    wait_idle();
    check_registers(0);

    // BUSY after a reset that emptied the block
    clear_status();
    program_set(slot_set(14));
    mark = push_slot(14);
    wait_moved(mark + in_count(14));
    fe_release_cycle = cycle + 1000000;
    program_set(slot_set(12));
    void'(push_slot(12));
    core_reset(0.5, 4);
    core_reset_end();
    status_settled(0);
    fe_release_cycle = 0;
    wait_idle();
    check_registers(0);

    // idle reset, then a mark and a read offered in the first cycle after it
    clear_status();
    program_set(slot_set(13));
    fe_release_cycle = cycle + 1000000;
    mark = push_slot(13);
    cycles(3);
    core_reset(0.5, 4);
    release_edge = cycle + 3;
    fe_release_cycle = release_edge;
    moved = words_moved;
    fork
      begin
        while (cycle < release_edge) @(posedge clk_cfg);
        axi_read(8'h18, data, response);
        check_register(8'h18, data, response);
      end
      begin
        while (cycle < release_edge + 16 && words_moved == moved) @(posedge clk_core);
        if (words_moved == moved) fail("mark offered after the clk_core reset not taken within 16 cycles");
      end
    join
    fe_release_cycle = 0;
    wait_moved(mark + in_count(13));
    read_check(8'h10, 1);
    wait_idle();
    check_registers(0);

    mark_sweep();

    scan_reset();
    program_set(slot_set(13));
    void'(push_slot(13));
    wait_idle();
    check_registers(0);
  endtask

  // A mark is offered from each edge around the fall of rst_core_n with the
  // block idle. Up to edge 4 it moves at once and is dropped with the rest of
  // its slot. From edge 5 it waits for edge 5 after the rise, and its slot
  // comes out whole.
  task automatic mark_sweep();
    longint fall, wanted;
    for (int offer = -1; offer <= 8; offer++) begin
      wait_idle();
      clear_status();
      program_set(slot_set(14));
      @(posedge clk_core);
      fall = cycle + 4;
      fe_release_cycle = fall + offer - 2;
      probe_cycle = -1;
      probe_number = push_slot(14);
      fire_reset_at(fall - 1, 0, 0.3);
      wanted = offer <= 4 ? fall + offer - 1 : fall + 8;
      wait_moved(probe_number + 1);
      if (probe_cycle != wanted)
        fail($sformatf("mark offered from edge %0d after the rst_core_n fall moved at edge %0d, expected %0d",
                       offer, probe_cycle - fall + 1, wanted - fall + 1));
      fe_release_cycle = 0;
      probe_number = -1;
      wait_idle();
      check_registers(0);
    end
  endtask

  // With scan_mode high the synchronizer is bypassed, so every reset edge
  // comes two clk_core edges earlier and fe_ready falls and rises at the
  // second edge. The bypass is held for four edges after the release, until
  // the synchronizer has cleared.
  task automatic scan_reset();
    int waited = 0;
    @(posedge clk_core);
    #(0.25 * period_ns);
    scan_mode = 1'b1;
    while (fe_ready !== 1'b1 && waited < 16) begin
      @(posedge clk_core);
      waited++;
    end
    if (fe_ready !== 1'b1) fail("fe_ready low with the block idle");

    // assertion
    @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #(0.1 * period_ns);
    if (fe_ready !== 1'b1) fail("fe_ready low after the first clk_core edge of a reset in scan mode");
    @(posedge clk_core);
    #(0.1 * period_ns);
    if (fe_ready !== 1'b0) fail("fe_ready high after the second clk_core edge of a reset in scan mode");

    // release, after exactly the minimum length
    cycles(2);
    #(0.3 * period_ns);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #(0.1 * period_ns);
    if (fe_ready !== 1'b0) fail("fe_ready high after the first clk_core edge of a release in scan mode");
    @(posedge clk_core);
    #(0.1 * period_ns);
    if (fe_ready !== 1'b1) fail("fe_ready low after the second clk_core edge of a release in scan mode");
    cycles(2);
    #(0.25 * period_ns);
    scan_mode = 1'b0;
  endtask

  // FRAME_ERROR, PIVOT and SLOTS events, n of each, then a reset of one domain
  task automatic event_reset(int domain, int n);
    wait_idle();
    clear_status();
    program_set(slot_set(16));
    repeat (n) begin
      push_word(input_words[in_offset(16)], 16, 0, 0, -1);
      next_gap = 12;
      void'(push_slot(16));
    end
    wait_idle();
    read_check(8'h10, 0);
    if (domain == 0) begin
      clear_status();
      read_check(8'h10, 0);
      cycles(5);
      core_reset(0.45, 4);
    end else begin
      cycles(5);
      cfg_reset(0.45, 8);
      cfg_reset_end();
    end
    status_settled(0);
    cycles(500);
    read_check(8'h10, 0);
    cfg_edge();
    program_set(slot_set(14));
    void'(push_slot(14));
    wait_idle();
    read_check(8'h10, 0);
  endtask

  task automatic test_cfg_reset();
    longint mark;
    logic [31:0] data;
    logic [1:0] response;

    // transfers cut at each point
    for (int k = 0; k < 8; k++) begin
      cfg_edge();
      bready_delay = k >= 4 ? 20 : 0;
      rready_delay = k >= 4 ? 20 : 0;
      fork
        axi_write(8'h04, 32'd7);
        axi_read(8'h08, data, response);
        begin
          cycles(k % 4 + (k >= 4 ? 4 : 0));
          cfg_reset(0.25 + 0.5 * (k % 2), 8);
        end
      join
      bready_delay = 0;
      rready_delay = 0;
      cfg_reset_end();
      read_check(8'h04);
      check_registers(0);
    end

    // slots in flight keep their sets
    clear_status();
    program_set(slot_set(15));
    mark = push_slot(15);
    wait_moved(mark + 200);
    cfg_reset(0.7, 8);
    cfg_reset_end();
    check_registers();
    program_set(slot_set(13));
    mark = push_slot(13);
    wait_moved(mark + in_count(13));
    cycles(10);
    cfg_reset(0.1, 9);
    cfg_reset_end();
    check_registers();
    program_set(slot_set(17));
    mark = push_slot(17);
    while (!(expected.size() > 0 && expected[0].slot == 17 && out_index >= 50)) @(posedge clk_core);
    cfg_reset(0.5, 8);
    cfg_reset_end();
    wait_idle();
    check_registers(0);

    // an odd and an even number of events, then each domain alone
    for (int domain = 0; domain < 2; domain++)
      for (int n = 1; n <= 2; n++)
        event_reset(domain, n);

    write_sweep();
  endtask

  // A CODES write is offered from each clk_cfg edge around the fall of
  // rst_cfg_n and held, as by a master outside the reset. Edges are numbered
  // from the fall. A write taken up to edge 4 is dropped without a response,
  // none is taken from edge 5 after the fall to edge 4 after the rise, and a
  // later one completes normally.
  task automatic write_sweep();
    longint base;
    int taken, answered;
    bit at_edge4 = 0;
    logic [1:0] response;
    for (int offer = -1; offer <= 8; offer++) begin
      wait_idle();
      cfg_edge();
      base = cycle + 6;
      taken = -100;
      answered = -100;
      fork
        fire_reset_at(base, 1, 0.3);
        begin
          while (cycle < base + 2 * offer - 2) @(posedge clk_cfg);
          drive_point();
          s_axi_awaddr = 8'h04;
          s_axi_wdata = 32'd7;
          s_axi_wstrb = 4'hf;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_bready = 1'b1;
          for (int wait_edges = 0; wait_edges < 40 && answered < 0; wait_edges++) begin
            bit write_go, response_go;
            write_go = s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
            response_go = s_axi_bvalid === 1'b1;
            response = s_axi_bresp;
            next_drive_point();
            if (write_go) begin
              taken = int'(cycle - base) / 2;
              s_axi_awvalid = 1'b0;
              s_axi_wvalid = 1'b0;
            end
            if (response_go) answered = int'(cycle - base) / 2;
          end
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
        end
      join
      cfg_reset_end();
      note($sformatf("write offered from clk_cfg edge %0d: taken at %0d, answered at %0d", offer, taken, answered));

      if (taken == 4) at_edge4 = 1;
      if (taken >= 5 && taken <= 8)
        fail($sformatf("write taken at clk_cfg edge %0d of the reset", taken));
      else if (taken >= -1 && taken <= 4 && answered >= 5)
        fail($sformatf("write taken at clk_cfg edge %0d answered at edge %0d", taken, answered));
      else if (offer >= 5 && taken < 9)
        fail($sformatf("write offered from clk_cfg edge %0d never taken after the reset", offer));
      else if (taken >= 9 && (answered < 0 || response !== write_effect(8'h04, 32'd7)))
        fail($sformatf("write taken after the reset answered %b at edge %0d", response, answered));
      check_registers(0);
    end
    if (!at_edge4) fail("no write was taken at clk_cfg edge 4 after the fall");
  endtask

  // After the first common reset the block must act as after any reset,
  // whatever state it started from: reset values, no status bit, and the
  // first slot on the reset set.
  task automatic test_power_up();
    check_registers(0);
    run_one(0);
    check_registers(0);
    run_one(12);
    check_registers(0);
  endtask

  task automatic test_reset_min();
    int pool[$];
    int checks[$];
    test_power_up();
    pool = '{14, 12, 4, 13, 9, 6};
    checks = '{14, 12, 4};
    for (int i = 0; i < 40; i++) begin
      int anchor, offset, mode, first, delay;
      real fraction;
      longint base, mark;
      anchor = i / 8;
      offset = i % 8 - 4;
      mode = (anchor + offset + 4 + seed) % 3;
      fraction = pick(0, 1) ? 0.5 : 1.0 - 0.1 / period_ns;
      delay = mode == 2 ? pick(0, 3) : 0;
      first = pool[pick(0, pool.size() - 1)];
      sym_percent = pick(0, 1) ? 100 : pick(30, 90);
      fe_gap_percent = anchor == 0 ? pick(0, 30) : 0;
      fe_gap_max = 6;
      note($sformatf("reset_min %0d: anchor %0d offset %0d mode %0d slot %0d", i, anchor, offset, mode, first));
      case (anchor)
        0: begin
          program_set(slot_set(first));
          mark = push_slot(first);
          cycles(pick(0, 5000));
          fire_reset(mode, fraction, delay);
        end
        1: begin
          program_set(slot_set(first));
          cycles(3);
          base = cycle;
          fe_release_cycle = base + 4;
          mark = push_slot(first);
          fire_reset_at(base + 5 + offset, mode, fraction, delay);
        end
        2: begin
          axi_write(8'h04, codes_of(first));
          axi_write(8'h08, limit_of(first));
          axi_write(8'h0C, rows_of(first));
          base = cycle;
          fork
            axi_write(8'h00, 32'h1);
            fire_reset_at(base + 4 + offset, mode, fraction, delay);
          join
          cycles(12);
          cfg_edge();
          if (mode != 0) program_set(slot_set(first));
          mark = push_slot(first);
        end
        3: begin
          program_set(slot_set(first));
          sym_hold_last = 1;
          mark = push_slot(first);
          while (!(expected.size() > 0 && expected[0].slot == first
                   && out_index == expected[0].count - 1 && sym_valid === 1'b1)) begin
            @(posedge clk_core);
            if (cycle - last_move_cycle > 400000) begin
              fail("last word of the slot never offered");
              break;
            end
          end
          base = cycle;
          sym_last_release = base + 5;
          sym_hold_last = 0;
          fire_reset_at(base + 5 + offset, mode, fraction, delay);
        end
        default: begin
          cycles(3);
          base = cycle;
          fe_release_cycle = base + 4;
          push_word(input_words[in_offset(first) + 704], -1, 0, 0, -1);
          fire_reset_at(base + 5 + offset, mode, fraction, delay);
          cycles(12);
          cfg_edge();
          program_set(slot_set(first));
          mark = push_slot(first);
        end
      endcase
      cycles(10);
      cfg_edge();
      wait_idle();
      sym_percent = 100;
      fe_gap_percent = 0;
      check_registers();
      first = checks[pick(0, checks.size() - 1)];
      program_set(slot_set(first));
      void'(push_slot(first));
      wait_idle();
      check_registers();
      clear_status();
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    int results[$];
    int distances[$];
    int values[$];
    longint mark;
    int most_set, least_clear;

    // reset values and ID
    check_registers(0);

    // legal writes, unused bits, address and strobe handling
    axi_write(8'h04, 32'hFFFF_FFEB);
    axi_write(8'h08, 32'hABCD_1234);
    axi_write(8'h0C, 32'hFFFF_FFFB);
    check_registers(0);
    axi_write(8'h05, 32'd7, 1);
    axi_write(8'h0A, 32'h0000_8001, 2);
    axi_write(8'h0F, 32'd4, 0, 4'h0);
    read_check(8'h07);
    read_check(8'h09);
    read_check(8'h0E);
    read_check(8'h14);

    // commit
    axi_write(8'h00, 32'h2);
    read_check(8'h14);
    read_check(8'h00);
    axi_write(8'h00, 32'h1);
    read_check(8'h14);
    read_check(8'h00);

    // illegal values
    values = '{0, 17, 31, 32};
    foreach (values[i]) begin
      axi_write(8'h04, values[i]);
      read_check(8'h04);
      read_check(8'h10, 0);
      clear_status();
      read_check(8'h10, 0);
    end
    values = '{0, 1, 6, 32'hFFFF_FFF7};
    foreach (values[i]) begin
      axi_write(8'h0C, values[i]);
      read_check(8'h0C);
      read_check(8'h10, 0);
      clear_status();
    end
    axi_write(8'h04, 32'h30);
    read_check(8'h04);
    read_check(8'h14);

    // unmapped offsets and read-only registers
    values = '{32'h1C, 32'h20, 32'h3C, 32'h80, 32'hFC, 32'h1F};
    foreach (values[i]) begin
      read_check(8'(values[i]));
      axi_write(8'(values[i]), 32'hFFFF_FFFF);
    end
    axi_write(8'h14, 32'h0000_0302);
    axi_write(8'h18, 32'h0);
    axi_write(8'h10, 32'hFFFF_FFF1);
    check_registers(0);

    // read and write offered in the same cycle
    cfg_edge();
    fork
      axi_write(8'h04, 32'd9);
      read_check(8'h04);
    join
    if (read_taken_cycle != write_taken_cycle)
      note("read and write offered together were taken in different cycles");
    axi_write(8'h04, 32'd33);
    cfg_edge();
    fork
      axi_write(8'h10, 32'h4);
      read_check(8'h10, 0);
    join
    read_check(8'h10, 0);

    // slot done with its last word at either clk_core phase
    sym_percent = 100;
    for (int p = 0; p < 2; p++) begin
      sym_last_parity = p;
      run_one(14);
      read_check(8'h10, 0);
    end
    sym_last_parity = -1;

    // frame errors raised at either phase
    for (int p = 0; p < 2; p++) begin
      clear_status();
      push_word(input_words[in_offset(12) + 704], -1, 0, 0, p);
      program_set(slot_set(12));
      void'(push_slot(12));
      wait_idle();
      read_check(8'h10, 0);
    end

    // staged write after the commit, before the mark
    clear_status();
    program_set(slot_set(13));
    axi_write(8'h04, 32'd16);
    axi_write(8'h0C, 32'd5);
    void'(push_slot(13));
    wait_idle();
    check_registers(0);

    // status clears against frame errors, the clear from before to after the event
    program_set(slot_set(14));
    fe_release_cycle = 0;
    push_word(input_words[in_offset(14)], 14, 0, 0, -1);
    wait_idle();
    for (int j = 1; j <= 16; j++) begin
      longint base;
      logic [31:0] status;
      cycles(2 * SETTLE);
      clear_status();
      cfg_edge();
      base = cycle;
      fe_release_cycle = base + j;
      push_word(input_words[in_offset(14)], 14, 0, 0, -1);
      while (cycle < base + 8) @(posedge clk_cfg);
      axi_write(8'h10, 32'h2);
      cycles(2 * SETTLE);
      cfg_edge();
      read_status(status, 1);
      distances.push_back(int'(write_taken_cycle - last_move_cycle));
      results.push_back(status[1]);
    end
    fe_release_cycle = 0;
    most_set = -1000;
    least_clear = 1000;
    foreach (results[i]) begin
      if (results[i] == 1 && distances[i] > most_set) most_set = distances[i];
      if (results[i] == 0 && distances[i] < least_clear) least_clear = distances[i];
    end
    note($sformatf("clear minus event: set up to %0d, clear from %0d", most_set, least_clear));
    if (most_set > least_clear) fail("STATUS clears against events are not ordered by time");
    if (most_set == -1000 || least_clear == 1000) fail("clear sweep did not cross the event");
    clear_status();
    void'(push_slot(14));
    wait_idle();
    check_registers(0);

    busy_sweep();
  endtask

  // STATUS reads taken at each clk_core edge from 2 before to 8 after the
  // edge at which a slot's last word moves at the port, each with that slot
  // alone in the block: BUSY reads 1 at every one (interface, Register map:
  // a slot is held in the block). A clk_core reset then drops the slot.
  task automatic busy_sweep();
    logic [31:0] status;
    longint base, last, target;
    for (int t = -2; t <= 8; t++) begin
      wait_idle();
      cfg_edge();
      base = cycle;
      // slot 14's 735 words move at consecutive edges from the release on;
      // the shift puts the read's edge, last + t, on a clk_cfg edge
      fe_release_cycle = base + 4 + (t % 2 == 0 ? 1 : 0);
      last = fe_release_cycle + in_count(14);
      target = last + t;
      probe_cycle = -1;
      probe_number = push_slot(14) + in_count(14) - 1;
      // a read offered after clk_cfg edge E is taken at edge E + 4
      while (cycle < target - 4) @(posedge clk_core);
      read_status(status, 1);
      while (probe_cycle < 0) @(posedge clk_core);
      if (probe_cycle != last || read_taken_cycle != target)
        fail($sformatf("busy sweep: last word at %0d, read at %0d, expected %0d and %0d",
                       probe_cycle, read_taken_cycle, last, target));
      probe_number = -1;
      fe_release_cycle = 0;
      fire_reset(0, 0.3);
      core_reset_end();
    end
    wait_idle();
    check_registers(0);
  endtask

  task automatic test_framing();
    // missing mark
    clear_status();
    program_set(slot_set(14));
    void'(push_slot(14, 0, -1, 1));
    program_set(slot_set(12));
    void'(push_slot(12));
    wait_idle();
    check_registers(0);

    // mark in the chips of a slot
    clear_status();
    program_set(slot_set(13));
    void'(push_slot(13, 0, 399));
    program_set(slot_set(9));
    void'(push_slot(9));
    wait_idle();
    check_registers(0);

    // mark in the responses of a slot
    clear_status();
    program_set(slot_set(6));
    void'(push_slot(6, 0, 704 + 50));
    program_set(slot_set(4));
    void'(push_slot(4));
    wait_idle();
    check_registers(0);

    // unmarked word after a complete slot
    clear_status();
    program_set(slot_set(14));
    void'(push_slot(14));
    push_word(input_words[in_offset(14) + 800], -1, 0, 3, -1);
    program_set(slot_set(12));
    void'(push_slot(12));
    wait_idle();
    check_registers(0);

    // back to back with no error
    clear_status();
    run_one(14);
    run_one(12);
    run_one(13);
    check_registers(0);
  endtask

  task automatic test_params();
    int list[$];
    longint mark, base;
    list = '{15, 13, 17, 12, 6, 11};
    fe_gap_percent = 10;
    fe_gap_max = 3;
    mark = -1;
    foreach (list[i]) begin
      if (i > 0) begin
        wait_moved(mark + 1);
        repeat (3) program_set(make_set(pick(1, 16), pick(2, 5), pick(0, 65535)));
        wait_moved(mark + in_count(list[i - 1]));
        repeat (2) program_set(make_set(pick(1, 16), pick(2, 5), pick(0, 65535)));
      end
      program_set(slot_set(list[i]));
      axi_write(8'h04, pick(1, 16));
      axi_write(8'h08, pick(0, 65535));
      axi_write(8'h0C, pick(2, 5));
      mark = push_slot(list[i]);
    end
    wait_idle();
    fe_gap_percent = 0;
    check_registers(0);

    // commit racing a mark: the old set or the longer new one
    for (int j = 1; j <= 8; j++) begin
      program_set(slot_set(14));
      axi_write(8'h04, codes_of(12));
      axi_write(8'h08, limit_of(12));
      axi_write(8'h0C, rows_of(12));
      base = cycle;
      fe_release_cycle = base + j;
      void'(push_slot(14));
      axi_write(8'h00, 32'h1);
      void'(push_slot(12));
      wait_idle();
      fe_release_cycle = 0;
    end
    check_registers(0);

    capture_sweep();
    skid_wait();
  endtask

  // Slot 13 holds the Gram store to the end of its factorization, so the
  // first response word of the cut slot behind it waits at the head of the
  // skid buffer, and the mark of the next slot waits behind that word. A
  // commit, then a clk_cfg reset, about 100 clk_core cycles after that mark
  // moved does not reach its slot, which keeps slot 14's set (interface,
  // Framing: the slot captures the set one clk_core cycle after its mark
  // moves at the port). A wrong set shows as wrong symbols or a lost slot.
  task automatic skid_wait();
    longint mark;
    for (int variant = 0; variant < 2; variant++) begin
      wait_idle();
      clear_status();
      program_set(slot_set(13));
      mark = push_slot(13);
      wait_moved(mark + 1);
      program_set(slot_set(14));
      void'(push_slot(14, 0, 704));
      mark = push_slot(14);
      wait_moved(mark + 1);
      cycles(100);
      if (fe_ready !== 1'b0 || words_moved != mark + 1)
        fail("skid wait: the mark does not wait in the skid buffer");
      if (variant == 0) begin
        program_set(make_set(2, 2, 100));
      end else begin
        fire_reset(1, 0.3);
        cfg_reset_end();
        // The frame error of the mark that drops the cut slot is raised when
        // the mark is taken from the skid buffer (interface, Framing), which
        // comes after this reset, so the flag must read 1 from then on.
        flags[FE].state = 1;
        flags[FE].prior = 1;
        flags[FE].last_event = cycle;
      end
      wait_idle();
      check_registers(0);
    end
  endtask

  // Marks move at each clk_core edge around clk_cfg edge 4 after rst_cfg_n
  // falls. A mark moving before that edge is captured at it or earlier and
  // takes the old set (slot 12's), one moving at it or later the reset set
  // (slot 0's). The library holds each slot's output for its own set only,
  // so a wrong or mixed set shows as wrong symbols or a dropped slot.
  task automatic capture_sweep();
    longint base;
    int slot;
    for (int offset = -3; offset <= 2; offset++) begin
      wait_idle();
      clear_status();
      program_set(slot_set(12));
      cfg_edge();
      base = cycle + 2;
      slot = offset < 0 ? 12 : 0;
      fe_release_cycle = base + 7 + offset;
      probe_cycle = -1;
      probe_number = push_slot(slot);
      fire_reset_at(base, 1, 0.3);
      cfg_reset_end();
      wait_idle();
      if (probe_cycle != base + 8 + offset)
        fail($sformatf("mark of slot %0d moved %0d clk_core cycles from clk_cfg edge 4, expected %0d",
                       slot, probe_cycle - base - 8, offset));
      probe_number = -1;
      fe_release_cycle = 0;
      check_registers(0);
    end
  endtask

  task automatic test_pivot();
    logic [31:0] status;
    clear_status();
    run_one(16);
    read_status(status, 0);
    if (status[3] !== pivot_of(16)) fail($sformatf("PIVOT after slot 16 is %b", status[3]));
    axi_write(8'h10, 32'h8);
    read_status(status, 0);
    if (status[3] !== 1'b0) fail("PIVOT not cleared by W1C");
    run_one(13);
    read_status(status, 0);
    if (status[3] !== pivot_of(13)) fail($sformatf("PIVOT after slot 13 is %b", status[3]));

    // diagonals down to 4 LSB, above the clamp
    run_one(21);
    read_status(status, 0);
    if (status[3] !== pivot_of(21)) fail($sformatf("PIVOT after slot 21 is %b", status[3]));
    check_registers(0);
  endtask

  // PORT TRACE
  // +trace prints every change of the outputs, sampled between clk_core
  // edges, so that two designs (a mutant and the RTL) can be compared by
  // their traces.

  bit trace_on = 0;
  logic [115:0] trace_word;
  logic [115:0] trace_last = '0;

  initial trace_on = $test$plusargs("trace");

  always @(negedge clk_core)
    if (trace_on) begin
      trace_word = {fe_ready, sym_valid, sym_last, sym_data, s_axi_awready, s_axi_wready, s_axi_bvalid,
                    s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata, scan_out};
      if (trace_word !== trace_last) $display("trace %0d %h", cycle, trace_word);
      trace_last = trace_word;
    end


  // RUN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_random ^= 32'(seed) * 32'h9e37_79b9;
    fe_random ^= 32'(seed) * 32'h85eb_ca6b;
    sym_random ^= 32'(seed) * 32'hc2b2_ae35;
    for (int f = 0; f < 3; f++) begin
      flags[f].state = 0;
      flags[f].prior = 0;
      flags[f].last_event = -1000;
    end
    load_library();
    note($sformatf("%s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));

    // Runs started with +verilator+rand+reset+2 begin with every flop and
    // macro word at a random value. There rst_core_n is first pulsed for
    // three clk_core edges while rst_cfg_n stays low, and only the design's
    // own assertions judge the cycles that follow. The first common reset
    // comes after that.
    if (test_name == "power_up" || test_name == "reset_min") begin
      repeat (3) @(posedge clk_core);
      #(0.4 * period_ns);
      rst_core_n = 1'b1;
      repeat (24) @(posedge clk_core);
      #(0.4 * period_ns);
      rst_core_n = 1'b0;
    end

    #(3.3 * period_ns);
    repeat (10) @(posedge clk_core);
    #(0.4 * period_ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk_cfg);

    case (test_name)
      "workload":      test_workload();
      "codes": begin
        test_codes();
        test_pivot();
      end
      "power_up":      test_power_up();
      "converge":      test_converge();
      "backpressure":  test_backpressure();
      "core_reset":    test_core_reset();
      "cfg_reset":     test_cfg_reset();
      "reset_min":     test_reset_min();
      "registers":     test_registers();
      "framing":       test_framing();
      "params":        test_params();
      "pivot":         test_pivot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    cycles(3000);
    foreach (expected[i])
      if (!expected[i].optional) fail($sformatf("slot %0d never came out", expected[i].slot));
    finish_run();
  end

endmodule
