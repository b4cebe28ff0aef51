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

# the change names the registers to invert, as output nets
source $::env(ECO_CHANGE)

# spare kinds that serve as an inverter, with the pins that take the input; the other
# inputs stay on the cluster's tie net
set inverter_kinds {
  inv_2   {A}
  inv_4   {A}
  nand2_2 {A B}
  nand2_4 {A B}
  nor2_2  {A}
  a21oi_2 {B1}
  o21ai_2 {A1 B1}
}

# the leg ahead of D is driven by the register's own logic, so it wants a small input,
# and the leg behind Q drives the functional loads, so it wants a strong output; the
# figures are the um that a spare of the other kind is counted farther. nor2, a21oi and
# o21ai drive back too little for the reach and are kept for other changes
set leg_penalty {
  d {inv_2 0 nand2_2 0 inv_4 10 nand2_4 10}
  q {inv_4 0 nand2_4 0 inv_2 20 nand2_2 20}
}

proc free_spare {inst} {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nearest free spare for one leg of register flop
proc nearest_spare {flop leg} {
  global block leg_penalty taken
  set dbu [$block getDbUnitsPerMicron]
  lassign [centre $flop] x y
  set best ""
  set best_score ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_(.+)_[0-9]+$} [$inst getName] -> kind]} continue
    if {![dict exists $leg_penalty $leg $kind] || [info exists taken([$inst getName])] || ![free_spare $inst]} continue
    lassign [centre $inst] sx sy
    set score [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu) + [dict get $leg_penalty $leg $kind]}]
    if {$best eq "" || $score < $best_score} {
      set best $inst
      set best_score $score
    }
  }
  if {$best eq ""} { error "no free spare inverter for [$flop getName]" }
  set taken([$best getName]) 1
  return $best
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
foreach name $inverted_registers {
  set stem eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set flop [flop_of_net $name]
  set q_net [$block findNet $name]
  set d_term [$flop findITerm D]
  set d_net [$d_term getNet]
  set loads [functional_loads $q_net $flop]
  set d_spare [nearest_spare $flop d]
  set q_spare [nearest_spare $flop q]

  $d_term disconnect
  $d_term connect [wire_inverter $d_spare [spare_kind $d_spare] $d_net ${stem}_d]

  foreach term $loads { $term disconnect }
  set value [wire_inverter $q_spare [spare_kind $q_spare] $q_net ${stem}_q]
  foreach term $loads { $term connect $value }

  puts "eco: $name ([[$flop getMaster] getName]), D through [$d_spare getName], Q through [$q_spare getName] to [llength $loads] loads"
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set registers [open $eco_dir/inverted_registers.txt w]
foreach name $inverted_registers { puts $registers [string map {\\ ""} $name] }
close $registers
write_def $eco_dir/edited.def
set changed [open $eco_dir/changed_nets.txt w]
foreach net $touched_nets { puts $changed [$net getName] }
close $changed
