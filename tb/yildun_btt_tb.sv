// Yildun-BTT top-level testbench

module yildun_btt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // wait bounds
  localparam int MAX_WORDS = 1 << 18;
  localparam int RECORD_WAIT_CYCLES = 2000;
  localparam int FLUSH_WAIT_CYCLES = 2000;
  localparam int HOLD_WAIT_CYCLES = 2000;
  localparam int CFG_WAIT_CYCLES = 2000;
  localparam int DEFAULT_CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 100;
  localparam int PRINT_LIMIT = 100;

  // Seed-to-track probes
  // R: a station-2 word transferred in cycle t sits in the window's seed register in cycle t + R, through an empty
  // ring and a free seed register: input register (t + 1, SRAM write at its end), read issued (t + 2), data at the
  // SRAM pins and captured (t + 3), capture register to head (t + 4), head popped into the seed register (t + 5).
  localparam int RING_TO_SEED_CYCLES = 6;
  // C: a candidate transferred in cycle t is compared with the track store in cycle t + C, through an empty ring:
  // the same five cycles to the head (t + 5), then the matcher's arrival register, which the compare reads (t + 6).
  localparam int CAND_TO_COMPARE_CYCLES = 6;
  localparam int SEED_TO_TRACK_LIMIT = 10;
  localparam int PROBE_COUNT = 4;
  localparam int PROBE_CANDIDATES = 32;
  localparam int PROBE_SETTLE_CYCLES = 40;
  localparam int PROBE_LEAD_CYCLES = 12;
  // probe times: 6000 LSB apart, beyond the retiring limit of 4096 and every window, and within the 8000 LSB step
  localparam int PROBE_STEP = 6000;
  localparam int PROBE_LATER = 100;
  localparam int PROBE_PILOT = 200;
  localparam int PROBE_NONE = -1000;

  // port latencies in cfg_clk cycles
  localparam int CFG_SIDE_LATENCY = 1;
  localparam int CORE_SIDE_LATENCY = 12;

  // reset synchronizer reach in edges
  localparam int RESET_ENTRY_EDGES = 2;
  localparam int RESET_EXIT_EDGES = 3;
  localparam int INITIAL_CORE_RESET = 24;
  localparam int INITIAL_CFG_RESET = 8;

  // command opcodes
  localparam int OP_END = 'h00;
  localparam int OP_WAIT = 'h01;
  localparam int OP_CFG_WRITE = 'h02;
  localparam int OP_CFG_READ = 'h03;
  localparam int OP_SEND_HITS = 'h04;
  localparam int OP_SEND_CANDS = 'h05;
  localparam int OP_EXPECT_RECORDS = 'h06;
  localparam int OP_FLUSH = 'h07;
  localparam int OP_LOAD_TABLE = 'h08;
  localparam int OP_RESET_CORE = 'h09;
  localparam int OP_RESET_CFG = 'h0A;
  localparam int OP_READY_MODE = 'h0B;
  localparam int OP_LOOSE_RECORDS = 'h0C;
  localparam int OP_STEADY = 'h0D;
  localparam int OP_DISCARD = 'h0E;
  localparam int OP_IDLE = 'h0F;

  // register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_MATCH = 8'h08;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h09;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h0A;
  localparam logic [7:0] ADDR_HITS1 = 8'h10;
  localparam logic [7:0] ADDR_LAST_COUNTER = 8'h1A;
  localparam logic [7:0] MATCH_HALF_RESET = 8'h14;

  // case files
  localparam int FILE_SCRIPT = 0;
  localparam int FILE_CAND = 4;
  localparam int FILE_EXPECT = 5;
  localparam int FILE_TRACKS = 6;
  localparam logic [31:0] SENTINEL = 32'hA5C3_5A3C;

  // sources: stations 1 to 3, then candidates
  localparam int SOURCE_CAND = 3;

  // armed reset phases
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_ARMED = 1;
  localparam int PHASE_COUNTING = 2;
  localparam int PHASE_LOW = 3;
  localparam int PHASE_RELEASED = 4;
  localparam int KIND_CORE = 1;
  localparam int KIND_CFG = 2;

  // post-reset read states
  localparam int READ_NONE = 0;
  localparam int READ_QUEUED = 1;
  localparam int READ_DONE = 2;

  // dut ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         st1_valid;
  logic [31:0]  st1_data;
  logic         st1_ready;
  logic         st2_valid;
  logic [31:0]  st2_data;
  logic         st2_ready;
  logic         st3_valid;
  logic [31:0]  st3_data;
  logic         st3_ready;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic         cand_ready;
  logic         match_valid;
  logic [95:0]  match_data;
  logic         match_ready = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = 8'h00;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  // design under test
  yildun_btt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .st1_valid   (st1_valid),
    .st1_data    (st1_data),
    .st1_ready   (st1_ready),
    .st2_valid   (st2_valid),
    .st2_data    (st2_data),
    .st2_ready   (st2_ready),
    .st3_valid   (st3_valid),
    .st3_data    (st3_data),
    .st3_ready   (st3_ready),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_ready  (cand_ready),
    .match_valid (match_valid),
    .match_data  (match_data),
    .match_ready (match_ready),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case data
  string       case_dir = "tests/cases";
  string       test_name = "";
  int unsigned entry_count [0:6];
  logic [31:0] sizes_words [0:15];
  logic [31:0] script_words [0:MAX_WORDS-1];
  logic [31:0] st1_words [0:MAX_WORDS-1];
  logic [31:0] st2_words [0:MAX_WORDS-1];
  logic [31:0] st3_words [0:MAX_WORDS-1];
  logic [31:0] cand_words [0:MAX_WORDS-1];
  logic [31:0] expect_words [0:MAX_WORDS-1];
  logic [31:0] track_words [0:MAX_WORDS-1];
  logic [31:0] table_words [0:511];
  bit          table_present = 1'b0;

  // run state
  real         clk_period_ns = 7.142;
  int unsigned cycle_limit = DEFAULT_CYCLE_LIMIT;
  int unsigned cycle = 0;
  int unsigned cfg_edge = 0;
  int          command_index = -1;
  int unsigned errors = 0;
  bit          finished = 1'b0;

  // source drivers
  logic        source_valid [0:3];
  logic [63:0] source_data [0:3];
  int unsigned source_next [0:3];
  int unsigned source_remaining [0:3];
  bit          source_loaded [0:3];
  int unsigned source_gap_left [0:3];
  int unsigned source_hold [0:3];
  int unsigned source_transfers [0:3];
  int unsigned source_since_reset [0:3];
  logic        ready_now [0:3];

  assign st1_valid = source_valid[0];
  assign st1_data = source_data[0][31:0];
  assign st2_valid = source_valid[1];
  assign st2_data = source_data[1][31:0];
  assign st3_valid = source_valid[2];
  assign st3_data = source_data[2][31:0];
  assign cand_valid = source_valid[SOURCE_CAND];
  assign cand_data = source_data[SOURCE_CAND];

  // record monitor
  logic [95:0] received [$];
  int unsigned received_cycle [$];
  int unsigned records_received = 0;
  int unsigned records_exact = 0;
  int unsigned records_loose = 0;
  int unsigned records_discarded = 0;
  int unsigned expect_index = 0;
  int unsigned candidate_pointer = 0;
  logic        match_valid_now = 1'b0;
  logic [95:0] match_data_now = '0;
  logic        match_waiting_before = 1'b0;
  logic [95:0] match_data_before = '0;
  bit          core_reset_before = 1'b1;

  // match_ready pattern
  int unsigned ready_mode = 0;
  logic [31:0] ready_random = 32'h1;
  int unsigned ready_step = 0;
  int unsigned ready_low_cycles = 0;

  // core reset tracking
  bit          rst_n_before = 1'b1;
  int unsigned core_low_edges = 0;
  int unsigned core_high_edges = 0;
  bit          core_reset_taken = 1'b0;
  bit          core_must_be_low = 1'b0;
  bit          core_in_reset = 1'b1;
  bit          core_running = 1'b0;

  // cfg reset tracking
  bit          cfg_rst_n_before = 1'b1;
  int unsigned cfg_low_edges = 0;
  int unsigned cfg_high_edges = 0;
  bit          cfg_reset_taken = 1'b0;
  bit          cfg_must_be_low = 1'b0;
  bit          cfg_in_reset = 1'b1;
  bit          cfg_running = 1'b0;

  // armed reset
  int unsigned reset_kind = 0;
  int unsigned reset_phase = PHASE_IDLE;
  int unsigned reset_before = 0;
  int unsigned reset_low = 0;
  int unsigned reset_count = 0;
  bit          drop_request = 1'b0;
  bit          raise_request = 1'b0;
  int unsigned post_read_state = READ_NONE;
  int unsigned post_read_low = 0;

  // cfg port
  bit          cfg_pending = 1'b0;
  bit          cfg_pending_we = 1'b0;
  logic [7:0]  cfg_pending_addr = 8'h00;
  logic [31:0] cfg_pending_wdata = 32'h0;
  bit          cfg_pending_post = 1'b0;
  bit          cfg_active = 1'b0;
  bit          cfg_active_post = 1'b0;
  int unsigned cfg_start_edge = 0;
  int unsigned cfg_latency_base = 0;
  bit          cfg_done = 1'b0;
  bit          cfg_dropped = 1'b0;
  logic [31:0] cfg_result = 32'h0;
  logic        cfg_ack_now = 1'b0;
  logic [31:0] cfg_rdata_now = 32'h0;
  logic        cfg_ack_before = 1'b0;
  bit          cfg_rdata_known = 1'b0;
  logic [31:0] cfg_rdata_last = 32'h0;
  logic [7:0]  match_half = MATCH_HALF_RESET;

  // steady window
  int unsigned steady_cycle = 0;
  int unsigned steady_transfers [0:2];
  bit          steady_closed = 1'b0;

  // probe drivers: words to offer on each source, the cycle from which each is offered, and the transfer cycles
  bit          probe_mode = 1'b0;
  logic [63:0] probe_word [0:3][$];
  int unsigned probe_offer [0:3][$];
  int unsigned probe_sent [0:3][$];

  // report a failed check
  function automatic void report_error(string text);
    if (finished)
      return;
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d command %0d: %s", cycle, command_index, text);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // end the run with its verdict
  function automatic void finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("summary: %0d records exact, %0d loose, %0d discarded, %0d errors",
               records_exact, records_loose, records_discarded, errors);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // stop on a broken run
  function automatic void abort_run(string text);
    report_error({"abort: ", text});
    finish_run();
  endfunction

  // signed 16-bit time difference
  function automatic int time_diff(logic [15:0] later, logic [15:0] earlier);
    logic [15:0] difference;
    difference = later - earlier;
    return int'($signed(difference));
  endfunction

  // core-side register
  function automatic bit core_side(logic [7:0] address);
    return address == ADDR_TABLE_DATA || (address >= ADDR_HITS1 && address <= ADDR_LAST_COUNTER);
  endfunction

  // case file access
  function automatic logic [31:0] file_word(int file, int unsigned index);
    if (index >= MAX_WORDS)
      return SENTINEL;
    case (file)
      0: return script_words[index];
      1: return st1_words[index];
      2: return st2_words[index];
      3: return st3_words[index];
      4: return cand_words[index];
      5: return expect_words[index];
      default: return track_words[index];
    endcase
  endfunction

  function automatic int file_entry_words(int file);
    case (file)
      0: return 4;
      1, 2, 3: return 2;
      4, 5: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic string file_name(int file);
    case (file)
      0: return "script";
      1: return "st1";
      2: return "st2";
      3: return "st3";
      4: return "cand";
      5: return "expect";
      default: return "tracks";
    endcase
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // source entry access
  function automatic logic [31:0] source_gap(int source, int unsigned entry);
    return file_word(source + 1, file_entry_words(source + 1) * entry);
  endfunction

  function automatic logic [63:0] source_word(int source, int unsigned entry);
    int unsigned base;
    base = file_entry_words(source + 1) * entry;
    if (source == SOURCE_CAND)
      return {cand_words[base + 1], cand_words[base + 2]};
    return {32'h0, file_word(source + 1, base + 1)};
  endfunction

  function automatic logic [95:0] expected_record(int unsigned entry);
    return {expect_words[3 * entry], expect_words[3 * entry + 1], expect_words[3 * entry + 2]};
  endfunction

  // load the case
  function automatic bit load_case();
    string folder;
    string path;
    int unsigned words;

    folder = {case_dir, "/", test_name};
    $display("loading case %s", folder);

    // read sizes first
    foreach (sizes_words[i])
      sizes_words[i] = SENTINEL;
    path = {folder, "/sizes.hex"};
    if (!file_exists(path)) begin
      abort_run({"missing ", path});
      return 1'b0;
    end
    $readmemh(path, sizes_words);
    for (int file = 0; file < 7; file++) begin
      if (sizes_words[file] === SENTINEL) begin
        abort_run({path, " holds fewer than 7 sizes"});
        return 1'b0;
      end
      entry_count[file] = sizes_words[file];
    end

    // mark every word unwritten
    for (int i = 0; i < MAX_WORDS; i++) begin
      script_words[i] = SENTINEL;
      st1_words[i] = SENTINEL;
      st2_words[i] = SENTINEL;
      st3_words[i] = SENTINEL;
      cand_words[i] = SENTINEL;
      expect_words[i] = SENTINEL;
      track_words[i] = SENTINEL;
    end
    foreach (table_words[i])
      table_words[i] = SENTINEL;

    // read each list
    for (int file = 0; file < 7; file++) begin
      path = {folder, "/", file_name(file), ".hex"};
      words = entry_count[file] * file_entry_words(file);
      if (!file_exists(path)) begin
        abort_run({"missing ", path});
        return 1'b0;
      end
      if (entry_count[file] >= MAX_WORDS || words + 2 > MAX_WORDS) begin
        abort_run($sformatf("%s has %0d entries, more than the bench holds", path, entry_count[file]));
        return 1'b0;
      end
      case (file)
        0: $readmemh(path, script_words);
        1: $readmemh(path, st1_words);
        2: $readmemh(path, st2_words);
        3: $readmemh(path, st3_words);
        4: $readmemh(path, cand_words);
        5: $readmemh(path, expect_words);
        default: $readmemh(path, track_words);
      endcase

      // check the length against sizes.hex
      if (file_word(file, words) !== 32'h0 || file_word(file, words + 1) !== SENTINEL) begin
        abort_run($sformatf("%s does not hold %0d entries and one padding word", path, entry_count[file]));
        return 1'b0;
      end
      $display("  %s: %0d entries", file_name(file), entry_count[file]);
    end

    // read the table when present
    path = {folder, "/table.hex"};
    if (file_exists(path)) begin
      $readmemh(path, table_words);
      table_present = 1'b1;
      for (int i = 0; i < 256; i++) begin
        if (table_words[i] === SENTINEL) begin
          abort_run({path, " holds fewer than 256 words"});
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start cfg_clk with an odd phase so that its edges drift against clk.
  initial begin
    #3.31;
    forever #12.5 cfg_clk = ~cfg_clk;
  end

  // drop the hits left in the running command
  function automatic void drop_station_hits();
    for (int source = 0; source < SOURCE_CAND; source++) begin
      source_next[source] += source_remaining[source];
      source_remaining[source] = 0;
      source_loaded[source] = 1'b0;
      source_valid[source] = 1'b0;
    end
  endfunction

  // offer the next station-1 hit at once
  function automatic void raise_next_hit();
    if (source_next[0] < entry_count[1]) begin
      source_remaining[0] = 1;
      source_loaded[0] = 1'b1;
      source_gap_left[0] = 0;
      source_hold[0] = 0;
    end
  endfunction

  // queue the HITS1 read after a reset
  function automatic void queue_post_reset_read();
    cfg_pending_we = 1'b0;
    cfg_pending_addr = ADDR_HITS1;
    cfg_pending_wdata = 32'h0;
    cfg_pending_post = 1'b1;
    cfg_pending = 1'b1;
    post_read_state = READ_QUEUED;
  endfunction

  // drive rst_n for this cycle
  function automatic void step_core_reset();
    bit low;

    // advance an armed core reset
    if (reset_kind == KIND_CORE && reset_phase == PHASE_COUNTING) begin
      if (reset_count >= reset_before) begin
        reset_phase = PHASE_LOW;
        reset_count = 0;
        drop_station_hits();
        $display("[%0d] rst_n low for %0d cycles", cycle, reset_low);
      end else begin
        reset_count++;
      end
    end else if (reset_kind == KIND_CORE && reset_phase == PHASE_LOW) begin
      reset_count++;
      if (reset_count >= reset_low) begin
        reset_phase = PHASE_RELEASED;
        raise_next_hit();
        queue_post_reset_read();
        $display("[%0d] rst_n released", cycle);
      end
    end

    // follow an armed cfg reset
    if (drop_request) begin
      drop_request = 1'b0;
      drop_station_hits();
    end
    if (raise_request) begin
      raise_request = 1'b0;
      raise_next_hit();
    end

    low = cycle <= INITIAL_CORE_RESET || (reset_kind == KIND_CORE && reset_phase == PHASE_LOW);
    rst_n = !low;

    // Expect the ready outputs low from two cycles after rst_n falls up to and
    // including the third edge after it rises, which is the reach of the
    // two-flop synchronizer. A pulse shorter than two edges is not a reset.
    if (!rst_n) begin
      core_low_edges = rst_n_before ? 0 : core_low_edges + 1;
      if (core_low_edges >= RESET_ENTRY_EDGES)
        core_reset_taken = 1'b1;
    end else begin
      core_high_edges = rst_n_before ? core_high_edges + 1 : 0;
    end
    rst_n_before = rst_n;
    core_must_be_low = (!rst_n && core_low_edges >= RESET_ENTRY_EDGES) ||
                       (rst_n && core_reset_taken && core_high_edges < RESET_EXIT_EDGES);
    core_in_reset = !rst_n || !core_reset_taken || core_high_edges < RESET_EXIT_EDGES;
    core_running = !core_in_reset;
  endfunction

  // check the clk-domain outputs
  function automatic void check_core_outputs();
    if (core_must_be_low) begin
      for (int source = 0; source < 4; source++)
        if (ready_now[source] !== 1'b0)
          report_error($sformatf("%s is not low while the core is in reset",
                                 source == SOURCE_CAND ? "cand_ready" : $sformatf("st%0d_ready", source + 1)));
      if (match_valid_now !== 1'b0)
        report_error("match_valid is not low while the core is in reset");
    end

    // check for unknown values
    if (core_running) begin
      for (int source = 0; source < 4; source++)
        if ($isunknown(ready_now[source]))
          report_error($sformatf("ready output %0d is unknown", source));
      if ($isunknown(match_valid_now))
        report_error("match_valid is unknown");
      else if (match_valid_now && $isunknown(match_data_now))
        report_error("match_data is unknown while match_valid is high");
    end

    // hold a waiting record
    if (match_waiting_before && !core_in_reset && !core_reset_before) begin
      if (match_valid_now !== 1'b1)
        report_error("match_valid fell before match_ready");
      else if (match_data_now !== match_data_before)
        report_error($sformatf("match_data changed from %h to %h while waiting for match_ready",
                               match_data_before, match_data_now));
    end
    core_reset_before = core_in_reset;
  endfunction

  // drive valid and data of each source
  function automatic void drive_sources();
    for (int source = 0; source < 4; source++) begin
      if (!source_loaded[source] && source_remaining[source] > 0) begin
        if (source_next[source] >= entry_count[source + 1]) begin
          report_error($sformatf("%s.hex has no entry %0d", file_name(source + 1), source_next[source]));
          source_remaining[source] = 0;
        end else begin
          source_loaded[source] = 1'b1;
          source_gap_left[source] = source_gap(source, source_next[source]);
          source_hold[source] = 0;
        end
      end
      if (source_loaded[source] && source_gap_left[source] == 0) begin
        source_valid[source] = 1'b1;
        source_data[source] = source_word(source, source_next[source]);
        source_hold[source]++;
      end else begin
        if (source_loaded[source])
          source_gap_left[source]--;
        source_valid[source] = 1'b0;
      end
    end
  endfunction

  // drive match_ready
  function automatic void drive_match_ready();
    case (ready_mode)
      1: begin
        ready_random ^= ready_random << 13;
        ready_random ^= ready_random >> 17;
        ready_random ^= ready_random << 5;
        match_ready = ready_random[16];
      end
      2: begin
        // low for 1, 2 and 3 cycles between single high cycles
        match_ready = ready_step == 1 || ready_step == 4 || ready_step == 8;
        ready_step = ready_step == 8 ? 0 : ready_step + 1;
      end
      3: begin
        // low for a set number of cycles, then high
        match_ready = ready_step >= ready_low_cycles;
        if (!match_ready)
          ready_step++;
      end
      default: match_ready = 1'b1;
    endcase
  endfunction

  // offer the probe words from their cycles on, holding each until its transfer
  function automatic void drive_probes();
    for (int source = 0; source < 4; source++) begin
      if (probe_word[source].size() > 0 && cycle >= probe_offer[source][0]) begin
        source_valid[source] = 1'b1;
        source_data[source] = probe_word[source][0];
      end else begin
        source_valid[source] = 1'b0;
      end
    end
  endfunction

  // account the probe transfers at the coming edge
  function automatic void take_probe_transfers();
    for (int source = 0; source < 4; source++) begin
      if (source_valid[source] && ready_now[source] === 1'b1) begin
        probe_sent[source].push_back(cycle);
        void'(probe_word[source].pop_front());
        void'(probe_offer[source].pop_front());
      end else if (source_valid[source] && cycle - probe_offer[source][0] > HOLD_WAIT_CYCLES) begin
        abort_run($sformatf("probe word %h on source %0d not accepted in %0d cycles",
                            probe_word[source][0], source, HOLD_WAIT_CYCLES));
      end
    end
  endfunction

  // account the transfers at the coming edge
  function automatic void take_transfers();
    if (probe_mode) begin
      take_probe_transfers();
    end else begin
      for (int source = 0; source < 4; source++) begin
        if (source_valid[source] && ready_now[source] === 1'b1) begin
          source_transfers[source]++;
          source_since_reset[source]++;
          source_next[source]++;
          source_remaining[source]--;
          source_loaded[source] = 1'b0;
        end else if (source_valid[source] && source_hold[source] > HOLD_WAIT_CYCLES) begin
          abort_run($sformatf("%s entry %0d not accepted in %0d cycles",
                              file_name(source + 1), source_next[source], HOLD_WAIT_CYCLES));
        end
      end
    end

    // count from zero after a core reset
    if (core_must_be_low)
      for (int source = 0; source < 4; source++)
        source_since_reset[source] = 0;

    // receive a record once the first reset has acted
    if (core_reset_taken && match_valid_now === 1'b1 && match_ready) begin
      received.push_back(match_data_now);
      received_cycle.push_back(cycle);
      records_received++;
    end
    match_waiting_before = match_valid_now === 1'b1 && !match_ready;
    match_data_before = match_data_now;
  endfunction

  // clk domain, one step per cycle
  always @(negedge clk) begin
    if (!finished) begin
      cycle++;

      // sample the outputs of the last edge
      ready_now[0] = st1_ready;
      ready_now[1] = st2_ready;
      ready_now[2] = st3_ready;
      ready_now[SOURCE_CAND] = cand_ready;
      match_valid_now = match_valid;
      match_data_now = match_data;

      step_core_reset();
      check_core_outputs();
      if (probe_mode)
        drive_probes();
      else
        drive_sources();
      drive_match_ready();
      take_transfers();

      if (cycle >= cycle_limit)
        abort_run($sformatf("cycle limit of %0d reached", cycle_limit));
    end
  end

  // drive cfg_rst_n for this cycle
  function automatic void step_cfg_reset();
    bit low;

    // advance an armed cfg reset
    if (reset_kind == KIND_CFG && reset_phase == PHASE_COUNTING) begin
      if (reset_count >= reset_before) begin
        reset_phase = PHASE_LOW;
        reset_count = 0;
        drop_request = 1'b1;
        match_half = MATCH_HALF_RESET;
        $display("[%0d] cfg_rst_n low for %0d cfg_clk cycles", cycle, reset_low);
      end else begin
        reset_count++;
      end
    end else if (reset_kind == KIND_CFG && reset_phase == PHASE_LOW) begin
      reset_count++;
      if (reset_count >= reset_low) begin
        reset_phase = PHASE_RELEASED;
        raise_request = 1'b1;
        queue_post_reset_read();
        $display("[%0d] cfg_rst_n released", cycle);
      end
    end

    low = cfg_edge <= INITIAL_CFG_RESET || (reset_kind == KIND_CFG && reset_phase == PHASE_LOW);
    cfg_rst_n = !low;

    // drop a transfer in progress
    if (low && cfg_active) begin
      cfg_active = 1'b0;
      cfg_req = 1'b0;
      if (cfg_active_post) begin
        post_read_state = READ_DONE;
      end else begin
        cfg_dropped = 1'b1;
        cfg_done = 1'b1;
      end
    end

    // track the synchronizer as for the core
    if (!cfg_rst_n) begin
      cfg_low_edges = cfg_rst_n_before ? 0 : cfg_low_edges + 1;
      if (cfg_low_edges >= RESET_ENTRY_EDGES)
        cfg_reset_taken = 1'b1;
    end else begin
      cfg_high_edges = cfg_rst_n_before ? cfg_high_edges + 1 : 0;
    end
    cfg_rst_n_before = cfg_rst_n;
    cfg_must_be_low = (!cfg_rst_n && cfg_low_edges >= RESET_ENTRY_EDGES) ||
                      (cfg_rst_n && cfg_reset_taken && cfg_high_edges < RESET_EXIT_EDGES);
    cfg_in_reset = !cfg_rst_n || !cfg_reset_taken || cfg_high_edges < RESET_EXIT_EDGES;
    cfg_running = !cfg_in_reset;
  endfunction

  // check the cfg-domain outputs
  function automatic void check_cfg_outputs();
    if (cfg_must_be_low && cfg_ack_now !== 1'b0)
      report_error("cfg_ack is not low while the configuration domain is in reset");
    if (cfg_running) begin
      if ($isunknown(cfg_ack_now))
        report_error("cfg_ack is unknown");
      if (cfg_ack_now === 1'b1 && cfg_ack_before === 1'b1)
        report_error("cfg_ack is high for more than one cycle");
      if (cfg_ack_now === 1'b1 && cfg_active && !cfg_we && $isunknown(cfg_rdata_now))
        report_error("cfg_rdata is unknown while cfg_ack is high");

      // keep the read data between reads
      if (cfg_rdata_known && !(cfg_ack_now === 1'b1 && cfg_active && !cfg_we) &&
          cfg_rdata_now !== cfg_rdata_last)
        report_error($sformatf("cfg_rdata changed from %h to %h without a read",
                               cfg_rdata_last, cfg_rdata_now));
    end
    if (cfg_in_reset)
      cfg_rdata_known = 1'b0;
    cfg_ack_before = cfg_ack_now;
  endfunction

  // finish a cfg transfer on its acknowledge
  function automatic void complete_cfg_transfer();
    int latency;
    int bound;

    // check the latency
    latency = int'(cfg_edge) - 1 - int'(cfg_start_edge);
    if (latency < 1)
      report_error($sformatf("cfg_ack for address %h after %0d cycles, before the second edge",
                             cfg_addr, latency));
    bound = core_side(cfg_addr) ? CORE_SIDE_LATENCY : CFG_SIDE_LATENCY;
    latency = int'(cfg_edge) - 1 - int'(cfg_latency_base);
    if (latency > bound)
      report_error($sformatf("cfg_ack for address %h after %0d cycles, more than %0d",
                             cfg_addr, latency, bound));

    // keep the result
    if (!cfg_we) begin
      cfg_rdata_last = cfg_rdata_now;
      cfg_rdata_known = 1'b1;
    end else if (cfg_addr == ADDR_MATCH) begin
      match_half = cfg_wdata[7:0];
    end
    cfg_active = 1'b0;
    if (cfg_active_post) begin
      if (cfg_rdata_now < post_read_low || cfg_rdata_now > source_since_reset[0])
        report_error($sformatf("HITS1 after reset reads %0d, outside %0d to %0d",
                               cfg_rdata_now, post_read_low, source_since_reset[0]));
      else
        $display("[%0d] HITS1 after reset reads %0d", cycle, cfg_rdata_now);
      post_read_state = READ_DONE;
    end else begin
      cfg_result = cfg_rdata_now;
      cfg_done = 1'b1;
    end
  endfunction

  // cfg domain, one step per cycle
  always @(negedge cfg_clk) begin
    bit acknowledged;

    if (!finished) begin
      cfg_edge++;
      cfg_ack_now = cfg_ack;
      cfg_rdata_now = cfg_rdata;
      acknowledged = 1'b0;

      step_cfg_reset();
      check_cfg_outputs();

      // watch the transfer in progress
      if (cfg_active && cfg_ack_now === 1'b1) begin
        complete_cfg_transfer();
        acknowledged = 1'b1;
      end else if (cfg_active) begin
        if (cfg_in_reset || (core_side(cfg_addr) && core_in_reset))
          cfg_latency_base = cfg_edge;
        if (cfg_edge - cfg_latency_base > CFG_WAIT_CYCLES)
          abort_run($sformatf("no cfg_ack for address %h in %0d cfg_clk cycles", cfg_addr, CFG_WAIT_CYCLES));
      end else if (cfg_running && cfg_ack_now === 1'b1) begin
        report_error("cfg_ack without a transfer");
      end

      // Hold the request through the edge that the port ignores after
      // cfg_ack, then present the next transfer or drop cfg_req.
      if (!cfg_active && !acknowledged) begin
        if (cfg_pending && cfg_rst_n) begin
          cfg_pending = 1'b0;
          cfg_req = 1'b1;
          cfg_we = cfg_pending_we;
          cfg_addr = cfg_pending_addr;
          cfg_wdata = cfg_pending_wdata;
          cfg_active = 1'b1;
          cfg_active_post = cfg_pending_post;
          cfg_start_edge = cfg_edge;
          cfg_latency_base = cfg_in_reset || (core_side(cfg_addr) && core_in_reset) ? cfg_edge + 1 : cfg_edge;
          if (cfg_pending_post)
            post_read_low = source_since_reset[0];
        end else begin
          cfg_req = 1'b0;
        end
      end
    end
  end

  // one transfer on the configuration port
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int unsigned waited;

    cfg_pending_we = write;
    cfg_pending_addr = address;
    cfg_pending_wdata = data;
    cfg_pending_post = 1'b0;
    cfg_done = 1'b0;
    cfg_dropped = 1'b0;
    cfg_pending = 1'b1;
    waited = 0;
    while (!cfg_done) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 2 * CFG_WAIT_CYCLES)
        abort_run($sformatf("cfg transfer to %h not done in %0d cfg_clk cycles", address, waited));
    end
    if (cfg_dropped)
      $display("[%0d] cfg transfer to %h dropped by the configuration reset", cycle, address);
    result = cfg_result;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  // wait a number of clk cycles
  task automatic wait_cycles(int unsigned count);
    repeat (count)
      @(posedge clk);
  endtask

  // send the next hits of the stations
  task automatic send_hits(int unsigned count1, int unsigned count2, int unsigned count3);
    bit busy;

    source_remaining[0] = count1;
    source_remaining[1] = count2;
    source_remaining[2] = count3;
    if (reset_phase == PHASE_ARMED) begin
      reset_phase = PHASE_COUNTING;
      reset_count = 0;
    end

    // wait for the shares and an armed reset
    do begin
      @(posedge clk);
      busy = source_remaining[0] > 0 || source_remaining[1] > 0 || source_remaining[2] > 0;
      if (reset_phase != PHASE_IDLE && !(reset_phase == PHASE_RELEASED && post_read_state == READ_DONE))
        busy = 1'b1;
    end while (busy);
    if (reset_phase == PHASE_RELEASED) begin
      reset_phase = PHASE_IDLE;
      reset_kind = 0;
    end
  endtask

  // check one record loosely
  function automatic void check_loose(logic [95:0] record, int unsigned at_cycle);
    logic [63:0] candidate;
    logic [31:0] track;
    bit          found;
    int          distance;

    candidate = record[95:32];
    track = record[31:0];

    // find the candidate among those sent
    found = 1'b0;
    for (int unsigned entry = candidate_pointer; entry < source_transfers[SOURCE_CAND]; entry++) begin
      if (source_word(SOURCE_CAND, entry) == candidate) begin
        candidate_pointer = entry + 1;
        found = 1'b1;
        break;
      end
    end
    if (!found)
      report_error($sformatf("record %h received in cycle %0d carries a candidate not sent after the last one",
                             record, at_cycle));

    // find the track among those accepted
    found = 1'b0;
    for (int unsigned entry = 0; entry < entry_count[FILE_TRACKS]; entry++) begin
      if (track_words[entry] == track) begin
        found = 1'b1;
        break;
      end
    end
    if (!found)
      report_error($sformatf("record %h received in cycle %0d carries track %h, which the model never accepts",
                             record, at_cycle, track));

    // check the time distance
    distance = time_diff(track[31:16], candidate[63:48]);
    if (distance < 0)
      distance = -distance;
    if (distance > match_half)
      report_error($sformatf("record %h received in cycle %0d pairs times %0d apart, more than MATCH_HALF %0d",
                             record, at_cycle, distance, match_half));
  endfunction

  // advance the candidate order on an exact record
  function automatic void follow_candidate(logic [63:0] candidate);
    for (int unsigned entry = candidate_pointer; entry < source_transfers[SOURCE_CAND]; entry++) begin
      if (source_word(SOURCE_CAND, entry) == candidate) begin
        candidate_pointer = entry + 1;
        break;
      end
    end
  endfunction

  // take records from the monitor
  task automatic take_records(int unsigned count, bit exact);
    int unsigned waited;
    logic [95:0] record;
    logic [95:0] expected;
    int unsigned at_cycle;

    for (int unsigned taken = 0; taken < count; taken++) begin
      waited = 0;
      while (received.size() == 0) begin
        @(posedge clk);
        waited++;
        if (waited > RECORD_WAIT_CYCLES)
          abort_run($sformatf("record %0d of %0d not received in %0d cycles", taken + 1, count, RECORD_WAIT_CYCLES));
      end
      record = received.pop_front();
      at_cycle = received_cycle.pop_front();

      if (!exact) begin
        check_loose(record, at_cycle);
        records_loose++;
      end else if (expect_index >= entry_count[FILE_EXPECT]) begin
        report_error($sformatf("record %h received in cycle %0d is beyond the %0d of expect.hex",
                               record, at_cycle, entry_count[FILE_EXPECT]));
      end else begin
        expected = expected_record(expect_index);
        if (record !== expected)
          report_error($sformatf("record %0d received in cycle %0d is %h_%h_%h, expected %h_%h_%h%s",
                                 expect_index, at_cycle, record[95:64], record[63:32], record[31:0],
                                 expected[95:64], expected[63:32], expected[31:0],
                                 record[95:32] === expected[95:32] ? " (track differs)" : ""));
        follow_candidate(record[95:32]);
        expect_index++;
        records_exact++;
      end
    end
  endtask

  // station hit word
  function automatic logic [63:0] probe_hit(logic [15:0] time_value, logic [7:0] column, logic [7:0] row);
    return {32'h0, time_value, column, row};
  endfunction

  // candidate j of a probe, at the probe track's time
  function automatic logic [63:0] probe_candidate(int probe, int j, logic [15:0] time_value);
    return {time_value, 8'(probe), 8'(j), 32'hC0DE_0000};
  endfunction

  // Spacings of the probes, in cycles from the seed's offer
  // Each gives the offers of the station-1 hit and its later hit, of the station-3 hit and its later hit, of a pilot
  // seed (PROBE_NONE for none) and of the first candidate. The outer hits never come after the seed register is
  // loaded, so no probe seed waits for a hit that has not arrived.
  function automatic void probe_plan(int probe, output int hit1, output int later1, output int hit3,
                                     output int later3, output int pilot, output int first_candidate);
    case (probe)
      // all three stations in one cycle
      0: begin hit1 = 0; later1 = 1; hit3 = 0; later3 = 1; pilot = PROBE_NONE; first_candidate = -2; end
      // outer hits early, waiting at their ring heads for the seed
      1: begin hit1 = -8; later1 = -7; hit3 = -6; later3 = -5; pilot = PROBE_NONE; first_candidate = -1; end
      // station 1 one cycle behind the seed
      2: begin hit1 = 1; later1 = 2; hit3 = 0; later3 = 1; pilot = PROBE_NONE; first_candidate = -3; end
      // A pilot seed ahead of the seed, with no hit in its coincidence window, is compared at once and admits both
      // outer hits as look-ahead entries, so the seed itself is complete in its first cycle in the seed register.
      default: begin hit1 = -1; later1 = 0; hit3 = -1; later3 = 0; pilot = -1; first_candidate = -4; end
    endcase
  endfunction

  // Seed-to-track probes
  // Run at the end of the workload, with the block drained and match_ready high, so that nothing stalls. Each probe
  // sends a station-1 hit, a seed and a station-3 hit that form one accepted triplet (table index 127 of the
  // workload's table), and later outer hits so that the seed waits for no further hit. From before its track can
  // arrive, one candidate per cycle at the probe track's time follows. The first record that pairs a candidate with
  // the probe track tells the first compare that saw the track in the store: that candidate's transfer + C. The
  // seed sat in the seed register from its transfer + R. The probe times lie PROBE_STEP apart from each other and
  // from the last seed, so no earlier track is in range of a probe candidate and no earlier hit pairs with a probe.
  task automatic run_probes();
    logic [15:0] reference;
    logic [15:0] probe_time;
    logic [15:0] track_time;
    logic [95:0] record;
    int          hit1;
    int          later1;
    int          hit3;
    int          later3;
    int          pilot;
    int          first_candidate;
    int unsigned seed_offer;
    int unsigned planned [0:3][$];
    int unsigned waited;
    int          first;
    int          count;
    int          found;
    int          distance;
    int          latency;
    int          figure;
    bit          measured;
    int unsigned seed_register;
    int unsigned arrival;

    // The block must be quiet, and match_ready stays high.
    ready_mode = 0;
    match_ready = 1'b1;
    wait_cycles(4);
    for (int source = 0; source < 4; source++)
      if (ready_now[source] !== 1'b1)
        report_error($sformatf("probes: ready of source %0d is low, the block is not idle", source));
    received.delete();
    received_cycle.delete();

    // start one step after the last seed
    reference = entry_count[2] > 0 ? source_word(1, entry_count[2] - 1)[31:16] : 16'h0;
    figure = 0;
    measured = 1'b1;
    probe_mode = 1'b1;

    for (int probe = 0; probe < PROBE_COUNT; probe++) begin
      probe_time = reference + 16'(PROBE_STEP * (probe + 1));

      // no track that the store may still hold is in range of the probe's candidates
      for (int entry = int'(entry_count[FILE_TRACKS]) - 12; entry < int'(entry_count[FILE_TRACKS]); entry++) begin
        if (entry >= 0) begin
          distance = time_diff(track_words[entry][31:16], probe_time);
          if (distance < 0)
            distance = -distance;
          if (distance <= 4096)
            report_error($sformatf("probe %0d: time %h lies within 4096 of track %h", probe, probe_time,
                                   track_words[entry]));
        end
      end

      // queue the words
      probe_plan(probe, hit1, later1, hit3, later3, pilot, first_candidate);
      seed_offer = cycle + PROBE_LEAD_CYCLES;
      for (int source = 0; source < 4; source++) begin
        probe_word[source].delete();
        probe_offer[source].delete();
        probe_sent[source].delete();
        planned[source].delete();
      end
      probe_word[0].push_back(probe_hit(probe_time - 16'd2, 8'd100, 8'd101));
      planned[0].push_back(seed_offer + hit1);
      probe_word[0].push_back(probe_hit(probe_time + 16'(PROBE_LATER), 8'd100, 8'd101));
      planned[0].push_back(seed_offer + later1);
      if (pilot != PROBE_NONE) begin
        probe_word[1].push_back(probe_hit(probe_time - 16'(PROBE_PILOT), 8'd100, 8'd100));
        planned[1].push_back(seed_offer + pilot);
      end
      probe_word[1].push_back(probe_hit(probe_time, 8'd100, 8'd100));
      planned[1].push_back(seed_offer);
      probe_word[2].push_back(probe_hit(probe_time + 16'd2, 8'd100, 8'd100));
      planned[2].push_back(seed_offer + hit3);
      probe_word[2].push_back(probe_hit(probe_time + 16'(PROBE_LATER), 8'd100, 8'd100));
      planned[2].push_back(seed_offer + later3);
      for (int j = 0; j < PROBE_CANDIDATES; j++) begin
        probe_word[SOURCE_CAND].push_back(probe_candidate(probe, j, probe_time));
        planned[SOURCE_CAND].push_back(seed_offer + first_candidate + j);
      end
      for (int source = 0; source < 4; source++)
        foreach (planned[source][i])
          probe_offer[source].push_back(planned[source][i]);

      // send, then let the records come
      waited = 0;
      while (probe_word[0].size() + probe_word[1].size() + probe_word[2].size() + probe_word[SOURCE_CAND].size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > 2 * HOLD_WAIT_CYCLES)
          abort_run($sformatf("probe %0d: words not sent in %0d cycles", probe, waited));
      end
      wait_cycles(PROBE_SETTLE_CYCLES);

      // every word must have gone in the cycle of its offer
      for (int source = 0; source < 4; source++)
        foreach (planned[source][i])
          if (probe_sent[source][i] != planned[source][i])
            report_error($sformatf("probe %0d: word %0d of source %0d offered in cycle %0d went in cycle %0d",
                                   probe, i, source, planned[source][i], probe_sent[source][i]));

      // the records: from the first candidate that met the track, every later candidate in order
      first = -1;
      count = 0;
      while (received.size() > 0) begin
        record = received.pop_front();
        void'(received_cycle.pop_front());
        found = -1;
        for (int j = 0; j < PROBE_CANDIDATES; j++)
          if (record[95:32] == probe_candidate(probe, j, probe_time))
            found = j;
        track_time = record[31:16];
        if (found < 0) begin
          report_error($sformatf("probe %0d: record %h carries no probe candidate", probe, record));
        end else if (track_time != probe_time) begin
          report_error($sformatf("probe %0d: record %h carries track %h, not the probe track at %h",
                                 probe, record, record[31:0], probe_time));
        end else begin
          if (first < 0)
            first = found;
          else if (found != first + count)
            report_error($sformatf("probe %0d: record of candidate %0d after %0d records from candidate %0d",
                                   probe, found, count, first));
          count++;
        end
      end

      if (first < 0) begin
        report_error($sformatf("probe %0d: no record pairs any of %0d candidates with the probe track",
                               probe, PROBE_CANDIDATES));
        measured = 1'b0;
      end else begin
        if (first == 0)
          report_error($sformatf("probe %0d: the first candidate already met the track, so its arrival is unbounded",
                                 probe));
        if (count != PROBE_CANDIDATES - first)
          report_error($sformatf("probe %0d: %0d records from candidate %0d, expected %0d", probe, count, first,
                                 PROBE_CANDIDATES - first));
        seed_register = probe_sent[1][probe_sent[1].size() - 1] + RING_TO_SEED_CYCLES;
        arrival = probe_sent[SOURCE_CAND][first] + CAND_TO_COMPARE_CYCLES;
        latency = int'(arrival) - int'(seed_register);
        $display("[%0d] probe %0d at %h: seed register in cycle %0d, track met by candidate %0d compared in cycle %0d, %0d cycles",
                 cycle, probe, probe_time, seed_register, first, arrival, latency);
        if (latency > figure)
          figure = latency;
      end
    end
    probe_mode = 1'b0;

    if (measured) begin
      $display("FIGURE seed_to_track_cycles %0d", figure);
      if (figure > SEED_TO_TRACK_LIMIT)
        report_error($sformatf("seed_to_track_cycles %0d is above the limit of %0d", figure, SEED_TO_TRACK_LIMIT));
    end
  endtask

  // finish the script
  task automatic end_script();
    int unsigned left;

    // let the candidate stream finish
    while (source_remaining[SOURCE_CAND] > 0)
      @(posedge clk);

    // take the expected records not yet checked
    left = entry_count[FILE_EXPECT] - expect_index;
    if (left > 0) begin
      $display("[%0d] waiting for the last %0d expected records", cycle, left);
      take_records(left, 1'b1);
    end

    // let extra records show
    wait_cycles(DRAIN_CYCLES);
    if (received.size() > 0) begin
      report_error($sformatf("%0d records received beyond those expected, first %h in cycle %0d",
                             received.size(), received[0], received_cycle[0]));
    end
    $display("[%0d] sent %0d, %0d, %0d hits and %0d candidates, received %0d records",
             cycle, source_transfers[0], source_transfers[1], source_transfers[2],
             source_transfers[SOURCE_CAND], records_received);

    // measure the seed-to-track latency after the workload's window
    if (steady_closed)
      run_probes();
    finish_run();
  endtask

  // run one command
  task automatic run_command(int unsigned opcode, logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] result;
    int unsigned start;
    real         rate;
    real         slowest;

    case (opcode)
      OP_WAIT: begin
        wait_cycles(a);
      end

      OP_CFG_WRITE: begin
        cfg_write(a[7:0], b);
      end

      OP_CFG_READ: begin
        cfg_access(1'b0, a[7:0], 32'h0, result);
        if ((result & c) !== (b & c))
          report_error($sformatf("read of %h gives %h, expected %h under mask %h", a[7:0], result, b, c));
      end

      OP_SEND_HITS: begin
        send_hits(a, b, c);
      end

      // The candidate stream runs alongside the commands that follow, so
      // that candidates can meet a hit stream.
      OP_SEND_CANDS: begin
        source_remaining[SOURCE_CAND] += a;
      end

      OP_EXPECT_RECORDS: begin
        take_records(a, 1'b1);
      end

      OP_FLUSH: begin
        cfg_write(ADDR_CTRL, 32'h1);
        start = cycle;
        do begin
          if (cycle - start > FLUSH_WAIT_CYCLES)
            abort_run($sformatf("CTRL.FLUSH still set after %0d cycles", FLUSH_WAIT_CYCLES));
          cfg_access(1'b0, ADDR_CTRL, 32'h0, result);
        end while (result[0] !== 1'b0);
        $display("[%0d] flush done after %0d cycles", cycle, cycle - start);
      end

      OP_LOAD_TABLE: begin
        if (!table_present)
          abort_run("LOAD_TABLE without table.hex");
        cfg_write(ADDR_TABLE_ADDR, 32'h0);
        for (int address = 0; address < 256; address++)
          cfg_write(ADDR_TABLE_DATA, table_words[address]);
        $display("[%0d] table loaded", cycle);
      end

      OP_RESET_CORE, OP_RESET_CFG: begin
        reset_kind = opcode == OP_RESET_CORE ? KIND_CORE : KIND_CFG;
        reset_before = a;
        reset_low = b == 0 ? 1 : b;
        reset_phase = PHASE_ARMED;
        post_read_state = READ_NONE;
      end

      OP_READY_MODE: begin
        ready_mode = a;
        ready_random = b ^ 32'h9E37_79B9;
        if (ready_random == 0)
          ready_random = 32'h1;
        ready_step = 0;
        ready_low_cycles = b;
        if (a > 3)
          report_error($sformatf("READY_MODE %0d is not defined", a));
      end

      OP_LOOSE_RECORDS: begin
        take_records(a, 1'b0);
      end

      OP_STEADY: begin
        if (a != 0) begin
          steady_cycle = cycle;
          for (int source = 0; source < 3; source++)
            steady_transfers[source] = source_transfers[source];
          $display("FIGURE workload_begin_ns %.3f", $realtime);
        end else begin
          $display("FIGURE workload_end_ns %.3f", $realtime);
          steady_closed = 1'b1;
          slowest = 0.0;
          for (int source = 0; source < 3; source++) begin
            rate = real'(source_transfers[source] - steady_transfers[source]) /
                   real'(cycle - steady_cycle > 0 ? cycle - steady_cycle : 1);
            $display("station %0d accepted %0d hits in %0d cycles", source + 1,
                     source_transfers[source] - steady_transfers[source], cycle - steady_cycle);
            if (source == 0 || rate < slowest)
              slowest = rate;
          end

          // truncate so that a rate just below one never prints as one
          $display("FIGURE hit_rate %.4f", $floor(slowest * 10000.0) / 10000.0);
        end
      end

      OP_DISCARD: begin
        wait_cycles(a);
        records_discarded += received.size();
        $display("[%0d] discarded %0d records", cycle, received.size());
        received.delete();
        received_cycle.delete();
      end

      OP_IDLE: begin
        if (a != 0)
          $display("FIGURE idle_begin_ns %.3f", $realtime);
        else
          $display("FIGURE idle_end_ns %.3f", $realtime);
      end

      default: begin
        abort_run($sformatf("unknown opcode %h", opcode));
      end
    endcase
  endtask

  function automatic string command_name(int unsigned opcode);
    case (opcode)
      OP_END: return "END";
      OP_WAIT: return "WAIT";
      OP_CFG_WRITE: return "CFG_WRITE";
      OP_CFG_READ: return "CFG_READ";
      OP_SEND_HITS: return "SEND_HITS";
      OP_SEND_CANDS: return "SEND_CANDS";
      OP_EXPECT_RECORDS: return "EXPECT_RECORDS";
      OP_FLUSH: return "FLUSH";
      OP_LOAD_TABLE: return "LOAD_TABLE";
      OP_RESET_CORE: return "RESET_CORE";
      OP_RESET_CFG: return "RESET_CFG";
      OP_READY_MODE: return "READY_MODE";
      OP_LOOSE_RECORDS: return "LOOSE_RECORDS";
      OP_STEADY: return "STEADY";
      OP_DISCARD: return "DISCARD";
      OP_IDLE: return "IDLE";
      default: return "UNKNOWN";
    endcase
  endfunction

  // main sequence
  initial begin
    logic [31:0] opcode;

    // clear the driver state
    for (int source = 0; source < 4; source++) begin
      source_valid[source] = 1'b0;
      source_data[source] = '0;
      source_next[source] = 0;
      source_remaining[source] = 0;
      source_loaded[source] = 1'b0;
      source_gap_left[source] = 0;
      source_hold[source] = 0;
      source_transfers[source] = 0;
      source_since_reset[source] = 0;
      ready_now[source] = 1'b0;
    end
    for (int source = 0; source < 3; source++)
      steady_transfers[source] = 0;
    foreach (entry_count[i])
      entry_count[i] = 0;

    // read the plusargs
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME given");
      wait (0);
    end
    $display("test %s, clk period %.3f ns, cycle limit %0d", test_name, clk_period_ns, cycle_limit);

    if (!load_case())
      wait (0);

    // wait for both resets to be released
    while (!core_running || !cfg_running)
      @(posedge clk);
    wait_cycles(4);
    $display("[%0d] out of reset", cycle);

    // run the script
    for (int unsigned index = 0; index < entry_count[FILE_SCRIPT]; index++) begin
      command_index = index;
      opcode = script_words[4 * index];
      if (index < 500 || index % 100 == 0)
        $display("[%0d] command %0d %s %0h %0h %0h", cycle, index, command_name(opcode),
                 script_words[4 * index + 1], script_words[4 * index + 2], script_words[4 * index + 3]);
      if (opcode == OP_END) begin
        end_script();
        wait (0);
      end
      run_command(opcode, script_words[4 * index + 1], script_words[4 * index + 2],
                  script_words[4 * index + 3]);
    end
    abort_run("script ends without END");
  end

endmodule
