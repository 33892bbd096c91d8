# ==========================================================================
# doorway_pa.toml : sign-off configuration of the doorway_pa level
# ==========================================================================

include = ["signoff/doorway_pa.limits.toml", "signoff/chip.toml"]
design  = "design.json"
patience = 4

# --------------------------------------------------------------------------
# Flow results
# --------------------------------------------------------------------------
# eco is the timing ECO on the flow's database (make eco) and the design
# of record. base, the flow's own database, is judged with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/orfs/results/ihp-sg13g2/doorway_pa/base/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/doorway_pa/$variant/6_final.odb"
gds   = "build/doorway_pa/$variant/doorway_pa.gds"
