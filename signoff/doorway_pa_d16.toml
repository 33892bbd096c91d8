# ==========================================================================
# doorway_pa_d16.toml : sign-off configuration of the 16-direction chip
# ==========================================================================

include = ["signoff/doorway_pa_d16.limits.toml", "signoff/chip.toml"]
design  = "designs/doorway_pa_d16.json"
patience = 4

# --------------------------------------------------------------------------
# Flow results
# --------------------------------------------------------------------------
# eco is the timing ECO on the flow's database (make eco) and the design
# of record. base, the flow's own database, is judged with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/d16/orfs/results/ihp-sg13g2/doorway_pa_d16/base/1_2_yosys.v"
odb   = "build/d16/orfs/results/ihp-sg13g2/doorway_pa_d16/$variant/6_final.odb"
gds   = "build/d16/doorway_pa_d16/$variant/doorway_pa_d16.gds"
