# Buffers for ports that the stock port buffering could not see
# The scan chains are stitched after the stock step buffers the ports, so the scan ports would
# otherwise meet a flop or a lockup latch directly. Each such port gets a buffer at its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {![llength $cells]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
  } elseif {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y]
  incr added
}
utl::info FLW 917 "$added ports given a buffer after scan stitching"
