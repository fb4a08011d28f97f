// Yildun-BTT scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam PERIOD = 40.0;
  localparam EXTRA = 300;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [95:0] match_data;
  wire [31:0] cfg_rdata;
  wire st1_ready, st2_ready, st3_ready, cand_ready, match_valid, cfg_ack;

  yildun_btt dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .st1_valid   (1'b0),
    .st1_data    (32'd0),
    .st1_ready   (st1_ready),
    .st2_valid   (1'b0),
    .st2_data    (32'd0),
    .st2_ready   (st2_ready),
    .st3_valid   (1'b0),
    .st3_data    (32'd0),
    .st3_ready   (st3_ready),
    .cand_valid  (1'b0),
    .cand_data   (64'd0),
    .cand_ready  (cand_ready),
    .match_valid (match_valid),
    .match_data  (match_data),
    .match_ready (1'b0),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run both clocks at the shift rate
  // cfg_clk lags by a quarter period, because the tester gives the two no fixed phase.
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Give every flop a clock-to-output delay
  // The kit's models switch Q in the same time step as the clock, so a flop behind
  // more clock buffers than its chain neighbor would take the new bit, not the old.
  initial begin
`include "scan_sdf.vh"
  end

  // Read the chain lengths
  integer length [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer value;
  reg [8*16-1:0] key;
  initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      value = 0;
      $sformat(key, "length%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("FAIL: no +length%0d given", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > cycles) cycles = length[chain];
    end
    cycles = cycles + EXTRA;
    $display("shifting %0d cycles, chains of %0d %0d %0d %0d %0d %0d %0d %0d flops", cycles,
      length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7]);
  end

  // Shift a pseudo-random stream through each chain
  // A 16-bit LFSR repeats only after 65535 bits, so no length error can alias. A second
  // copy, started once the first bit is due at scan_out, gives the expected stream.
  wire [CHAINS-1:0] done;
  genvar index;
  generate
    for (index = 0; index < CHAINS; index = index + 1) begin : g_chain
      wire shift_clk = (index == CHAINS - 1) ? cfg_clk : clk;
      reg [15:0] source = 16'hACE1 ^ (16'h1111 * (index + 1));
      reg [15:0] expected = 16'hACE1 ^ (16'h1111 * (index + 1));
      integer cycle = 0;
      integer compared = 0;
      integer mismatches = 0;
      integer unknown = 0;
      reg finished = 1'b0;

      assign scan_in[index] = source[0];
      assign done[index] = finished;

      // Check the output and move to the next bit a quarter period after each edge
      // The bit taken at edge n leaves the last flop at edge n + length - 1.
      always @(posedge shift_clk) begin
        if (!finished && cycles > 0) begin
          #(PERIOD / 4);
          if (cycle >= length[index] - 1) begin
            compared = compared + 1;
            if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) begin
              unknown = unknown + 1;
              if (unknown <= 3)
                $display("chain %0d cycle %0d: scan_out is %b, expected %b", index, cycle, scan_out[index], expected[0]);
            end else if (scan_out[index] !== expected[0]) begin
              mismatches = mismatches + 1;
              if (mismatches <= 3)
                $display("chain %0d cycle %0d: scan_out is %b, expected %b", index, cycle, scan_out[index], expected[0]);
            end
            expected = {expected[14:0], expected[15] ^ expected[13] ^ expected[12] ^ expected[10]};
          end
          source = {source[14:0], source[15] ^ source[13] ^ source[12] ^ source[10]};
          cycle = cycle + 1;
          if (cycle == cycles) finished = 1'b1;
        end
      end
    end
  endgenerate

  // Stop a shift that hangs
  initial begin
    wait (cycles > 0);
    #((cycles + 10) * PERIOD);
    $display("FAIL: shift did not end within %0d cycles", cycles + 10);
    $finish;
  end

  // Judge each chain
  integer failures;
  initial begin
    wait (&done);
    failures = 0;
    `define REPORT(n) \
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d unknown", \
        n, length[n], g_chain[n].compared, g_chain[n].mismatches, g_chain[n].unknown); \
      if (g_chain[n].mismatches || g_chain[n].unknown || g_chain[n].compared < EXTRA) failures = failures + 1;
    `REPORT(0) `REPORT(1) `REPORT(2) `REPORT(3) `REPORT(4) `REPORT(5) `REPORT(6) `REPORT(7)
    if (failures) $display("FAIL: scan shift failed on %0d chains", failures);
    else $display("scan shift passed");
    $finish;
  end

endmodule
