# Constraint, macro and supply checks of a placed level, one line per finding

set findings 0
proc finding {group text} {
  puts "ci_checks: $group: $text"
  incr ::findings
}

# Design
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
# The supply check needs legal rows. After global placement alone the cells still sit off
# their rails, so the default is the detail-placed database.
set stage 3_place
if {[info exists ::env(PLACE_STAGE)]} {
  set stage $::env(PLACE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Constraints
# Every warning while the SDC is read counts. Those about names and lists that come up
# empty are the constraints that match nothing.
utl::teeStringBegin
set sdc_failed [catch {read_sdc $::env(SDC_FILE)} sdc_error]
set sdc_log [utl::teeStringEnd]
if {$sdc_failed} {
  finding sdc "read_sdc stopped: $sdc_error"
}
foreach line [split $sdc_log \n] {
  if {![regexp {^(?:\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\]|Warning:|Error:)\s*(.*)$} $line -> message]} {
    continue
  }
  if {[regexp {not found|no clock|does nothing|is empty} $message]} {
    finding "matches nothing" $message
  } else {
    finding sdc $message
  }
}

# Timing setup
# The checks are the standard set, without the router's own clock-gating check, which
# sign-off does not make. A port or endpoint that they list is still constrained when
# set_max_delay bounds every path through it, as for a reset port and the first stage of
# its synchronizer.
proc bounded {direction name} {
  set objects [get_ports -quiet $name]
  if {![llength $objects]} {
    set objects [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {![llength $objects]} {
    return 0
  }
  set ends [find_timing_paths $direction $objects -unconstrained -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

# Without the whole SDC every endpoint would be listed, so the read failure stands alone.
set setup_log ""
if {!$sdc_failed} {
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks
  set setup_log [utl::teeStringEnd]
}
set heading ""
set listed 0
foreach line [split "$setup_log\n" \n] {
  if {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
    incr listed
    if {[string match "*missing set_input_delay*" $heading] && [bounded -from $item]} {
      puts "ci_checks: bounded by set_max_delay: $item"
    } elseif {[string match "*unconstrained endpoint*" $heading] && [bounded -to $item]} {
      puts "ci_checks: bounded by set_max_delay: $item"
    } else {
      finding check_setup "$heading: $item"
    }
    continue
  }
  if {$heading ne "" && !$listed} {
    finding check_setup $heading
  }
  set heading ""
  set listed 0
  regexp {^Warning: There (?:is|are) [0-9]+ (.*?)\.?$} $line -> heading
}

# Macros
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set grid 0
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
} else {
  finding macro "the technology has no manufacturing grid to check against"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  finding macro "no macro in the database"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]

  # FIRM is written to DEF as FIXED, and no placer or legalizer moves it.
  set status [$inst getPlacementStatus]
  if {$status ni {FIXED FIRM LOCKED}} {
    finding macro "$name is $status, not fixed"
  }

  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding macro "$name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) is not inside the core"
  }

  if {$grid > 0} {
    foreach edge {xMin yMin xMax yMax} {
      if {[$box $edge] % $grid} {
        finding macro "$name $edge [$box $edge] is off the $grid unit manufacturing grid"
      }
    }
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding macro "[$first getName] overlaps [$second getName]"
    }
  }
}

# Supplies
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {![llength $supplies]} {
  finding supply "no power or ground net in the database"
}
foreach net $supplies {
  if {[catch {check_power_grid -net [$net getName]} grid_error]} {
    finding supply "[$net getName] is not one connected grid: $grid_error"
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      finding supply "$pin ($kind) is not connected"
    } elseif {[$net getSigType] ne $kind} {
      finding supply "$pin ($kind) is on [$net getName], a [$net getSigType] net"
    }
  }
}

# Verdict
puts "ci_checks: $stage: findings: $findings"
if {$findings} {
  exit 1
}
