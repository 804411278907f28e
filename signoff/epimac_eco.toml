# ============================================================================
# epimac_eco.toml : sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/epimac.limits.toml", "signoff/epimac.common.toml"]

[vars]
flow = "build/flow-eco"

# The ECO changes no function, so the released synthesis stands.
[files]
synth = "build/flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
# The spare flops, as the first run printed them under clock_tree and logic.
except = ["spare_*_dff_*"]
reason = "release 1.1 adds delay cells on two scan inputs and spare clusters to the routed release 1.0 block"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "hold_slack_ns"
min    = 0.006
