# laypnr's list of nets ahead of set and reset pins that switching neighbours could flip, as TSV
# From NOISE_ODB, NOISE_SDC and NOISE_LIBS (slow Liberty, standard cells first) into NOISE_TSV.

foreach lib $::env(NOISE_LIBS) {
  read_liberty $lib
}
read_db $::env(NOISE_ODB)
read_sdc $::env(NOISE_SDC)
set_propagated_clock [all_clocks]
source $::env(NOISE_RC)
estimate_parasitics -placement

set rounds 20
if {[info exists ::env(NOISE_ROUNDS)] && $::env(NOISE_ROUNDS) ne ""} {
  set rounds $::env(NOISE_ROUNDS)
}

# One repair in a trial that is taken back, and the router's counts from its messages
# RSZ-9970 counts every net that the repair may change, so a dont-touch net drops out of it.
# RSZ-9971 names only the worst net and is not printed again while the netlist is unchanged.
proc noise_trial {} {
  begin_trial
  sta::redirect_string_begin
  set failed [catch {repair_design} message]
  set text [sta::redirect_string_end]
  end_trial -undo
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
  return [list $found $flip $net $figure]
}

lassign [noise_trial] found flip net figure
puts "router noise: $found net(s) found, $flip could flip"

# Later rounds
# set_dont_touch on the named net takes it out of RSZ-9970 only, and RSZ-9971 names the same
# net. So each named net loses its driver inside an outer trial, which takes it out of the
# router's list, and the next repair names the next net.
set named {}
set lost 0
set left $flip
begin_trial
while {$net ne ""} {
  if {[dict exists $named $net]} {
    error "the router named $net again after its driver was taken off"
  }
  dict set named $net $figure
  puts "router noise: $net may move by $figure of the supply"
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
  estimate_parasitics -placement

  set previous $left
  lassign [noise_trial] round_found left net figure
  if {$left > $previous - 1} {
    error "the router's count went from $previous to $left after $cut lost its driver"
  }
  incr lost [expr {$previous - 1 - $left}]
}
end_trial -undo

# TSV for the control-net check
set unnamed [expr {$flip - [dict size $named]}]
set tsv [open $::env(NOISE_TSV) w]
puts $tsv "net\tfigure"
dict for {net figure} $named {
  puts $tsv "$net\t$figure"
}
puts $tsv "summary\tfound=$found flip=$flip named=[dict size $named] unnamed=$unnamed"
close $tsv
puts "router noise: [dict size $named] of $flip named, $unnamed left unnamed ($lost dropped out with a named net)"
