// ----------------------------------------------------------------------------
// ctx_sram.sv  Wrapper of the 256 x 256 single-port SRAM
// ----------------------------------------------------------------------------

module ctx_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Read data is valid only in the cycle after an access with ce high, since the
  // macro drives X on its output otherwise.
  // Kept here as well as on the bank-5 wrapper, since a flattening reader
  // drops the wrapper's attribute and then the unread macro.
  (* keep *)
  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
