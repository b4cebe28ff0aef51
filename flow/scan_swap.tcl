source $::env(FLOW_DIR)/setup.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kinds {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue

  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} { dict set connections [[$term getMTerm] getName] $net }
  }
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $connections {
    set term [$scan findITerm $pin]
    if {$term eq "NULL"} { error "scan swap: $twin has no pin $pin" }
    $term connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst

  incr swapped
  dict incr kinds $twin
}
puts "scan swap: $swapped flip-flops"
dict for {twin count} $kinds { puts [format "  %6d %s" $count $twin] }

# test enable of the clock gates
# synthesis ties the test enable of the gates that it infers low, so shift would leave
# their registers unclocked
set opened 0
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} continue
  set term [$inst findITerm SCE]
  set net [$term getNet]
  if {$net eq $scan_enable} continue
  $term disconnect
  $term connect $scan_enable
  incr opened
  # a tie cell left with no load goes
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set tie [[lindex [$net getITerms] 0] getInst]
  set used 0
  foreach pin [$tie getITerms] {
    if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} { set used 1 }
  }
  if {!$used && [regexp {__conb_} [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
set gates [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {__sdlclkp_}]]
puts "clock gates: $gates, $opened test enables joined to scan_en"

save_stage 3_scan
