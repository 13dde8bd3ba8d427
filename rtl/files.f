rtl/ctx_sync.sv
rtl/ctx_clock_gate.sv
rtl/ctx_sram.sv
rtl/ctx_xbus_pipe.sv
rtl/ctx_reg_bridge.sv
rtl/ctx_regs.sv
rtl/ctx_hyper_load.sv
rtl/ctx_weight_load.sv
rtl/ctx_mac_lane.sv
rtl/ctx_mac_array.sv
rtl/ctx_weight_fetch.sv
rtl/ctx_operand_fetch.sv
rtl/ctx_requant.sv
rtl/ctx_latent_update.sv
rtl/ctx_lrp.sv
rtl/ctx_pass_sequencer.sv
rtl/dimapur_ctx.sv
