// Time flags of one window against offsets

module time_flag_proof #(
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
  localparam int AHEAD_LIMIT = 4 * 8000;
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

  // Compare the flags with the signed offset of each hit
  function automatic logic [2:0] offset_flags(input logic [15:0] time_value, input logic [15:0] reference,
                                              input logic [7:0] half);
    logic [15:0]        difference;
    logic signed [19:0] offset;
    logic signed [19:0] limit;
    difference = time_value - reference;
    offset = 20'(signed'(difference));
    limit = 20'(half);
    return {offset < -20'sd4096, offset >= -limit && offset <= limit, offset > limit};
  endfunction

  logic [15:0] seed_time;
  logic [15:0] next_seed_time;
  logic [15:0] head_time;
  logic        bounds_set;

  assign seed_time = u_window.seed_data[31:16];
  assign next_seed_time = seed_head_data[31:16];
  assign head_time = STATION == 1 ? outer1_head_data[31:16] : outer3_head_data[31:16];
  assign bounds_set = u_window.seed_after_bound == {1'b0, seed_time[7:0]} + {1'b0, time_half} + 9'd1
                    && u_window.seed_before_bound == {1'b0, seed_time[7:0]} + 9'd256 - {1'b0, time_half};

  // Check the flags one set at a time
  // run.sh proves each bit of head_agrees and entry_agrees on its own, because the solver takes minutes on all of
  // them at once and about a second on each.
  (* keep *) logic [1:0]         head_agrees;
  (* keep *) logic [ENTRIES-1:0] entry_agrees;

  always_comb begin
    head_agrees[0] = u_window.gen_station[WINDOW].head_next_flags == offset_flags(head_time, next_seed_time, time_half);
    head_agrees[1] = !bounds_set
                  || u_window.gen_station[WINDOW].head_flags == offset_flags(head_time, seed_time, time_half);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_agrees[i] = u_window.gen_station[WINDOW].gen_entry[i].flags
                          == offset_flags(u_window.gen_station[WINDOW].data_bits[i][31:16], next_seed_time, time_half);
  end

  // Check the modular identities that the look-ahead proof assumes
  // The times are free here, so each identity holds for any three 16-bit times.
  function automatic logic signed [19:0] offset(input logic [15:0] time_value, input logic [15:0] reference);
    logic [15:0] difference;
    difference = time_value - reference;
    return 20'(signed'(difference));
  endfunction

  function automatic logic in_range(input logic signed [19:0] value);
    return value >= -20'sd32768 && value <= 20'sd32767;
  endfunction

  logic signed [19:0]    difference_sum;
  logic signed [19:0]    step_sum;
  (* keep *) logic [1:0] identities;

  always_comb begin
    difference_sum = offset(head_time, seed_time) - offset(next_seed_time, seed_time);
    step_sum = offset(next_seed_time, seed_time) + offset(head_time, next_seed_time);
    identities[0] = !in_range(difference_sum) || offset(head_time, next_seed_time) == difference_sum;
    identities[1] = !in_range(step_sum) || offset(head_time, seed_time) == step_sum;
  end

endmodule
