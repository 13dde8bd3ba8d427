// ----------------------------------------------------------------------------
// ctx_xbus_pipe.sv  Two register stages of the crossing bus
// ----------------------------------------------------------------------------

module ctx_xbus_pipe (
  input  logic         xb_clk,
  input  logic [527:0] xb_in,
  output logic [527:0] xb_out
);

  // Stage 1 is placed at the west pins and stage 2 at the east pins. The top
  // counts exactly these two stages in its latency, so none may be added.
  logic [527:0] stage1;
  logic [527:0] stage2;

  always_ff @(posedge xb_clk) begin
    stage1 <= xb_in;
    stage2 <= stage1;
  end

  assign xb_out = stage2;

endmodule
