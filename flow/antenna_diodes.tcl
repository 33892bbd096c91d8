# ==========================================================================
# antenna_diodes.tcl : diodes at the SRAM and pad pins
# ==========================================================================

# check_antennas sees only what a macro's LEF states. An SRAM input's own
# wire inside the macro takes up to 41% of the limit, so a route that the
# check passes can break the rule in the GDS. The pad LEF states no gate
# and no diffusion at all. So every signal input of an SRAM or a
# pad gets a diode in the first free site in front of its pin, and every
# gate that a pad drives gets one beside it. An SRAM output states its
# driver's diffusion, which the check and repair already count.
set ::antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$::antenna_master eq "NULL"} {
  error "antenna_diodes: no sg13g2_antennanp in the libraries"
}

# A driver's diffusion drains a pin as a diode does. One within this
# distance is no farther than the first free row beyond the macro halo.
set ::antenna_driver_um 40.0
set ::antenna_index      0

proc antenna_sram {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc antenna_pad {inst} {
  return [string match PAD* [[$inst getMaster] getType]]
}

# Port nets join a pad to its bond pad and stay out
proc antenna_signal {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

proc antenna_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc antenna_driver_beside {net iterm} {
  set limit [expr {round($::antenna_driver_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [antenna_pin_centre $iterm] x y
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$other eq $iterm || ![$other isOutputSignal] || [antenna_sram $inst] || [antenna_pad $inst]} {
      continue
    }
    lassign [antenna_pin_centre $other] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# Each diode names the pin that it serves, so that a later round adds one
# only where a repair has taken the pin off the diode's net
proc antenna_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc antenna_diode_on_net {net iterm} {
  set name [antenna_pin_name $iterm]
  foreach other [$net getITerms] {
    set property [odb::dbStringProperty_find [$other getInst] antenna_pin]
    if {$property ne "NULL" && [$property getValue] eq $name} {
      return 1
    }
  }
  return 0
}

# The diode starts on the pin and is legalized below. A held net is freed
# for the connection and held again (ODB-0373 otherwise).
proc antenna_add {iterm prefix} {
  set net   [$iterm getNet]
  set block [ord::get_db_block]
  while {[$block findInst "$prefix$::antenna_index"] ne "NULL"} {
    incr ::antenna_index
  }
  set inst  [odb::dbInst_create $block $::antenna_master "$prefix$::antenna_index"]
  set held  [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  [$inst findITerm A] connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
  lassign [antenna_pin_centre $iterm] x y
  $inst setLocation [expr {$x - [$::antenna_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  odb::dbStringProperty_create $inst antenna_pin [antenna_pin_name $iterm]
  lappend ::antenna_new $inst
}

# --------------------------------------------------------------------------
# Diodes at SRAM and pad inputs, and at the gates that pads drive
# --------------------------------------------------------------------------

# Adds what is missing, legalizes the new diodes alone and returns the
# nets that gained one
proc antenna_protect {prefix} {
  set ::antenna_new {}
  set block   [ord::get_db_block]
  set inputs  0
  set drained 0
  set loads   0
  foreach inst [$block getInsts] {
    set pad [antenna_pad $inst]
    if {!$pad && ![antenna_sram $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![antenna_signal $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[antenna_driver_beside $net $iterm]} {
          incr drained
        } elseif {![antenna_diode_on_net $net $iterm]} {
          antenna_add $iterm $prefix
          incr inputs
        }
        continue
      }
      if {!$pad || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load eq $iterm || ![$load isInputSignal] || [antenna_sram $load_inst] || [antenna_pad $load_inst]} {
          continue
        }
        if {[[$load_inst getMaster] getType] eq "CORE_ANTENNACELL" || [antenna_diode_on_net $net $load]} {
          continue
        }
        antenna_add $load $prefix
        incr loads
      }
    }
  }
  puts "antenna_diodes: $inputs new at SRAM and pad inputs ($drained with a driver beside\
    them), $loads new at gates that pads drive"

  # Only the diodes move, so every other cell keeps the site on which
  # timing was judged
  set nets {}
  if {[llength $::antenna_new] == 0} {
    return $nets
  }
  set new_names [dict create]
  foreach inst $::antenna_new {
    dict set new_names [$inst getName] 1
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held_cells $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $::antenna_new {
    lappend nets [[[$inst findITerm A] getNet] getName]
  }
  return [lsort -unique $nets]
}
