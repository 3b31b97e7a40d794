`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;          // shift period of both clocks
  localparam int  ALTERNATING = 32;       // leading 0101 bits of the pattern
  localparam int  EXTRA = 32;             // pattern bits beyond each chain

  // PORTS
  logic         clk = 0, apb_pclk = 0;
  logic         rst_n = 1, apb_presetn = 1;
  logic         scan_en = 1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         hdr_valid = 0, pay_valid = 0, pay_last = 0, cmd_valid = 0;
  logic         dma_ready = 1, evt_ready = 1;
  logic [127:0] hdr_data = '0, cmd_data = '0;
  logic [255:0] pay_data = '0;
  logic         apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  wire          hdr_ready, pay_ready, cmd_ready, dma_valid, dma_last, evt_valid;
  wire          apb_pready, apb_pslverr;
  wire  [63:5]  dma_addr;
  wire  [255:0] dma_data;
  wire  [31:0]  dma_strb;
  wire  [127:0] evt_data;
  wire  [31:0]  apb_prdata;

  kofu_tme dut (.*);

  // PATTERN
  // One pattern serves every chain, longer than the longest by EXTRA bits.
  // Each chain sees it rotated by 37 bits a chain, so that neighbouring
  // chains never carry the same bits.
  int pattern_length;
  logic pattern [];

  function automatic int longest_chain(input bit chain_zero);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if ((chain == 0) == chain_zero && chain_length(chain) > longest) longest = chain_length(chain);
    return longest;
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    return pattern[(index + 37 * chain) % pattern_length];
  endfunction

  task automatic build_pattern();
    logic [15:0] lfsr = 16'hACE1;
    pattern_length = longest_chain(1'b0) + EXTRA;
    pattern = new[pattern_length];
    for (int index = 0; index < pattern_length; index++) begin
      if (index < ALTERNATING) pattern[index] = index[0];
      else begin
        pattern[index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // SHIFT
  // The chains of one clock shift while the other clock stands still, so a
  // flop of the wrong clock holds its chain back. Each chain takes its
  // length plus EXTRA bits of the pattern, and after them the bit that
  // leaves a 1 at its scan output for the check with scan_en low.
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];

  function automatic int bits_of(int chain);
    return chain_length(chain) + EXTRA;
  endfunction

  task automatic shift(input bit chain_zero);
    int longest = longest_chain(chain_zero);
    for (int cycle = 0; cycle < 2 * longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if ((chain == 0) == chain_zero)
          scan_in[chain] = cycle < bits_of(chain) ? pattern_bit(chain, cycle) : ~CHAIN_INVERTED[chain];
      #(PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = cycle - chain_length(chain);
        logic expected;
        if ((chain == 0) != chain_zero || index < 0 || index >= bits_of(chain)) continue;
        expected = pattern_bit(chain, index) ^ CHAIN_INVERTED[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) unknowns[chain]++;
        else if (scan_out[chain] !== expected) mismatches[chain]++;
      end

      if (chain_zero) apb_pclk = 1; else clk = 1;
      #(PERIOD / 2);
      apb_pclk = 0;
      clk = 0;
    end
  endtask

  // RESULTS
  int failures = 0;
  int gated_high = 0;
  logic [15:0] enabled_out;

  initial begin
    build_pattern();
    #(PERIOD);
    shift(1'b0);
    shift(1'b1);

    // OUTPUTS WITH SCAN_EN LOW
    scan_in = '1;
    #(PERIOD / 2);
    enabled_out = scan_out;
    scan_en = 0;
    #(PERIOD / 2);

    $display("pattern of %0d bits (%0d alternating), each chain takes its length plus %0d, period %0.1f ns",
             pattern_length, ALTERNATING, EXTRA, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock;
      bit pass, gated;
      clock = chain == 0 ? "apb_pclk" : "clk";
      pass = CHAIN_TRACED[chain] && compared[chain] == bits_of(chain)
             && mismatches[chain] == 0 && unknowns[chain] == 0;
      gated = enabled_out[chain] === 1'b1 && scan_out[chain] === 1'b0;
      if (!pass || !gated) failures++;
      $display("chain %2d  %-8s  length %4d  %-8s  compared %4d  mismatched %4d  unknown %4d  out %b then %b with scan_en=0  %s",
               chain, clock, chain_length(chain), CHAIN_INVERTED[chain] ? "inverted" : "true",
               compared[chain], mismatches[chain], unknowns[chain], enabled_out[chain], scan_out[chain],
               pass && gated ? "PASS" : "FAIL");
    end
    if (failures) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
