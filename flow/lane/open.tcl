# Lane stage set-up

proc open_stage {} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(LANE_INPUT)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  # Quiet two warnings that repeat in every stage: both corners read the
  # macro views (STA-1140), and the fast RVT library has a few XOR and
  # half-adder arcs that the slow one lacks (STA-1111).
  suppress_message STA 1140
  suppress_message STA 1111

  # Load both corners
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }

  # Read the constraints and stop on a name that matches nothing
  utl::teeStringBegin
  read_sdc $::env(PROJECT_ROOT)/flow/lane/dce_lane_flow.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matches nothing).*$} $messages line]} {
    error "SDC: $line"
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(LANE_DONT_USE)
}

# Stop on an unconstrained endpoint or any other check_setup finding
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set report [utl::teeStringEnd]
  if {[regexp -line {^Warning: .*$} $report line]} {
    error "constraints: $line"
  }
  puts "constraints: check_setup is clean"
}

# Stop on a macro outside the core, turned, unfixed or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro [$inst getName] has orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] inside the core, upright, fixed, apart"
}

# Connect new cells to the supplies and stop on any supply pin left open
proc check_supplies {} {
  global_connect
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are not connected"
  }
  puts "supplies: every supply pin connected"
}

# Write the stage database under a temporary name, then rename it
proc save_stage {} {
  set temporary $::env(LANE_OUTPUT).tmp
  write_db $temporary
  file rename -force $temporary $::env(LANE_OUTPUT)
  puts "wrote $::env(LANE_OUTPUT)"
}

# Instances whose master has one of the given names
proc instances_of {names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $names} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
