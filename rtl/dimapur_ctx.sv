// ----------------------------------------------------------------------------
// dimapur_ctx.sv  Latent context decoder, top level
// ----------------------------------------------------------------------------
module dimapur_ctx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hp_valid,
  output logic         hp_ready,
  input  logic [255:0] hp_data,

  input  logic         wl_valid,
  output logic         wl_ready,
  input  logic [63:0]  wl_data,

  output logic         sci_valid,
  input  logic         sci_ready,
  output logic [191:0] sci_data,

  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [255:0] sym_data,

  output logic         lat_valid,
  input  logic         lat_ready,
  output logic [255:0] lat_data,

  input  logic         xb_clk,
  input  logic [527:0] xb_in,
  output logic [527:0] xb_out,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         scan_en,
  // Scan inputs reach the chains only after insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                core_rst;
  logic                core_rst_early;
  logic                port_reset_n;
  logic                port_rst;

  logic                access_valid;
  logic                access_write;
  logic [7:0]          access_addr;
  logic [31:0]         access_wdata;
  logic [31:0]         access_rdata;

  logic                run;
  logic                load_open_pulse;
  logic [4:0]          shift_hidden;
  logic [4:0]          shift_mean;
  logic [4:0]          shift_scale;
  // The LRP shift is used in the LRP revision only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]          shift_lrp;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                hp_write_enable;
  logic                hp_write_buffer;
  logic [7:0]          hp_write_addr;
  logic [255:0]        hp_write_data;
  logic                buffer_ready;
  logic                read_buffer;
  logic [1:0]          hp_full;

  logic                wl_write_enable;
  logic [2:0]          wl_write_bank;
  logic [7:0]          wl_write_addr;
  logic [255:0]        wl_write_data;
  logic                load_open;
  logic                wset_ok;
  logic [10:0]         word_count;

  logic                tile_start;
  logic                tile_end;
  logic                busy;
  logic                slice_start;
  logic [1:0]          slice;
  logic                pass;
  logic                lrp_pass;
  logic                slice_done;
  logic [16:0]         slice_cycles;

  logic                hp_free;
  logic                plane_free;
  logic                read_pending;
  logic                hp_landed;
  logic                plane_landed;
  logic                hp_read;
  logic [7:0]          hp_read_addr;
  logic                plane_read;
  logic [1:0]          plane_read_plane;
  logic [7:0]          plane_read_addr;

  logic                start_bank_read;
  logic                start_plane_request;
  logic [1:0]          start_bank;
  logic [7:0]          start_addr;
  logic [4:0]          start_lane;
  logic [3:0]          start_field;
  logic                start_plane_grant;
  logic                start_landed;
  logic                bank_start_valid;
  logic [4:0]          bank_start_lane;
  logic [21:0]         bank_start_value;
  logic                plane_start_valid;
  logic [4:0]          plane_start_lane;
  logic [21:0]         plane_start_value;

  logic                scratch_write_next;
  logic                scratch_to_plane;
  logic [1:0]          scratch_bank;
  logic [7:0]          scratch_addr;

  logic                weight_read;
  logic [2:0]          weight_bank;
  logic [7:0]          weight_addr;
  logic [255:0]        weight_word;

  logic                step_valid;
  logic                step_first;
  logic                step_last;
  logic                step_word_last;
  logic                step_preload;
  logic [1:0]          step_kind;
  logic                step_buffer;
  logic [1:0]          step_source;
  logic                consume_hp;
  logic                consume_plane;
  logic                consume_hidden;
  logic [7:0]          hp_byte;
  logic [7:0]          plane_byte;
  logic [7:0]          hidden_byte;

  logic                drain_valid;
  logic [4:0]          drain_lane;
  logic [1:0]          drain_kind;
  logic                drain_buffer;
  logic [23:0]         drain_value;

  logic [1:0]          hidden_done;
  logic [255:0]        result_word;
  logic                mean_word_valid;
  logic                sci_sent;

  logic                mean_release;
  logic [7:0]          store_addr;
  logic [255:0]        latent_word;
  logic                store_pulse;
  logic [3:0]          store_write;
  logic                lat_last;

  logic [1:0]          hyper_ce;
  logic [1:0]          hyper_we;
  logic [1:0][7:0]     hyper_addr;
  logic [1:0][255:0]   hyper_wdata;
  logic [1:0][255:0]   hyper_rdata;

  logic [5:0]          bank_ce;
  logic [5:0]          bank_we;
  logic [5:0][7:0]     bank_addr;
  logic [5:0][255:0]   bank_wdata;
  logic [5:0][255:0]   bank_rdata;

  logic [3:0]          plane_ce;
  logic [3:0]          plane_we;
  logic [3:0][7:0]     plane_addr;
  logic [3:0][255:0]   plane_wdata;
  logic [3:0][255:0]   plane_rdata;

