source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FLOW_BUILD)/final.odb

set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# abstract
# the abstract blocks every layer in use over the whole block, met5 too, which would bury
# the supply straps; met5 holds fill between the straps, so only those gaps stay blocked
write_abstract_lef -bloat_occupied_layers $views/work/$top.abstract.lef

set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5"} continue
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
}
if {![llength $spans]} { error "no met5 supply pins on $top" }

set gaps {}
set low 0
foreach span [lsort -integer -index 0 $spans] {
  lassign $span bottom upper
  if {$bottom > $low} { lappend gaps [list $low $bottom] }
  set low [expr {max($low, $upper)}]
}
if {$low < [$die yMax]} { lappend gaps [list $low [$die yMax]] }

set met5_obstruction "    LAYER met5 ;\n"
foreach gap $gaps {
  lassign $gap bottom upper
  append met5_obstruction [format "     RECT  0 %g %g %g ;\n" [expr {$bottom / double($dbu)}] $width [expr {$upper / double($dbu)}]]
}

set file [open $views/work/$top.abstract.lef]
set lef [read $file]
close $file
set obstruction_start [string first "\n  OBS\n" $lef]
if {$obstruction_start < 0} { error "the abstract of $top has no obstructions" }
set head [string range $lef 0 $obstruction_start]
set tail [string range $lef [expr {$obstruction_start + 1}] end]
if {[regsub {    LAYER met5 ;\n(     RECT [^\n]*\n)+} $tail $met5_obstruction tail] != 1} {
  error "the abstract of $top has no single met5 obstruction"
}
set file [open $views/lef/$top.lef w]
puts -nonewline $file $head$tail
close $file

set pins [llength [$block getBTerms]]
set supply_pins [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
set obstruction_layers [regexp -all -inline {LAYER (\S+) ;} [string range $tail 0 [string first "\n  END\n" $tail]]]
puts [format "abstract: SIZE %g BY %g, %d pins of which %d supply, %d met5 straps, obstructions on %s" \
  $width $height $pins $supply_pins [llength [lsort -unique $spans]] [join [lmap {-> layer} $obstruction_layers { set layer }] " "]]

# netlist with supply pins, with the same cells as the flow's netlist
write_verilog -include_pwr_gnd -remove_cells [list $tap_master] $views/verilog/$top.pg.v

# parasitics
# the views carry the flow's own extraction from the finish stage, max RC for ss and min RC
# for ff, and here nominal RC for tt by the same rules and cut resistances
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [format $rc_rules nom]
write_spef $views/spef/${top}_tt_025C_1v80.spef
