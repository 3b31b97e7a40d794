`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_NS = 40.0;        // minimum length of either reset
  localparam int  CYCLES = 300;           // clk cycles checked after release
  localparam int  CONTROLS = 23;

  // PORTS
  logic         clk = 0, apb_pclk = 0;
  logic         rst_n = 0, apb_presetn = 0;
  logic         scan_en = 0;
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] controls = {hdr_ready, pay_ready, cmd_ready, dma_valid, evt_valid,
                                  apb_pready, apb_pslverr, scan_out};

  function automatic string control_name(int index);
    case (index)
      16: return "apb_pslverr";
      17: return "apb_pready";
      18: return "evt_valid";
      19: return "dma_valid";
      20: return "cmd_ready";
      21: return "pay_ready";
      22: return "hdr_ready";
      default: return $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  int unknown_samples [CONTROLS];
  int high_samples [CONTROLS];
  int samples = 0;
  bit released = 0;

  // Both clocks sample, so an unknown that lasts less than a clk cycle on
  // the APB outputs or between apb_pclk edges on the core outputs is seen.
  task automatic sample();
    if (!released) return;
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_samples[index] == 0)
          $display("%0.3f ns: %s is %b", $realtime, control_name(index), controls[index]);
        unknown_samples[index]++;
      end
      else if (controls[index]) high_samples[index]++;
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge apb_pclk) sample();

  // RESET AND IDLE
  int failures = 0;
  int data_unknown;

  initial begin
    #(RESET_NS);
    rst_n = 1;
    apb_presetn = 1;
    released = 1;
    repeat (CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);

    $display("both resets held %0.1f ns from time 0, %0d clk cycles checked after release, %0d samples",
             RESET_NS, CYCLES, samples);
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_samples[index]) failures++;
      $display("%-12s  unknown %4d  high %4d  %s", control_name(index), unknown_samples[index],
               high_samples[index], unknown_samples[index] ? "FAIL" : "PASS");
    end

    // Data outputs carry no meaning while their valid is low, so their
    // unknown bits are counted and reported only.
    data_unknown = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++) data_unknown += $isunknown(dma_data[bit_index]);
    for (int bit_index = 0; bit_index < 128; bit_index++) data_unknown += $isunknown(evt_data[bit_index]);
    for (int bit_index = 5; bit_index < 64; bit_index++) data_unknown += $isunknown(dma_addr[bit_index]);
    for (int bit_index = 0; bit_index < 32; bit_index++) data_unknown += $isunknown(dma_strb[bit_index]);
    for (int bit_index = 0; bit_index < 32; bit_index++) data_unknown += $isunknown(apb_prdata[bit_index]);
    data_unknown += $isunknown(dma_last);
    $display("data outputs unknown at the end (not checked): %0d of 508 bits", data_unknown);

    if (failures) begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
      $fatal(1);
    end
    $display("XCHECK PASS: %0d control outputs known after reset", CONTROLS);
    $finish;
  end

endmodule
