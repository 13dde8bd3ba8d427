// ----------------------------------------------------------------------------
// ctx_lrp.sv  LRP pass: half-tanh bound and latent correction
// ----------------------------------------------------------------------------
module ctx_lrp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slice_start,
  input  logic [4:0]   shift_lrp,
  input  logic         lrp_pass,

  input  logic         drain_valid,
  input  logic [1:0]   drain_kind,
  input  logic [23:0]  drain_value,

  input  logic         consume_lrp,
  input  logic [7:0]   plane_byte,

  output logic         store_request,
  output logic [7:0]   store_addr,
  output logic [255:0] corrected_word,
  input  logic         store_grant,
  output logic         lrp_last
);

  // LRP sums leave the array tagged as pre-accumulation jobs, which never
  // run during an LRP pass.
  localparam logic [1:0] KIND_JOB = 2'd1;

  logic               valid_i;
  logic [23:0]        value_i;

  logic               valid_a;
  logic signed [24:0] half_a;

  logic               valid_b;
  logic signed [25:0] rounded;
  logic signed [24:0] quotient;
  logic               negative;
  logic [7:0]         clamped;
  logic [7:0]         value_b;

  logic               valid_c;
  logic [7:0]         magnitude;
  logic [4:0]         bound;
  logic               sign_c;
  logic [4:0]         bound_c;

  logic [4:0]         fill_count;
  logic               fill_at_last;
  logic               fill_clk;
  logic [255:0]       fill_word;
  logic [4:0]         lane;
  logic signed [8:0]  sum;
  logic [7:0]         corrected;
  logic               word_clk;
  logic [255:0]       word;
  logic               pending;
  logic [7:0]         position;

  // ==========================================================================
  // Rounding shift and saturation
  // The same (floor(2a / 2^n) + 1) / 2 form as the requantizer, exact for
  // every shift from 0 to 31.
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      valid_i <= 1'b0;
    else
      valid_i <= drain_valid && drain_kind == KIND_JOB && lrp_pass;
  end

  always_ff @(posedge clk)
    value_i <= drain_value;

  always_ff @(posedge clk) begin
    if (rst)
      valid_a <= 1'b0;
    else
      valid_a <= valid_i;
  end

  always_ff @(posedge clk)
    half_a <= signed'({value_i, 1'b0}) >>> shift_lrp;

  assign rounded  = 26'(half_a) + 26'sd1;
  assign quotient = 25'(rounded >>> 1);
  assign negative = quotient[24];

  always_comb begin
    if (negative && !(&quotient[23:7]))
      clamped = 8'h80;
    else if (!negative && |quotient[23:7])
      clamped = 8'h7f;
    else
      clamped = quotient[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_b <= 1'b0;
    else
      valid_b <= valid_a;
  end

  always_ff @(posedge clk)
    value_b <= clamped;

  // ==========================================================================
  // Half-tanh bound
  // The segments are written as m >> 1, 4 + m >> 2 and 8 + m >> 3, which
  // equal the specification's forms over their ranges.
  // ==========================================================================

  assign magnitude = value_b[7] ? 8'd0 - value_b : value_b;

  always_comb begin
    if (magnitude <= 8'd16)
      bound = magnitude[5:1];
    else if (magnitude <= 8'd32)
      bound = 5'd4 + 5'(magnitude[7:2]);
    else if (magnitude <= 8'd64)
      bound = 5'd8 + 5'(magnitude[7:3]);
    else
      bound = 5'd16;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_c <= 1'b0;
    else
      valid_c <= valid_b;
  end

  always_ff @(posedge clk) begin
    sign_c  <= value_b[7];
    bound_c <= bound;
  end

  // ==========================================================================
  // Latent word
  // The stored latents are gathered a byte at a time as the array takes
  // them. The next position's bytes start 33 cycles after the last byte,
  // before the last correction, so the complete word moves to a second
  // register. There each byte leaves as its lane's correction is added and
  // re-enters at the top, corrected.
  // ==========================================================================

  // The move select is decoded a byte early, so it fans out from a register.
  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      fill_count   <= '0;
      fill_at_last <= 1'b0;
    end else if (consume_lrp) begin
      fill_count   <= fill_count + 5'd1;
      fill_at_last <= fill_count == 5'd30;
    end
  end

  ctx_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (consume_lrp),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk)
    fill_word <= {plane_byte, fill_word[255:8]};

  assign sum = 9'(signed'(word[7:0])) + (sign_c ? -9'(bound_c) : 9'(bound_c));

  always_comb begin
    if (sum > 9'sd127)
      corrected = 8'h7f;
    else if (sum < -9'sd128)
      corrected = 8'h80;
    else
      corrected = sum[7:0];
  end

  ctx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((consume_lrp && fill_at_last) || valid_c),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (fill_at_last)
      word <= {plane_byte, fill_word[255:8]};
    else
      word <= {corrected, word[255:8]};
  end

  assign corrected_word = word;

  always_ff @(posedge clk) begin
    if (rst || slice_start)
      lane <= '0;
    else if (valid_c)
      lane <= lane + 5'd1;
  end

  // ==========================================================================
  // Store
  // The latent update writes the word to its plane and queues it for the
  // latents port. The last store of the pass ends the slice.
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || slice_start)
      pending <= 1'b0;
    else if (valid_c && lane == 5'd31)
      pending <= 1'b1;
    else if (store_grant)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || slice_start)
      position <= '0;
    else if (store_grant)
      position <= position + 8'd1;
  end

  assign store_request = pending;
  assign store_addr    = position;

  always_ff @(posedge clk) begin
    if (rst)
      lrp_last <= 1'b0;
    else
      lrp_last <= store_grant && position == 8'd255;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fill_at_last && (valid_c || pending)));
      assert (!(valid_c && pending));
      assert (!(store_grant && !pending));
    end
  end

endmodule
