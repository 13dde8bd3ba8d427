// ----------------------------------------------------------------------------
// ctx_weight_fetch.sv  Weight bank access, word mux and scratch port
// ----------------------------------------------------------------------------
module ctx_weight_fetch (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  read_valid,
  input  logic [2:0]            read_bank,
  input  logic [7:0]            read_addr,

  input  logic                  start_read,
  input  logic [1:0]            start_bank,
  input  logic [7:0]            start_addr,
  input  logic [4:0]            start_lane,
  input  logic [3:0]            start_field,

  input  logic                  scratch_write_next,
  input  logic                  scratch_to_bank,
  input  logic [1:0]            scratch_bank,
  input  logic [7:0]            scratch_addr,
  input  logic [255:0]          scratch_data,

  input  logic                  load_write_enable,
  input  logic [2:0]            load_write_bank,
  input  logic [7:0]            load_write_addr,
  input  logic [255:0]          load_write_data,

  output logic [5:0]            bank_ce,
  output logic [5:0]            bank_we,
  output logic [5:0][7:0]       bank_addr,
  output logic [5:0][255:0]     bank_wdata,
  // Bank 5 is read in the LRP revision only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0][255:0]     bank_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [255:0]          weight_word,
  output logic                  start_valid,
  output logic [4:0]            start_lane_out,
  output logic [21:0]           start_value
);

`ifdef CTX_LRP
  localparam int READ_BANKS = 6;
`else
  localparam int READ_BANKS = 5;
`endif

  logic                         scratch_write;
  logic [1:0]                   scratch_bank_q;
  logic [7:0]                   scratch_addr_q;
  logic                         load_to_centre;
  logic                         load_write;
  logic [1:0]                   load_bank_q;
  logic [7:0]                   load_addr_q;
  logic [READ_BANKS-1:0]        read_done;
  logic [3:0][255:0]            bank_word;
  logic [3:0]                   bank_clk;
  logic                         west_enable;
  logic                         west_clk;
  logic [255:0]                 west_word;
  logic [255:0]                 bus_word;
  logic [2:0]                   select_bank1;
  logic [4:0]                   select_word;
  logic [255:0]                 centre_word;

  logic                         start_valid1;
  logic                         start_valid2;
  logic [1:0]                   start_bank1;
  logic [1:0]                   start_bank2;
  logic [4:0]                   start_lane1;
  logic [4:0]                   start_lane2;
  logic [3:0]                   start_field1;
  logic [3:0]                   start_field2;
  logic [241:0]                 start_word;

  // Scratch write request
  // The word is complete in the result register for one cycle, so the write
  // is made in exactly that cycle. Layer-2 steps cover it, so no weight read
  // of the same bank can be pending.
  always_ff @(posedge clk) begin
    if (rst)
      scratch_write <= 1'b0;
    else
      scratch_write <= scratch_write_next && scratch_to_bank;
  end

  always_ff @(posedge clk) begin
    scratch_bank_q <= scratch_bank;
    scratch_addr_q <= scratch_addr;
  end

  // Load writes of banks 0 to 3
  // Their words cross to the centre from the bank 4 read register, so each
  // is written a cycle after the loader presents it.
  assign load_to_centre = load_write_enable && !load_write_bank[2];

  always_ff @(posedge clk) begin
    if (rst)
      load_write <= 1'b0;
    else
      load_write <= load_to_centre;
  end

  always_ff @(posedge clk) begin
    load_bank_q <= load_write_bank[1:0];
    load_addr_q <= load_write_addr;
  end

  // Bank ports
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bank_ce[b]   = 1'b0;
      bank_we[b]   = 1'b0;
      bank_addr[b] = read_addr;

      if (read_valid && read_bank == 3'(b))
        bank_ce[b] = 1'b1;

      if (start_read && 3'(start_bank) == 3'(b)) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = start_addr;
      end

      if (scratch_write && 3'(scratch_bank_q) == 3'(b)) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = scratch_addr_q;
      end

      if (b < 4 && load_write && 3'(load_bank_q) == 3'(b)) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = load_addr_q;
      end

      if (b >= 4 && load_write_enable && load_write_bank == 3'(b)) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = load_write_addr;
      end
    end
  end

  // Shared west bus
  // One bus carries the bank 4 and 5 read words while a tile runs and the
  // load words for banks 0 to 3 while idle. The bus starts at the read
  // registers beside banks 4 and 5, and the bank 4 register also takes the
  // load words, so the wires to the centre start at a flip-flop and the read
  // depth stays that of every bank.
  assign west_enable = load_to_centre || read_done[4];

  ctx_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_enable),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  // Every byte has its own copy of the read select, because one select
  // spread over the height of the bank column takes most of a cycle. The
  // keep attribute stops synthesis merging the copies.
  for (genvar k = 0; k < 32; k++) begin : g_west_byte
    logic read_select;

    (* keep *) always_ff @(posedge clk)
      read_select <= bank_ce[4] && !bank_we[4];

    always_ff @(posedge west_clk)
      west_word[8*k +: 8] <= read_select ? bank_rdata[4][8*k +: 8] : load_write_data[8*k +: 8];
  end

`ifdef CTX_LRP
  logic         bank5_clk;
  logic [255:0] bank5_word;

  ctx_clock_gate u_bank5_gate (
    .clk         (clk),
    .enable      (read_done[5]),
    .test_enable (scan_en),
    .gated_clk   (bank5_clk)
  );

  always_ff @(posedge bank5_clk)
    bank5_word <= bank_rdata[5];

  for (genvar k = 0; k < 32; k++) begin : g_bus_byte
    logic select_bank5;

    (* keep *) always_ff @(posedge clk)
      select_bank5 <= read_done[5];

    assign bus_word[8*k +: 8] = select_bank5 ? bank5_word[8*k +: 8] : west_word[8*k +: 8];
  end
