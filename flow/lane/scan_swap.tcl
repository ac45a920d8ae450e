# Lane scan flop swap

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan inputs low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop with its scan twin of the same drive and Vt
# odb swaps masters only between equal pin lists, so each flop is rebuilt
# under its own name with its nets, then SE and SI are joined.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}
check_supplies
check_constraints
save_stage
