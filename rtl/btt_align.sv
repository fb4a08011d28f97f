// Station time alignment

module btt_align (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            flush_clear,

  // words written into the rings, one cycle after their transfer
  input  logic [2:0]       ring_write_valid,
  input  logic [2:0][15:0] ring_write_time,

  // wraps from each outer station's count to station 2's
  output logic [1:0][15:0] offset_old,
  output logic [1:0][15:0] offset_new,
  output logic [1:0]       offset_raised,
  output logic             offset_loaded,
  output logic [1:0]       realign
);

  localparam int RELATE_CYCLES = 64;

  logic                   unit_clk;
  logic                   unit_enable;
  logic                   word_clk;
  logic [2:0]             write_valid;
  logic [2:0][15:0]       write_time;
  logic [2:0]             started;
  logic [2:0][15:0]       epoch;
  logic [2:0][15:0]       newest;
  logic [2:0][6:0]        age;
  logic [2:0]             recent;
  logic [2:0][15:0]       word_epoch;
  logic [2:0]             aged;
  logic [1:0]             offset_set;
  logic [1:0]             pair_pending;
  logic [1:0]             offset_load;

  // Take the written words beside the unit
  // The rings' input registers lie at the west edge, and the wrap count, the pair and its difference follow, so
  // the words are registered here first (r24: -0.883 ns at global route on the unregistered path). Every station
  // is one cycle later, so the distances between transfer cycles stay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= ring_write_valid;
    end
  end

  btt_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (|ring_write_valid),
    .test_enable (test_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_time <= ring_write_time;
  end

  // Gate the unit
  assign unit_enable = (|write_valid) | flush_clear | ~(&aged) | (|pair_pending);

  btt_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_en),
    .gated_clk   (unit_clk)
  );

  // Count each station's wraps at its input
  for (genvar station = 0; station < 3; station++) begin : gen_station
    assign word_epoch[station] = epoch[station] + {15'd0, started[station] & (write_time[station] < newest[station])};
    assign recent[station] = started[station] & (age[station] <= 7'(RELATE_CYCLES));
    assign aged[station] = &age[station];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        started[station] <= 1'b0;
        epoch[station] <= '0;
        age[station] <= '1;
      end else if (flush_clear) begin
        started[station] <= 1'b0;
        epoch[station] <= '0;
        age[station] <= '1;
      end else if (write_valid[station]) begin
        started[station] <= 1'b1;
        epoch[station] <= word_epoch[station];
        age[station] <= 7'd1;
      end else if (!aged[station]) begin
        age[station] <= age[station] + 7'd1;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (write_valid[station]) begin
        newest[station] <= write_time[station];
      end
    end
  end

  assign offset_loaded = |offset_load;

  // Align each outer station with station 2
  // The offset is set by the first pair of hits of the two stations, and set again by every pair written within 64
  // cycles of each other, which the operating conditions place within 8000 LSB. Either places the outer hit within
  // half a wrap of the station-2 hit. A changed offset realigns: the words written before it keep the old one. The
  // pair is registered before its offset is compared, so a pair in flight counts as setting the offset.
  for (genvar outer = 0; outer < 2; outer++) begin : gen_outer
    localparam int STATION = 2 * outer;
    logic        pair_clk;
    logic        candidate_clk;
    logic        set_seen;
    logic        both;
    logic        from_outer;
    logic        from_seed;
    logic        pair;
    logic [15:0] seed_epoch;
    logic [15:0] seed_time;
    logic [15:0] hit_epoch;
    logic [15:0] hit_time;
    logic [16:0] step;
    logic        pair_seen;
    logic [15:0] pair_seed_epoch;
    logic [15:0] pair_hit_epoch;
    logic [15:0] pair_wrap;
    logic        pair_valid;
    logic [15:0] candidate;
    logic [15:0] rise;
    logic        changed;

    assign set_seen = offset_set[outer] | pair_seen | pair_valid;
    assign pair_pending[outer] = pair_seen | pair_valid;
    assign both = write_valid[1] & write_valid[STATION];
    assign from_outer = write_valid[STATION] & ~write_valid[1] & started[1] & (recent[1] | ~set_seen);
    assign from_seed = write_valid[1] & ~write_valid[STATION] & started[STATION] & (recent[STATION] | ~set_seen);
    assign pair = both | from_outer | from_seed;

    assign seed_epoch = write_valid[1] ? word_epoch[1] : epoch[1];
    assign seed_time = write_valid[1] ? write_time[1] : newest[1];
    assign hit_epoch = write_valid[STATION] ? word_epoch[STATION] : epoch[STATION];
    assign hit_time = write_valid[STATION] ? write_time[STATION] : newest[STATION];
    assign step = {1'b0, hit_time} - {1'b0, seed_time};

    // Register the pair
    btt_clock_gate u_cg_pair (
      .clk         (clk),
      .enable      (unit_enable & pair),
      .test_enable (test_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_seen <= 1'b0;
        pair_valid <= 1'b0;
      end else begin
        pair_seen <= pair;
        pair_valid <= pair_seen;
      end
    end

    // Form the pair's offset over two registers
    // The wrap counts and the wrap of the times are registered first, and the finished offset next, so that the
    // realignment after it is one compare (r25: -0.566 ns at global route into the window's realignment gate with
    // the wrap added after the register; r26: -1.028 ns with the whole offset before it).
    always_ff @(posedge pair_clk) begin
      pair_seed_epoch <= seed_epoch;
      pair_hit_epoch <= hit_epoch;
      pair_wrap <= {{15{step[16] & ~step[15]}}, (step[16] & ~step[15]) | (~step[16] & step[15])};
    end

    btt_clock_gate u_cg_candidate (
      .clk         (clk),
      .enable      (unit_enable & pair_seen),
      .test_enable (test_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      candidate <= pair_seed_epoch - pair_hit_epoch - pair_wrap;
    end

    // Set the offset
    assign changed = pair_valid & offset_set[outer] & (candidate != offset_new[outer]);
    assign realign[outer] = changed;
    assign offset_load[outer] = (pair_valid & ~offset_set[outer]) | changed;

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_set[outer] <= 1'b0;
      end else if (flush_clear) begin
        offset_set[outer] <= 1'b0;
      end else if (pair_valid) begin
        offset_set[outer] <= 1'b1;
      end
    end

    // Keep whether the new offset places the station later than the old one
    // A seed and a hit on either side of the realignment take the offset that keeps the station's hits in time order
    // for the seed, which is the hit's own offset after a raise and the seed's after a drop.
    assign rise = candidate - offset_new[outer];

    always_ff @(posedge unit_clk) begin
      if (pair_valid && !offset_set[outer]) begin
        offset_old[outer] <= candidate;
        offset_new[outer] <= candidate;
        offset_raised[outer] <= 1'b1;
      end else if (changed) begin
        offset_old[outer] <= offset_new[outer];
        offset_new[outer] <= candidate;
        offset_raised[outer] <= ~rise[15];
      end
    end
  end

endmodule
