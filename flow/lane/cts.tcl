# Lane clock tree

source $::env(PROJECT_ROOT)/flow/lane/open.tcl
source $::env(PROJECT_ROOT)/flow/lane/clock_report.tcl
open_stage
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# Take the memories' clock pins off core_clk
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the registers, so each gets a buffer on the register tree afterwards.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "memory clock pins off the tree: [llength $memory_pins]"

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is near M2's; the tree is routed
# mostly on M4 and M5.
set_wire_rc -clock -layer M5

# Build the tree
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 20 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# Remove the repeaters in front of the register tree's root and the clock gates
# Each adds a stage (25 to 30 ps at SS) on its side of the root, and taking
# both out keeps the gated and free branches at the same depth.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
set repeaters {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set masters [lsort -unique [lmap iterm $loads {string range [[[$iterm getInst] getMaster] getName] 0 2}]]
  if {$masters eq "ICG" || ([llength $loads] == 1 && $masters eq "BUF")} {
    lappend repeaters $inst
  }
}
foreach inst $repeaters {
  puts "bypassed [$inst getName]"
  bypass_buffer $inst
}

# Buffer the clock at its pin
# The driving cell that the top's trunk stands for would otherwise drive the
# wire to the tree's root at the centre.
set dbu [$block getDbUnitsPerMicron]
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {double([$pin_box xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set port_buffer [insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $pin_x [expr {$core_y + 0.3}]] \
  -buffer_name clkbuf_port -net_name core_clk_port]
[[[$block findInst [get_full_name $port_buffer]] findITerm Y] getNet] setSigType CLOCK

# Give each memory a clock buffer of its own on the level above the nearest register leaf
# A memory clock pin (25 fF) on a leaf net would slow that leaf's registers,
# and the buffer's own delay takes the place of the leaf buffer's.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [$master getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}
puts "register leaves: [llength $leaves]"
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set index 0
dict for {memory iterms} $memories {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  foreach iterm $iterms {
    $iterm connect $parent
  }
  set pins [lmap iterm $iterms {get_pins "[$memory getName]/[[$iterm getMTerm] getName]"}]
  set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index]
  set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  $net setSigType CLOCK
  puts [format "%s on %s, fed from %s (leaf %s, %.1f um away)" [$memory getName] [$net getName] \
    [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# Legalise the clock buffers
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp -line {^.*(ERROR|violation).*$} $placement line]} {
  error "placement: $line"
}

# Report the tree and timing before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "after the tree"
lassign $::clock_tree_figures(slow) insertion skew
if {$insertion > 250 || $skew > 40} {
  puts [format "clock tree over its budget at slow: insertion %.1f ps, skew %.1f ps" $insertion $skew]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_macros
check_supplies
save_stage
