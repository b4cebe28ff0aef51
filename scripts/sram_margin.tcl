source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set side $::env(SIDE)

# factors in hundredths, with the signed-off point and a search range that must bracket the
# first failure
if {$side eq "setup"} {
  set path_delay max
  set derate_edge -late
  set nominal 110
  set search {100 2000}
} elseif {$side eq "hold"} {
  set path_delay min
  set derate_edge -early
  set nominal 90
  set search {0 100}
} else {
  error "SIDE must be setup or hold, not $side"
}
# at ss the read time allowed must reach the floor, in ns after the falling clock edge
if {$side eq "setup"} {
  if {![info exists ::env(READ_FLOOR)] || ![string is double -strict $::env(READ_FLOOR)]} {
    error "READ_FLOOR must give the least read time allowed at ss"
  }
  set read_floor $::env(READ_FLOOR)
}

foreach name {CHECK_DEF SPEF CORNER_LIB SRAM_LIB SRAM_LEF} {
  if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(SPEF)

# a driver with loads but no parasitics means that the spef belongs to another layout
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} { error "no annotation count in: $text" }
set unannotated {}
set block [ord::get_db_block]
foreach name [split $text "\n"] {
  set name [string trim $name]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
  set term [$block findITerm $name]
  if {$term eq "NULL"} { set term [$block findBTerm $name] }
  if {$term eq "NULL"} { error "unannotated driver $name is not in $::env(CHECK_DEF)" }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  error "$::env(SPEF) leaves [llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
}

# sram pins
set sram_lib_cell [get_lib_cells */$sram_master]
if {![llength $sram_lib_cell]} { error "no library cell $sram_master" }
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {![llength $srams]} { error "$::env(CHECK_DEF) has no $sram_master instance" }
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {![regexp {/clk[01]$} [get_full_name $pin]]} { lappend sram_inputs $pin }
}
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_output_names {}
foreach pin $sram_outputs { dict set sram_output_names [get_full_name $pin] 1 }

proc set_factor {hundredths} {
  global derate_edge sram_lib_cell
  set factor [expr {$hundredths / 100.0}]
  set_timing_derate $derate_edge $factor -cell_delay $sram_lib_cell
  set_timing_derate $derate_edge $factor -cell_check $sram_lib_cell
}

