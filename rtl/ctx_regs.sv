// ----------------------------------------------------------------------------
// ctx_regs.sv  Register file with shift shadows and counters
// ----------------------------------------------------------------------------

module ctx_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_valid,
  input  logic        access_write,
  // Byte address bits 1:0 and reserved write bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,

  output logic        run,
  output logic        load_open_pulse,
  input  logic        tile_start,
  output logic [4:0]  shift_hidden,
  output logic [4:0]  shift_mean,
  output logic [4:0]  shift_scale,
  output logic [4:0]  shift_lrp,

  input  logic        wset_ok,
  input  logic        load_open,
  input  logic        busy,
  input  logic [1:0]  hp_full,
  input  logic [1:0]  slice,
  input  logic        pass,
  input  logic        lrp_pass,
  input  logic [10:0] word_count,
  input  logic        tile_done,
  input  logic        slice_done,
  input  logic [16:0] slice_cycles
);

  // ==========================================================================
  // Map
  // ==========================================================================

  // Word offsets, from byte address bits 7:2
  localparam logic [5:0] CTRL       = 6'h00;
  localparam logic [5:0] STATUS     = 6'h01;
  localparam logic [5:0] SHIFT      = 6'h02;
  localparam logic [5:0] WCOUNT     = 6'h03;
  localparam logic [5:0] TILES      = 6'h04;
  localparam logic [5:0] SLICE_LAST = 6'h05;
  localparam logic [5:0] SLICE_MAX  = 6'h06;
  localparam logic [5:0] ID         = 6'h07;

`ifdef CTX_LRP
  localparam logic [31:0] IDENTITY     = 32'h4354_5802;
  localparam logic        LRP_REVISION = 1'b1;
`else
  localparam logic [31:0] IDENTITY     = 32'h4354_5801;
  localparam logic        LRP_REVISION = 1'b0;
`endif

  logic [5:0] word;
  logic       write;

  assign word    = access_addr[7:2];
  assign write   = access_valid & access_write;

  // ==========================================================================
  // Control and shift registers
  // ==========================================================================

  logic [4:0] shift_hidden_reg;
  logic [4:0] shift_mean_reg;
  logic [4:0] shift_scale_reg;
  logic [4:0] shift_lrp_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      run              <= 1'b0;
      shift_hidden_reg <= '0;
      shift_mean_reg   <= '0;
      shift_scale_reg  <= '0;
      shift_lrp_reg    <= '0;
    end else if (write) begin
      if (word == CTRL) begin
        run <= access_wdata[0];
      end
      if (word == SHIFT) begin
        shift_hidden_reg <= access_wdata[4:0];
        shift_mean_reg   <= access_wdata[12:8];
        shift_scale_reg  <= access_wdata[20:16];
        shift_lrp_reg    <= access_wdata[28:24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_open_pulse <= 1'b0;
    end else begin
      load_open_pulse <= write & (word == CTRL) & access_wdata[1];
    end
  end

  // Shadow copies taken at tile start
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_hidden <= '0;
      shift_mean   <= '0;
      shift_scale  <= '0;
      shift_lrp    <= '0;
    end else if (tile_start) begin
      shift_hidden <= shift_hidden_reg;
      shift_mean   <= shift_mean_reg;
      shift_scale  <= shift_scale_reg;
      shift_lrp    <= shift_lrp_reg;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] tiles_low;
  logic [15:0] tiles_high;
  logic        tiles_low_full;
  logic [16:0] slice_last;
  logic [16:0] slice_max;

  // TILES counts in two halves. The carry into the upper half comes from a
  // registered all-ones flag of the lower half, to keep a 32-bit carry chain
  // out of the 1 ns cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_low      <= '0;
      tiles_high     <= '0;
      tiles_low_full <= 1'b0;
    end else if (tile_done) begin
      tiles_low      <= tiles_low + 16'd1;
      tiles_low_full <= (tiles_low == 16'hfffe);
      if (tiles_low_full) begin
        tiles_high <= tiles_high + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_last <= '0;
      slice_max  <= '0;
    end else if (slice_done) begin
      slice_last <= slice_cycles;
      if (slice_cycles > slice_max) begin
        slice_max <= slice_cycles;
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {15'b0, LRP_REVISION, 4'b0, lrp_pass, pass, slice, 3'b0, hp_full, busy, load_open, wset_ok};

  always_comb begin
    case (word)
      CTRL:       read_value = {31'b0, run};
      STATUS:     read_value = status;
      SHIFT:      read_value = {3'b0, shift_lrp_reg, 3'b0, shift_scale_reg, 3'b0, shift_mean_reg, 3'b0, shift_hidden_reg};
      WCOUNT:     read_value = {21'b0, word_count};
      TILES:      read_value = {tiles_high, tiles_low};
      SLICE_LAST: read_value = {15'b0, slice_last};
      SLICE_MAX:  read_value = {15'b0, slice_max};
      ID:         read_value = IDENTITY;
      default:    read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= read_value;
    end
  end

endmodule
