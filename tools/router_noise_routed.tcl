# laypnr's set and reset nets that neighbours could flip, from placement and from the routed extraction

foreach lib $::env(NOISE_LIBS) {
  read_liberty $lib
}
read_db $::env(NOISE_ODB)
read_sdc $::env(NOISE_SDC)
set_propagated_clock [all_clocks]
source $::env(NOISE_RC)

set rounds 20
if {[info exists ::env(NOISE_ROUNDS)] && $::env(NOISE_ROUNDS) ne ""} {
  set rounds $::env(NOISE_ROUNDS)
}
set rcx_options {-for_timing -exact -pairs}
if {[info exists ::env(NOISE_RCX_OPTIONS)] && $::env(NOISE_RCX_OPTIONS) ne ""} {
  set rcx_options $::env(NOISE_RCX_OPTIONS)
}

# Pins of every net, to tell which nets a trial's repair changed
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach term [$net getITerms] {
      set instance [$term getInst]
      lappend terms "[$instance getName]/[[$term getMTerm] getName]/[[$instance getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# One repair in a trial that is taken back, and the router's counts from its messages
# RSZ-9970 counts every net that the repair may change, so a dont-touch net drops out of it.
# RSZ-9971 names only the worst net and is not printed again while the netlist is unchanged.
# The router judges the netlist as its repair leaves it, so the nets that the repair buffered
# or resized are listed, whose estimate is not that of the layout as it stands.
proc noise_trial {} {
  set before [net_pins]
  begin_trial
  sta::redirect_string_begin
  set failed [catch {repair_design} message]
  set text [sta::redirect_string_end]
  set after [net_pins]
  end_trial -undo
  set repaired {}
  dict for {net terms} $before {
    if {![dict exists $after $net] || [dict get $after $net] ne $terms} {
      lappend repaired $net
    }
  }
  if {$failed} {
    error "repair_design failed: $message"
  }

  set found_pattern {RSZ-9970\] Found (\d+) net\(s\) ahead of set or reset pins or into blocks that switching}
  set flip_pattern {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may}
  set found ""
  set closed 0
  set flip 0
  set net ""
  set figure ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*final \|} $line] || [string match "*LPN-0001\] repair_design:*" $line]} {
      incr closed
    } elseif {[string match "*RSZ-9970*" $line]} {
      if {$found ne "" || ![regexp "$found_pattern neighbours could flip\\." $line -> found]} {
        error "cannot read the router's message: $line"
      }
    } elseif {[string match "*RSZ-9971*" $line]} {
      if {$net ne "" || ![regexp "$flip_pattern move by (\[0-9.\]+) of the supply\\." $line -> flip net figure]} {
        error "cannot read the router's message: $line"
      }
    }
  }
  # The router leaves RSZ-9970 out when it finds no such net, so a repair that closed its
  # report without it counts as none found.
  if {$closed != 2} {
    error "the repair's report is incomplete:\n$text"
  }
  if {$found eq ""} {
    if {$net ne ""} {
      error "RSZ-9971 without RSZ-9970"
    }
    set found 0
  }
  return [list $found $flip $net $figure $repaired]
}

# Routed extraction with its couplings
# Without -pairs the extraction folds every coupling into ground and the repair then finds
# nothing at all, so an extraction whose design-wide coupling report lists none is an error.
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(NOISE_RCX_RULES) {*}$::rcx_options
  sta::redirect_string_begin
  set failed [catch {report_net_couplings} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_net_couplings failed: $message"
  }
  if {![regexp {(\d+) of (\d+) nets have their couplings listed, (\d+) in all} $text -> listed nets pairs]
      || ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+),} $text -> wire coupled]} {
    error "cannot read the extraction's coupling report:\n$text"
  }
  if {[string match "*RCX-9101*" $text] || $listed == 0 || $pairs == 0 || $coupled <= 0} {
    error "the routed extraction holds no couplings: $listed of $nets nets listed, $pairs pairs, $coupled fF"
  }
  return "$listed of $nets nets listed, $pairs pairs, $coupled of $wire fF coupled"
}

proc estimate_placed {} {
  estimate_parasitics -placement
  return "placement parasitics"
}

# Named nets, worst first
# set_dont_touch on the named net takes it out of RSZ-9970 only, and RSZ-9971 names the same
# net. So each named net loses its driver inside an outer trial, which takes it out of the
# router's list, and the next repair, on parasitics made afresh, names the next net.
proc name_nets {tag estimate rounds repaired_file} {
  puts "router noise $tag: [$estimate]"
  lassign [noise_trial] found flip net figure repaired
  puts "router noise $tag: $found net(s) found, $flip could flip, [llength $repaired] net(s) changed by the repair"
  set out [open $repaired_file w]
  foreach name [lsort $repaired] {
    puts $out $name
  }
  close $out

  set named {}
  set lost 0
  set left $flip
  begin_trial
  while {$net ne ""} {
    if {[get_nets -quiet $net] eq ""} {
      error "the router names $net, which its own repair made, so the estimate is not one of the layout"
    }
    if {[dict exists $named $net]} {
      error "the router named $net again after its driver was taken off"
    }
    dict set named $net $figure
    puts "router noise $tag: $net may move by $figure of the supply"
    if {[dict size $named] >= $rounds} {
      break
    }

    set cut $net
    set driver [concat [get_pins -quiet -of_objects [get_nets $cut] -filter "direction==output"] \
      [get_ports -quiet -of_objects [get_nets $cut] -filter "direction==input"]]
    if {[llength $driver] != 1} {
      error "$cut has [llength $driver] drivers"
    }
    disconnect_pin $cut $driver
    $estimate

    set previous $left
    lassign [noise_trial] round_found left net figure
    if {$left > $previous - 1} {
      error "the router's count went from $previous to $left after $cut lost its driver"
    }
    incr lost [expr {$previous - 1 - $left}]
  }
  end_trial -undo

  set unnamed [expr {$flip - [dict size $named]}]
  puts "router noise $tag: [dict size $named] of $flip named, $unnamed left unnamed ($lost dropped out with a named net)"
  return [list $found $flip $named $unnamed]
}

proc write_tsv {path found flip named unnamed} {
  set tsv [open $path w]
  puts $tsv "net\tfigure"
  dict for {net figure} $named {
    puts $tsv "$net\t$figure"
  }
  puts $tsv "summary\tfound=$found flip=$flip named=[dict size $named] unnamed=$unnamed"
  close $tsv
}

# Placement estimate, listed beside the judged one
# It comes first, because an extraction's rules also change what later placement estimates give.
write_tsv $::env(NOISE_PLACED_TSV) {*}[name_nets placed estimate_placed $rounds $::env(NOISE_PLACED_REPAIRED)]

# Estimate from the routed layout's own extraction, judged
write_tsv $::env(NOISE_TSV) {*}[name_nets routed extract_routed $rounds $::env(NOISE_REPAIRED)]
