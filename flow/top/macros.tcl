# Lanes and spine
# The lanes sit two by two, each turned so that its main pin group faces the die centre:
# u_lane0 north-west (R0), u_lane1 north-east (MY), u_lane2 south-west (MX), u_lane3
# south-east (R180). Between them runs the spine, which holds from north to south the north
# band, u_buf0 (MX), u_max0 (R0), the centre band, u_max1 (MX), u_buf1 (R0) and the south band.
# Every macro's pin row faces the band next to it.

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
    utl::error FLW 910 "expected $count instances of $master_name, found [llength $names]"
  }
  return $names
}

proc pick {names pattern} {
  set name [lsearch -inline -glob $names $pattern]
  if {$name eq ""} {
    utl::error FLW 911 "no instance matches $pattern among $names"
  }
  return $name
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lanes
set lanes [instances_of rmi_lane 4]
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set east_x [expr {$core_right - $lane_width}]
set north_y [expr {$core_bottom + $lane_height + $channel}]

place_macro -macro_name [pick $lanes *lane0] -location [list $channel $north_y] -orientation R0 -exact
place_macro -macro_name [pick $lanes *lane1] -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name [pick $lanes *lane2] -location [list $channel $core_bottom] -orientation MX -exact
place_macro -macro_name [pick $lanes *lane3] -location [list $east_x $core_bottom] -orientation R180 -exact

# Spine macros
# The north and south bands hold a bus stage and an input buffer's access registers, about
# 300 flops each, and need far less than their 200 um. Back to back, u_buf and u_max keep 10 um
# apart for the supply straps.
set spine_left [expr {$channel + $lane_width}]
set spine_width [expr {$east_x - $spine_left}]
set band 200.0
set gap 10.0

set buffers [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist 2]
set maxima [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist 2]
lassign [size_of [lindex $buffers 0]] buf_width buf_height
lassign [size_of [lindex $maxima 0]] max_width max_height
set buf_x [expr {$spine_left + ($spine_width - $buf_width) / 2.0}]
set max_x [expr {$spine_left + ($spine_width - $max_width) / 2.0}]
set buf_x [expr {round($buf_x / 0.48) * 0.48}]
set max_x [expr {round($max_x / 0.48) * 0.48}]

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

# Pin-side strips
# A soft blockage runs across the spine beyond each input buffer's pin row and halo, so that the
# band's cells stand back from the 350 pins and from the mouths of the 40 um strips, where the
# pins' wires and the traffic to the centre band turn.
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
# The channels between the north and south lanes carry every west and east port's wires to the
# spine, on Metal3 and Metal5 alone, so no cell is placed in them.
set middle_low [expr {$core_bottom + $lane_height}]
set middle_high [expr {$north_y}]
foreach {llx urx} [list $channel $spine_left $east_x [expr {$east_x + $lane_width}]] {
  odb::dbBlockage_create $block [expr {round($llx * $dbu)}] [expr {round($middle_low * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($middle_high * $dbu)}]
}

# West channel
# Registers that global placement put beside the west pins drew scan links and clock branches
# back through the west middle channel, which has no track to spare. A soft blockage keeps them
# in the spine, and leaves the channel to the port wires and the buffers that repair adds.
set core_left [expr {[$core xMin] / double($dbu)}]
set blockage [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [$core yMin] \
  [expr {round($channel * $dbu)}] [$core yMax]]
$blockage setSoft

# Side strips
# The 40 um strips beside u_buf0 and u_buf1 carry the traffic between the bands and the centre
# band. Global placement keeps out of them too: it had put the MBIST compare gates of the read
# data there, which drew 64 read nets a buffer into the strip.
foreach y [list $buf0_y $buf1_y] {
  foreach {llx urx} [list $spine_left $buf_x [expr {$buf_x + $buf_width}] $east_x] {
    set blockage [odb::dbBlockage_create $block [expr {round($llx * $dbu)}] \
      [expr {round(($y - $halo_y) * $dbu)}] [expr {round($urx * $dbu)}] \
      [expr {round(($y + $buf_height + $halo_y) * $dbu)}]]
    $blockage setSoft
  }
}

# Band regions
# Each bus stage and the access registers of the input buffer whose pins face it are held in
# their band, so that the bus crosses the spine in one cycle from stage 1 in the south band to
# stage 2 in the north band. Placement would otherwise pull the stages towards the middle.
# The regions hold through global placement only (release_bands.tcl).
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
    utl::error FLW 912 "no cells match $patterns for the $band band"
  }

  # Synthesis leaves the band's gates unnamed, so the named registers' group is grown by every
  # gate whose inputs all come from the group. Without them the read mux and the BIST compare
  # were placed by the centre band, and the 64 read nets of each buffer crossed the spine in
  # place of the 24-bit sample.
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
  utl::info FLW 913 "$members cells held in the $band band"
}
