// Later flag of one window entry against its mutant

module flag_link_proof #(
  parameter int STATION = 3,
  parameter int ENTRY = 15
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

  // Station 1 is window 0 of btt_window, station 3 is window 1
  localparam int WINDOW = STATION == 1 ? 0 : 1;

  if (STATION != 1 && STATION != 3) begin : g_station_check
    $error("STATION must be 1 or 3");
  end

  // The look-ahead invariant covers only the places beyond the look-ahead, and the last one has no next place
  if (ENTRY < 4 || ENTRY > ENTRIES - 2) begin : g_entry_check
    $error("ENTRY must be 4 to 15");
  end

  logic                     original_seed_head_pop;
  logic                     original_outer1_head_pop;
  logic                     original_outer3_head_pop;
  logic [ENTRIES-1:0][31:0] original_window1_data;
  logic [ENTRIES-1:0][31:0] original_window3_data;
  logic                     original_compare_valid;
  logic [31:0]              original_compare_seed;
  logic [ENTRIES-1:0]       original_compare_match1;
  logic [ENTRIES-1:0]       original_compare_match3;
  logic                     original_compare_over2;
  logic                     original_seed_compared;
  logic                     original_busy;
  logic                     mutant_seed_head_pop;
  logic                     mutant_outer1_head_pop;
  logic                     mutant_outer3_head_pop;
  logic [ENTRIES-1:0][31:0] mutant_window1_data;
  logic [ENTRIES-1:0][31:0] mutant_window3_data;
  logic                     mutant_compare_valid;
  logic [31:0]              mutant_compare_seed;
  logic [ENTRIES-1:0]       mutant_compare_match1;
  logic [ENTRIES-1:0]       mutant_compare_match3;
  logic                     mutant_compare_over2;
  logic                     mutant_seed_compared;
  logic                     mutant_busy;

  btt_window u_original (
    .*,
    .seed_head_pop   (original_seed_head_pop),
    .outer1_head_pop (original_outer1_head_pop),
    .outer3_head_pop (original_outer3_head_pop),
    .window1_data    (original_window1_data),
    .window3_data    (original_window3_data),
    .compare_valid   (original_compare_valid),
    .compare_seed    (original_compare_seed),
    .compare_match1  (original_compare_match1),
    .compare_match3  (original_compare_match3),
    .compare_over2   (original_compare_over2),
    .seed_compared   (original_seed_compared),
    .busy            (original_busy)
  );

  btt_window_mutant u_mutant (
    .*,
    .seed_head_pop   (mutant_seed_head_pop),
    .outer1_head_pop (mutant_outer1_head_pop),
    .outer3_head_pop (mutant_outer3_head_pop),
    .window1_data    (mutant_window1_data),
    .window3_data    (mutant_window3_data),
    .compare_valid   (mutant_compare_valid),
    .compare_seed    (mutant_compare_seed),
    .compare_match1  (mutant_compare_match1),
    .compare_match3  (mutant_compare_match3),
    .compare_over2   (mutant_compare_over2),
    .seed_compared   (mutant_seed_compared),
    .busy            (mutant_busy)
  );

  // Give both copies one window state
  // Every register that the time flags, the admission and the seed load read is assumed equal.
  always_comb begin
    assume (u_mutant.seed_valid == u_original.seed_valid);
    assume (u_mutant.seed_data == u_original.seed_data);
    assume (u_mutant.seed_epoch == u_original.seed_epoch);
    assume (u_mutant.seed_realigned == u_original.seed_realigned);
    assume (u_mutant.seed_after_bound == u_original.seed_after_bound);
    assume (u_mutant.seed_before_bound == u_original.seed_before_bound);
    assume (u_mutant.spill_fresh == u_original.spill_fresh);
    assume (u_mutant.head_stale == u_original.head_stale);
  end

  for (genvar window = 0; window < 2; window++) begin : g_state
    always_comb begin
      assume (u_mutant.gen_station[window].valid_bits == u_original.gen_station[window].valid_bits);
      assume (u_mutant.gen_station[window].data_bits == u_original.gen_station[window].data_bits);
      assume (u_mutant.gen_station[window].later_bits == u_original.gen_station[window].later_bits);
      assume (u_mutant.gen_station[window].epoch_bits == u_original.gen_station[window].epoch_bits);
      assume (u_mutant.gen_station[window].newest_epoch == u_original.gen_station[window].newest_epoch);
      assume (u_mutant.gen_station[window].version_bits == u_original.gen_station[window].version_bits);
      assume (u_mutant.gen_station[window].head_sign == u_original.gen_station[window].head_sign);
      assume (u_mutant.gen_station[window].head_next_sign == u_original.gen_station[window].head_next_sign);
    end
  end

  // Load no later flag beyond the look-ahead places in the original
  // A seed load writes these flags into later_bits and fills the seed register, and the look-ahead proof shows
  // that the original then holds no later flag beyond place 3.
  logic [1:0] original_loaded;
  logic [1:0] mutant_loaded;

  assign original_loaded = u_original.gen_station[WINDOW].moved_valid[ENTRY+1:ENTRY]
                         & u_original.gen_station[WINDOW].moved_later[ENTRY+1:ENTRY];
  assign mutant_loaded = u_mutant.gen_station[WINDOW].moved_valid[ENTRY+1:ENTRY]
                       & u_mutant.gen_station[WINDOW].moved_later[ENTRY+1:ENTRY];

  always_comb begin
    if (u_original.seed_head_pop) begin
      assume (original_loaded == 2'b00);
    end
  end

  // Compare what the entry's flags feed
  // The mutant changes only the later flag, which reaches state only as the later flag of this entry, or of the next
  // place when the window shifts, loaded at a seed load.
  always_comb begin
    assert (u_mutant.gen_station[WINDOW].next_coincident[ENTRY] == u_original.gen_station[WINDOW].next_coincident[ENTRY]);
    if (u_original.seed_head_pop) begin
      assert (mutant_loaded == original_loaded);
    end
  end

endmodule
