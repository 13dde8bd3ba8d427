// =============================================================================
// fakeram7_256x256.sv
// Behavioral model of the 256 x 256 single-port SRAM
// =============================================================================

module fakeram7_256x256 #(
  parameter int BITS       = 256,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];
  logic [BITS-1:0] read_word;
  logic            read_valid;
  logic [31:0]     noise;

  // Storage and read register
  always_ff @(posedge clk) begin
    read_valid <= ce_in && !we_in;
    if (ce_in && we_in) memory[addr_in] <= wd_in;
    if (ce_in && !we_in) read_word <= memory[addr_in];
  end

  // The output is scrambled in every cycle that does not follow a read, so a
  // design that relies on the macro holding its last word fails in simulation.
  always_ff @(posedge clk) begin
    if (noise == 32'd0) noise <= 32'h1;
    else noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
  end

  assign rd_out = read_valid ? read_word : read_word ^ {(BITS / 32){noise | 32'h1}};

endmodule
