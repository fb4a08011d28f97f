// Look-ahead invariant of one window

module ahead_count_proof #(
  parameter int STATION = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             hold,
  input  logic             flush_active,
  input  logic             flush_clear,
  input  logic [7:0]       time_half,
  input  logic [7:0]       col_half,
  input  logic [7:0]       row_half,
  input  logic             seed_head_valid,
  input  logic [31:0]      seed_head_data,
  input  logic [15:0]      seed_head_epoch,
  input  logic [1:0]       seed_head_realigned,
  input  logic             outer1_head_valid,
  input  logic [31:0]      outer1_head_data,
  input  logic             outer1_empty,
  input  logic [15:0]      outer1_head_epoch,
  input  logic             outer1_head_realigned,
  input  logic             outer3_head_valid,
  input  logic [31:0]      outer3_head_data,
  input  logic             outer3_empty,
  input  logic [15:0]      outer3_head_epoch,
  input  logic             outer3_head_realigned,
  input  logic [1:0][15:0] offset_old,
  input  logic [1:0][15:0] offset_new,
  input  logic [1:0]       offset_raised,
  input  logic [1:0]       realign,
  input  logic             offset_loaded
);

  localparam int ENTRIES = 17;
  localparam int STEP_LIMIT = 8000;
  localparam int WRAP_LIMIT = 16384;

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

  btt_window u_window (.*);

  // Name the window state and the head of its ring
  logic                    seed_valid;
  logic [15:0]             seed_time;
  logic [15:0]             seed_epoch;
  logic [15:0]             next_time;
  logic [ENTRIES-1:0]      valid;
  logic [ENTRIES-1:0]      later;
  logic [15:0]             entry_time [ENTRIES];
  logic [1:0]              lag [ENTRIES];
  logic [15:0]             newest_epoch;
  logic                    head_valid;
  logic [15:0]             head_time;
  logic [15:0]             head_epoch;
  logic                    head_empty;
  logic [15:0]             offset;
  logic                    bounds_set;

  assign seed_valid = u_window.seed_valid;
  assign seed_time = u_window.seed_data[31:16];
  assign seed_epoch = u_window.seed_epoch;
  assign next_time = seed_head_data[31:16];
  assign valid = u_window.gen_station[WINDOW].valid_bits;
  assign later = u_window.gen_station[WINDOW].later_bits;
  assign newest_epoch = u_window.gen_station[WINDOW].newest_epoch;
  assign head_valid = STATION == 1 ? outer1_head_valid : outer3_head_valid;
  assign head_time = STATION == 1 ? outer1_head_data[31:16] : outer3_head_data[31:16];
  assign head_epoch = STATION == 1 ? outer1_head_epoch : outer3_head_epoch;
  assign head_empty = STATION == 1 ? outer1_empty : outer3_empty;
  assign offset = offset_new[WINDOW];
  assign bounds_set = u_window.seed_after_bound == {1'b0, seed_time[7:0]} + {1'b0, time_half} + 9'd1
                    && u_window.seed_before_bound == {1'b0, seed_time[7:0]} + 9'd256 - {1'b0, time_half};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_time[i] = u_window.gen_station[WINDOW].data_bits[i][31:16];
    assign lag[i] = newest_epoch[1:0] - u_window.gen_station[WINDOW].epoch_bits[i];
  end

  // Whole distances
  // A distance is 65536 times a wrap difference plus a time difference. The wrap difference is taken in 16 bits, as
  // the block keeps it, and widened, so that every sum below is exact.
  function automatic logic signed [35:0] whole(input logic [15:0] wraps, input logic [1:0] lag_wraps,
                                               input logic [15:0] time_value, input logic [15:0] reference);
    logic signed [35:0] wide_wraps;
    wide_wraps = 36'(signed'(wraps)) - 36'(lag_wraps);
    return (wide_wraps <<< 16) + 36'(time_value) - 36'(reference);
  endfunction

  function automatic logic near(input logic [15:0] wraps);
    return signed'(wraps) >= -16'(WRAP_LIMIT) && signed'(wraps) <= 16'(WRAP_LIMIT);
  endfunction

  logic [15:0]        seed_wraps;
  logic [15:0]        next_wraps;
  logic [15:0]        head_wraps;
  logic [15:0]        head_next_wraps;
  logic signed [35:0] distance [ENTRIES];
  logic signed [35:0] next_distance [ENTRIES];
  logic signed [35:0] behind [ENTRIES];
  logic signed [35:0] head_distance;
  logic signed [35:0] head_next_distance;
  logic signed [35:0] head_step;
  logic signed [35:0] seed_step;
  logic signed [35:0] half;

  assign seed_wraps = newest_epoch + offset - seed_epoch;
  assign next_wraps = newest_epoch + offset - seed_head_epoch;
  assign head_wraps = head_epoch + offset - seed_epoch;
  assign head_next_wraps = head_epoch + offset - seed_head_epoch;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      distance[i] = whole(seed_wraps, lag[i], entry_time[i], seed_time);
      next_distance[i] = whole(next_wraps, lag[i], entry_time[i], next_time);
      behind[i] = whole({14'd0, lag[i]}, 2'd0, entry_time[0], entry_time[i]);
    end
    head_distance = whole(head_wraps, 2'd0, head_time, seed_time);
    head_next_distance = whole(head_next_wraps, 2'd0, head_time, next_time);
    head_step = whole(head_epoch - newest_epoch, 2'd0, head_time, entry_time[0]);
    seed_step = whole(seed_head_epoch - seed_epoch, 2'd0, next_time, seed_time);
    half = 36'(time_half);
  end

  // Take the time flags from the whole distances
  // The flag logic is cut from the window, and the time-flag lemma shows that it gives these values while the wrap
  // differences are near.
  function automatic logic [1:0] distance_flags(input logic signed [35:0] difference, input logic signed [35:0] limit);
    return {difference >= -limit && difference <= limit, difference > limit};
  endfunction

  // Take the registered signs of the head's wrap counts as group 6 gives them
  function automatic logic sign_kept(input logic sign, input logic [15:0] wraps);
    return sign == wraps[15] || wraps == 16'hFFFF || wraps == 16'h0000 || wraps == 16'h0001;
  endfunction

  logic        one_offset;
  logic        head_stale;
  logic        spill_fresh;
  logic [1:0]  head_sign;
  logic [1:0]  head_next_sign;
  logic [15:0] head_wraps_old;
  logic [15:0] head_wraps_new;
  logic [15:0] head_next_wraps_old;
  logic [15:0] head_next_wraps_new;
  logic        head_signs_kept;
  logic        head_next_signs_kept;

  assign one_offset = offset_old[WINDOW] == offset_new[WINDOW];
  assign head_stale = u_window.head_stale;
  assign spill_fresh = u_window.spill_fresh;
  assign head_sign = u_window.gen_station[WINDOW].head_sign;
  assign head_next_sign = u_window.gen_station[WINDOW].head_next_sign;
  assign head_wraps_old = head_epoch + offset_old[WINDOW] - seed_epoch;
  assign head_wraps_new = head_epoch + offset_new[WINDOW] - seed_epoch;
  assign head_next_wraps_old = head_epoch + offset_old[WINDOW] - seed_head_epoch;
  assign head_next_wraps_new = head_epoch + offset_new[WINDOW] - seed_head_epoch;
  assign head_signs_kept = sign_kept(head_sign[0], head_wraps_old) && sign_kept(head_sign[1], head_wraps_new);
  assign head_next_signs_kept = sign_kept(head_next_sign[0], head_next_wraps_old)
                             && sign_kept(head_next_sign[1], head_next_wraps_new);

  always_comb begin
    if (one_offset && near(head_next_wraps) && head_next_signs_kept) begin
      assume (u_window.gen_station[WINDOW].head_next_flags[1:0] == distance_flags(head_next_distance, half));
    end
    if (one_offset && near(head_wraps) && head_signs_kept) begin
      assume (u_window.gen_station[WINDOW].head_far[0] == (head_distance >= 36'sd32768));
      if (bounds_set) begin
        assume (u_window.gen_station[WINDOW].head_flags[1:0] == distance_flags(head_distance, half));
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_flags
    always_comb begin
      if (one_offset && near(next_wraps)) begin
        assume (u_window.gen_station[WINDOW].gen_entry[i].exact[1:0] == distance_flags(next_distance[i], half));
      end
    end
  end

  // Start in reset
  logic        first = 1'b1;
  logic [7:0]  half_before;
  logic        active;
  logic        active_before;
  logic [15:0] offset_before;
  logic        reset_before;
  logic        flush_before;
  logic        loaded_before;
  logic [15:0] head_epoch_before;
  logic [15:0] next_epoch_before;
  logic [1:0]  offsets_raised_before;
  logic [1:0][15:0] offsets_before;

  assign active = valid != '0 || (seed_valid && head_valid);

  always_ff @(posedge clk) begin
    first <= 1'b0;
    half_before <= time_half;
    active_before <= active;
    offset_before <= offset;
    reset_before <= !rst_n;
    flush_before <= flush_clear;
    loaded_before <= offset_loaded;
    head_epoch_before <= head_epoch;
    next_epoch_before <= seed_head_epoch;
    offsets_raised_before <= offset_raised;
    offsets_before <= {offset_new[WINDOW], offset_old[WINDOW]};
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

    // Show the next hit of the station at the head, at most 8000 after the newest entry
    if (head_valid && valid[0]) begin
      assume (head_step >= 0 && head_step <= STEP_LIMIT);
    end

    // Keep one offset while the station has hits in the window or at the head
    if (active) begin
      assume (one_offset && !realign[WINDOW]);
    end
    if (!first && active && active_before) begin
      assume (offset == offset_before);
    end

    // Count the wraps along each ring head by at most one a cycle
    // Only a flush clear or a core reset takes a ring's wrap count back to 0, and both hold the head in the window.
    if (!first && !reset_before && !flush_before) begin
      assume (head_epoch - head_epoch_before <= 16'd1);
      assume (seed_head_epoch - next_epoch_before <= 16'd1);
    end

    // Keep the seed ring's wrap count 0 or 1 ahead of the last seed taken
    if (!spill_fresh) begin
      assume (seed_head_epoch - seed_epoch <= 16'd1);
    end

    // Change the offsets only in the cycle after offset_loaded
    if (!first && !reset_before && !loaded_before) begin
      assume ({offset_new[WINDOW], offset_old[WINDOW]} == offsets_before);
      assume (offset_raised[WINDOW] == offsets_raised_before[WINDOW]);
    end

    // Keep every compared hit within 16384 wraps of its seed
    if (valid[0]) begin
      assume (near(seed_wraps));
      if (seed_head_valid) begin
        assume (near(next_wraps));
      end
    end
    if (head_valid && seed_valid) begin
      assume (near(head_wraps));
    end
    if (head_valid && seed_head_valid) begin
      assume (near(head_next_wraps));
    end
  end

  // Check the window against its seed
  // Each bit of holds is one group of the invariant. run.sh proves the groups one at a time: all of them in the
  // first cycle after reset, and each group in a cycle that follows one in which all of them hold. Groups 1 to 3
  // are proven entry by entry, through detail1 to detail3, because the solver takes far longer on them whole.
  (* keep *) logic [6:0]         holds;
  (* keep *) logic [ENTRIES-1:0] detail1;
  (* keep *) logic [ENTRIES-1:0] detail2;
  (* keep *) logic [ENTRIES-1:0] detail3;

  always_comb begin
    detail1 = '1;
    detail2 = '1;
    detail3 = '1;
    if (valid[0] && lag[0] != 2'd0) detail1[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      if (valid[i] && !(valid[i - 1] && behind[i] - behind[i - 1] >= 0 && behind[i] - behind[i - 1] <= STEP_LIMIT
                        && behind[i] <= 36'(STEP_LIMIT * i))) begin
        detail1[i] = 1'b0;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (seed_valid && later[i] != (valid[i] && distance[i] > half)) detail2[i] = 1'b0;
      if (i >= 4 && valid[i] && distance[i] > half) detail3[i] = 1'b0;
    end

    holds = '1;
    if (seed_valid && !bounds_set) holds[0] = 1'b0;
    if (detail1 != '1) holds[1] = 1'b0;
    if (detail2 != '1) holds[2] = 1'b0;
    if (detail3 != '1) holds[3] = 1'b0;
    for (int i = 0; i < ENTRIES - 1; i++) begin
      if (seed_valid && later[i + 1] && !later[i]) holds[4] = 1'b0;
    end
    if (seed_valid && later[ENTRIES-1:4] != '0) holds[5] = 1'b0;
    if (seed_valid && head_valid && !head_stale && !(head_signs_kept && (!seed_head_valid || head_next_signs_kept))) begin
      holds[6] = 1'b0;
    end
  end

endmodule
