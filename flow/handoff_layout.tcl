# Netlist (VERILOG_FILE) and parasitics (SPEF_STEM_CORNER.spef at slow, typ and fast) of a routed
# level (ODB_FILE)

read_db $::env(ODB_FILE)

# Netlist
# Fill is left out. The antenna diodes stay, since their pins load the nets that the
# parasitics describe.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(VERILOG_FILE)

# Cut resistances
# The database holds the flow's 2 ohm estimate for every via. We extract with the kit's
# high-end values instead, which sign-off also takes at every corner.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(SPEF_STEM)_typ.spef
write_spef $nominal

# Corners
# The kit's rules give nominal capacitance. Sign-off times the slow corner at 1.12 times it and
# the fast corner at 0.88 times, so the corner files carry that factor in their capacitance unit.
set file [open $nominal]
set text [read $file]
close $file
foreach {corner unit} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
    error "$nominal has no *C_UNIT 1 PF line"
  }
  set file [open $::env(SPEF_STEM)_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
