// =============================================================================
// ICGx1_ASAP7_75t_R.sv
// Behavioral model of the integrated clock-gate cell
// =============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) enable = ENA || SE;
  end

  assign GCLK = CLK && enable;

endmodule
