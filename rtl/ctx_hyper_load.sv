// ----------------------------------------------------------------------------
// ctx_hyper_load.sv  Hyperprior beats into the free buffer
// ----------------------------------------------------------------------------

module ctx_hyper_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic         hp_valid,
  output logic         hp_ready,
  input  logic [255:0] hp_data,

  output logic         write_enable,
  output logic         write_buffer,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,

  input  logic         tile_start,
  input  logic         tile_end,
  output logic         buffer_ready,
  output logic         read_buffer,
  output logic [1:0]   full
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic         valid_in;
  logic         ready_in;
  logic [255:0] data_in;
  logic         beat;

  // ready_in is hp_ready as it stood when the beat in data_in was sampled
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
      ready_in <= 1'b0;
    end else begin
      valid_in <= hp_valid;
      ready_in <= hp_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= hp_data;
  end

  assign beat = valid_in & ready_in;

  // ==========================================================================
  // Buffer fill
  // ==========================================================================

  logic [7:0] fill_count;
  logic       fill_buffer;
  logic       fill_done;

  assign fill_done = beat & (fill_count == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count  <= '0;
      fill_buffer <= 1'b0;
    end else if (beat) begin
      fill_count <= fill_count + 8'd1;
      if (fill_done) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  assign write_enable = beat;
  assign write_buffer = fill_buffer;
  assign write_addr   = fill_count;
  assign write_data   = data_in;

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  logic running;

  // read_buffer is the oldest filled buffer while no tile runs, so it is
  // already right in the cycle of tile_start.
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (tile_start) begin
        running <= 1'b1;
      end else if (tile_end) begin
        running <= 1'b0;
      end
      if (tile_end) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
    end else begin
      if (fill_done) begin
        full[fill_buffer] <= 1'b1;
      end
      if (tile_end) begin
        full[read_buffer] <= 1'b0;
      end
    end
  end

  assign buffer_ready = ~running & full[read_buffer];

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic [8:0] committed;
  logic       room;

  // hp_ready is registered, so it must also count the beat in the pin register
  // and the beat that may transfer at this edge. The buffer then never takes a
  // 257th beat, at the cost of two idle cycles at each buffer change.
  assign committed = {1'b0, fill_count} + {8'b0, beat} + {8'b0, hp_ready};
  assign room      = ~full[fill_buffer] & (committed <= 9'd255);

  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      hp_ready <= 1'b0;
    end else begin
      hp_ready <= room;
    end
  end

endmodule
