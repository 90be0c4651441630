# Wide spacing for reset and control nets
# Control nets with a run beyond CONTROL_SPACE_UM keep a free track from their neighbours on
# every layer, which roughly halves what these can couple onto them. Sourced again before
# detailed routing, since the repairs after global routing give new nets no rule.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info commands ::control_nets] eq ""} {
  source $::env(FLOW_DIR)/control_find.tcl
}
if {[$block findNonDefaultRule control_space] eq "NULL"} {
  create_ndr -name control_space -spacing *3
}

set spaced 0
set added 0
dict for {name net} [::control_nets $block] {
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $::env(CONTROL_SPACE_UM) * $dbu} {
    continue
  }
  incr spaced
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr control_space -net $name
    incr added
  }
}
utl::info FLW 982 "$spaced reset and control nets with wide spacing, $added of them new"
