// Matcher stall copy miter

module stall_copy_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        hold_upstream_next,
  input  logic        hold_all_next,
  input  logic        track0_valid,
  input  logic [31:0] track0_data,
  input  logic        track1_valid,
  input  logic [31:0] track1_data,
  input  logic        cand_head_valid,
  input  logic [63:0] cand_head_data,
  input  logic [7:0]  match_half,
  input  logic        flush_clear,
  input  logic        match_ready
);

  logic        original_pop;
  logic        original_valid;
  logic [95:0] original_data;
  logic        original_over;
  logic        original_delivered;
  logic        original_unmatched;
  logic        original_busy;
  logic        mutant_pop;
  logic        mutant_valid;
  logic [95:0] mutant_data;
  logic        mutant_over;
  logic        mutant_delivered;
  logic        mutant_unmatched;
  logic        mutant_busy;
  logic        original_hold_upstream;
  logic        original_hold_all;
  logic        mutant_hold_upstream;
  logic        mutant_hold_all;

  btt_stall_copy #(
    .WIDTH (2)
  ) u_original_copy (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold_next ({hold_all_next, hold_upstream_next}),
    .hold      ({original_hold_all, original_hold_upstream})
  );

  btt_stall_copy_mutant #(
    .WIDTH (2)
  ) u_mutant_copy (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold_next ({hold_all_next, hold_upstream_next}),
    .hold      ({mutant_hold_all, mutant_hold_upstream})
  );

  btt_match u_original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_en             (test_en),
    .hold_upstream       (original_hold_upstream),
    .hold_all            (original_hold_all),
    .track0_valid        (track0_valid),
    .track0_data         (track0_data),
    .track1_valid        (track1_valid),
    .track1_data         (track1_data),
    .cand_head_valid     (cand_head_valid),
    .cand_head_data      (cand_head_data),
    .cand_head_pop       (original_pop),
    .match_half          (match_half),
    .flush_clear         (flush_clear),
    .match_valid         (original_valid),
    .match_data          (original_data),
    .match_ready         (match_ready),
    .output_over         (original_over),
    .record_delivered    (original_delivered),
    .candidate_unmatched (original_unmatched),
    .busy                (original_busy)
  );

  btt_match u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_en             (test_en),
    .hold_upstream       (mutant_hold_upstream),
    .hold_all            (mutant_hold_all),
    .track0_valid        (track0_valid),
    .track0_data         (track0_data),
    .track1_valid        (track1_valid),
    .track1_data         (track1_data),
    .cand_head_valid     (cand_head_valid),
    .cand_head_data      (cand_head_data),
    .cand_head_pop       (mutant_pop),
    .match_half          (match_half),
    .flush_clear         (flush_clear),
    .match_valid         (mutant_valid),
    .match_data          (mutant_data),
    .match_ready         (match_ready),
    .output_over         (mutant_over),
    .record_delivered    (mutant_delivered),
    .candidate_unmatched (mutant_unmatched),
    .busy                (mutant_busy)
  );

  // Start both copies from one power-up state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_mutant.store_valid == u_original.store_valid);
      assume (u_mutant.store_track == u_original.store_track);
      assume (u_mutant.arrival_valid == u_original.arrival_valid);
      assume (u_mutant.arrival_candidate == u_original.arrival_candidate);
      assume (u_mutant.arrival_low == u_original.arrival_low);
      assume (u_mutant.compare_valid == u_original.compare_valid);
      assume (u_mutant.compare_candidate == u_original.compare_candidate);
      assume (u_mutant.compare_in_range == u_original.compare_in_range);
      assume (u_mutant.compare_distance == u_original.compare_distance);
      assume (u_mutant.compare_track == u_original.compare_track);
      assume (u_mutant.skid_valid == u_original.skid_valid);
      assume (u_mutant.skid_data == u_original.skid_data);
      assume (u_mutant.match_valid == u_original.match_valid);
      assume (u_mutant.match_data == u_original.match_data);
      assume (!rst_n || u_mutant_copy.hold == u_original_copy.hold);
    end
  end

  // Hold the inputs that come from units in reset
  // The reset lemma shows these values in the whole block while the core reset is asserted.
  always_comb begin
    if (!rst_n) begin
      assume (!hold_upstream_next && !hold_all_next);
      assume (!track0_valid && !track1_valid);
      assume (!cand_head_valid);
    end
  end

  // Compare the outputs, match_data only while match_valid is high
  always_comb begin
    assert (mutant_pop == original_pop);
    assert (mutant_valid == original_valid);
    assert (!original_valid || mutant_data == original_data);
    assert (mutant_over == original_over);
    assert (mutant_delivered == original_delivered);
    assert (mutant_unmatched == original_unmatched);
    assert (mutant_busy == original_busy);
  end

  // Strengthen the induction with every other register
  always_comb begin
    assert (u_mutant.store_valid == u_original.store_valid);
    assert (u_mutant.store_track == u_original.store_track);
    assert (u_mutant.arrival_valid == u_original.arrival_valid);
    assert (u_mutant.arrival_candidate == u_original.arrival_candidate);
    assert (u_mutant.arrival_low == u_original.arrival_low);
    assert (u_mutant.compare_valid == u_original.compare_valid);
    assert (u_mutant.compare_candidate == u_original.compare_candidate);
    assert (u_mutant.compare_in_range == u_original.compare_in_range);
    assert (u_mutant.compare_distance == u_original.compare_distance);
    assert (u_mutant.compare_track == u_original.compare_track);
    assert (u_mutant.skid_valid == u_original.skid_valid);
    assert (u_mutant.skid_data == u_original.skid_data);
    assert (u_mutant.match_data == u_original.match_data);
    assert (!rst_n || u_mutant_copy.hold == u_original_copy.hold);
  end

endmodule
