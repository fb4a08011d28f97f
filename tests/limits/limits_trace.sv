// Limit probe trace

module limits_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        st1_valid,
  input logic [31:0] st1_data,
  input logic        st1_ready,
  input logic        st2_valid,
  input logic [31:0] st2_data,
  input logic        st2_ready,
  input logic        st3_valid,
  input logic [31:0] st3_data,
  input logic        st3_ready,
  input logic        match_valid,
  input logic        match_ready
);
  int unsigned cycle = 0;

  // Transfers happen at a rising edge with valid and ready high; the bench drives on the falling edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (st1_valid === 1'b1 && st1_ready === 1'b1)
        $display("LIMITS hit 1 %0d %08h", cycle, st1_data);
      if (st2_valid === 1'b1 && st2_ready === 1'b1)
        $display("LIMITS hit 2 %0d %08h match_valid %0d match_ready %0d", cycle, st2_data, match_valid, match_ready);
      if (st3_valid === 1'b1 && st3_ready === 1'b1)
        $display("LIMITS hit 3 %0d %08h", cycle, st3_data);
    end
  end
endmodule

module limits_window_trace #(
  parameter int ENTRIES = 17
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     hold,
  input logic                     seed_valid,
  input logic [31:0]              seed_data,
  input logic                     compared,
  input logic [1:0]               admit,
  input logic [31:0]              head1,
  input logic [31:0]              head3,
  input logic [ENTRIES-1:0][31:0] window1,
  input logic [ENTRIES-1:0][31:0] window3,
  input logic [ENTRIES-1:0]       valid1,
  input logic [ENTRIES-1:0]       valid3,
  input logic [ENTRIES-1:0]       later1,
  input logic [ENTRIES-1:0]       later3,
  input logic [ENTRIES-1:0]       match1,
  input logic [ENTRIES-1:0]       match3,
  input logic [31:0]              compare_seed
);
  int unsigned cycle = 0;
  bit          loaded = 1'b0;

  // entries as place:time, with v for valid and L for later
  function automatic string entries(input logic [ENTRIES-1:0][31:0] data, input logic [ENTRIES-1:0] valid,
                                    input logic [ENTRIES-1:0] later);
    string text;
    text = "";
    for (int i = 0; i < ENTRIES; i++)
      if (valid[i] === 1'b1)
        text = {text, $sformatf(" %0d:%0d%s", i, data[i][31:16], later[i] === 1'b1 ? "L" : "")};
    return text;
  endfunction

  function automatic string matched(input logic [ENTRIES-1:0][31:0] data, input logic [ENTRIES-1:0] mask);
    string text;
    text = "";
    for (int i = 0; i < ENTRIES; i++)
      if (mask[i] === 1'b1)
        text = {text, $sformatf(" %08h", data[i])};
    return text;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (admit[0] === 1'b1)
        $display("LIMITS admit 1 %0d %08h seed %08h compared %0d", cycle, head1, seed_data, compared);
      if (admit[1] === 1'b1)
        $display("LIMITS admit 3 %0d %08h seed %08h compared %0d", cycle, head3, seed_data, compared);
      if (compared === 1'b1) begin
        $display("LIMITS window 1 %0d seed %0d:%s", cycle, seed_data[31:16], entries(window1, valid1, later1));
        $display("LIMITS window 3 %0d seed %0d:%s", cycle, seed_data[31:16], entries(window3, valid3, later3));
      end
    end
    loaded <= rst_n === 1'b1 && compared === 1'b1;
  end

  // The compare register holds the masks aligned to the window after the compare's own shift
  always @(negedge clk) begin
    if (loaded) begin
      $display("LIMITS compare %0d %08h m1%s m3%s", cycle, compare_seed, matched(window1, match1),
               matched(window3, match3));
    end
  end
endmodule

bind yildun_btt limits_port_trace limits_ports (
  .clk         (clk),
  .rst_n       (rst_n),
  .st1_valid   (st1_valid),
  .st1_data    (st1_data),
  .st1_ready   (st1_ready),
  .st2_valid   (st2_valid),
  .st2_data    (st2_data),
  .st2_ready   (st2_ready),
  .st3_valid   (st3_valid),
  .st3_data    (st3_data),
  .st3_ready   (st3_ready),
  .match_valid (match_valid),
  .match_ready (match_ready)
);

bind btt_window limits_window_trace #(.ENTRIES(ENTRIES)) limits_window (
  .clk          (clk),
  .rst_n        (rst_n),
  .hold         (hold),
  .seed_valid   (seed_valid),
  .seed_data    (seed_data),
  .compared     (compared),
  .admit        (admit),
  .head1        (outer1_head_data),
  .head3        (outer3_head_data),
  .window1      (window1_data),
  .window3      (window3_data),
  .valid1       (gen_station[0].valid_bits),
  .valid3       (gen_station[1].valid_bits),
  .later1       (gen_station[0].later_bits),
  .later3       (gen_station[1].later_bits),
  .match1       (compare_match1),
  .match3       (compare_match3),
  .compare_seed (compare_seed)
);
