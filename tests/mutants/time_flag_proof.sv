// Time flags of one window against whole distances

module time_flag_proof #(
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

  // Whole distances, as the look-ahead proof forms them
  function automatic logic signed [35:0] whole(input logic [15:0] wraps, input logic [1:0] lag_wraps,
                                               input logic [15:0] time_value, input logic [15:0] reference);
    logic signed [35:0] wide_wraps;
    wide_wraps = 36'(signed'(wraps)) - 36'(lag_wraps);
    return (wide_wraps <<< 16) + 36'(time_value) - 36'(reference);
  endfunction

  function automatic logic near(input logic [15:0] wraps);
    return signed'(wraps) >= -16'(WRAP_LIMIT) && signed'(wraps) <= 16'(WRAP_LIMIT);
  endfunction

  // A wrap difference of -1, 0 or 1 is classed without its sign
  function automatic logic sign_kept(input logic sign, input logic [15:0] wraps);
    return wraps == 16'h0000 || wraps == 16'h0001 || wraps == 16'hFFFF || sign == wraps[15];
  endfunction

  function automatic logic [1:0] distance_flags(input logic signed [35:0] difference, input logic [7:0] half);
    logic signed [35:0] limit;
    limit = 36'(half);
    return {difference >= -limit && difference <= limit, difference > limit};
  endfunction

  logic [15:0]        seed_time;
  logic [15:0]        next_time;
  logic [15:0]        head_time;
  logic [15:0]        head_epoch;
  logic               head_realigned;
  logic [15:0]        newest_epoch;
  logic [1:0][15:0]   offsets;
  logic               raised;
  logic               head_version;
  logic               head_next_version;
  logic               bounds_set;
  logic [1:0][15:0]   next_wraps;
  logic [1:0][15:0]   head_wraps;
  logic [1:0][15:0]   head_next_wraps;

  assign seed_time = u_window.seed_data[31:16];
  assign next_time = seed_head_data[31:16];
  assign head_time = STATION == 1 ? outer1_head_data[31:16] : outer3_head_data[31:16];
  assign head_epoch = STATION == 1 ? outer1_head_epoch : outer3_head_epoch;
  assign head_realigned = STATION == 1 ? outer1_head_realigned : outer3_head_realigned;
  assign newest_epoch = u_window.gen_station[WINDOW].newest_epoch;
  assign offsets = {offset_new[WINDOW], offset_old[WINDOW]};
  assign raised = offset_raised[WINDOW];
  assign head_version = raised ? head_realigned : u_window.seed_realigned[WINDOW];
  assign head_next_version = raised ? head_realigned : seed_head_realigned[WINDOW];
  assign bounds_set = u_window.seed_after_bound == {1'b0, seed_time[7:0]} + {1'b0, time_half} + 9'd1
                    && u_window.seed_before_bound == {1'b0, seed_time[7:0]} + 9'd256 - {1'b0, time_half};

  for (genvar version = 0; version < 2; version++) begin : g_wraps
    assign next_wraps[version] = newest_epoch + offsets[version] - seed_head_epoch;
    assign head_wraps[version] = head_epoch + offsets[version] - u_window.seed_epoch;
    assign head_next_wraps[version] = head_epoch + offsets[version] - seed_head_epoch;
  end

  // Check the flags one set at a time
  // run.sh proves each bit of head_agrees and entry_agrees on its own, because the solver is far slower on all of
  // them at once. Every state and input is free, except that the wrap differences with both offsets are near, and
  // the head's sign register of the offset in use agrees with its wrap difference wherever that lies beyond one wrap.
  (* keep *) logic [2:0]         head_agrees;
  (* keep *) logic [ENTRIES-1:0] entry_agrees;

  always_comb begin
    head_agrees[0] = !near(head_next_wraps[0]) || !near(head_next_wraps[1])
                  || !sign_kept(u_window.gen_station[WINDOW].head_next_sign[head_next_version],
                                head_next_wraps[head_next_version])
                  || u_window.gen_station[WINDOW].head_next_flags[1:0]
                     == distance_flags(whole(head_next_wraps[head_next_version], 2'd0, head_time, next_time),
                                       time_half);
    head_agrees[1] = !near(head_wraps[0]) || !near(head_wraps[1]) || !bounds_set
                  || !sign_kept(u_window.gen_station[WINDOW].head_sign[head_version], head_wraps[head_version])
                  || u_window.gen_station[WINDOW].head_flags[1:0]
                     == distance_flags(whole(head_wraps[head_version], 2'd0, head_time, seed_time), time_half);
    head_agrees[2] = !near(head_wraps[0]) || !near(head_wraps[1])
                  || !sign_kept(u_window.gen_station[WINDOW].head_sign[head_version], head_wraps[head_version])
                  || u_window.gen_station[WINDOW].head_far[0]
                     == (whole(head_wraps[head_version], 2'd0, head_time, seed_time) >= 36'sd32768);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [1:0] lag;
    logic       version;

    assign lag = newest_epoch[1:0] - u_window.gen_station[WINDOW].epoch_bits[i];
    assign version = raised ? u_window.gen_station[WINDOW].version_bits[i] : seed_head_realigned[WINDOW];
    assign entry_agrees[i] = !near(next_wraps[0]) || !near(next_wraps[1])
                          || u_window.gen_station[WINDOW].gen_entry[i].exact[1:0]
                             == distance_flags(whole(next_wraps[version], lag,
                                                     u_window.gen_station[WINDOW].data_bits[i][31:16], next_time),
                                               time_half);
  end

endmodule
