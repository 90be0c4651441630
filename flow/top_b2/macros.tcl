# Lanes and spine of the top B2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(TOP_CHANNEL)

proc instances_of {master_name count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    utl::error FLW 980 "expected $count instances of $master_name, found [llength $names]"
  }
  return $names
}

proc pick {names pattern} {
  set name [lsearch -inline -glob $names $pattern]
  if {$name eq ""} {
    utl::error FLW 981 "no instance matches $pattern among $names"
  }
  return $name
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lanes
# Each lane is mirrored so that its pin group near the south-east corner faces the die centre.
set lanes [instances_of rmi_lane_b2 4]
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set east_x [expr {$core_right - $lane_width}]
set north_y [expr {$core_bottom + $lane_height + $channel}]

place_macro -macro_name [pick $lanes *lane0] -location [list $channel $north_y] -orientation R0 -exact
place_macro -macro_name [pick $lanes *lane1] -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name [pick $lanes *lane2] -location [list $channel $core_bottom] -orientation MX -exact
place_macro -macro_name [pick $lanes *lane3] -location [list $east_x $core_bottom] -orientation R180 -exact

# Spine macros
# From north to south: north band, u_buf0 (MX), u_max0 (R0), centre band, u_max1 (MX),
# u_buf1 (R0), south band. The outer bands hold a bus stage and about 300 flops of buffer
# access each. They are 240 um deep, against 200 um in release 1.1, because the B2 lane's
# exit latches sit about 220 um below its north edge and 66 um inside its east edge. With
# 200 um bands the links from the east lanes' exits into the band came out at 201 to 228 um.
set spine_left [expr {$channel + $lane_width}]
set spine_width [expr {$east_x - $spine_left}]
set band 240.0

set buffers [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist 2]
set maxima [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist 2]
lassign [size_of [lindex $buffers 0]] buf_width buf_height
lassign [size_of [lindex $maxima 0]] max_width max_height

# The centre band is kept at 1,000 um and the spare height of the taller outline goes between
# each input buffer and its max table. The max tables' access rows then stay within scan reach
# of the band's main cluster, which is about 800 um tall. With the tables against the buffers
# (10 um apart, as in release 1.1) the rows stood 250 to 350 um from the cluster and the scan
# links across that gap broke the 200 um limit.
set centre_band 1000.0
set spare [expr {$core_top - $core_bottom - 2.0 * ($band + $buf_height + $max_height) - $centre_band}]
set gap [expr {max(10.0, round($spare / 2.0 / 3.78) * 3.78)}]
set buf_x [expr {round(($spine_left + ($spine_width - $buf_width) / 2.0) / 0.48) * 0.48}]
set max_x [expr {round(($spine_left + ($spine_width - $max_width) / 2.0) / 0.48) * 0.48}]

set buf0_y [expr {$core_top - $band - $buf_height}]
set max0_y [expr {$buf0_y - $gap - $max_height}]
set buf1_y [expr {$core_bottom + $band}]
set max1_y [expr {$buf1_y + $buf_height + $gap}]

place_macro -macro_name [pick $buffers *buf0*] -location [list $buf_x $buf0_y] -orientation MX -exact
place_macro -macro_name [pick $maxima *max0*] -location [list $max_x $max0_y] -orientation R0 -exact
place_macro -macro_name [pick $maxima *max1*] -location [list $max_x $max1_y] -orientation MX -exact
place_macro -macro_name [pick $buffers *buf1*] -location [list $buf_x $buf1_y] -orientation R0 -exact

foreach name [concat $lanes $buffers $maxima] {
  [$block findInst $name] setPlacementStatus FIRM
}
utl::info FLW 982 [format "lanes %.2f x %.2f um, spine %.2f um wide, %.2f um between buffers and max tables" \
  $lane_width $lane_height $spine_width $gap]

# Pin-side strips
# A 20 um soft blockage across the spine beyond each input buffer's pin row and halo keeps the
# band's cells back from the 350 pins and from the mouths of the strips beside the buffer.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set pin_strip 20.0
foreach {lly ury} [list \
    [expr {$buf0_y + $buf_height + $halo_y}] [expr {$buf0_y + $buf_height + $halo_y + $pin_strip}] \
    [expr {$buf1_y - $halo_y - $pin_strip}] [expr {$buf1_y - $halo_y}]] {
  set blockage [odb::dbBlockage_create $block [expr {round($spine_left * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($ury * $dbu)}]]
  $blockage setSoft
}

# Middle channels
# They carry the west and east ports' wires to the spine on Metal3 and Metal5, so no cell goes
# into them.
set middle_low [expr {$core_bottom + $lane_height}]
set middle_high $north_y
foreach {llx urx} [list $channel $spine_left $east_x [expr {$east_x + $lane_width}]] {
  odb::dbBlockage_create $block [expr {round($llx * $dbu)}] [expr {round($middle_low * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($middle_high * $dbu)}]
}

# West channel
# Registers placed beside the west pins pull scan links and clock branches back through the west
# middle channel, which has no track to spare, so a soft blockage keeps them in the spine.
set core_left [expr {[$core xMin] / double($dbu)}]
set blockage [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [$core yMin] \
  [expr {round($channel * $dbu)}] [$core yMax]]
$blockage setSoft

# Side strips
# The 40 um strips beside u_buf0 and u_buf1 carry the traffic between the outer bands and the
# centre band. Global placement keeps out of them, or it puts the read data's MBIST compare
# gates there and draws 64 read nets a buffer into the strip.
foreach y [list $buf0_y $buf1_y] {
  foreach {llx urx} [list $spine_left $buf_x [expr {$buf_x + $buf_width}] $east_x] {
    set blockage [odb::dbBlockage_create $block [expr {round($llx * $dbu)}] \
      [expr {round(($y - $halo_y) * $dbu)}] [expr {round($urx * $dbu)}] \
      [expr {round(($y + $buf_height + $halo_y) * $dbu)}]]
    $blockage setSoft
  }
}

# Gaps between buffers and max tables
# Global placement keeps out of these too, since it pulled some of u_max1's access registers
# to the far side of the macro, 330 um from their pins. Repair and the bus repeaters use the rows.
foreach {lly ury} [list [expr {$max0_y + $max_height}] $buf0_y [expr {$buf1_y + $buf_height}] $max1_y] {
  set blockage [odb::dbBlockage_create $block [expr {round($spine_left * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($ury * $dbu)}]]
  $blockage setSoft
}

# Band regions
# Each bus stage and the access registers of the buffer beside it stay in their band through
# global placement (release_bands.tcl lifts the regions), so that the bus crosses the spine in
# one cycle from stage 1 in the south band to stage 2 in the north band.
set bands [list \
  north [list $spine_left [expr {$buf0_y + $buf_height + $halo_y}] $east_x $core_top] \
    {u_bus_stage2.* u_band_north.* u_buf0.*} \
  south [list $spine_left $core_bottom $east_x [expr {$buf1_y - $halo_y}]] \
    {u_bus_stage1.* u_band_south.* u_buf1.*}]

foreach {band box patterns} $bands {
  set region [odb::dbRegion_create $block ${band}_band]
  lassign $box llx lly urx ury
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${band}_band_cells]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 983 "no cells match $patterns for the $band band"
  }

  # Synthesis leaves the band's gates unnamed, so the group also takes every gate whose inputs
  # all come from it. Otherwise the read mux and the BIST compare land in the centre band and
  # each buffer's 64 read nets cross the spine in place of the 24-bit sample.
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set inside 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getGroup] eq $group} {
          incr inside
        } else {
          incr outside
        }
      }
      if {$inside && !$outside} {
        $group addInst $inst
        incr members
        set grown 1
      }
    }
  }
  utl::info FLW 984 "$members cells held in the $band band"
}
