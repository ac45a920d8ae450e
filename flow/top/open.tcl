# Top stage set-up

source [file join [file dirname [info script]] libraries.tcl]

# Open a stage database with both corners and the flow constraints (or the
# constraints given)
proc open_stage {input {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(PROJECT_ROOT)/flow/top/dce_top_flow.sdc
  }
  read_db $::env(TOP_BUILD)/$input
  suppress_message STA 1140
  suppress_message STA 1111
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PROJECT_ROOT)/flow/top/wire_rc.tcl
  set_dont_use $::env(TOP_DONT_USE)
}

# Write the stage database under a temporary name, then rename it
proc save_stage {output} {
  set path $::env(TOP_BUILD)/$output
  write_db $path.tmp
  file rename -force $path.tmp $path
  puts "wrote $path"
}

# Stop on any placement violation
proc check_legal {} {
  utl::teeStringBegin
  check_placement -verbose
  set placement [utl::teeStringEnd]
  if {[regexp -line {^.*(ERROR|violation).*$} $placement line]} {
    error "placement: $line"
  }
}

# Connect new cells to the supplies and stop on any supply pin left open
proc check_supplies {} {
  global_connect
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are not connected"
  }
  puts "supplies: every supply pin connected"
}

# Print setup and hold at both corners
proc report_corners {label} {
  puts "== timing $label"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