# -from, -through the sram output if any, and -to of a path end. A path end lasts only
# until the next search, and is turned into names at once.
proc path_arguments {end} {
  global path_delay sram_output_names
  set names [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
  set through {}
  foreach name $names {
    if {[dict exists $sram_output_names $name]} { set through [list -through $name] }
  }
  # a path from a register starts at its output, and is named here by the clock pin that launches it
  set from [lindex $names 0]
  set pin [get_pins -quiet $from]
  if {[llength $pin]} {
    set edges [get_timing_edges -to $pin]
    if {[llength $edges] == 1} { set from [get_full_name [get_property $edges from_pin]] }
  }
  list -from $from {*}$through -to [get_full_name [get_property $end endpoint]] -path_delay $path_delay
}

# worst path into or out of an sram, as {slack_ns path_arguments}
proc worst_sram_path {} {
  global path_delay sram_inputs sram_outputs
  set worst ""
  foreach selection [list [list -to $sram_inputs] [list -through $sram_outputs]] {
    foreach end [find_timing_paths {*}$selection -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
      # an unconstrained end has a slack of about 1e30 s
      set slack [$end slack]
      if {abs($slack) > 1e-3} continue
      if {$worst eq "" || $slack * 1e9 < [lindex $worst 0]} { set worst [list [expr {$slack * 1e9}] [path_arguments $end]] }
    }
  }
  if {$worst eq ""} { error "no constrained $path_delay path into or out of an sram" }
  return $worst
}

proc fails {hundredths} {
  set_factor $hundredths
  expr {[lindex [worst_sram_path] 0] < 0}
}

proc factor_text {hundredths} { format %.2f [expr {$hundredths / 100.0}] }

proc path_text {arguments} {
  set text "[dict get $arguments -from] -> [dict get $arguments -to]"
  if {[dict exists $arguments -through]} { append text " through [dict get $arguments -through]" }
  return $text
}

proc path_slack {arguments} {
  set ends [find_timing_paths {*}$arguments]
  if {[llength $ends] != 1} { error "[llength $ends] paths for $arguments" }
  expr {[[lindex $ends 0] slack] * 1e9}
}

proc write_report {line arguments args} {
  set report [open $::env(REPORT) a]
  puts $report $line
  foreach note $args { puts $report $note }
  puts $report ""
  close $report
  report_checks {*}$arguments -format full_clock_expanded -fields {slew cap} -digits 4 >> $::env(REPORT)
  set report [open $::env(REPORT) a]
  puts $report ""
  close $report
  puts $line
}

# an unbracketed search ends with the worst path at the bound that should have failed or met
proc give_up {hundredths text} {
  global side corner search signed_off
  set_factor $hundredths
  set arguments [lindex [worst_sram_path] 1]
  write_report [format "sram margin %s %s: not bracketed, %s, worst path %s, slack at %s %.4f ns" \
    $side [lindex [split $corner _] 0] $text [path_text $arguments] [factor_text $hundredths] [path_slack $arguments]] \
    $arguments "search range [factor_text [lindex $search 0]] to [factor_text [lindex $search 1]]" \
    "worst sram path slack as signed off [format %.4f $signed_off] ns"
  exit 1
}

close [open $::env(REPORT) w]
set signed_off [lindex [worst_sram_path] 0]
set started [clock seconds]

# bisection on the 0.01 grid between a factor that meets and one that fails
lassign $search low high
if {$side eq "setup"} {
  set pass $low
  set fail $high
} else {
  set pass $high
  set fail $low
}
if {[fails $pass]} { give_up $pass "fails already at [factor_text $pass]" }
# hold searches the whole range down to arcs of no delay, so a path that meets there is a
# finished answer: no factor below 1 fails
if {![fails $fail] && $side eq "hold"} {
  set arguments [lindex [worst_sram_path] 1]
  set zero_slack [path_slack $arguments]
  set_factor $nominal
  set nominal_slack [path_slack $arguments]
  set_factor $fail
  write_report [format "sram margin hold %s: no factor from %s down to %s fails, worst path %s, slack at %s %.4f ns, at %s %.4f ns" \
    [lindex [split $corner _] 0] [factor_text $pass] [factor_text $fail] [path_text $arguments] \
    [factor_text $nominal] $nominal_slack [factor_text $fail] $zero_slack] $arguments \
    "worst sram path slack as signed off [format %.4f $signed_off] ns"
  exit 0
}
if {![fails $fail]} { give_up $fail "no failure from [factor_text $pass] to [factor_text $fail]" }
set steps 0
while {abs($fail - $pass) > 1} {
  set middle [expr {($fail + $pass) / 2}]
  if {[fails $middle]} { set fail $middle } else { set pass $middle }
  incr steps
}

# the first failing path, with its own slack at the signed-off point, at the factor and at
# the next factor on the passing side
set_factor $fail
set arguments [lindex [worst_sram_path] 1]
set fail_slack [path_slack $arguments]
set_factor $pass
set pass_slack [path_slack $arguments]
if {$fail_slack >= 0 || $pass_slack < 0} {
  error "the first failing path has slack $pass_slack ns at [factor_text $pass] and $fail_slack ns at [factor_text $fail]"
}
set_factor $nominal
set nominal_slack [path_slack $arguments]

# the constraints as signed off derate no check, and that point is restored and read apart
set_timing_derate $derate_edge [factor_text $nominal] -cell_delay $sram_lib_cell
set_timing_derate $derate_edge 1.0 -cell_check $sram_lib_cell
set signed_off_slack [path_slack $arguments]
if {abs([lindex [worst_sram_path] 0] - $signed_off) > 1e-6} {
  error "the constraints as read and as restored give different sram slacks"
}

set line [format "sram margin %s %s: factor %s, first path %s, slack as signed off %.4f ns, at %s %.4f ns, at %s %.4f ns, at %s %.4f ns" \
  $side [lindex [split $corner _] 0] [factor_text $fail] [path_text $arguments] $signed_off_slack \
  [factor_text $nominal] $nominal_slack [factor_text $pass] $pass_slack [factor_text $fail] $fail_slack]
set_factor $fail
write_report $line $arguments \
  "search range [factor_text $low] to [factor_text $high], $steps bisection steps, [expr {[clock seconds] - $started}] s" \
  "worst sram path slack as signed off [format %.4f $signed_off] ns"

# margins as time, at ss only
if {$side ne "setup"} { exit 0 }

proc restore_signed_off {} {
  global derate_edge nominal sram_lib_cell signed_off
  set_timing_derate $derate_edge [factor_text $nominal] -cell_delay $sram_lib_cell
  set_timing_derate $derate_edge 1.0 -cell_check $sram_lib_cell
  if {abs([lindex [worst_sram_path] 0] - $signed_off) > 1e-6} {
    error "the signed-off sram slack of $signed_off ns is not restored"
  }
}

proc annotate_read {value} {
  global read_arcs
  dict for {clock_pin pins} $read_arcs { set_assigned_delay -cell -max -from $clock_pin -to $pins $value }
}

proc annotate_write {value} {
  global setup_arcs
  dict for {clock_pin pins} $setup_arcs { set_assigned_check -setup -from $clock_pin -to $pins $value }
}

# pins left out of the figures, with bus bits folded
proc untimed_text {pins figures} {
  set timed {}
  foreach figure $figures { dict set timed [lindex $figure 2] 1 }
  set folded {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $timed $name]} { dict incr folded [regsub {\[\d+\]$} $name {[*]}] }
  }
  if {![dict size $folded]} { return "none" }
  join [lmap name [lsort [dict keys $folded]] { format "%s (%d)" $name [dict get $folded $name] }] ", "
}