`ifdef CTX_LRP
  logic                scratch_result;
  logic                consume_lrp;
  logic                lrp_request;
  logic [7:0]          lrp_addr;
  logic [255:0]        lrp_word;
  logic                lrp_grant;
  logic                lrp_last;
  logic                lrp_release;
`endif

  // Scan chains are stitched at insertion.
  assign scan_out = '0;

  // ==========================================================================
  // Register port
  // ==========================================================================

  ctx_reg_bridge u_reg_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst       (core_rst),
    .core_rst_early (core_rst_early),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // Port handshakes are held low from the time rst_n is seen low in the core
  // domain, ahead of the internal reset, until that reset ends.
  ctx_sync u_port_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (port_reset_n)
  );

  assign port_rst = core_rst_early || !port_reset_n;

  ctx_regs u_regs (
    .clk             (clk),
    .rst             (core_rst),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .run             (run),
    .load_open_pulse (load_open_pulse),
    .tile_start      (tile_start),
    .shift_hidden    (shift_hidden),
    .shift_mean      (shift_mean),
    .shift_scale     (shift_scale),
    .shift_lrp       (shift_lrp),
    .wset_ok         (wset_ok),
    .load_open       (load_open),
    .busy            (busy),
    .hp_full         (hp_full),
    .slice           (slice),
    .pass            (pass),
    .lrp_pass        (lrp_pass),
    .word_count      (word_count),
    .tile_done       (tile_end),
    .slice_done      (slice_done),
    .slice_cycles    (slice_cycles)
  );

  // ==========================================================================
  // Loaders
  // ==========================================================================

  ctx_hyper_load u_hyper_load (
    .clk           (clk),
    .rst           (core_rst),
    .port_rst      (port_rst),
    .hp_valid      (hp_valid),
    .hp_ready      (hp_ready),
    .hp_data       (hp_data),
    .write_enable  (hp_write_enable),
    .write_buffer  (hp_write_buffer),
    .write_addr    (hp_write_addr),
    .write_data    (hp_write_data),
    .tile_start    (tile_start),
    .tile_end      (tile_end),
    .buffer_ready  (buffer_ready),
    .read_buffer   (read_buffer),
    .full          (hp_full)
  );

  ctx_weight_load u_weight_load (
    .clk             (clk),
    .rst             (core_rst),
    .port_rst        (port_rst),
    .load_open_pulse (load_open_pulse),
    .busy            (busy),
    .wl_valid        (wl_valid),
    .wl_ready        (wl_ready),
    .wl_data         (wl_data),
    .write_enable    (wl_write_enable),
    .write_bank      (wl_write_bank),
    .write_addr      (wl_write_addr),
    .write_data      (wl_write_data),
    .load_open       (load_open),
    .wset_ok         (wset_ok),
    .word_count      (word_count)
  );

  // ==========================================================================
  // Decode core
  // ==========================================================================

  ctx_pass_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (core_rst),
    .run                 (run),
    .wset_ok             (wset_ok),
    .load_open           (load_open),
    .buffer_ready        (buffer_ready),
    .read_buffer         (read_buffer),
    .hp_full             (hp_full),
    .tile_start          (tile_start),
    .tile_end            (tile_end),
    .busy                (busy),
    .slice_start         (slice_start),
    .slice               (slice),
    .pass                (pass),
    .lrp_pass            (lrp_pass),
    .slice_done          (slice_done),
    .slice_cycles        (slice_cycles),
    .hp_free             (hp_free),
    .plane_free          (plane_free),
    .read_pending        (read_pending),
    .hp_landed           (hp_landed),
    .plane_landed        (plane_landed),
    .hp_read             (hp_read),
    .hp_read_addr        (hp_read_addr),
    .plane_read          (plane_read),
    .plane_read_plane    (plane_read_plane),
    .plane_read_addr     (plane_read_addr),
    .start_bank_read     (start_bank_read),
    .start_plane_request (start_plane_request),
    .start_bank          (start_bank),
    .start_addr          (start_addr),
    .start_lane          (start_lane),
    .start_field         (start_field),
    .start_plane_grant   (start_plane_grant),
    .start_landed        (start_landed),
    .scratch_write_next  (scratch_write_next),
    .scratch_to_plane    (scratch_to_plane),
    .scratch_bank        (scratch_bank),
    .scratch_addr        (scratch_addr),
    .weight_read         (weight_read),
    .weight_bank         (weight_bank),
    .weight_addr         (weight_addr),
    .step_valid          (step_valid),
    .step_first          (step_first),
    .step_last           (step_last),
    .step_word_last      (step_word_last),
    .step_preload        (step_preload),
    .step_kind           (step_kind),
    .step_buffer         (step_buffer),
    .step_source         (step_source),
    .consume_hp          (consume_hp),
    .consume_plane       (consume_plane),
    .consume_hidden      (consume_hidden),
    .hidden_done         (hidden_done),
    .sci_sent            (sci_sent),
    .mean_release        (mean_release),
    .store_pulse         (store_pulse),
