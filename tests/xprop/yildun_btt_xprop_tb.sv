// Yildun-BTT unknown-value bench

module yildun_btt_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 3.571;
  localparam real CFG_HALF_NS = 12.5;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  CFG_RESET_CYCLES = 6;
  localparam int  RESET_ACTS_EDGES = 4;
  localparam int  CFG_WAIT_CYCLES = 100;
  localparam int  WATCHDOG_CYCLES = 5000;
  localparam int  HITS = 8;
  localparam int  CANDIDATES = 3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH = 8'h03;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h09;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h0A;
  localparam logic [7:0] ADDR_HITS1 = 8'h10;
  localparam logic [7:0] ADDR_RECORDS = 8'h17;

  // dut ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        st1_valid = 1'b0;
  logic [31:0] st1_data = '0;
  logic        st1_ready;
  logic        st2_valid = 1'b0;
  logic [31:0] st2_data = '0;
  logic        st2_ready;
  logic        st3_valid = 1'b0;
  logic [31:0] st3_data = '0;
  logic        st3_ready;
  logic        cand_valid = 1'b0;
  logic [63:0] cand_data = '0;
  logic        cand_ready;
  logic        match_valid;
  logic [95:0] match_data;
  logic        match_ready = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  yildun_btt dut (.*);

  // run state
  bit          skip_reset = 1'b0;
  int unsigned cycle = 0;
  int unsigned cfg_cycle = 0;
  int unsigned core_checked = 0;
  int unsigned cfg_checked = 0;
  int unsigned errors = 0;
  int unsigned records = 0;

  // clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.31;
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // report an unknown output
  // The reduction stands in for $isunknown, which Icarus gets wrong on a concatenation.
  function automatic void expect_known(string name, logic [95:0] value);
    if ((^value) !== 1'bx)
      return;
    errors++;
    if (errors <= 20)
      $display("ERROR %.3f ns, clk cycle %0d: %s is %0h", $realtime, cycle, name, value);
  endfunction

  // check the clk-domain outputs once the reset has acted
  always @(negedge clk) begin
    if (cycle >= RESET_ACTS_EDGES) begin
      core_checked++;
      expect_known("st1_ready", st1_ready);
      expect_known("st2_ready", st2_ready);
      expect_known("st3_ready", st3_ready);
      expect_known("cand_ready", cand_ready);
      expect_known("match_valid", match_valid);
      expect_known("scan_out", scan_out);
      if (match_valid === 1'b1)
        expect_known("match_data while match_valid", match_data);
      if (match_valid === 1'b1 && match_ready === 1'b1)
        records++;
    end
  end

  // check the cfg_clk-domain outputs once the reset has acted
  always @(negedge cfg_clk) begin
    if (cfg_cycle >= RESET_ACTS_EDGES) begin
      cfg_checked++;
      expect_known("cfg_ack", cfg_ack);
      if (cfg_ack === 1'b1)
        expect_known("cfg_rdata while cfg_ack", cfg_rdata);
    end
  end

  // stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: %0d cycles without finishing", WATCHDOG_CYCLES);
    $display("XPROP FAIL");
    $finish;
  end

  // one access on the configuration port
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int unsigned waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_WAIT_CYCLES);
    if (cfg_ack !== 1'b1) begin
      $display("ERROR no cfg_ack for address %h within %0d cycles", address, CFG_WAIT_CYCLES);
      errors++;
    end
    result = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  // one hit on each station, all at the same time and place
  task automatic send_hits(input int unsigned index);
    logic [2:0] sent;
    @(negedge clk);
    st1_valid = 1'b1;
    st2_valid = 1'b1;
    st3_valid = 1'b1;
    st1_data = {16'(1000 + 100 * index), 8'h40, 8'h40};
    st2_data = st1_data;
    st3_data = st1_data;
    sent = '0;
    while (sent != 3'b111) begin
      @(posedge clk);
      sent |= {st3_ready & st3_valid, st2_ready & st2_valid, st1_ready & st1_valid};
      @(negedge clk);
      st1_valid = ~sent[0];
      st2_valid = ~sent[1];
      st3_valid = ~sent[2];
    end
  endtask

  // one candidate at the time of a hit
  task automatic send_candidate(input int unsigned index);
    @(negedge clk);
    cand_valid = 1'b1;
    cand_data = {16'(1000 + 100 * index), 48'h0000_cafe_0000 + 48'(index)};
    do @(posedge clk); while (cand_ready !== 1'b1);
    @(negedge clk);
    cand_valid = 1'b0;
  endtask

  // main sequence
  initial begin
    logic [31:0] value;

    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      $display("bad input: both resets are left inactive");
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end

    // reset both domains with their clocks running
    $display("reset: rst_n for %0d clk cycles, cfg_rst_n for %0d cfg_clk cycles", CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk) cfg_rst_n = 1'b1;
      end
    join
    repeat (100) @(posedge clk);
    $display("quiet inputs: %0d clk cycles", cycle);

    // configuration side, then the table entry that the hits will index
    cfg_access(1'b0, ADDR_ID, '0, value);
    $display("ID reads %h", value);
    cfg_access(1'b1, ADDR_SCRATCH, 32'h5a5a_0f0f, value);
    cfg_access(1'b0, ADDR_SCRATCH, '0, value);
    cfg_access(1'b1, ADDR_TABLE_ADDR, 32'd127, value);
    repeat (3)
      cfg_access(1'b1, ADDR_TABLE_DATA, 32'h1234_0000, value);
    $display("table loaded at 127 to 129: %0d clk cycles", cycle);

    // hits, then candidates that meet their tracks
    for (int unsigned index = 0; index < HITS; index++)
      send_hits(index);
    @(negedge clk);
    st1_valid = 1'b0;
    st2_valid = 1'b0;
    st3_valid = 1'b0;
    repeat (80) @(posedge clk);
    for (int unsigned index = 1; index <= CANDIDATES; index++)
      send_candidate(index);
    repeat (60) @(posedge clk);
    cfg_access(1'b0, ADDR_HITS1, '0, value);
    $display("HITS1 reads %0d, %0d records seen: %0d clk cycles", value, records, cycle);

    // flush the spill and wait until it is done
    cfg_access(1'b1, ADDR_CTRL, 32'd1, value);
    value = 32'd1;
    for (int poll = 0; poll < 40 && value[0] === 1'b1; poll++)
      cfg_access(1'b0, ADDR_CTRL, '0, value);
    cfg_access(1'b0, ADDR_RECORDS, '0, value);
    $display("flush done, RECORDS reads %0d: %0d clk cycles", value, cycle);
    repeat (100) @(posedge clk);

    // verdict
    $display("checked %0d clk and %0d cfg_clk cycles, %0d records, %0d unknown outputs", core_checked, cfg_checked, records, errors);
    if (records == 0) begin
      $display("ERROR no record reached the match port, so match_data was never checked");
      errors++;
    end
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
