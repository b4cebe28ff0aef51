proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"}
}

# the driver of a net, followed back through buffers, inverters and clock gates
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] { return [list port [$term getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none [$net getName]] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} $master]} {
      set input A
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set input CLK
    }
    if {$input eq ""} { return [list inst [$inst getName] $master] }
    set net [[$inst findITerm $input] getNet]
  }
  return [list none ""]
}

proc clock_of {flop} {
  set source [net_source [[$flop findITerm CLK] getNet]]
  if {[lindex $source 0] ne "port"} { error "scan: the clock of [$flop getName] does not come from a port" }
  lindex $source 1
}

# first stage of a synchronizer: named as in the synchronizer wrappers, or fed straight
# from a register of the other clock
proc is_first_stage {flop clock pattern} {
  if {[regexp $pattern [$flop getName]]} { return 1 }
  set source [net_source [[$flop findITerm D] getNet]]
  if {[lindex $source 0] ne "inst"} { return 0 }
  set driver [[ord::get_db_block] findInst [lindex $source 1]]
  if {[[$driver getMaster] findMTerm CLK] eq "NULL"} { return 0 }
  expr {[clock_of $driver] ne $clock}
}

proc group_items {flops groups} {
  set items {}
  set grouped {}
  foreach pattern $groups {
    set members {}
    foreach flop $flops {
      if {[string match $pattern [$flop getName]] && [$flop getName] ni $grouped} {
        lappend members $flop
        lappend grouped [$flop getName]
      }
    }
    if {![llength $members]} continue
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [center $flop] fx fy
      set x [expr {$x + $fx / [llength $members]}]
      set y [expr {$y + $fy / [llength $members]}]
    }
    lappend items [list $x $y $members]
  }
  foreach flop $flops {
    if {[$flop getName] in $grouped} continue
    lappend items [list {*}[center $flop] [list $flop]]
  }
  return $items
}

# a stripe is walked east along its lower half and back west along its upper half
proc snake {items} {
  if {[llength $items] < 2} { return $items }
  set by_y [lsort -real -index 1 $items]
  set half [expr {[llength $by_y] / 2}]
  concat [lsort -real -index 0 [lrange $by_y 0 $half-1]] \
         [lsort -real -decreasing -index 0 [lrange $by_y $half end]]
}

proc connect_input {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} { $term disconnect }
  $term connect $net
}

proc output_net {inst pin name} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# the output port leaves its tie cell and takes the chain
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [$old getFirstOutput]
      if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match *__conb_* [[$tie getMaster] getName]]} {
          set used 0
          foreach term [$tie getITerms] { if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} { set used 1 } }
          if {!$used} { odb::dbInst_destroy $tie }
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

proc stitch_scan_chains {chains lockup_master offset_groups first_stage_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    # the chains are ordered for rising-edge registers alone
    if {[$inst findITerm CLK] eq "NULL"} { error "scan: [$inst getName] has no rising-edge clock pin" }
    lappend flops $inst
  }
  foreach pattern $offset_groups {
    if {![llength [lsearch -all -inline [lmap flop $flops {$flop getName}] $pattern]]} {
      error "scan: offset group $pattern matches no register"
    }
  }
  set clocks {}
  set first_stages {}
  foreach flop $flops {
    set clock [clock_of $flop]
    dict lappend clocks $clock $flop
    if {[is_first_stage $flop $clock $first_stage_pattern]} { lappend first_stages [$flop getName] }
  }
  if {[dict size $clocks] > 2 || ![dict exists $clocks clk_core]} {
    error "scan: registers on clocks [dict keys $clocks]"
  }
  set core_flops [dict get $clocks clk_core]
  set sample_flops [expr {[dict exists $clocks clk_smp] ? [dict get $clocks clk_smp] : {}}]

  # chain lengths differ by one at most
  set total [expr {[llength $core_flops] + [llength $sample_flops]}]
  set sizes {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {$total / $chains + ($chain < $total % $chains)}]
  }

  # clk_core registers in stripes from south to north
  # the clk_smp registers lead the chain whose stripe holds their centre
  set items [lsort -real -index 1 [group_items $core_flops $offset_groups]]
  set sample_items [lsort -real -index 0 [group_items $sample_flops $offset_groups]]
  set sample_chain -1
  if {[llength $sample_items]} {
    set sample_y [lindex [lsort -real [lmap item $sample_items {lindex $item 1}]] [expr {[llength $sample_items] / 2}]]
    set below 0
    foreach item $items { if {[lindex $item 1] < $sample_y} { incr below } }
    set sample_chain [expr {min($chains - 1, $below * $chains / max(1, [llength $items]))}]
    if {[llength $sample_flops] >= [lindex $sizes $sample_chain]} { error "scan: too many clk_smp registers for one chain" }
  }
  set orders {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set want [lindex $sizes $chain]
    if {$chain == $sample_chain} { set want [expr {$want - [llength $sample_flops]}] }
    set stripe {}
    set taken 0
    while {$start < [llength $items] && ($taken < $want || $chain == $chains - 1)} {
      set item [lindex $items $start]
      lappend stripe $item
      incr taken [llength [lindex $item 2]]
      incr start
    }
    set order {}
    if {$chain == $sample_chain} {
      foreach item $sample_items { lappend order {*}[lindex $item 2] }
      lappend order lockup
    }
    foreach item [snake $stripe] { lappend order {*}[lindex $item 2] }

    # never end on a synchronizer's first stage
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set flop [lindex $order $last]
      if {$flop ne "lockup" && [$flop getName] ni $first_stages} break
    }
    if {$last < 0} { error "scan: chain $chain has no register to end on" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend orders $order
  }

  # wire the chains
  set lockup [$db findMaster $lockup_master]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set previous ""
    set length 0
    foreach flop [lindex $orders $chain] {
      if {$flop eq "lockup"} {
        set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
        lassign [center $previous] x y
        $latch setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
        $latch setPlacementStatus PLACED
        connect_input $latch D $net
        connect_input $latch GATE_N [[$previous findITerm CLK] getNet]
        set net [output_net $latch Q scan_lockup_${chain}_q]
        continue
      }
      connect_input $flop SCD $net
      set net [output_net $flop Q scan_${chain}_$length]
      set previous $flop
      incr length
    }
    drive_port "scan_out\[$chain\]" $net
    lappend report [format "chain %d: %d registers, %s to %s" $chain $length \
      [[lindex [lindex $orders $chain] 0] getName] [[lindex [lindex $orders $chain] end] getName]]
  }
  puts "scan: [llength $first_stages] synchronizer first stages, [llength $sample_flops] clk_smp registers in chain $sample_chain"
  foreach line $report { puts $line }
}

# a buffer tree for the scan enable, built level by level from clusters of nearby pins
proc cluster {points fanout} {
  if {[llength $points] <= $fanout} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster [lrange $sorted 0 $half-1] $fanout] [cluster [lrange $sorted $half end] $fanout]
}

proc buffer_scan_enable {buffer_master fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set root [port_net scan_en]
  set points {}
  foreach term [$root getITerms] {
    lassign [$term getAvgXY] ok x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $term]
  }
  set level 0
  while {[llength $points] > $fanout} {
    set next {}
    set index 0
    foreach group [cluster $points $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block scan_en_${level}_$index]
      [$buffer findITerm X] connect $net
      foreach point $group {
        set term [lindex $point 2]
        $term disconnect
        $term connect $net
      }
      [$buffer findITerm A] connect $root
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    set points $next
    incr level
  }
  puts "scan: scan_en tree of $level levels"
}
