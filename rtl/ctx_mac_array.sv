// ----------------------------------------------------------------------------
// ctx_mac_array.sv  Lane array, activation fan-out and result drain
// ----------------------------------------------------------------------------
module ctx_mac_array #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               step_valid,
  input  logic               step_first,
  input  logic               step_last,
  input  logic               step_preload,
  input  logic [1:0]         step_kind,
  input  logic               step_buffer,
  input  logic [1:0]         step_source,
  input  logic [7:0]         hp_byte,
  input  logic [7:0]         plane_byte,
  input  logic [7:0]         hidden_byte,
  input  logic [LANES*8-1:0] weight_word,

  input  logic               bank_start_valid,
  input  logic [4:0]         bank_start_lane,
  input  logic [21:0]        bank_start_value,
  input  logic               plane_start_valid,
  input  logic [4:0]         plane_start_lane,
  input  logic [21:0]        plane_start_value,
  output logic               start_landed,

  output logic               drain_valid,
  output logic [4:0]         drain_lane,
  output logic [1:0]         drain_kind,
  output logic               drain_buffer,
  output logic [23:0]        drain_value
);

  localparam int         GROUPS       = LANES / 8;
  localparam logic [1:0] SOURCE_HP    = 2'd0;
  localparam logic [1:0] SOURCE_PLANE = 2'd1;

  logic [7:0]              activation;
  logic                    step_valid_q;
  logic                    step_first_q;
  logic                    step_preload_q;
  logic                    step_last_q;
  logic [1:0]              step_kind_q;
  logic                    step_buffer_q;
  logic [GROUPS-1:0][7:0]  group_activation;
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0]       group_preload;
  logic [GROUPS-1:0]       group_last;

  logic                    valid_a;
  logic                    last_a;
  logic [1:0]              kind_a;
  logic                    buffer_a;
  logic                    valid_p;
  logic                    last_p;
  logic [1:0]              kind_p;
  logic                    buffer_p;
  logic                    capture;
  logic [1:0]              kind_c;
  logic                    buffer_c;

  logic                    start_valid;
  logic [4:0]              start_lane;
  logic [21:0]             start_value;
  logic [LANES:0][23:0]    chain;

  // Activation source
  always_comb begin
    case (step_source)
      SOURCE_HP:    activation = hp_byte;
      SOURCE_PLANE: activation = plane_byte;
      default:      activation = hidden_byte;
    endcase
  end

  // Step control
  // Each lane registers its activation once more, so the step control
  // follows the activation a cycle late.
  always_ff @(posedge clk) begin
    if (rst)
      step_valid_q <= 1'b0;
    else
      step_valid_q <= step_valid;
  end

  always_ff @(posedge clk) begin
    step_first_q   <= step_first;
    step_preload_q <= step_preload;
    step_last_q    <= step_last;
    step_kind_q    <= step_kind;
    step_buffer_q  <= step_buffer;
  end

  // Per-group copies
  // Each group of eight lanes has its own activation and step registers,
  // so the fan-out stays local. The keep attribute stops synthesis merging them.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *) always_ff @(posedge clk)
      group_activation[g] <= activation;

    (* keep *) always_ff @(posedge clk) begin
      if (rst)
        group_valid[g] <= 1'b0;
      else
        group_valid[g] <= step_valid_q;
    end

    (* keep *) always_ff @(posedge clk) begin
      group_first[g]   <= step_first_q;
      group_preload[g] <= step_preload_q;
      group_last[g]    <= step_last_q;
    end
  end

  // Drain control, in step with the lanes' own capture
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
      valid_p <= 1'b0;
      capture <= 1'b0;
    end else begin
      valid_a <= step_valid_q;
      valid_p <= valid_a;
      capture <= valid_p && last_p;
    end
  end

  always_ff @(posedge clk) begin
    last_a   <= step_last_q;
    kind_a   <= step_kind_q;
    buffer_a <= step_buffer_q;
    last_p   <= last_a;
    kind_p   <= kind_a;
    buffer_p <= buffer_a;
    kind_c   <= kind_p;
    buffer_c <= buffer_p;
  end

  // Start values, registered once more ahead of the lanes
  always_ff @(posedge clk) begin
    if (rst)
      start_valid <= 1'b0;
    else
      start_valid <= bank_start_valid || plane_start_valid;
  end

  always_ff @(posedge clk) begin
    start_lane  <= bank_start_valid ? bank_start_lane : plane_start_lane;
    start_value <= bank_start_valid ? bank_start_value : plane_start_value;
  end

  assign start_landed = start_valid;

  // Lanes
  assign chain[LANES] = '0;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ctx_mac_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .weight       (weight_word[8*j +: 8]),
      .activation   (group_activation[j/8]),
      .step_valid   (group_valid[j/8]),
      .step_first   (group_first[j/8]),
      .step_preload (group_preload[j/8]),
      .step_last    (group_last[j/8]),
      .start_load   (start_valid && start_lane == 5'(j)),
      .start_value  (start_value),
      .chain_in     (chain[j+1]),
      .chain_out    (chain[j])
    );
  end

  // Drain sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_lane  <= '0;
    end else if (capture) begin
      drain_valid <= 1'b1;
      drain_lane  <= '0;
    end else if (drain_valid) begin
      drain_valid <= drain_lane != 5'd31;
      drain_lane  <= drain_lane + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      drain_kind   <= kind_c;
      drain_buffer <= buffer_c;
    end
  end

  assign drain_value = chain[0];

endmodule
