// ----------------------------------------------------------------------------
// ctx_mac_lane.sv  One multiply-accumulate lane
// ----------------------------------------------------------------------------
module ctx_mac_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic signed [7:0]  weight,
  input  logic signed [7:0]  activation,
  input  logic               step_valid,
  input  logic               step_first,
  input  logic               step_preload,
  input  logic               step_last,

  input  logic               start_load,
  input  logic signed [21:0] start_value,

  input  logic signed [23:0] chain_in,
  output logic signed [23:0] chain_out
);

  logic signed [7:0]  weight_q;
  logic signed [7:0]  activation_q;
  logic signed [15:0] product_q;
  logic signed [23:0] acc_q;
  logic signed [21:0] start_q;
  logic signed [23:0] acc_base;
  logic               acc_clk;
  logic               start_clk;
  logic               accumulate;
  logic               clear;
  logic               preload;
  logic               last;
  logic               capture;

  // Weight and product registers
  always_ff @(posedge clk) begin
    weight_q  <= weight;
    product_q <= activation_q * weight_q;
  end

  // Activation register
  // Every lane has its own copy, so the multiply starts from a flop beside
  // it. The keep attribute stops synthesis merging the copies of a group.
  (* keep *) always_ff @(posedge clk)
    activation_q <= activation;

  // Step control beside the product
  // Every lane has its own copy, so the clear and capture selects fan out
  // to one lane only. The keep attribute stops synthesis merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      accumulate <= 1'b0;
      capture    <= 1'b0;
    end else begin
      accumulate <= step_valid;
      capture    <= accumulate && last;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    clear   <= step_first;
    preload <= step_preload;
    last    <= step_last;
  end

  // Accumulator
  always_comb begin
    if (!clear)
      acc_base = acc_q;
    else if (preload)
      acc_base = 24'(start_q);
    else
      acc_base = '0;
  end

  ctx_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk)
    acc_q <= acc_base + 24'(product_q);

  // Pre-accumulated start value
  ctx_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk)
    start_q <= start_value;

  // Drain chain
  always_ff @(posedge clk)
    chain_out <= capture ? acc_q : chain_in;

endmodule
