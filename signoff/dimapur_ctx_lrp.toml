# ----------------------------------------------------------------------------
# dimapur_ctx_lrp.toml  Sign-off configuration, LRP revision
# ----------------------------------------------------------------------------
include = "signoff/dimapur_ctx_lrp.limits.toml"
design  = "designs/dimapur_ctx_lrp.json"
patience = 4

[files]
synth = "build/dimapur_ctx_lrp/1_synth.v"
odb   = "build/dimapur_ctx_lrp/6_final.odb"
gds   = "build/dimapur_ctx_lrp/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dimapur_ctx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dimapur_ctx_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x256"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "rst_n reaches only its synchronizers on core_clk and reg_clk, and reg_rst_n only its own on reg_clk"

# Resets in scan shift
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "each reset reaches only its synchronizers here too, and a reset bypass added for scan would fail this entry alone"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_bridge.reset_request", "u_reg_bridge.complete", "u_reg_bridge.core_rst"]
reason = "the access and core reset handshakes between reg_clk and core_clk, each bit through its own ctx_sync"

# Held access word
[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_address", "u_reg_bridge.hold_write_data"]
to     = ["u_reg_bridge.access_write", "u_reg_bridge.access_addr", "u_reg_bridge.access_wdata"]
reason = "loaded with request and held while it is up, and taken in core_clk only on start, which follows u_request_sync"

# Read word
[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.read_data"]
to     = ["u_reg_bridge.reg_rdata"]
reason = "loaded with complete and then held, and taken in reg_clk only on finish, which follows u_complete_sync"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and are stitched by location after placement, and the RTL ties scan_out low"
