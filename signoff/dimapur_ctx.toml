# ----------------------------------------------------------------------------
# dimapur_ctx.toml  Sign-off configuration, base revision
# ----------------------------------------------------------------------------
include = "signoff/dimapur_ctx.limits.toml"
design  = "designs/dimapur_ctx.json"
patience = 4

[files]
synth = "build/dimapur_ctx/1_synth.v"
odb   = "build/dimapur_ctx/6_final.odb"
gds   = "build/dimapur_ctx/6_final.gds"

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