`ifdef CTX_LRP
    .lrp_last            (lrp_last),
    .lrp_release         (lrp_release),
    .consume_lrp         (consume_lrp),
`endif
    .lat_last            (lat_last)
  );

  ctx_operand_fetch u_operand_fetch (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .read_buffer        (read_buffer),
    .hp_read            (hp_read),
    .hp_read_addr       (hp_read_addr),
    .plane_read         (plane_read),
    .plane_read_plane   (plane_read_plane),
    .plane_read_addr    (plane_read_addr),
    .hp_free            (hp_free),
    .plane_free         (plane_free),
    .read_pending       (read_pending),
    .hp_landed          (hp_landed),
    .plane_landed       (plane_landed),
    .start_request      (start_plane_request),
    .start_addr         (start_addr),
    .start_lane         (start_lane),
    .start_field        (start_field),
    .start_grant        (start_plane_grant),
    .start_valid        (plane_start_valid),
    .start_lane_out     (plane_start_lane),
    .start_value        (plane_start_value),
    .consume_hp         (consume_hp),
    .consume_plane      (consume_plane),
    .consume_last       (step_word_last),
    .hp_byte            (hp_byte),
    .plane_byte         (plane_byte),
    .store_write        (store_write),
    .store_addr         (store_addr),
    .latent_word        (latent_word),
    .scratch_write_next (scratch_write_next),
    .scratch_to_plane   (scratch_to_plane),
    .scratch_addr       (scratch_addr),
    .scratch_data       (result_word),
    .hp_write_enable    (hp_write_enable),
    .hp_write_buffer    (hp_write_buffer),
    .hp_write_addr      (hp_write_addr),
    .hp_write_data      (hp_write_data),
    .hyper_ce           (hyper_ce),
    .hyper_we           (hyper_we),
    .hyper_addr         (hyper_addr),
    .hyper_wdata        (hyper_wdata),
    .hyper_rdata        (hyper_rdata),
    .plane_ce           (plane_ce),
    .plane_we           (plane_we),
    .plane_addr         (plane_addr),
    .plane_wdata        (plane_wdata),
    .plane_rdata        (plane_rdata)
  );

  ctx_weight_fetch u_weight_fetch (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .read_valid         (weight_read),
    .read_bank          (weight_bank),
    .read_addr          (weight_addr),
    .start_read         (start_bank_read),
    .start_bank         (start_bank),
    .start_addr         (start_addr),
    .start_lane         (start_lane),
    .start_field        (start_field),
    .scratch_write_next (scratch_write_next),
    .scratch_to_bank    (!scratch_to_plane),
    .scratch_bank       (scratch_bank),
    .scratch_addr       (scratch_addr),
    .scratch_data       (result_word),
    .load_write_enable  (wl_write_enable),
    .load_write_bank    (wl_write_bank),
    .load_write_addr    (wl_write_addr),
    .load_write_data    (wl_write_data),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata),
    .weight_word        (weight_word),
    .start_valid        (bank_start_valid),
    .start_lane_out     (bank_start_lane),
    .start_value        (bank_start_value)
  );

  ctx_mac_array u_mac_array (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_preload      (step_preload),
    .step_kind         (step_kind),
    .step_buffer       (step_buffer),
    .step_source       (step_source),
    .hp_byte           (hp_byte),
    .plane_byte        (plane_byte),
    .hidden_byte       (hidden_byte),
    .weight_word       (weight_word),
    .bank_start_valid  (bank_start_valid),
    .bank_start_lane   (bank_start_lane),
    .bank_start_value  (bank_start_value),
    .plane_start_valid (plane_start_valid),
    .plane_start_lane  (plane_start_lane),
    .plane_start_value (plane_start_value),
    .start_landed      (start_landed),
    .drain_valid       (drain_valid),
    .drain_lane        (drain_lane),
    .drain_kind        (drain_kind),
    .drain_buffer      (drain_buffer),
    .drain_value       (drain_value)
  );

  ctx_requant u_requant (
    .clk                (clk),
    .rst                (core_rst),
    .port_rst           (port_rst),
    .scan_en            (scan_en),
    .shift_hidden       (shift_hidden),
    .shift_mean         (shift_mean),
    .shift_scale        (shift_scale),
    .drain_valid        (drain_valid),
    .drain_lane         (drain_lane),
    .drain_kind         (drain_kind),
    .drain_buffer       (drain_buffer),
    .drain_value        (drain_value),
    .consume_hidden     (consume_hidden),
    .consume_buffer     (step_buffer),
    .hidden_byte        (hidden_byte),
    .hidden_done        (hidden_done),
    .result_word        (result_word),
    .mean_word_valid    (mean_word_valid),
`ifdef CTX_LRP
    .scratch_write_next (scratch_result),
`else
    .scratch_write_next (scratch_write_next),
`endif
    .sci_valid          (sci_valid),
    .sci_ready          (sci_ready),
    .sci_data           (sci_data),
    .sci_sent           (sci_sent)
  );

  ctx_latent_update u_latent_update (
    .clk              (clk),
    .rst              (core_rst),
    .port_rst         (port_rst),
    .scan_en          (scan_en),
    .slice_start      (slice_start),
    .slice            (slice),
    .mean_word        (result_word),
    .mean_word_valid  (mean_word_valid),
    .sci_sent         (sci_sent),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_data         (sym_data),
    .lat_valid        (lat_valid),
    .lat_ready        (lat_ready),
    .lat_data         (lat_data),
    .mean_release     (mean_release),
    .store_addr       (store_addr),
    .latent_word      (latent_word),
    .store_pulse      (store_pulse),
    .store_write      (store_write),
`ifdef CTX_LRP
    .lrp_request      (lrp_request),
    .lrp_addr         (lrp_addr),
    .lrp_word         (lrp_word),
    .lrp_grant        (lrp_grant),
    .lat_release      (lrp_release),
`endif
    .lat_last         (lat_last)
  );

`ifdef CTX_LRP
  // LRP sums drain as job results. Their scratch writes are dropped, since
  // no job runs during an LRP pass.
  assign scratch_write_next = scratch_result && !lrp_pass;

  ctx_lrp u_lrp (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .slice_start    (slice_start),
    .shift_lrp      (shift_lrp),
    .lrp_pass       (lrp_pass),
    .drain_valid    (drain_valid),
    .drain_kind     (drain_kind),
    .drain_value    (drain_value),
    .consume_lrp    (consume_lrp),
    .plane_byte     (plane_byte),
    .store_request  (lrp_request),
    .store_addr     (lrp_addr),
    .corrected_word (lrp_word),
    .store_grant    (lrp_grant),
    .lrp_last       (lrp_last)
  );
`endif

  // ==========================================================================
  // Memories
  // ==========================================================================

  ctx_sram u_hyper_buf0 (
    .clk   (clk),
    .ce    (hyper_ce[0]),
    .we    (hyper_we[0]),
    .addr  (hyper_addr[0]),
    .wdata (hyper_wdata[0]),
    .rdata (hyper_rdata[0])
  );

  ctx_sram u_hyper_buf1 (
    .clk   (clk),
    .ce    (hyper_ce[1]),
    .we    (hyper_we[1]),
    .addr  (hyper_addr[1]),
    .wdata (hyper_wdata[1]),
    .rdata (hyper_rdata[1])
  );

  ctx_sram u_weight_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  ctx_sram u_weight_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  ctx_sram u_weight_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  ctx_sram u_weight_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  ctx_sram u_weight_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  // Bank 5 holds the LRP weights. At base it is neither read nor written, and
  // the keep attribute holds the macro for the floorplan both revisions use.
  (* keep *)
  ctx_sram u_weight_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  ctx_sram u_slice_plane0 (
    .clk   (clk),
    .ce    (plane_ce[0]),
    .we    (plane_we[0]),
    .addr  (plane_addr[0]),
    .wdata (plane_wdata[0]),
    .rdata (plane_rdata[0])
  );

  ctx_sram u_slice_plane1 (
    .clk   (clk),
    .ce    (plane_ce[1]),
    .we    (plane_we[1]),
    .addr  (plane_addr[1]),
    .wdata (plane_wdata[1]),
    .rdata (plane_rdata[1])
  );

  ctx_sram u_slice_plane2 (
    .clk   (clk),
    .ce    (plane_ce[2]),
    .we    (plane_we[2]),
    .addr  (plane_addr[2]),
    .wdata (plane_wdata[2]),
    .rdata (plane_rdata[2])
  );

  ctx_sram u_slice_plane3 (
    .clk   (clk),
    .ce    (plane_ce[3]),
    .we    (plane_we[3]),
    .addr  (plane_addr[3]),
    .wdata (plane_wdata[3]),
    .rdata (plane_rdata[3])
  );

  // ==========================================================================
  // Crossing bus
  // ==========================================================================

  ctx_xbus_pipe u_xbus_pipe (
    .xb_clk (xb_clk),
    .xb_in  (xb_in),
    .xb_out (xb_out)
  );

  // ==========================================================================
  // Checks
  // A returned symbol is written to its plane within 4 cycles. Each bit of
  // symbol_age is one accepted beat still waiting, by its age in cycles.
  // ==========================================================================

  logic       symbol_accept;
  logic       latent_write;
  logic [3:0] symbol_age;
  logic [2:0] symbol_open;

  assign symbol_accept = sym_valid && sym_ready;
`ifdef CTX_LRP
  assign latent_write  = plane_ce[slice] && plane_we[slice] && store_pulse;
`else
  assign latent_write  = plane_ce[slice] && plane_we[slice];
`endif

  always_comb begin
    symbol_open = symbol_age[2:0];
    if (latent_write) begin
      for (int i = 0; i < 3; i++)
        if (symbol_age[i] && (symbol_age >> (i + 1)) == 4'd0)
          symbol_open[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      symbol_age <= '0;
    else
      symbol_age <= {symbol_open, symbol_accept};
  end

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!symbol_age[3] || latent_write);
      assert (!latent_write || symbol_age != 4'd0);
    end
  end

endmodule
