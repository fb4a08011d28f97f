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
  logic                    head_realigned;
  logic                    head_empty;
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
  assign head_realigned = STATION == 1 ? outer1_head_realigned : outer3_head_realigned;
  assign head_empty = STATION == 1 ? outer1_empty : outer3_empty;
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

  function automatic logic sign_kept(input logic sign, input logic [15:0] wraps);
    return wraps == 16'h0000 || wraps == 16'h0001 || wraps == 16'hFFFF || sign == wraps[15];
  endfunction

  // Pick the offset of each comparison
  // Across a realignment an entry and a seed take the entry's offset after a raise and the seed's after a drop, as
  // the window does. Version 0 is offset_old and version 1 offset_new.
  logic [1:0][15:0]   offsets;
  logic               raised;
  logic [ENTRIES-1:0] entry_version;
  logic [ENTRIES-1:0] next_version;
  logic [ENTRIES-1:0] versions;
  logic               head_version;
  logic               head_next_version;

  assign offsets = {offset_new[WINDOW], offset_old[WINDOW]};
  assign raised = offset_raised[WINDOW];
  assign versions = u_window.gen_station[WINDOW].version_bits;
  assign head_version = raised ? head_realigned : u_window.seed_realigned[WINDOW];
  assign head_next_version = raised ? head_realigned : seed_head_realigned[WINDOW];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_version
    assign entry_version[i] = raised ? u_window.gen_station[WINDOW].version_bits[i] : u_window.seed_realigned[WINDOW];
    assign next_version[i] = raised ? u_window.gen_station[WINDOW].version_bits[i] : seed_head_realigned[WINDOW];
  end

  logic [1:0][15:0]   seed_wraps;
  logic [1:0][15:0]   next_wraps;
  logic [1:0][15:0]   head_wraps;
  logic [1:0][15:0]   head_next_wraps;
  logic signed [35:0] distance [ENTRIES];
  logic signed [35:0] next_distance [ENTRIES];
  logic signed [35:0] behind [ENTRIES];
  logic signed [35:0] head_distance;
  logic signed [35:0] head_next_distance;
  logic signed [35:0] head_step;
  logic signed [35:0] seed_step;
  logic signed [35:0] half;

  for (genvar version = 0; version < 2; version++) begin : g_wraps
    assign seed_wraps[version] = newest_epoch + offsets[version] - seed_epoch;
    assign next_wraps[version] = newest_epoch + offsets[version] - seed_head_epoch;
    assign head_wraps[version] = head_epoch + offsets[version] - seed_epoch;
    assign head_next_wraps[version] = head_epoch + offsets[version] - seed_head_epoch;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      distance[i] = whole(seed_wraps[entry_version[i]], lag[i], entry_time[i], seed_time);
      next_distance[i] = whole(next_wraps[next_version[i]], lag[i], entry_time[i], next_time);
      behind[i] = whole({14'd0, lag[i]}, 2'd0, entry_time[0], entry_time[i]);
    end
    head_distance = whole(head_wraps[head_version], 2'd0, head_time, seed_time);
    head_next_distance = whole(head_next_wraps[head_next_version], 2'd0, head_time, next_time);
    head_step = whole(head_epoch - newest_epoch, 2'd0, head_time, entry_time[0]);
    seed_step = whole(seed_head_epoch - seed_epoch, 2'd0, next_time, seed_time);
    half = 36'(time_half);
  end

  // Take the time flags from the whole distances
  // The flag logic is cut from the window, and the time-flag lemma shows that it gives these values while the wrap
  // differences are near and, for the head, its sign registers agree with them.
  function automatic logic [1:0] distance_flags(input logic signed [35:0] difference, input logic signed [35:0] limit);
    return {difference >= -limit && difference <= limit, difference > limit};
  endfunction

  logic [1:0] head_sign_kept;
  logic [1:0] head_next_sign_kept;

  for (genvar version = 0; version < 2; version++) begin : g_sign
    assign head_sign_kept[version] = sign_kept(u_window.gen_station[WINDOW].head_sign[version], head_wraps[version]);
    assign head_next_sign_kept[version] = sign_kept(u_window.gen_station[WINDOW].head_next_sign[version],
                                                    head_next_wraps[version]);
  end

  always_comb begin
    if (near(head_next_wraps[0]) && near(head_next_wraps[1]) && head_next_sign_kept[head_next_version]) begin
      assume (u_window.gen_station[WINDOW].head_next_flags[1:0] == distance_flags(head_next_distance, half));
    end
    if (near(head_wraps[0]) && near(head_wraps[1]) && head_sign_kept[head_version]) begin
      assume (u_window.gen_station[WINDOW].head_far[0] == (head_distance >= 36'sd32768));
      if (bounds_set) begin
        assume (u_window.gen_station[WINDOW].head_flags[1:0] == distance_flags(head_distance, half));
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_flags
    always_comb begin
      if (near(next_wraps[0]) && near(next_wraps[1])) begin
        assume (u_window.gen_station[WINDOW].gen_entry[i].exact[1:0] == distance_flags(next_distance[i], half));
      end
    end
  end

  // Start in reset
  logic        first = 1'b1;
  logic [7:0]  half_before;
  logic        active;
  logic        active_before;
  logic [15:0] new_before;
  logic [15:0] old_before;
  logic        loaded_before;
  logic        realigned;
  logic        realign_before;
  logic        head_realigned_before;
  logic        seed_realigned_before;
  logic        clear_before;
  logic [15:0] head_epoch_before;
  logic [15:0] next_epoch_before;

  logic [15:0] offset_rise;

  assign active = valid != '0 || (seed_valid && head_valid);
  assign offset_rise = offset_new[WINDOW] - offset_old[WINDOW];

  always_ff @(posedge clk) begin
    first <= 1'b0;
    half_before <= time_half;
    active_before <= active;
    new_before <= offset_new[WINDOW];
    old_before <= offset_old[WINDOW];
    realign_before <= realign[WINDOW] && rst_n;
    head_realigned_before <= head_realigned;
    seed_realigned_before <= seed_head_realigned[WINDOW];
    loaded_before <= offset_loaded;
    clear_before <= flush_clear;
    head_epoch_before <= head_epoch;
    next_epoch_before <= seed_head_epoch;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Note a realignment of the station in this spill
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      realigned <= 1'b0;
    end else if (realign[WINDOW]) begin
      realigned <= 1'b1;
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

    // Take seeds in time order, at most 8000 apart, once the seed register holds one of the spill
    if (!u_window.spill_fresh && seed_head_valid) begin
      assume (seed_step >= 0 && seed_step <= STEP_LIMIT);
    end

    // Count the wraps along each ring head, one word at a time
    if (!first && rst_n && !clear_before) begin
      assume (head_epoch - head_epoch_before <= 16'd1 && seed_head_epoch - next_epoch_before <= 16'd1);
    end

    // Show the next hit of the station at the head, at most 8000 after the newest entry
    if (head_valid && valid[0]) begin
      assume (head_step >= 0 && head_step <= STEP_LIMIT);
    end

    // Change an offset only after btt_align flags the load, and realign only with a load
    if (!first && !loaded_before) begin
      assume (offset_new[WINDOW] == new_before && offset_old[WINDOW] == old_before);
    end
    if (realign[WINDOW]) begin
      assume (offset_loaded);
    end

    // Realign at most once in a spill, and keep the offset otherwise while the station has hits in play
    // Before the realignment both offsets are the first pair's, and the rings mark every word as realigned. A
    // realignment moves the new offset into the old one and raises offset_raised when the new one is later. The
    // rings still mark their words in the realigning cycle, and from the next cycle a mark rises only once.
    if (realigned) begin
      assume (!realign[WINDOW]);
    end
    if (active && !realigned) begin
      assume (offset_old[WINDOW] == offset_new[WINDOW]);
    end
    if (!realigned) begin
      assume (head_realigned && seed_head_realigned[WINDOW]);
    end
    if (!first && active && active_before && !realign_before) begin
      assume (offset_new[WINDOW] == new_before && offset_old[WINDOW] == old_before);
    end
    if (!first && realign_before) begin
      assume (offset_old[WINDOW] == new_before);
    end
    if (realigned) begin
      assume (raised == !offset_rise[15] && signed'(offset_rise) >= -16'(WRAP_LIMIT) && signed'(offset_rise) <= 16'(WRAP_LIMIT));
    end
    if (!first && realigned && !realign_before) begin
      if (head_realigned_before) begin
        assume (head_realigned);
      end
      if (seed_realigned_before) begin
        assume (seed_head_realigned[WINDOW]);
      end
    end

    // Keep every compared hit within 16384 wraps of its seed
    if (valid[0]) begin
      assume (near(seed_wraps[0]) && near(seed_wraps[1]));
      if (seed_head_valid) begin
        assume (near(next_wraps[0]) && near(next_wraps[1]));
      end
    end
    if (head_valid && seed_valid) begin
      assume (near(head_wraps[0]) && near(head_wraps[1]));
    end
    if (head_valid && seed_head_valid) begin
      assume (near(head_next_wraps[0]) && near(head_next_wraps[1]));
    end
  end

  // Check the window against its seed
  // Each bit of holds is one group of the invariant. run.sh proves the groups one at a time: all of them in the
  // first cycle after reset, and each group in a cycle that follows one in which all of them hold. Groups 1 to 4
  // are proven entry by entry, through detail1 to detail4, because the solver takes far longer on them whole.
  (* keep *) logic [7:0]         holds;
  (* keep *) logic [ENTRIES-1:0] detail1;
  (* keep *) logic [ENTRIES-1:0] detail2;
  (* keep *) logic [ENTRIES-1:0] detail3;
  (* keep *) logic [ENTRIES-1:0] detail4;

  always_comb begin
    detail1 = '1;
    detail2 = '1;
    detail3 = '1;
    detail4 = '1;
    if (valid[0] && lag[0] != 2'd0) detail1[0] = 1'b0;
    if (realigned && valid[0] && versions[0] && !head_realigned_before) detail1[0] = 1'b0;
    if (!first && realign_before && (valid & versions) != '0) detail1[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      if (valid[i] && !(valid[i - 1] && behind[i] - behind[i - 1] >= 0 && behind[i] - behind[i - 1] <= STEP_LIMIT
                        && behind[i] <= 36'(STEP_LIMIT * i) && (versions[i - 1] || !versions[i]))) begin
        detail1[i] = 1'b0;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (!realigned && valid[i] && !versions[i]) detail1[i] = 1'b0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (seed_valid && later[i] != (valid[i] && distance[i] > half)) detail2[i] = 1'b0;
      if (i >= 4 && valid[i] && distance[i] > half) detail3[i] = 1'b0;
      if (valid[i] && distance[i] >= 36'sd32768) detail4[i] = 1'b0;
    end

    holds = '1;
    if (seed_valid && !bounds_set) holds[0] = 1'b0;
    if ((seed_valid || valid != '0) && u_window.spill_fresh) holds[0] = 1'b0;
    if (!first && rst_n && realign_before && u_window.seed_realigned[WINDOW]) holds[0] = 1'b0;
    if (rst_n && realigned && u_window.seed_realigned[WINDOW] && !seed_realigned_before) holds[0] = 1'b0;
    if (detail1 != '1) holds[1] = 1'b0;
    if (detail2 != '1) holds[2] = 1'b0;
    if (detail3 != '1) holds[3] = 1'b0;
    if (detail4 != '1) holds[4] = 1'b0;
    if (!u_window.head_stale && seed_valid && head_valid) begin
      for (int version = 0; version < 2; version++) begin
        if (near(head_wraps[version]) && !head_sign_kept[version]) holds[5] = 1'b0;
        if (seed_head_valid && near(head_next_wraps[version]) && !head_next_sign_kept[version]) holds[5] = 1'b0;
      end
    end
    for (int i = 0; i < ENTRIES - 1; i++) begin
      if (seed_valid && later[i + 1] && !later[i]) holds[6] = 1'b0;
    end
    if (seed_valid && later[ENTRIES-1:4] != '0) holds[7] = 1'b0;
  end

endmodule
