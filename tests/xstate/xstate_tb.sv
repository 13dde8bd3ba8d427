// ----------------------------------------------------------------------------
// xstate_tb.sv  Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xstate_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD     = 1.0;
  localparam real XB_PERIOD       = 1.25;
  localparam real REG_PERIOD      = 5.0;
  localparam real CORE_RESET_LOW  = 8 * REG_PERIOD;
  localparam real PORT_RESET_LOW  = 3 * REG_PERIOD;
  localparam int  IDLE_CYCLES     = 100;
  localparam int  ACK_TIMEOUT     = 64;
  localparam int  MAX_REPORTS     = 10;

  logic clk       = 1'b0;
  logic xb_clk    = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk     = ~clk;
  always #(XB_PERIOD / 2)   xb_clk  = ~xb_clk;
  always #(REG_PERIOD / 2)  reg_clk = ~reg_clk;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // Data and ready inputs stay unknown throughout, since the interface lets a
  // sink change ready at any time and data counts only with valid.
  logic         hp_valid  = 1'b0;
  logic [255:0] hp_data   = 'x;
  logic         wl_valid  = 1'b0;
  logic [63:0]  wl_data   = 'x;
  logic         sci_ready = 1'bx;
  logic         sym_valid = 1'b0;
  logic [255:0] sym_data  = 'x;
  logic         lat_ready = 1'bx;
  logic [527:0] xb_in     = 'x;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'bx;
  logic [7:0]   reg_addr  = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = 'x;

  logic         hp_ready;
  logic         wl_ready;
  logic         sci_valid;
  logic [191:0] sci_data;
  logic         sym_ready;
  logic         lat_valid;
  logic [255:0] lat_data;
  logic [527:0] xb_out;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [7:0]   scan_out;

  dimapur_ctx dut (.*);

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   checks   = 0;
  int   errors   = 0;

  task automatic check(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= MAX_REPORTS && name == "scan_out")
        $display("%0t ps: %s is %b", $time, name, value);
      else if (errors <= MAX_REPORTS)
        $display("%0t ps: %s is %b", $time, name, value[0]);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      check("hp_ready",  {7'b0, hp_ready});
      check("wl_ready",  {7'b0, wl_ready});
      check("sci_valid", {7'b0, sci_valid});
      check("sym_ready", {7'b0, sym_ready});
      check("lat_valid", {7'b0, lat_valid});
      check("reg_ack",   {7'b0, reg_ack});
      check("scan_out",  scan_out);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    fork
      #(PORT_RESET_LOW) reg_rst_n = 1'b1;
      #(CORE_RESET_LOW) rst_n     = 1'b1;
    join
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge reg_clk);

    // One read of ID, so that reg_ack rises and falls once
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 8'h1C;
    for (int cycle = 0; cycle < ACK_TIMEOUT && reg_ack !== 1'b1; cycle++)
      @(negedge reg_clk);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("%0t ps: no reg_ack within %0d reg_clk cycles", $time, ACK_TIMEOUT);
    end
    reg_req  = 1'b0;
    reg_we   = 1'bx;
    reg_addr = 'x;

    repeat (IDLE_CYCLES) @(posedge reg_clk);

    if (errors == 0 && checks > 0)
      $display("XSTATE PASS: control outputs known in %0d core cycles after reset", checks);
    else
      $display("XSTATE FAIL: %0d errors in %0d core cycles after reset", errors, checks);
    $finish;
  end

endmodule
