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

foreach name {CHECK_DEF SPEF CORNER_LIB SRAM_LIB} {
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
  set report [open $::env(REPORT) w]
  puts $report $line
  foreach note $args { puts $report $note }
  puts $report ""
  close $report
  report_checks {*}$arguments -format full_clock_expanded -fields {slew cap} -digits 4 >> $::env(REPORT)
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