proc figure_text {figure} {
  lassign $figure allowed present pin port
  format "%s (%s) present %.4f ns, allowed %.4f ns" $pin $port $present $allowed
}

# The figure is floored to 1 ps and annotated on every arc of its kind. It must meet there,
# and 10 ps later the first failing sram path must be that of the figure's own pin.
proc time_figure {kind annotate figure unit notes} {
  global corner
  lassign $figure allowed present pin port
  set limit [expr {floor($allowed * 1000) / 1000.0}]
  set beyond [expr {$limit + 0.010}]

  $annotate $beyond
  lassign [worst_sram_path] fail_slack arguments
  set through [expr {[dict exists $arguments -through] ? [dict get $arguments -through] : ""}]
  if {$fail_slack >= 0 || ($through ne $pin && [dict get $arguments -to] ne $pin)} {
    error "$kind at [format %.3f $beyond] ns: worst sram path [path_text $arguments] with $fail_slack ns, not a failure at $pin"
  }
  $annotate $limit
  set pass_slack [path_slack $arguments]
  set worst_slack [lindex [worst_sram_path] 0]
  if {$pass_slack < 0 || $worst_slack < 0} {
    error "$kind at [format %.3f $limit] ns: path slack $pass_slack ns, worst sram slack $worst_slack ns"
  }
  $annotate $beyond

  set present_text [format %.3f $present]
  set line [format "sram margin %s %s: present %s ns, allowed %.3f ns %s, difference %.3f ns, at %s %s, first path %s, slack at %.3f ns %.4f ns, at %.3f ns %.4f ns" \
    $kind [lindex [split $corner _] 0] $present_text $limit $unit [expr {$limit - $present_text}] $pin $port \
    [path_text $arguments] $limit $pass_slack $beyond $fail_slack]
  write_report $line $arguments {*}$notes
  return [list $limit $pin $port]
}

restore_signed_off
set derate [expr {$nominal / 100.0}]

# sram arcs by clock pin
set read_arcs {}
set setup_arcs {}
foreach clock_pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {![regexp {/clk[01]$} [get_full_name $clock_pin]]} continue
  foreach edge [get_timing_edges -from $clock_pin] {
    set role [$edge role]
    if {$role eq "Reg Clk to Q"} {
      dict lappend read_arcs $clock_pin [get_property $edge to_pin]
    } elseif {$role eq "setup"} {
      dict lappend setup_arcs $clock_pin [get_property $edge to_pin]
    }
  }
}
set read_count [llength [concat {*}[dict values $read_arcs]]]
set setup_count [llength [concat {*}[dict values $setup_arcs]]]
if {$read_count != [llength $sram_outputs] || $setup_count != [llength $sram_inputs]} {
  error "$read_count of [llength $sram_outputs] sram outputs have a clock arc, $setup_count of [llength $sram_inputs] inputs a setup check"
}

