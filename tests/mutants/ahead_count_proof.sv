// Look-ahead count invariant of one window

module ahead_count_proof #(
  parameter int STATION = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        hold,
  input  logic        flush_active,
  input  logic        flush_clear,
  input  logic [7:0]  time_half,
  input  logic [7:0]  col_half,
  input  logic [7:0]  row_half,
  input  logic        seed_head_valid,
  input  logic [31:0] seed_head_data,
  input  logic        seed_empty,
  input  logic [15:0] seed_newest_time,
  input  logic        outer1_head_valid,
  input  logic [31:0] outer1_head_data,
  input  logic        outer1_empty,
  input  logic [15:0] outer1_newest_time,
  input  logic        outer3_head_valid,
  input  logic [31:0] outer3_head_data,
  input  logic        outer3_empty,
  input  logic [15:0] outer3_newest_time
);

  localparam int ENTRIES = 17;
  localparam int STEP_LIMIT = 8000;
  localparam int RETIRE_LIMIT = -4096;

  // Station 1 is window 0 of btt_window, station 3 is window 1
  localparam int WINDOW = STATION == 1 ? 0 : 1;

  if (STATION != 1 && STATION != 3) begin : g_station_check
    $error("STATION must be 1 or 3");
  end

  logic                     seed_head_pop;
  logic                     outer1_head_pop;
  logic                     outer3_head_pop;
  logic [ENTRIES-1:0][31:0] window1_data;
  logic [ENTRIES-1:0][31:0] window3_data;
  logic                     compare_valid;
  logic [31:0]              compare_seed;
  logic [ENTRIES-1:0]       compare_match1;
  logic [ENTRIES-1:0]       compare_match3;
  logic                     compare_over2;
  logic                     seed_compared;
  logic                     busy;

  btt_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .hold              (hold),
    .flush_active      (flush_active),
    .flush_clear       (flush_clear),
    .time_half         (time_half),
    .col_half          (col_half),
    .row_half          (row_half),
    .seed_head_valid   (seed_head_valid),
    .seed_head_data    (seed_head_data),
    .seed_head_pop     (seed_head_pop),
    .seed_empty        (seed_empty),
    .seed_newest_time  (seed_newest_time),
    .outer1_head_valid (outer1_head_valid),
    .outer1_head_data  (outer1_head_data),
    .outer1_head_pop   (outer1_head_pop),
    .outer1_empty      (outer1_empty),
    .outer1_newest_time (outer1_newest_time),
    .outer3_head_valid (outer3_head_valid),
    .outer3_head_data  (outer3_head_data),
    .outer3_head_pop   (outer3_head_pop),
    .outer3_empty      (outer3_empty),
    .outer3_newest_time (outer3_newest_time),
    .window1_data      (window1_data),
    .window3_data      (window3_data),
    .compare_valid     (compare_valid),
    .compare_seed      (compare_seed),
    .compare_match1    (compare_match1),
    .compare_match3    (compare_match3),
    .compare_over2     (compare_over2),
    .seed_compared     (seed_compared),
    .busy              (busy)
  );

  // Name the window state and the head of its ring
  logic               seed_valid;
  logic [15:0]        seed_time;
  logic [8:0]         after_bound;
  logic [8:0]         before_bound;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] later;
  logic [15:0]        entry_time [ENTRIES];
  logic               head_valid;
  logic [15:0]        head_time;
  logic               head_enter;
  logic               head_empty;

  assign seed_valid = u_window.seed_valid;
  assign seed_time = u_window.seed_data[31:16];
  assign after_bound = u_window.seed_after_bound;
  assign before_bound = u_window.seed_before_bound;
  assign valid = u_window.gen_station[WINDOW].valid_bits;
  assign later = u_window.gen_station[WINDOW].later_bits;
  assign head_valid = STATION == 1 ? outer1_head_valid : outer3_head_valid;
  assign head_time = STATION == 1 ? outer1_head_data[31:16] : outer3_head_data[31:16];
  assign head_enter = u_window.admit[WINDOW];
  assign head_empty = STATION == 1 ? outer1_empty : outer3_empty;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_time[i] = u_window.gen_station[WINDOW].data_bits[i][31:16];
  end

  // Offsets as signed differences modulo 2^16, widened so that sums do not wrap
  function automatic logic signed [19:0] offset(input logic [15:0] time_value, input logic [15:0] reference);
    logic [15:0] difference;
    difference = time_value - reference;
    return 20'(signed'(difference));
  endfunction

  logic signed [19:0] entry_offset [ENTRIES];
  logic signed [19:0] head_offset;
  logic signed [19:0] head_step;
  logic signed [19:0] seed_step;
  logic signed [19:0] half;
  logic signed [19:0] next_offset [ENTRIES];
  logic signed [19:0] head_next_offset;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_offset[i] = offset(entry_time[i], seed_time);
      next_offset[i] = offset(entry_time[i], seed_head_data[31:16]);
    end
    head_next_offset = offset(head_time, seed_head_data[31:16]);
    head_offset = offset(head_time, seed_time);
    head_step = offset(head_time, entry_time[0]);
    seed_step = offset(seed_head_data[31:16], seed_time);
    half = 20'(time_half);
  end

  // Take the time flags as signed offsets
  // The flag logic is cut from the window, and the time-flag lemma shows that it gives these values.
  function automatic logic [2:0] offset_flags(input logic signed [19:0] difference, input logic [7:0] half_width);
    logic signed [19:0] limit;
    limit = 20'(half_width);
    return {difference < RETIRE_LIMIT, difference >= -limit && difference <= limit, difference > limit};
  endfunction

  logic bounds_set;

  assign bounds_set = after_bound == {1'b0, seed_time[7:0]} + {1'b0, time_half} + 9'd1
                    && before_bound == {1'b0, seed_time[7:0]} + 9'd256 - {1'b0, time_half};

  always_comb begin
    assume (u_window.gen_station[WINDOW].head_next_flags == offset_flags(head_next_offset, time_half));
    if (bounds_set) begin
      assume (u_window.gen_station[WINDOW].head_flags == offset_flags(head_offset, time_half));
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_flags
    always_comb begin
      assume (u_window.gen_station[WINDOW].gen_entry[i].flags == offset_flags(next_offset[i], time_half));
    end
  end

  // State the modular identities of the offsets
  // Each holds for any 16-bit times, as the time-flag lemma shows, and is assumed here only to spare the solver
  // from deriving 16-bit sums again for every entry.
  function automatic logic in_range(input logic signed [19:0] value);
    return value >= -20'sd32768 && value <= 20'sd32767;
  endfunction

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (in_range(entry_offset[i] - seed_step)) begin
        assume (next_offset[i] == entry_offset[i] - seed_step);
      end
    end
    if (in_range(head_offset - seed_step)) begin
      assume (head_next_offset == head_offset - seed_step);
    end
    if (in_range(entry_offset[0] + head_step)) begin
      assume (head_offset == entry_offset[0] + head_step);
    end
  end

  // Carry each offset into the next cycle
  // An offset of a shifted entry, or of the seed that loads, is the offset that was formed one cycle before for the
  // same two times. Stating this spares the solver from forming the same 16-bit difference again.
  logic [ENTRIES-1:0][15:0] time_before;
  logic [15:0]              head_time_before;
  logic [15:0]              seed_time_before;
  logic [15:0]              next_seed_time_before;
  logic [ENTRIES-1:0][19:0] offset_before;
  logic [ENTRIES-1:0][19:0] next_offset_before;
  logic [19:0]              head_offset_before;
  logic [19:0]              head_next_offset_before;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      time_before[i] <= entry_time[i];
      offset_before[i] <= entry_offset[i];
      next_offset_before[i] <= next_offset[i];
    end
    head_time_before <= head_time;
    seed_time_before <= seed_time;
    next_seed_time_before <= seed_head_data[31:16];
    head_offset_before <= head_offset;
    head_next_offset_before <= head_next_offset;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (seed_time == seed_time_before && entry_time[i] == time_before[i]) begin
        assume (entry_offset[i] == offset_before[i]);
      end
      if (seed_time == next_seed_time_before && entry_time[i] == time_before[i]) begin
        assume (entry_offset[i] == next_offset_before[i]);
      end
      if (i > 0) begin
        if (seed_time == seed_time_before && entry_time[i] == time_before[i - 1]) begin
          assume (entry_offset[i] == offset_before[i - 1]);
        end
        if (seed_time == next_seed_time_before && entry_time[i] == time_before[i - 1]) begin
          assume (entry_offset[i] == next_offset_before[i - 1]);
        end
      end
    end
    if (seed_time == seed_time_before && entry_time[0] == head_time_before) begin
      assume (entry_offset[0] == head_offset_before);
    end
    if (seed_time == next_seed_time_before && entry_time[0] == head_time_before) begin
      assume (entry_offset[0] == head_next_offset_before);
    end
  end

  // Start in reset
  logic       first = 1'b1;
  logic [7:0] half_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    half_before <= time_half;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Keep the inputs to the operating conditions
  always_comb begin
    // Run in functional mode, with every clock gate on its enable
    assume (!test_en);

    // Change COINC only while the window is idle
    if (!first && (seed_valid || valid != '0)) begin
      assume (time_half == half_before);
    end

    // Clear the windows only once the seed stage and ring 2 are empty
    if (flush_clear) begin
      assume (!seed_valid && !seed_head_valid);
    end

    // Show a head only on a ring that holds a word
    if (head_valid) begin
      assume (!head_empty);
    end

    // Take seeds in time order, at most 8000 apart
    if ((seed_valid || valid != '0) && seed_head_valid) begin
      assume (seed_step >= 0 && seed_step <= STEP_LIMIT);
    end

    // Admit a hit only after the newest entry, and less than half a wrap ahead of the seed
    // Both are counted without wrap from the newest valid entry. An empty window needs no bound, because every
    // flag of a first entry is taken from its signed offset alone.
    if (head_enter && valid[0]) begin
      assume (head_step >= 0 && in_range(entry_offset[0] + head_step));
    end
  end

  // Check the window against its seed
  // Each bit of holds is one group of the invariant. run.sh proves the groups one at a time: all of them in the
  // first cycle after reset, and each group in a cycle that follows one in which all of them hold. Groups 1 to 4
  // are proven entry by entry, through detail1 to detail4, because the solver takes far longer on them whole.
  (* keep *) logic [6:0]         holds;
  (* keep *) logic [ENTRIES-1:0] detail1;
  (* keep *) logic [ENTRIES-1:0] detail2;
  (* keep *) logic [ENTRIES-1:0] detail3;
  (* keep *) logic [ENTRIES-2:0] detail4;

  always_comb begin
    holds = '1;
    detail1 = '1;
    detail2 = '1;
    detail3 = '1;
    detail4 = '1;
    if (seed_valid && !bounds_set) holds[0] = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && entry_offset[i] < RETIRE_LIMIT) holds[1] = 1'b0;
      if (valid[i] && entry_offset[i] < RETIRE_LIMIT) detail1[i] = 1'b0;
      if (seed_valid && later[i] != (valid[i] && entry_offset[i] > half)) holds[2] = 1'b0;
      if (seed_valid && later[i] != (valid[i] && entry_offset[i] > half)) detail2[i] = 1'b0;
      if (valid[i] && i >= 4 && entry_offset[i] > half) holds[3] = 1'b0;
      if (valid[i] && i >= 4 && entry_offset[i] > half) detail3[i] = 1'b0;
    end
    for (int i = 0; i < ENTRIES - 1; i++) begin
      if (valid[i + 1] && !(valid[i] && entry_offset[i] >= entry_offset[i + 1])) holds[4] = 1'b0;
      if (valid[i + 1] && !(valid[i] && entry_offset[i] >= entry_offset[i + 1])) detail4[i] = 1'b0;
      if (seed_valid && later[i + 1] && !later[i]) holds[5] = 1'b0;
    end
    if (seed_valid && later[ENTRIES-1:4] != '0) holds[6] = 1'b0;
  end

endmodule
