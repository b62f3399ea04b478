# Hand-off: flat timing of the lane from the hand-off files alone

# The same analysis as the project's flat timing, on what the chip
# receives: both levels' hand-off netlists, the lane's SPEF and the
# partition's SPEF once for each copy, and the lane's hand-off SDC of the
# mode. Only the cells' and memories' Liberty come from the platform. One
# mode and one corner a session.

source flow/scripts/handoff_common.tcl
set handoff::level mlse_lane
set out [handoff::env HANDOFF_OUT]
set mode [handoff::env HANDOFF_MODE]
set corner [handoff::env HANDOFF_CORNER]
source [handoff::need [file join [handoff::env PLATFORM] platform.tcl]]
source flow/scripts/shift_case.tcl

proc view {level name} {
  return [handoff::need [file join $::out $level $name]]
}

# Libraries of the corner
foreach lib [concat $platform_libs($corner) $platform_memory_libs] {
  read_liberty [handoff::need $lib]
}

# Both levels' netlists; the lane's instantiates the partition's module.
read_verilog [view mlse_part mlse_part.v]
read_verilog [view mlse_lane mlse_lane.v]
if {![link_design mlse_lane]} {
  handoff::fail "the two hand-off netlists do not link"
}

# Constraints before the parasitics: loads set after a SPEF are timed
# wrongly until it is read again.
read_sdc [view mlse_lane mlse_lane_${mode}_$corner.sdc]

# The shift SDC holds the scan_en port at 1, which stops the clock at
# every clock gate in OpenSTA. The port's case analysis goes, and the
# scan enable's leaf loads take it, as sign-off times them.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  lassign [shift_case::apply scan_en 1] case_pins gate_pins buffers
  handoff::say "scan_en at 1 on $case_pins pins, $gate_pins clock gate pins free,\
    through $buffers buffers and inverters"
}

# Parasitics: the lane's own, then each partition copy's
read_spef [view mlse_lane mlse_lane_$corner.spef]
foreach copy {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $copy [view mlse_part mlse_part_$corner.spef]
}
lassign [handoff::annotation] unannotated partial dangling
handoff::say "parasitics: $unannotated drivers with loads unannotated, $partial partially;\
  $dangling drivers without loads"
if {$unannotated > 0 || $partial > 0} {
  handoff::fail "$unannotated drivers unannotated and $partial partially"
}

# Reports
set report_dir [file join $out checks]
file mkdir $report_dir
set stem [file join $report_dir flat_${mode}_$corner]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stem.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stem.hold.txt
# Slacks in the Liberty's unit, ps
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
set summary [format "mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  $mode $corner $setup $tns $hold]
# Hold-timed endpoints; in shift mode every scan flop's SI must be one.
lassign [shift_case::coverage] timed scan_pins untimed first_untimed
append summary [format " hold_endpoints %d scan_si %d scan_si_untimed %d" $timed $scan_pins $untimed]
handoff::say "flat timing from hand-off files: $summary"
set stream [open $stem.summary.txt w]
puts $stream $summary
close $stream
if {$mode eq "shift" && $untimed > 0} {
  handoff::fail "$untimed of $scan_pins scan data pins have no hold check, such as $first_untimed"
}
