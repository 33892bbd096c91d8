# ==========================================================================
# synth.tcl : synthesis, then scan flops for every core register
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth.tcl

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

# Every register outside the TAP and the boundary-scan register becomes
# sg13g2_sdfrbp_1 with its scan enable on the net from the scan_en pad.
# Scan inputs stay open, because the chains are stitched in placement order
# after global placement. The swap is made here rather than in OpenROAD:
# its scan_replace crashes on this kit once the power grid exists, and a
# swap after the constraints are read leaves exceptions naming pins that no
# longer exist.
yosys cd $::env(DESIGN_NAME)

set scan_enable [string trim [tee -q -s result.string select -list c:u_pad_scan_en %x:+\[p2c\] w:* %i]]
if {[llength $scan_enable] != 1} {
  error "scan enable net not found on u_pad_scan_en/p2c"
}
set scan_enable [lindex [split $scan_enable /] end]

select -set scan_flops t:sg13g2_dfrbp_1 t:sg13g2_dfrbpq_1 %u c:u_core.u_tap.* %d c:u_bsr_* %d
chtype -set sg13g2_sdfrbp_1 @scan_flops
foreach flop [tee -q -s result.string select -list @scan_flops] {
  connect -port [lindex [split $flop /] end] SCE $scan_enable
}

yosys cd ..

tee -o $::env(REPORTS_DIR)/synth_scan_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
