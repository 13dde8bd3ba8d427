// ----------------------------------------------------------------------------
// ctx_reg_bridge.sv  Register port bridge and core reset handshake
// ----------------------------------------------------------------------------

module ctx_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        clk,
  input  logic        rst_n,
  output logic        core_rst,
  output logic        core_rst_early,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // Port reset
  // ==========================================================================

  logic reg_reset_n_sync;
  logic reg_rst;

  ctx_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n_sync)
  );

  assign reg_rst = ~reg_reset_n_sync;

  // ==========================================================================
  // Core reset handshake
  // ==========================================================================

  logic core_reset_n_sync;
  logic core_reset_seen;
  logic reset_request;
  logic reset_request_sync;
  logic core_rst_seen;
  logic port_frozen;

  ctx_sync u_core_reset_sync (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  assign core_reset_seen = ~core_reset_n_sync;

  // The reset request is a four-phase handshake with the core domain. It has
  // no port reset, so a port reset can neither start nor cut short a core reset.
  always_ff @(posedge reg_clk) begin
    if (core_reset_seen) begin
      reset_request <= 1'b1;
    end else if (core_rst_seen) begin
      reset_request <= 1'b0;
    end
  end

  ctx_sync u_reset_request_sync (
    .clk (clk),
    .d   (reset_request),
    .q   (reset_request_sync)
  );

  always_ff @(posedge clk) begin
    core_rst <= reset_request_sync;
  end

  // Port ready registers take this as their reset, so that they are already
  // low in the first cycle of the internal reset.
  assign core_rst_early = reset_request_sync | core_rst;

  ctx_sync u_core_rst_sync (
    .clk (reg_clk),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  // The port side takes no new access and gives no acknowledge from the cycle
  // it sees rst_n low until it sees the internal core reset end. The core reset
  // only starts after that, so no acknowledge can rise inside it.
  assign port_frozen = core_reset_seen | reset_request | core_rst_seen;

  // ==========================================================================
  // Port side
  // ==========================================================================

  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [31:0] write_data_in;
  logic        request;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        complete_seen;
  logic [31:0] read_data;
  logic        launch;
  logic        finish;

  // Pin registers
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_in      <= reg_we;
    address_in    <= reg_addr;
    write_data_in <= reg_wdata;
  end

  // Handshake with the core side
  assign launch = request_in & ~request & ~reg_ack & ~complete_seen & ~port_frozen & ~reg_rst;
  assign finish = request & complete_seen & ~port_frozen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Held access, stable while the request is up
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      hold_write      <= write_in;
      hold_address    <= address_in;
      hold_write_data <= write_data_in;
    end
  end

  // Acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (!request_in) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= read_data;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_sync;
  logic read_capture;
  logic complete;
  logic start;

  ctx_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start = request_sync & ~complete & ~access_valid & ~read_capture;

  // An access whose request was dropped by a port reset is executed but not
  // completed, so that no stale completion meets the next request.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_valid <= 1'b0;
      read_capture <= 1'b0;
      complete     <= 1'b0;
    end else begin
      access_valid <= start;
      read_capture <= access_valid;
      if (read_capture) begin
        complete <= request_sync;
      end else if (!request_sync) begin
        complete <= 1'b0;
      end
    end
  end

  // Access taken from the held registers
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hold_write;
      access_addr  <= hold_address;
      access_wdata <= hold_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_data <= access_rdata;
    end
  end

  // Completion back to the port side
  ctx_sync u_complete_sync (
    .clk (reg_clk),
    .d   (complete),
    .q   (complete_seen)
  );

endmodule