`else
  assign bus_word = west_word;
`endif

  always_comb begin
    for (int b = 0; b < 3; b++)
      bank_wdata[b] = scratch_write ? scratch_data : bus_word;
    bank_wdata[3] = bus_word;
    bank_wdata[4] = load_write_data;
    bank_wdata[5] = load_write_data;
  end

  // Bank read registers
  always_ff @(posedge clk) begin
    if (rst)
      read_done <= '0;
    else
      read_done <= bank_ce[READ_BANKS-1:0] & ~bank_we[READ_BANKS-1:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_word
    ctx_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (read_done[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    logic [255:0] word;

    always_ff @(posedge bank_clk[b])
      word <= bank_rdata[b];

    assign bank_word[b] = word;
  end

  // Centre word mux, with its select decoded into a register
  always_ff @(posedge clk) begin
    select_bank1 <= read_bank;
    for (int b = 0; b < 4; b++)
      select_word[b] <= select_bank1 == 3'(b);
    select_word[4] <= select_bank1[2];
  end

  always_ff @(posedge clk) begin
    centre_word <= ({256{select_word[0]}} & bank_word[0]) |
                   ({256{select_word[1]}} & bank_word[1]) |
                   ({256{select_word[2]}} & bank_word[2]) |
                   ({256{select_word[3]}} & bank_word[3]) |
                   ({256{select_word[4]}} & bus_word);
  end

  assign weight_word = centre_word;

  // Start values from the free ends of banks 0 to 2
  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid1 <= 1'b0;
      start_valid2 <= 1'b0;
    end else begin
      start_valid1 <= start_read;
      start_valid2 <= start_valid1;
    end
  end

  always_ff @(posedge clk) begin
    start_bank1  <= start_bank;
    start_bank2  <= start_bank1;
    start_lane1  <= start_lane;
    start_lane2  <= start_lane1;
    start_field1 <= start_field;
    start_field2 <= start_field1;
  end

  always_comb begin
    case (start_bank2)
      2'd0:    start_word = bank_word[0][241:0];
      2'd1:    start_word = bank_word[1][241:0];
      default: start_word = bank_word[2][241:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_valid <= 1'b0;
    else
      start_valid <= start_valid2;
  end

  always_ff @(posedge clk)
    start_lane_out <= start_lane2;

  always_ff @(posedge clk) begin
    case (start_field2)
      4'd0:    start_value <= start_word[21:0];
      4'd1:    start_value <= start_word[43:22];
      4'd2:    start_value <= start_word[65:44];
      4'd3:    start_value <= start_word[87:66];
      4'd4:    start_value <= start_word[109:88];
      4'd5:    start_value <= start_word[131:110];
      4'd6:    start_value <= start_word[153:132];
      4'd7:    start_value <= start_word[175:154];
      4'd8:    start_value <= start_word[197:176];
      4'd9:    start_value <= start_word[219:198];
      default: start_value <= start_word[241:220];
    endcase
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(scratch_write && read_valid && read_bank == 3'(scratch_bank_q)));
      assert (!(start_read && read_valid && read_bank == 3'(start_bank)));
      assert (!(load_write_enable && (read_valid || start_read || scratch_write)));
      assert (!(load_write && (read_valid || start_read || scratch_write)));
    end
  end

endmodule
