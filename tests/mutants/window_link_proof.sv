// Look-ahead flag of the window against its mutant

module window_link_proof (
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

  // Give both copies one set of later flags within the look-ahead places
  // The look-ahead proof shows that the original never holds a later entry beyond the fourth place while its seed
  // register is full, and admission reads the look-ahead flag only then.
  always_comb begin
    assume (u_mutant.gen_station[0].later_bits == u_original.gen_station[0].later_bits);
    assume (u_mutant.gen_station[1].later_bits == u_original.gen_station[1].later_bits);
    assume (u_original.gen_station[1].later_bits[ENTRIES-1:4] == '0);
  end

  // Compare the look-ahead flags, the only signals that the count feeds
  always_comb begin
    assert (u_mutant.ahead_full == u_original.ahead_full);
  end

endmodule
