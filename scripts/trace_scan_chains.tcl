# Chain report of a stitched top, traced on its database
#
# Writes the report that the scan stage writes (chain number, length, parity,
# then the flops in shift order), but from the connections in a later
# database: from each scan_in port through buffers to the SI pin of the first
# flop, then from each flop's QN through buffers to the next SI, until the
# scan_out port. Chains through the lanes (scan_in ports that reach a lane
# pin) are left to the lane's own report. Stops on a fork, a loop, an open
# end or a chain that reaches neither a flop nor a port.
#
# TRACE_DB     database to read
# TRACE_OUTPUT report to write

foreach name {TRACE_DB TRACE_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "trace_scan_chains: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(TRACE_DB)
set block [ord::get_db_block]

# Follow a net through single-input buffers to the SI pins, lane pins and
# ports it reaches
proc scan_loads {net} {
  set found {}
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      error "loop at net [$net getName]"
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found [list lane $inst $pin]
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set out [open $::env(TRACE_OUTPUT) w]
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set loads [scan_loads [$bterm getNet]]
  if {[llength $loads] != 1} {
    error "scan_in\[$chain\] reaches [llength $loads] scan loads: $loads"
  }
  if {[lindex $loads 0 0] eq "lane"} continue
  set order {}
  while {1} {
    if {[llength $loads] != 1} {
      error "chain $chain forks or ends open after [llength $order] flops: $loads"
    }
    lassign [lindex $loads 0] kind what
    if {$kind eq "port"} {
      if {$what ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $what"
      }
      break
    }
    if {$kind ne "flop"} {
      error "chain $chain reaches $kind [$what getName]"
    }
    if {[llength $order] > 100000} {
      error "chain $chain does not end"
    }
    lappend order $what
    set loads [scan_loads [[$what findITerm QN] getNet]]
  }
  set length [llength $order]
  dict set lines $chain [list $length $order]
  incr chains
}
foreach chain [lsort -integer [dict keys $lines]] {
  lassign [dict get $lines $chain] length order
  puts $out "chain $chain $length [expr {$length % 2}]"
  foreach inst $order {
    puts $out "  [$inst getName]"
  }
}
close $out
puts "trace_scan_chains: $chains top chains written to $::env(TRACE_OUTPUT)"
