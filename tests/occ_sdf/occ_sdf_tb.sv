// =============================================================================
// occ_sdf_tb.sv : clock controller bench on the routed, timed netlist
// =============================================================================
// Icarus scales interconnect delays by the units of the bench, so the bench
// counts in ns like the cone and the cell models.
`timescale 1ns/1fs

`include "points.vh"

module occ_sdf_tb;

  // ---------------------------------------------------------------------------
  // Clocks and tester signals
  // ---------------------------------------------------------------------------
  localparam real SCAN_HALF    = 5.0;
  localparam real DEAD         = 30.0;
  localparam int  SHIFT_PULSES = 8;

  real  period_ps;
  real  func_half;
  logic func_clk   = 1'b0;
  logic scan_clk   = 1'b0;
  logic func_rst_n = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic capture_en = 1'b0;

  initial begin
    $timeformat(-12, 3, "", 0);
    if (!$value$plusargs("period_ps=%f", period_ps))
      period_ps = 888.9;
    func_half = period_ps / 2000.0;
    $display("EV %t period %0.3f", $realtime, period_ps);
    #0.137;
    forever #(func_half) func_clk = ~func_clk;
  end

  // ---------------------------------------------------------------------------
  // Controller cone of the routed netlist
  // ---------------------------------------------------------------------------
  fde dut (
    .`FUNC_CLK    (func_clk),
    .`FUNC_RST_N  (func_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .`CAPTURE_EN  (capture_en)
  );

  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end

  // ---------------------------------------------------------------------------
  // Event log for the checker
  // ---------------------------------------------------------------------------
  always @(`OCC_OUT)         $display("EV %t out %b", $realtime, `OCC_OUT);
  always @(`OCC_LEAF)        $display("EV %t leaf %b", $realtime, `OCC_LEAF);
  always @(func_clk)         $display("EV %t func %b", $realtime, func_clk);
  always @(scan_clk)         $display("EV %t scan %b", $realtime, scan_clk);
  always @(test_mode)        $display("EV %t mode %b", $realtime, test_mode);
  always @(scan_en)          $display("EV %t sen %b", $realtime, scan_en);
  always @(capture_en)       $display("EV %t cap %b", $realtime, capture_en);
  always @(func_rst_n)       $display("EV %t rst %b", $realtime, func_rst_n);

  task automatic phase(input string name);
    $display("EV %t phase %s", $realtime, name);
  endtask

  // ---------------------------------------------------------------------------
  // Tester sequences
  // ---------------------------------------------------------------------------
  task automatic shift(input int pulses);
    phase("shift");
    #(DEAD);
    repeat (pulses) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  // scan_en falls mid low phase, then one ring capture pulse on scan_clk
  task automatic capture(input real offset);
    capture_en = 1'b1;
    #(SCAN_HALF / 2.0 + offset);
    phase("capture");
    scan_en = 1'b0;
    #(8.0 * SCAN_HALF);
    scan_clk = 1'b1;
    #(SCAN_HALF) scan_clk = 1'b0;
    #(4.0 * SCAN_HALF);
    scan_en = 1'b1;
  endtask

  initial begin
    phase("reset");
    #20.0;
    func_rst_n = 1'b1;
    #50.0;
    phase("func");
    #100.0;

    // enter test mode with scan_clk held low
    scan_en   = 1'b1;
    test_mode = 1'b1;
    shift(SHIFT_PULSES);
    capture(0.0);
    shift(SHIFT_PULSES);
    capture(0.313);
    shift(SHIFT_PULSES);
    capture(0.777);
    shift(SHIFT_PULSES);

    // leave test mode while scan_en is still high
    #(SCAN_HALF);
    test_mode = 1'b0;
    #(DEAD);
    scan_en    = 1'b0;
    capture_en = 1'b0;
    phase("func");
    #100.0;

    phase("end");
    $finish;
  end

endmodule
