# Lane filler cells

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage

# Fill every free site with the platform's decaps and fillers
# Fill goes in ahead of detailed routing: the decaps carry M1 shapes, which
# would break spacing to the router's wires if placed after it.
# Each Vt flavour needs fill of its own implant, or the placer stops (DPL-0050).
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_${flavour}
  }
}
filler_placement -prefix FILLER_ $fillers
utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp -line {^.*(ERROR|violation).*$} $placement line]} {
  error "placement: $line"
}

# Count the fill and the free sites left
set block [ord::get_db_block]
set fill 0
set decaps 0
foreach inst [$block getInsts] {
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
save_stage
