# Reset and control nets of a level, for control_nets.tcl and control_space.tcl

# Pins that a glitch can upset
# The lanes' control pins and the SRAMs' BIST selects count as such loads at the top.
proc ::control_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* $cell]} {
      return [expr {$pin in {A_BIST_EN B_BIST_EN}}]
    }
    return [expr {$pin in {rst_n scan_en test_mode mbist_start}}]
  }
  if {$pin in {RESET_B SET_B}} {
    return 1
  }
  if {[string match sg13g2_*lgcp_* $cell] && $pin in {GATE SCE}} {
    return 1
  }
  return [expr {[string match sg13g2_sdf* $cell] && $pin eq "SCE"}]
}

# Cells that pass a control signal on unchanged
proc ::control_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb|mux2)_} [[$inst getMaster] getName]]
}

proc ::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Control nets
# Nets at such pins, the nets that feed them through buffers, inverters, delay cells and the
# reset bypass muxes, and the nets of the control ports with what they drive the same way.
proc ::control_nets {block} {
  set control {}
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [::control_pin $iterm]} {
        lappend queue $net
        break
      }
    }
  }
  foreach port {rst_n cfg_rst_n trst_n scan_en test_mode mbist_start} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $control $name]} {
      continue
    }
    dict set control $name $net
    set driver [::net_driver $net]
    if {$driver ne "NULL" && [::control_repeater [$driver getInst]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [::control_repeater [$iterm getInst]]
          && [[$iterm getMTerm] getName] ne "S"} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $control
}
