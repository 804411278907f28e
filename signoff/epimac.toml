# ============================================================================
# epimac.toml : sign-off configuration of release 1.0
# ============================================================================

include = ["signoff/epimac.limits.toml", "signoff/epimac.common.toml"]

# A flow folder or stage other than the release one is chosen with -D,
# for example -D flow=build/flow-ci -D stage=gplace for an early look.
[vars]
flow  = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/$stage.gds"
