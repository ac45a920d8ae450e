# Top filler cells

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
open_stage 7_1_grt_repair.odb

# Fill every free site with decaps and fillers of both Vt flavours
# Fill goes in ahead of detailed routing, because the decaps carry M1 shapes
# that would break spacing to the router's wires if placed after it.
set fillers {}
foreach flavour {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_${flavour}
  }
}
filler_placement -prefix FILLER_ $fillers
check_legal

# Count the fill
set fill 0
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    incr fill
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      incr decaps
    }
  }
}
puts "fill: $fill cells, $decaps of them decaps"

if {![grt::have_routes]} {
  error "the global routes were lost"
}
check_supplies
save_stage 7_2_fill.odb