# read data, as arrival after the falling clock edge
set read_figures {}
dict for {clock_pin pins} $read_arcs {
  set launch [get_property $clock_pin arrival_max_fall]
  regexp {clk([01])$} [get_full_name $clock_pin] -> port
  foreach pin $pins {
    set edge [get_timing_edges -from $clock_pin -to $pin]
    foreach transition {rise fall} {
      set slack [get_property $pin slack_max_$transition]
      if {![string is double -strict $slack]} { error "[get_full_name $pin]: slack $slack" }
      if {$slack > 1e6} continue
      # a read launched by the rising edge would come about 6.5 ns earlier than this
      set delay [expr {[get_property $pin arrival_max_$transition] - $launch}]
      set library [get_property $edge delay_max_$transition]
      if {abs($delay - $derate * $library) > 1e-3} {
        error "[get_full_name $pin] $transition arrives [format %.4f $delay] ns after the falling edge at [get_full_name $clock_pin], not $derate x $library ns"
      }
      lappend read_figures [list [expr {$delay + $slack}] $delay [get_full_name $pin] "$transition, port $port"]
    }
  }
}
if {![llength $read_figures]} { error "no sram output is timed" }
set read_figures [lsort -real -index 0 $read_figures]
set timed_pins [llength [lsort -unique [lmap figure $read_figures { lindex $figure 2 }]]]
set untimed [untimed_text $sram_outputs $read_figures]

set_timing_derate $derate_edge 1.0 -cell_delay $sram_lib_cell
set notes [list \
  "read data is launched by the falling clock edge: on all $timed_pins timed sram outputs the arrival is the falling-edge arrival at the sram clock pin plus $derate times the library delay" \
  "not timed: $untimed" \
  "allowed is the latest arrival after the falling edge at the sram clock pin, with the sram delay derate at 1.0 and every read arc annotated" \
  "first five:"]
foreach figure [lrange $read_figures 0 4] { lappend notes "  [figure_text $figure]" }
set read_first [time_figure read annotate_read [lindex $read_figures 0] "after the falling clock edge" $notes]

sta::remove_delay_slew_annotations
restore_signed_off

# write port, as setup value at the sram input
set setup_pins [concat {*}[dict values $setup_arcs]]
set write_figures {}
foreach end [find_timing_paths -to $setup_pins -path_delay max -group_path_count [llength $setup_pins] -endpoint_path_count 1] {
  set slack [$end slack]
  if {abs($slack) > 1e-3} continue
  if {[$end check_role] ne "setup"} { error "[get_full_name [$end pin]] ends a [$end check_role] path, not a setup check" }
  set pin [get_full_name [$end pin]]
  regexp {([01])(\[\d+\])?$} $pin -> port
  set setup [expr {[$end margin] * 1e9}]
  set transition [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
  lappend write_figures [list [expr {$setup + $slack * 1e9}] $setup $pin "$transition, port $port"]
}
if {![llength $write_figures]} { error "no sram input is timed" }
set write_figures [lsort -real -index 0 $write_figures]

set notes [list \
  "allowed is the largest setup value at the sram inputs, annotated on every setup check of ports 0 and 1" \
  "[llength $write_figures] of $setup_count sram inputs are timed, not timed: [untimed_text $setup_pins $write_figures]"]
foreach port {0 1} {
  set worst ""
  foreach figure $write_figures {
    if {[string match "*port $port" [lindex $figure 3]]} { set worst $figure; break }
  }
  if {$worst eq ""} { lappend notes "port $port: no timed input" } else { lappend notes "port $port first: [figure_text $worst]" }
}
lappend notes "first five:"
foreach figure [lrange $write_figures 0 4] { lappend notes "  [figure_text $figure]" }
time_figure write annotate_write [lindex $write_figures 0] setup $notes

# the verdict on the read floor comes last, once every figure stands in the report
lassign $read_first limit pin port
set under [expr {round($limit * 1000) < round($read_floor * 1000)}]
set line [format "sram margin read floor %s: allowed %.3f ns after the falling clock edge at %s %s, %s the floor of %.3f ns%s" \
  [lindex [split $corner _] 0] $limit $pin $port [expr {$under ? "under" : "at or over"}] $read_floor \
  [expr {$under ? [format ", short by %.3f ns" [expr {$read_floor - $limit}]] : ""}]]
set report [open $::env(REPORT) a]
puts $report $line
close $report
puts $line
if {$under} { exit 1 }
