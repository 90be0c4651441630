# Kit cells and netlist walks shared by the scan scripts

set ::scan_lockup_master sg13g2_dllrq_1
set ::scan_tie_master sg13g2_tiehi

proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc scan_is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc scan_is_lockup {inst} {
  expr {[[$inst getMaster] getName] eq $::scan_lockup_master}
}

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Port at the root of a clock net. Buffers, inverters and clock gates pass the clock on; the
# test clock mux passes A1 in test mode (its select is the test mode port) and A0 otherwise.
proc scan_clock_root {net mode} {
  set test_port [scan_setting SCAN_TEST_MODE test_mode]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      *lgcp* {
        set pin CLK
      }
      *mux2* {
        if {[scan_clock_root [scan_net_of $inst S] func] ne $test_port} {
          return ""
        }
        set pin [expr {$mode eq "test" ? "A1" : "A0"}]
      }
      *buf* - *inv* - *dlygate* {
        set pin A
      }
      default {
        return ""
      }
    }
    set net [scan_net_of $inst $pin]
  }
  return ""
}

proc scan_place {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
