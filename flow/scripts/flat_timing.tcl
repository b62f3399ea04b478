# Flat timing of the lane

# The hierarchical sign-off times the top against the partition's Liberty
# view, which leaves out paths inside the partition and the skew between
# the two levels' trees. This run reads both final netlists and every
# copy's extracted parasitics, one mode and one corner a session.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set part_out $::env(FLAT_PART_OUT)
set lane_out $::env(FLAT_LANE_OUT)
set report_dir $::env(FLAT_REPORTS)
source $::env(PLATFORM)/platform.tcl
source flow/scripts/shift_case.tcl

# Shift mode's scan_en: "pins" holds the scan enable's leaf loads at 1 and
# keeps the clock gates open, as sign-off times them; "port" holds the
# port itself, which stops the clock at every gate, and serves only to
# count what that leaves out.
set shift_case [expr {[info exists ::env(FLAT_SHIFT_CASE)] ? $::env(FLAT_SHIFT_CASE) : "pins"}]
if {$shift_case ni {pins port}} {
  puts "flat_timing: FAIL: FLAT_SHIFT_CASE is $shift_case, not pins or port"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    puts "flat_timing: FAIL: $path is missing"
    exit 1
  }
  return $path
}

# Libraries of the corner
foreach lib [concat $platform_libs($corner) $platform_memory_libs] {
  read_liberty [need $lib]
}

# Both levels' final netlists
read_verilog [need $part_out/layout/final.v]
read_verilog [need $lane_out/layout/final.v]
link_design mlse_lane

# Parasitics: the top's own, then each partition copy's
read_spef [need $lane_out/parasitics/$corner.spef]
foreach copy {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $copy [need $part_out/parasitics/$corner.spef]
}

# Constraints of the top level, with the built trees
# In shift mode the SDC leaves scan_en free, so that its port budgets
# count from the mean clock arrival of every register, those behind the
# clock gates included; the case analysis follows.
set ::sdc_mode $mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::sdc_scan_free [expr {$mode eq "shift" && $shift_case eq "pins"}]
read_sdc flow/sdc/mlse_lane.sdc
set_propagated_clock [all_clocks]
set case_note ""
if {$mode eq "shift" && $shift_case eq "pins"} {
  lassign [shift_case::apply scan_en 1] case_pins gate_pins buffers
  set case_note " scan_en_case_pins $case_pins gate_pins_free $gate_pins"
  puts "flat_timing: scan_en at 1 on $case_pins pins, $gate_pins clock gate pins free,\
    through $buffers buffers and inverters"
}

# Reports
file mkdir $report_dir
set stem $report_dir/flat_${mode}_${corner}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stem.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stem.hold.txt
# The commands give seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set summary [format "mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  $mode $corner $setup $tns $hold]

# Hold-timed endpoints; in shift mode every scan flop's SI must be one.
lassign [shift_case::coverage] timed scan_pins untimed first_untimed
append summary [format " hold_endpoints %d scan_si %d scan_si_untimed %d" $timed $scan_pins $untimed]
if {$mode eq "shift"} {
  append summary " shift_case $shift_case$case_note"
}
puts "flat_timing: $summary"
set out [open $stem.summary.txt w]
puts $out $summary
close $out
if {$mode eq "shift" && $untimed > 0} {
  puts "flat_timing: FAIL: $untimed of $scan_pins scan data pins have no hold check, such as $first_untimed"
  exit 1
}
