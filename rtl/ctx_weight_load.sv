// ----------------------------------------------------------------------------
// ctx_weight_load.sv  Weight beats assembled into bank words
// ----------------------------------------------------------------------------

module ctx_weight_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic         load_open_pulse,
  input  logic         busy,

  input  logic         wl_valid,
  output logic         wl_ready,
  input  logic [63:0]  wl_data,

  output logic         write_enable,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,

  output logic         load_open,
  output logic         wset_ok,
  output logic [10:0]  word_count
);

`ifdef CTX_LRP
  localparam logic [2:0] LAST_BANK = 3'd5;
`else
  localparam logic [2:0] LAST_BANK = 3'd4;
`endif

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        valid_in;
  logic        ready_in;
  logic [63:0] data_in;
  logic        beat;

  // ready_in is wl_ready as it stood when the beat in data_in was sampled
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
      ready_in <= 1'b0;
    end else begin
      valid_in <= wl_valid;
      ready_in <= wl_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= wl_data;
  end

  assign beat = valid_in & ready_in;

  // ==========================================================================
  // Word order
  // ==========================================================================

  logic [1:0] beat_index;
  logic [2:0] bank;
  logic [7:0] word_addr;
  logic [7:0] bank_last_addr;
  logic       bank_end;
  logic       last_word;
  logic       word_done;
  logic       load_done;

  // Banks 0 to 3 hold 160, 192, 224 and 256 words
  always_comb begin
    case (bank)
      3'd0:    bank_last_addr = 8'd159;
      3'd1:    bank_last_addr = 8'd191;
      3'd2:    bank_last_addr = 8'd223;
      default: bank_last_addr = 8'd255;
    endcase
  end

  assign bank_end  = (word_addr == bank_last_addr);
  assign last_word = (bank == LAST_BANK) & bank_end;
  assign word_done = beat & (beat_index == 2'd3);
  assign load_done = word_done & last_word;

  always_ff @(posedge clk) begin
    if (rst || load_open_pulse) begin
      beat_index <= '0;
      bank       <= '0;
      word_addr  <= '0;
    end else if (beat) begin
      beat_index <= beat_index + 2'd1;
      if (word_done && bank_end) begin
        bank      <= bank + 3'd1;
        word_addr <= '0;
      end else if (word_done) begin
        word_addr <= word_addr + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Word assembly and bank write
  // ==========================================================================

  logic final_write;

  // Beats shift in from the top, so that beat k ends in bits 64 k + 63 to 64 k.
  // The word is written in the cycle after its fourth beat, and the first beat
  // of the next word only shifts in at the end of that cycle.
  always_ff @(posedge clk) begin
    if (beat) begin
      write_data <= {data_in, write_data[255:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_bank <= bank;
      write_addr <= word_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      final_write  <= 1'b0;
    end else begin
      write_enable <= word_done & ~load_open_pulse;
      final_write  <= load_done & ~load_open_pulse;
    end
  end

  // ==========================================================================
  // Load state
  // ==========================================================================

  // A new CTRL.LOAD restarts the load at bank 0 word 0
  always_ff @(posedge clk) begin
    if (rst) begin
      load_open  <= 1'b0;
      wset_ok    <= 1'b0;
      word_count <= '0;
    end else if (load_open_pulse) begin
      load_open  <= 1'b1;
      wset_ok    <= 1'b0;
      word_count <= '0;
    end else begin
      if (load_done) begin
        load_open <= 1'b0;
      end
      if (write_enable) begin
        word_count <= word_count + 11'd1;
      end
      if (final_write) begin
        wset_ok <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic [2:0] committed;
  logic       room;

  // wl_ready is registered, so in the last word it must also count the beat in
  // the pin register and the beat that may transfer at this edge.
  assign committed = {1'b0, beat_index} + {2'b0, beat} + {2'b0, wl_ready};
  assign room      = ~last_word | (committed <= 3'd3);

  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      wl_ready <= 1'b0;
    end else begin
      wl_ready <= ~busy & (load_open_pulse | (load_open & room));
    end
  end

endmodule
