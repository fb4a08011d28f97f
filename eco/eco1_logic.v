// Release 1.1 gate change

module eco1_logic (
  // ring heads and newest hits
  input  [3:0]  station1_newest,
  input  [3:0]  station1_head,
  input         station1_head_valid,
  input  [3:0]  station3_newest,
  input         station3_head_valid,
  input  [3:0]  station3_head,

  // seed side
  input  [3:0]  seed_newest,
  input  [3:0]  seed_time,
  input         seed_valid,
  input  [7:0]  seed_held,
  input         hold,
  input         flush_active,
  input         seed_head_pop,
  input         unit_clock,
  input         reset_n,

  // scan chain 1, behind the seed valid register
  input         scan_enable,
  input         scan_previous,
  output        scan_next,

  // admit signals of the released netlist
  input         station1_admit,
  input         station3_admit,

  // rewired loads
  output        station1_pop,
  output        station1_pop_n,
  output        station3_pop,
  output        station3_pop_n,
  output        flush_or_behind
);

  wire [3:0] station1_lag = station1_newest - station1_head;
  wire [3:0] station3_lag = station3_newest - station3_head;
  wire [3:0] seed_lag = seed_newest - seed_time;
  wire       seed_far;
  wire       seed_loaded;
  wire       seed_absent = ~seed_valid & ~|seed_held;
  wire       station1_due = seed_absent & station1_head_valid & (station1_lag[3] | station1_lag[2]);
  wire       station3_due = seed_absent & station3_head_valid & (station3_lag[3] | station3_lag[2]);
  wire       station1_retire;
  wire       station3_retire;

  // Take the hold last
  // The stall copy's hold arrives late, so it enters one gate beside each pop.
  sg13g2_nor2b_2 u_station1_retire (.A(hold), .B_N(station1_due), .Y(station1_retire));
  sg13g2_nor2b_2 u_station3_retire (.A(hold), .B_N(station3_due), .Y(station3_retire));

  // Join the retire terms at the admit nets
  // The admit signals arrive late, so each enters only the last gate.
  sg13g2_or2_2 u_station1_pop (.A(station1_admit), .B(station1_retire), .X(station1_pop));
  sg13g2_nor2_2 u_station1_pop_n (.A(station1_admit), .B(station1_retire), .Y(station1_pop_n));
  sg13g2_or2_2 u_station3_pop (.A(station3_admit), .B(station3_retire), .X(station3_pop));
  sg13g2_nor2_2 u_station3_pop_n (.A(station3_admit), .B(station3_retire), .Y(station3_pop_n));

  // Register the seed test on the window's unit clock
  // The names are those that synthesis gives the registers of the RTL. Both
  // are scan flops, and join the chain between the seed valid register and its
  // successor.
  sg13g2_sdfrbpq_1 \u_window.seed_far$_DFF_PN0_ (.CLK(unit_clock), .D(seed_lag[3] | seed_lag[2]), .SCD(scan_previous), .SCE(scan_enable), .RESET_B(reset_n), .Q(seed_far));
  sg13g2_sdfrbpq_1 \u_window.seed_loaded$_DFF_PN0_ (.CLK(unit_clock), .D(seed_head_pop), .SCD(seed_far), .SCE(scan_enable), .RESET_B(reset_n), .Q(seed_loaded));

  assign flush_or_behind = flush_active | (seed_far & ~seed_loaded);
  assign scan_next = seed_loaded;

endmodule
