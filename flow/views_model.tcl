source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

# exactly one corner a session: with several loaded, the model takes the slow corner's
# clock-to-output at every corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(FLOW_BUILD)/final.odb
set top [[ord::get_db_block] getName]

# timing model
# the model is written from the functional constraints without their driving cells, since
# the clock port's driving cell would be counted into every arc
set file [open $::env(SDC_FUNC)]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\M}]
close $file
set model_sdc $views/work/func_model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $lines "\n"]
close $file

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $views/spef/${top}_$corner.spef

set latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set latency $name [mean_clock_arrival $name]
  puts [format "insertion delay %s %s: mean %.3f ns" $name $corner [dict get $latency $name]]
}
report_clock_latency -digits 3

write_timing_model -library_name ${top}_$corner -cell_name $top $views/lib/${top}_$corner.lib

# constraints for the top
# the constraints are read as before the tree, so that port delays count from the clock
# edge, and the ideal clocks take the mean insertion delay as latency, so port delays again
# count from the registers' mean clock. the latency is taken without the driving cell of the
# clock port, which adds its own delay at the top. shift and capture run on the same tree.
# the first set_mode drops the model's constraints.
set ::clock_tree_built 0
foreach mode {func shift capture} {
  set_mode $mode
  read_sdc $::env(SDC_[string toupper $mode])
  dict for {name time} $latency { set_clock_latency [format %.4f $time] [get_clocks $name] }
  set sdc $views/sdc/${top}_${mode}_$corner.sdc
  write_sdc -digits 4 $sdc

  set file [open $sdc]
  set text [read $file]
  close $file
  set file [open $sdc w]
  puts $file "# $top in $mode mode at $corner. Clocks are ideal, and their latency is the mean insertion"
  puts $file "# delay of the block's tree from an ideal edge at its clock pin; port delays count from it."
  puts -nonewline $file $text
  close $file
}
