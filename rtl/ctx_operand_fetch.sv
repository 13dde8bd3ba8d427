// ----------------------------------------------------------------------------
// ctx_operand_fetch.sv  Hyperprior and plane access, byte serializers
// ----------------------------------------------------------------------------
module ctx_operand_fetch (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              read_buffer,

  input  logic              hp_read,
  input  logic [7:0]        hp_read_addr,
  input  logic              plane_read,
  input  logic [1:0]        plane_read_plane,
  input  logic [7:0]        plane_read_addr,
  output logic              hp_free,
  output logic              plane_free,
  output logic              read_pending,
  output logic              hp_landed,
  output logic              plane_landed,

  input  logic              start_request,
  input  logic [7:0]        start_addr,
  input  logic [4:0]        start_lane,
  input  logic [3:0]        start_field,
  output logic              start_grant,
  output logic              start_valid,
  output logic [4:0]        start_lane_out,
  output logic [21:0]       start_value,

  input  logic              consume_hp,
  input  logic              consume_plane,
  input  logic              consume_last,
  output logic [7:0]        hp_byte,
  output logic [7:0]        plane_byte,

  input  logic [3:0]        store_write,
  input  logic [7:0]        store_addr,
  input  logic [255:0]      latent_word,
  input  logic              scratch_write_next,
  input  logic              scratch_to_plane,
  input  logic [7:0]        scratch_addr,
  input  logic [255:0]      scratch_data,

  input  logic              hp_write_enable,
  input  logic              hp_write_buffer,
  input  logic [7:0]        hp_write_addr,
  input  logic [255:0]      hp_write_data,

  output logic [1:0]        hyper_ce,
  output logic [1:0]        hyper_we,
  output logic [1:0][7:0]   hyper_addr,
  output logic [1:0][255:0] hyper_wdata,
  input  logic [1:0][255:0] hyper_rdata,

  output logic [3:0]        plane_ce,
  output logic [3:0]        plane_we,
  output logic [3:0][7:0]   plane_addr,
  output logic [3:0][255:0] plane_wdata,
  input  logic [3:0][255:0] plane_rdata
);

  logic              hp_read_q;
  logic [7:0]        hp_addr_q;
  logic              hp_land;
  logic              hp_busy;
  logic              hp_buffer;
  logic [1:0]        hyper_read;
  logic [1:0]        hyper_clk;
  logic [1:0][7:0]   hyper_byte;

  logic [1:0]        pending_plane;
  logic [7:0]        pending_addr;
  logic              scratch_write;
  logic [7:0]        scratch_addr_q;
  logic [3:0]        write_now;
  logic              read_grant;
  logic              start_go;
  logic              read_land;
  logic [1:0]        land_plane;
  logic [1:0]        plane_count;
  logic              ahead_valid;
  logic              serial_valid;
  logic              move;
  logic              word_done;
  logic [255:0]      ahead_word;
  logic [255:0]      serial_word;
  logic              ahead_clk;
  logic              serial_clk;

  logic              start_land;
  logic [4:0]        start_lane1;
  logic [3:0]        start_field1;
  logic [21:0]       start_field_value;

  // ==========================================================================
  // Hyperprior buffers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      hp_read_q <= 1'b0;
      hp_land   <= 1'b0;
    end else begin
      hp_read_q <= hp_read;
      hp_land   <= hp_read_q;
    end
  end

  always_ff @(posedge clk)
    if (hp_read)
      hp_addr_q <= hp_read_addr;

  // The loader fills the other buffer only, so the two never meet on one port.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hyper_we[b]    = hp_write_enable && hp_write_buffer == 1'(b);
      hyper_ce[b]    = hyper_we[b] || (hp_read_q && read_buffer == 1'(b));
      hyper_addr[b]  = hyper_we[b] ? hp_write_addr : hp_addr_q;
      hyper_wdata[b] = hp_write_data;
    end
  end

  assign hp_landed = hp_land;

  // Hyperprior serializers
  // Each buffer has its own serializer beside its pins, loaded straight from
  // its read data, so no 256-bit select spans the height of the column.
  always_ff @(posedge clk) begin
    if (rst)
      hp_busy <= 1'b0;
    else if (hp_read)
      hp_busy <= 1'b1;
    else if (consume_hp && consume_last)
      hp_busy <= 1'b0;
  end

  assign hp_free = !hp_busy;

  always_ff @(posedge clk) begin
    if (rst)
      hyper_read <= '0;
    else
      hyper_read <= hyper_ce & ~hyper_we;
  end

  always_ff @(posedge clk)
    if (hp_read_q)
      hp_buffer <= read_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_hyper_serial
    logic         shift;
    logic [255:0] word;

    assign shift = consume_hp && hp_buffer == 1'(b);

    ctx_clock_gate u_hyper_gate (
      .clk         (clk),
      .enable      (hyper_read[b] || shift),
      .test_enable (scan_en),
      .gated_clk   (hyper_clk[b])
    );

    always_ff @(posedge hyper_clk[b]) begin
      if (hyper_read[b])
        word <= hyper_rdata[b];
      else
        word <= {8'h00, word[255:8]};
    end

    assign hyper_byte[b] = word[7:0];
  end

  assign hp_byte = hyper_byte[hp_buffer];

  // ==========================================================================
  // Slice planes
  // A write takes its plane first. A read waits in the pending register, and
  // a start-value read of plane 3 waits for a cycle with the plane free.
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else if (plane_read)
      read_pending <= 1'b1;
    else if (read_grant)
      read_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (plane_read) begin
      pending_plane <= plane_read_plane;
      pending_addr  <= plane_read_addr;
    end
  end

  // Scratch words are complete in the result word for one cycle only.
  always_ff @(posedge clk) begin
    if (rst)
      scratch_write <= 1'b0;
    else
      scratch_write <= scratch_write_next && scratch_to_plane;
  end

  always_ff @(posedge clk)
    scratch_addr_q <= scratch_addr;

  always_comb begin
    write_now = store_write;
    if (scratch_write)
      write_now[3] = 1'b1;
  end

  assign read_grant = read_pending && !write_now[pending_plane];
  assign start_go   = start_request && !start_grant && !write_now[3] &&
                      !(read_grant && pending_plane == 2'd3);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      plane_we[t]   = write_now[t];
      plane_ce[t]   = write_now[t] || (read_grant && pending_plane == 2'(t));
      plane_addr[t] = write_now[t] ? store_addr :
                      (read_grant && pending_plane == 2'(t)) ? pending_addr : start_addr;
    end
    if (start_go)
      plane_ce[3] = 1'b1;
    if (scratch_write)
      plane_addr[3] = scratch_addr_q;
  end

  always_comb begin
    for (int t = 0; t < 3; t++)
      plane_wdata[t] = latent_word;
    plane_wdata[3] = scratch_write ? scratch_data : latent_word;
  end

  // Read data
  always_ff @(posedge clk) begin
    if (rst)
      read_land <= 1'b0;
    else
      read_land <= read_grant;
  end

  always_ff @(posedge clk)
    land_plane <= pending_plane;

  assign plane_landed = read_land;

  // Word slots
  // The serializer and the word ahead of it are the two slots. A read is
  // started only when one is free, counting the read pending or in flight.
  assign word_done = consume_plane && consume_last;

  always_ff @(posedge clk) begin
    if (rst)
      plane_count <= '0;
    else
      plane_count <= plane_count + 2'(plane_read) - 2'(word_done);
  end

  assign plane_free = plane_count != 2'd2;

  // Word ahead
  assign move = ahead_valid && (!serial_valid || word_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid  <= 1'b0;
      serial_valid <= 1'b0;
    end else begin
      ahead_valid  <= read_land || (ahead_valid && !move);
      serial_valid <= move || (serial_valid && !word_done);
    end
  end

  ctx_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (read_land),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk)
    ahead_word <= plane_rdata[land_plane];

  // Plane serializer
  ctx_clock_gate u_serial_gate (
    .clk         (clk),
    .enable      (move || consume_plane),
    .test_enable (scan_en),
    .gated_clk   (serial_clk)
  );

  always_ff @(posedge serial_clk) begin
    if (move)
      serial_word <= ahead_word;
    else
      serial_word <= {8'h00, serial_word[255:8]};
  end

  assign plane_byte = serial_word[7:0];

  // ==========================================================================
  // Start values from plane 3
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      start_grant <= 1'b0;
      start_land  <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      start_grant <= start_go;
      start_land  <= start_go;
      start_valid <= start_land;
    end
  end

  always_ff @(posedge clk) begin
    start_lane1    <= start_lane;
    start_lane_out <= start_lane1;
    start_field1   <= start_field;
  end

  always_comb begin
    case (start_field1)
      4'd0:    start_field_value = plane_rdata[3][21:0];
      4'd1:    start_field_value = plane_rdata[3][43:22];
      4'd2:    start_field_value = plane_rdata[3][65:44];
      4'd3:    start_field_value = plane_rdata[3][87:66];
      4'd4:    start_field_value = plane_rdata[3][109:88];
      4'd5:    start_field_value = plane_rdata[3][131:110];
      4'd6:    start_field_value = plane_rdata[3][153:132];
      4'd7:    start_field_value = plane_rdata[3][175:154];
      4'd8:    start_field_value = plane_rdata[3][197:176];
      4'd9:    start_field_value = plane_rdata[3][219:198];
      default: start_field_value = plane_rdata[3][241:220];
    endcase
  end

  always_ff @(posedge clk)
    start_value <= start_field_value;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(plane_read && (read_pending || !plane_free)));
      assert (!(hp_read && hp_busy));
      assert (!(consume_hp && hp_land));
      assert (!(hp_read_q && hp_write_enable && hp_write_buffer == read_buffer));
      assert (!(read_land && ahead_valid && !move));
      assert (!(consume_plane && !serial_valid));
      assert (!(store_write[3] && scratch_write));
    end
  end

endmodule
