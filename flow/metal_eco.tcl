source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set build_dir $eco_dir
lassign [split $signal_layers -] bottom_layer top_layer

# the changed nets are routed in a copy where every other net is held as special
# wiring, since the router moves sound wires of regular nets to make way
if {$::env(ECO_PART) eq "route"} {
  read_def $eco_dir/held.def
  set_routing_layers -signal $signal_layers
  global_route -verbose
  source $::env(ECO_HOOKS)
  eco_detailed_route $eco_dir/route.drc.rpt $bottom_layer $top_layer
  check_antennas
  write_def $eco_dir/routed.def
  exit
}

read_db $::env(ECO_START)
set block [ord::get_db_block]

# conv_thr bits whose reset value moves from 256 to 620, each with the spare inverter
# ahead of D and the one behind Q. Only cluster 4 lies within the 280 um or so over
# which the a22o_1 ahead of D and the flip-flop's own Q stay under 1 ns of slew at ss,
# and of its spares inv_2 and nand2_2 drive such a round trip back, and nor2_2 only the
# shortest. Those go to the registers nearest it; bits 3, 5 and 6 take what is left
# there and in cluster 8, and miss the slew limit
set inverted_registers {
  2 {spare_4_inv_2_0 spare_4_inv_2_1}
  8 {spare_4_nor2_2_0 spare_4_nand2_2_0}
  9 {spare_4_nor2_2_1 spare_4_nand2_2_1}
  6 {spare_4_a21oi_2_0 spare_8_nand2_2_1}
  3 {spare_8_inv_2_0 spare_8_inv_2_1}
  5 {spare_8_nor2_2_0 spare_8_nand2_2_0}
}

# spare kinds that serve as an inverter, with the pins that take the input; the other
# inputs stay on the cluster's tie net
set inverter_kinds {
  inv_2   {A}
  nand2_2 {A B}
  nor2_2  {A}
  a21oi_2 {B1}
}

proc spare_kind {inst} {
  global inverter_kinds
  if {![regexp {^spare_[0-9]+_(.+)_[0-9]+$} [$inst getName] -> kind] || ![dict exists $inverter_kinds $kind]} {
    error "[$inst getName] is no spare inverter"
  }
  return $kind
}

# a spare as an inverter from net input to a new net named output
proc wire_inverter {spare kind input output} {
  global block inverter_kinds touched_nets
  set pins [dict get $inverter_kinds $kind]
  set tie [[$spare findITerm [lindex $pins 0]] getNet]
  lappend touched_nets $tie
  $tie setDoNotTouch 0
  $spare setDoNotTouch 0
  foreach pin $pins {
    set term [$spare findITerm $pin]
    $term disconnect
    $term connect $input
  }
  set net [odb::dbNet_create $block $output]
  [$spare findITerm Y] connect $net
  lappend touched_nets $input $net
  return $net
}

proc flop_of_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "Q"} { return [$term getInst] }
  }
  error "no flip-flop drives $name"
}

# scan data inputs stay on the register's own output, so the chains shift as before;
# hold repair put buffers ahead of some of them, which count as scan loads too
proc scan_only {term} {
  if {[[$term getMTerm] getName] eq "SCD"} { return 1 }
  set inst [$term getInst]
  set output [$inst findITerm X]
  if {[llength [$inst getITerms]] != 6 || $output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach load [[$output getNet] getITerms] {
    if {$load ne $output && ![scan_only $load]} { return 0 }
  }
  return 1
}

proc functional_loads {net flop} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] eq $flop || ![$term isInputSignal] || [scan_only $term]} continue
    lappend loads $term
  }
  return $loads
}

# the change: an inverter ahead of D and one behind Q, so the register holds the
# complement and its reset value turns
set touched_nets {}
dict for {bit spares} $inverted_registers {
  set name "u_command.conv_thr\\\[$bit\\\]"
  set flop [flop_of_net $name]
  set q_net [$block findNet $name]
  set d_term [$flop findITerm D]
  set d_net [$d_term getNet]
  set loads [functional_loads $q_net $flop]
  lassign [lmap spare $spares { $block findInst $spare }] d_spare q_spare

  $d_term disconnect
  $d_term connect [wire_inverter $d_spare [spare_kind $d_spare] $d_net eco_conv_thr_${bit}_d]

  foreach term $loads { $term disconnect }
  set value [wire_inverter $q_spare [spare_kind $q_spare] $q_net eco_conv_thr_${bit}_q]
  foreach term $loads { $term connect $value }

  puts "eco: $name ([[$flop getMaster] getName]), D through [$d_spare getName], Q through [$q_spare getName] to [llength $loads] loads"
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set registers [open $eco_dir/inverted_registers.txt w]
foreach bit [dict keys $inverted_registers] { puts $registers "u_command.conv_thr\[$bit\]" }
close $registers
write_def $eco_dir/edited.def
set changed [open $eco_dir/changed_nets.txt w]
foreach net $touched_nets { puts $changed [$net getName] }
close $changed
