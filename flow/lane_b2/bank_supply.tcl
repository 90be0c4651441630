# Bank supply pins against the grid, one line per bank and pin

set stage 3_place
if {[info exists ::env(PLACE_STAGE)]} {
  set stage $::env(PLACE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Vias that start on Metal4, by net
# Every Metal4 shape of VDD!, VDDARRAY! and VSS! must carry at least one of them.
set landings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  dict set landings [$net getName] $boxes
}

set failures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "bank_supply: FAIL [$inst getName] $pin is not connected"
      incr failures
      continue
    }
    set shapes 0
    set reached 0
    set vias 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      incr shapes
      set here 0
      foreach box [dict get $landings [$net getName]] {
        lassign $box llx lly urx ury
        if {$llx < [$rect xMax] && [$rect xMin] < $urx && $lly < [$rect yMax] && [$rect yMin] < $ury} {
          incr here
        }
      }
      incr vias $here
      if {$here} {
        incr reached
      }
    }
    set verdict [expr {$shapes && $reached == $shapes ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    puts [format "bank_supply: %s %s %s on %s: %d of %d pin shapes reached, %d vias" $verdict [$inst getName] \
      [$inst getOrient] $pin $reached $shapes $vias]
  }
}

# The grid itself, one connected piece for each net
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "bank_supply: FAIL $net grid: $message"
    incr failures
  }
}

puts "bank_supply: $stage: failures: $failures"
if {$failures} {
  exit 1
}
