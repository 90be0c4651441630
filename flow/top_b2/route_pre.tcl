# Before global routing at the top B2
source $::env(FLOW_DIR)/top_b2/global_route_pre.tcl
source $::env(FLOW_DIR)/control_nets.tcl

# West channel mouth
# Every west port and three clocks turn north or south as they leave the channel, and port,
# clock and repair buffers standing in the mouth left Metal2 a track short there. The lanes'
# halo is carried across the mouth so that those cells are legalized out of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north [$block findInst u_lane0]
set south [$block findInst u_lane2]
if {$north eq "NULL" || $south eq "NULL"} {
  utl::error FLW 989 "u_lane0 and u_lane2 are needed to find the west channel mouth"
}
# The lanes' 10 um halo, which this stage no longer has among its settings
set halo [expr {round(10.0 * $dbu)}]
set left [[$north getBBox] xMax]
set right [expr {$left + $halo}]
set bottom [[$south getBBox] yMax]
set top [[$north getBBox] yMin]

set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE" && [$box xMax] > $left && [$box xMin] < $right \
      && [$box yMax] > $bottom && [$box yMin] < $top} {
    incr moved
  }
}
odb::dbBlockage_create $block $left $bottom $right $top
detailed_placement
check_placement
utl::info FLW 990 "west channel mouth kept free of cells, $moved moved out of it"
