# ==========================================================================
# eco_timing.tcl : one timing repair round on the routed chip
# ==========================================================================

# A round repairs one mode at one corner on extracted parasitics and
# leaves global routing guides for the nets that it changed. The flow's
# own repair sees global routing estimates, which read the lane record
# paths about 2 ns better than extraction does.
set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)
set steps  $::env(ECO_STEPS)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(ECO_INPUT_DB)
read_sdc [file join [file dirname [info script]] constraints $mode.sdc]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The kit's extraction rules are nominal only. The slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, as sign-off does,
# through the SPEF's capacitance unit.
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set nominal_spef $::env(ECO_WORK)/${mode}_${corner}_nominal.spef
set corner_spef  $::env(ECO_WORK)/${mode}_${corner}.spef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal_spef

set input  [open $nominal_spef r]
set output [open $corner_spef w]
while {[gets $input line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    set line "*C_UNIT $capacitance_scale PF"
  }
  puts $output $line
}
close $input
close $output
file delete $nominal_spef

read_spef $corner_spef

puts "eco_timing: $mode at $corner, before"
report_worst_slack -max
report_tns
report_worst_slack -min

# --------------------------------------------------------------------------
# Cells before repair
# --------------------------------------------------------------------------

set block [ord::get_db_block]

set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# Test-mode hold at the two test inputs. Global routing's setup repair
# of the functional mode rebuffered scan_en's tree faster and took hold
# cells off res_ready, which left capture-mode hold on every SCE pin 1.23 ns
# short and shift-mode hold from res_ready 0.76 ns short at the slow corner
# (r15 before the ECO). scan_en is held at 0 in func and bist, so delay in
# its trunk costs no functional path. res_ready's chain sits behind the
# held cell at its pad, on its own paths only.
proc insert_delay_chain {block net masters prefix} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }]
  set driver_box [[lindex [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set iterm
  }] 0] getBBox]
  set source $net
  set index 0
  foreach master $masters {
    set cell   [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$index"]
    set output [odb::dbNet_create $block "${prefix}_${index}_out"]
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $output
    $cell setLocation [$driver_box xMin] [$driver_box yMin]
    $cell setPlacementStatus PLACED

    # global_connect skips held cells, so supplies come first
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    $cell setDoNotTouch 1
    set source $output
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  puts "eco_timing: [llength $masters] delay cells ahead of [llength $loads] loads of [$net getName]"
}

if {"scan_hold" in $steps} {
  set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
  insert_delay_chain $block $scan_enable $::env(ECO_SCAN_EN_CELLS) scan_en_hold
  set ready [$block findNet ready_hold_delay_out]
  if {$ready eq "NULL"} {
    error "eco_timing: no net ready_hold_delay_out"
  }
  insert_delay_chain $block $ready $::env(ECO_READY_CELLS) ready_hold
}

# Sizing and pin swaps only. New nets get no wire estimate on a routed
# database (EST-0027), and rebuffering stops on the global routes of a
# net that keeps its detailed wires (RSZ-0074).
if {"setup" in $steps} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 10000 -verbose
}

if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# --------------------------------------------------------------------------
# Legalize new and resized cells only
# --------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

detailed_placement
check_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Guides for changed nets
# --------------------------------------------------------------------------

global_route -end_incremental
source [file join [file dirname [info script]] supply_connect.tcl]

puts "eco_timing: $mode at $corner, after on estimated parasitics for changed nets"
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $::env(ECO_OUTPUT_DB)
