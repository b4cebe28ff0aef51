source $::env(FLOW_DIR)/setup.tcl

read_verilog $build_dir/synth.v
link_design $top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline from the cell area after the scan swap
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$aspect * $core_height}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $scan_area $macro_area $core_width $core_height \
  [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

set core_x [expr {round($core_margin / $site_width) * $site_width}]
set core_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/make_tracks.tcl
read_constraints

# macro rows
set macros {}
foreach inst [sram_instances] { dict set macros [wrapper_name $inst] $inst }
foreach name [concat $south_row $north_row] {
  if {![dict exists $macros $name]} { error "floorplan: no sram under $name" }
}
if {[dict size $macros] != [llength [concat $south_row $north_row]]} {
  error "floorplan: srams [dict keys $macros] do not match the macro rows"
}
set sram [$db findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set row_width [expr {[llength $south_row] * $macro_width + ([llength $south_row] - 1) * $macro_gap}]
set row_x [expr {$core_x + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
# under 40 um at the ends, u_cb3 has to move to the north row before the outline is frozen
if {$row_x - $core_x < 2 * $macro_halo} {
  error [format "floorplan: the south row leaves %.1f um at each end of the core" [expr {$row_x - $core_x}]]
}

# snap the top edge of each row near a routing grid line
proc grid_top {y} {
  global macro_height macro_grid macro_grid_offset
  set top [expr {$y + $macro_height}]
  set top [expr {round(($top - $macro_grid_offset) / $macro_grid) * $macro_grid + $macro_grid_offset}]
  expr {round(($top - $macro_height) * 200) / 200.0}
}
set south_y [grid_top [expr {$core_y + $macro_edge_gap}]]
set north_y [grid_top [expr {$core_y + $core_height - $macro_edge_gap - $macro_height}]]

# each macro turns the port whose paths bind towards the band between the rows. In R0
# the lef has the read port (dout1, clk1) on the top edge and the write port (din0, clk0)
# on the bottom edge, so MX swaps them
proc macro_orientation {name row} {
  global macro_facing
  set port [dict get $macro_facing $name]
  if {$port ni {read write}} { error "floorplan: $name faces its $port port, which is neither read nor write" }
  if {($row eq "south") == ($port eq "read")} { return R0 }
  return MX
}
foreach row {south north} y [list $south_y $north_y] {
  set column 0
  foreach name [set ${row}_row] {
    set x [expr {$row_x + $column * ($macro_width + $macro_gap)}]
    place_macro -macro_name [[dict get $macros $name] getName] -location [list $x $y] \
      -orientation [macro_orientation $name $row] -exact
    incr column
  }
}

# binding port towards the band
set band_low [expr {$south_y + $macro_height}]
set band_high $north_y
dict for {name inst} $macros {
  $inst setPlacementStatus FIRM
  set pin [expr {[dict get $macro_facing $name] eq "read" ? "dout1" : "din0"}]
  set count 0
  set y 0.0
  foreach term [$inst getITerms] {
    if {[string match $pin* [[$term getMTerm] getName]]} {
      lassign [$term getAvgXY] ok term_x term_y
      set y [expr {$y + double($term_y) / $dbu}]
      incr count
    }
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y / $count}]
  if {($name in $south_row && $y < $middle) || ($name in $north_row && $y > $middle)} {
    error "floorplan: $pin of $name faces away from the middle band"
  }
}

# rows, halos and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo
proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}
set halo [to_dbu $macro_halo]
dict for {name inst} $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# soft blockages in the channels between the macros of a row
foreach row [list $south_row $north_row] y [list $south_y $north_y] {
  for {set column 1} {$column < [llength $row]} {incr column} {
    set left [expr {$row_x + $column * ($macro_width + $macro_gap) - $macro_gap + $macro_halo}]
    set right [expr {$left + $macro_gap - 2 * $macro_halo}]
    set channel [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $y] [to_dbu $right] [to_dbu [expr {$y + $macro_height}]]]
    $channel setSoft
  }
}

# pins
set core_right [expr {$core_x + $core_width}]
set band_middle [expr {($band_low + $band_high) / 2}]
set tm0_right [expr {$row_x + 2 * $macro_width + $macro_gap}]
set tm1_left [expr {$tm0_right + $macro_gap}]
set open_corner [expr {$row_x + 3 * ($macro_width + $macro_gap)}]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}
set_io_pin_constraint -region left:${band_middle}-${band_high} -group -order \
  -pin_names [port_names {clk_smp rst_smp_n smp_frame smp_valid smp_i[*] smp_q[*]}]
set_io_pin_constraint -region left:${band_low}-${band_middle} -group -order \
  -pin_names [port_names {scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region top:${tm0_right}-${tm1_left} -pin_names [port_names {clk_core rst_core_n}]
set_io_pin_constraint -region top:${open_corner}-${core_right} -group -order \
  -pin_names [port_names {cmd_valid cmd_ready cmd_data[*]}]
set_io_pin_constraint -region right:${band_low}-${band_high} -group -order \
  -pin_names [port_names {sym_valid sym_ready sym_code[*] sym_i[*] sym_q[*]}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# the block keeps release 1.2's LEF at the top, so every signal pin goes back to the box
# that release 1.2 gave it, which place_pins moves by a track or so as the netlist changes
set block [ord::get_db_block]
set file [open $::env(FLOW_DIR)/pins.tsv]
set placed {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins.tsv names $name, which is no port" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
  lappend placed $name
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pins.tsv has no place for the port [$bterm getName]" }
}
puts "pins: [llength $placed] signal pins at release 1.2's places"

save_stage 2_floorplan
