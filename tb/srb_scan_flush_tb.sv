`timescale 1ns/1ps

module srb_scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 48;
  localparam real PERIOD = 10.0;        // scan_clk, 100 MHz

  // CLOCKS
  // In shift the three clock ports all carry the tester clock.
  logic scan_clk = 1'b0;
  logic core_clk;
  logic ret_clk;
  logic hclk;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  assign core_clk = scan_clk;
  assign ret_clk = scan_clk;
  assign hclk = scan_clk;

  // TEST CONTROLS AND RESETS
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         core_rst_n = 1'b1;
  logic         ret_rst_n = 1'b1;
  logic         hresetn = 1'b1;

  // FUNCTIONAL INPUTS
  logic         ch0_valid = 1'b0;
  logic [255:0] ch0_data = '0;
  logic [6:0]   ch0_slot = '0;
  logic [1:0]   ch0_sector = '0;
  logic         ch0_fence_ack = 1'b0;
  logic         ch1_valid = 1'b0;
  logic [255:0] ch1_data = '0;
  logic [6:0]   ch1_slot = '0;
  logic [1:0]   ch1_sector = '0;
  logic         ch1_fence_ack = 1'b0;
  logic         alloc_valid = 1'b0;
  logic [1:0]   alloc_op = '0;
  logic [6:0]   alloc_slot = '0;
  logic [15:0]  alloc_token = '0;
  logic [3:0]   alloc_mask = '0;
  logic [1:0]   alloc_critical = '0;
  logic [33:0]  alloc_line = '0;
  logic [7:0]   alloc_requester = '0;
  logic         wake_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;

  // FUNCTIONAL OUTPUTS
  logic         ch0_ready;
  logic         ch0_fence_req;
  logic         ch1_ready;
  logic         ch1_fence_req;
  logic         alloc_ready;
  logic         alloc_limit_reached;
  logic         alloc_free_valid;
  logic [6:0]   alloc_free_slot;
  logic         wake_valid;
  logic         wake_error;
  logic [255:0] wake_data;
  logic [127:0] wake_token;
  logic [7:0]   wake_token_valid;
  logic [6:0]   wake_slot;
  logic [7:0]   wake_requester;
  logic         fill_valid;
  logic         fill_last;
  logic         fill_beat;
  logic [1:0]   fill_sector_valid;
  logic [6:0]   fill_slot;
  logic [33:0]  fill_line;
  logic [511:0] fill_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  srb dut (.*);

  // PATTERN
  // 0011 repeated, then the marker 1110 and the chain number, so that a chain
  // that is longer or shorter by a multiple of four, or that carries another
  // chain's input, still shows a mismatch.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [PATTERN_BITS-1:0] pattern;
    pattern = {{8{4'b0011}}, 4'b1110, chain[3:0], {2{4'b0011}}};
    if (index < 0 || index >= PATTERN_BITS)
      return 1'b0;
    return pattern[PATTERN_BITS - 1 - index];
  endfunction

  // CHAIN LENGTHS
  int    length [CHAINS];
  string clock [CHAINS];
  int    mismatches [CHAINS];
  int    unknowns [CHAINS];
  int    first_shift [CHAINS];
  logic  first_expected [CHAINS];
  logic  first_seen [CHAINS];
  int    longest = 0;
  int    failed = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int    given_length;
      string given_clock;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), given_length))
        given_length = 0;
      if (!$value$plusargs($sformatf("chain%0d_clock=%%s", c), given_clock))
        given_clock = "unknown";
      length[c] = given_length;
      clock[c] = given_clock;
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_shift[c] = -1;
      if (length[c] > longest)
        longest = length[c];
    end

    // SHIFT AND COMPARE
    // After shift n, scan_out[c] shows the bit applied at shift n - length,
    // inverted once for every flop, because SDFH has only QN.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern_bit(c, shift);
      @(posedge scan_clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        int   index;
        logic expected;
        index = shift + 1 - length[c];
        if (length[c] == 0 || index < 0 || index >= PATTERN_BITS)
          continue;
        expected = pattern_bit(c, index) ^ (length[c] % 2 == 1);
        if (scan_out[c] === expected)
          continue;
        if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
          unknowns[c]++;
        else
          mismatches[c]++;
        if (first_shift[c] < 0) begin
          first_shift[c] = shift + 1;
          first_expected[c] = expected;
          first_seen[c] = scan_out[c];
        end
      end
    end

    // REPORT
    for (int c = 0; c < CHAINS; c++) begin
      string parity;
      parity = length[c] % 2 ? "inverted" : "true";
      if (length[c] == 0) begin
        $display("chain %2d  %-8s  no length given  FAIL", c, clock[c]);
        failed++;
      end else if (first_shift[c] < 0) begin
        $display("chain %2d  %-8s  %5d flops  %-8s  %0d bits  PASS", c, clock[c], length[c], parity,
                 PATTERN_BITS);
      end else begin
        $display("chain %2d  %-8s  %5d flops  %-8s  %0d mismatches, %0d unknown, first at shift %0d (expected %b, saw %b)  FAIL",
                 c, clock[c], length[c], parity, mismatches[c], unknowns[c], first_shift[c],
                 first_expected[c], first_seen[c]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish(0);
  end

endmodule
