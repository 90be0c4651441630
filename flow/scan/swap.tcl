# Scan flop swap

source [file join [file dirname [info script]] cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_clock [scan_setting SCAN_CLOCK clk]
set scan_enable [$block findNet [scan_setting SCAN_ENABLE scan_en]]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "no scan enable net [scan_setting SCAN_ENABLE scan_en]"
}

# Flops to swap
# Only flops that the scan clock drives in test mode can shift. The TAP runs on tck and
# stays out of the chains, as the test access.
set swaps {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dfrbp* $master]} {
    continue
  }
  if {[scan_clock_root [scan_net_of $inst CLK] test] eq $scan_clock} {
    lappend swaps $inst
  } else {
    lappend others [$inst getName]
  }
}

# Swap
# The scan twins have two more pins, which rules out a master swap in place, so each flop is
# rebuilt under its own name with the same connections.
foreach inst $swaps {
  set name [$inst getName]
  set twin_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} [[$inst getMaster] getName]]]
  if {$twin_master eq "NULL"} {
    utl::error FLW 931 "no scan twin for [[$inst getMaster] getName]"
  }
  $inst rename "${name}.plain"
  set twin [odb::dbInst_create $block $twin_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
}

utl::info FLW 932 "[llength $swaps] flops swapped for scan flops, [llength $others] left out"
set prefixes {}
foreach name $others {
  dict incr prefixes [lindex [split $name .] 0]
}
dict for {prefix count} $prefixes {
  utl::info FLW 933 "left out of scan: $count flops of $prefix"
}
