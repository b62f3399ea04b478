# Lane second repair round on the ECO's routed database
#
# The ECO repairs slew, setup and hold on the route stage's extraction
# and then routes the design again, which changes the wires that it
# repaired: in lane-flow-6 one target-broadcast pin into spine stage 3
# came out at 325.4 ps against 320 ps at SS on the new wires, and FF hold
# fell from the 12 ps margin to +2.0 ps. This stage reads the ECO's own
# extraction, repairs what it shows with the ECO's margins, and routes
# only the nets that change, together with the nets in any router marker
# that the ECO left. It does nothing when slew, setup and hold meet the
# margins and the ECO left no marker.

# Margins
# The ECO stage repairs hold to 12 ps on the route stage's wires, which
# its own full route then changes. This round reads the wires that stay,
# and sign-off's extraction of the same wires read hold 3.9 ps shorter at
# most (lane-signoff-3) and equal (lane-signoff-4, +2.0 ps at FF in both):
# 5 ps covers that. A larger margin here would add buffers on the many
# endpoints that the ECO left just above 5 ps, and their incremental
# route is what crowded the hub before. Slew and capacitance keep the
# ECO's 10%.
set hold_margin 5
set slew_margin 10

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
source flow/mlse_lane/legalise.tcl
pnr::begin mlse_lane
lane::open_checkpoint 5_route_eco {SS FF}
set ::clock_tree_built 1
pnr::read_constraints $sdc func
set_propagated_clock [all_clocks]
pnr::set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.20 M5 0.20 M6 0.20 M7 0.30} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pnr::set_dont_use

# Parasitics
# New nets get placement estimates; every other net keeps the ECO's
# extracted wires, read after them (see the ECO stage).
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner [pnr::path 5_route_eco.spef]
  }
}
read_parasitics
lane::flat_input_hold

# Slew misses with scan_en free, as sign-off checks the enable's tree.
proc slew_misses {} {
  unset_case_analysis [get_ports scan_en]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

proc marker_nets {drc_report} {
  set names {}
  set stream [open $drc_report r]
  foreach line [split [read $stream] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend names [string map {\\ ""} $name]
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

proc net_pins {} {
  set pins {}
  foreach net [[pnr::block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

proc inst_places {} {
  set places {}
  foreach inst [[pnr::block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# What the ECO left
set worst_hold Inf
set worst_setup Inf
foreach corner {SS FF} {
  lassign [pnr::corner_slacks $corner] wns tns hold
  set worst_hold [expr {min($worst_hold, $hold)}]
  set worst_setup [expr {min($worst_setup, $wns)}]
}
set slew_before [slew_misses]
set eco_report [pnr::report_path eco_drc.rpt]
set markers [pnr::count_router_violations $eco_report]
pnr::say [format "ECO left: %d slew pins, setup %.1f ps, hold %.1f ps, %d router markers" \
  $slew_before $worst_setup $worst_hold $markers]
pnr::report_corner_timing [pnr::report_path eco_fix_pre_timing.txt] {SS FF} 5
if {$slew_before == 0 && $worst_setup >= 0.0 && $worst_hold >= $hold_margin && $markers == 0} {
  pnr::say "slew, setup and hold met with margins and no router marker: no change"
  pnr::write_checkpoint 5_route_fix
  exit
}

# Repair
remove_fillers
read_parasitics
set pins_before [net_pins]
set places_before [inst_places]
global_route -start_incremental
if {$slew_before > 0} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
if {$worst_setup < 0.0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
pnr::say "[slew_misses] pins over their slew limit after repair"

# New cells keep a site of room on each side (DRT-1231, see the ECO
# stage); only new and resized cells move in legalisation.
set added {}
foreach inst [[pnr::block] getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
}
set locked {}
foreach inst [[pnr::block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [$inst getPlacementStatus] == "PLACED"
      && [lindex [dict get $places_before $name] 2] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
lane::legalise
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
pnr::say "[llength $added] cells added, [llength $locked] cells held in place"

# Wires of changed nets and of the ECO's markers
set places_after [inst_places]
set moved {}
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] != $place} {
    dict set moved $name 1
  }
}
set cleared 0
dict for {name members} [net_pins] {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != $members}]
  foreach member $members {
    if {[dict exists $moved [lindex [split $member /] 0]]} {
      set changed 1
    }
  }
  set net [[pnr::block] findNet $name]
  if {$changed && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
foreach name [marker_nets $eco_report] {
  set net [[pnr::block] findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
pnr::say "[dict size $moved] cells moved, $cleared nets lose their wires"
global_route -end_incremental

# Twenty passes: the nets around the changed ones move too. Should the
# router stop on a pin without access point (DRT-1231), that pin's net
# loses its wires and the router runs again, three times at most.
proc route_again {drc_report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {![regexp {Pin (\S+) does not have access point} "$output $message" -> pin]} {
    pnr::fail "detailed route stopped: $message"
  }
  return $pin
}

set fix_report [pnr::report_path eco_fix_drc.rpt]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set pin [route_again $fix_report]
  if {$pin == ""} {
    break
  }
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set net [[[[pnr::block] findInst $inst_name] findITerm $pin_name] getNet]
  pnr::say "pin $pin has no access point; net [$net getName] is routed again"
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$pin != ""} {
  pnr::fail "detailed route stopped three times on pins without access point"
}
set violations [pnr::count_router_violations $fix_report]
pnr::say "detailed route left $violations violations"

# Fill again
pnr::load_platform
filler_placement $::platform_fill_cells
check_placement -verbose
pnr::connect_supplies
pnr::write_checkpoint 5_route_fix 1

# Timing with extracted wires
pnr::extract_corners 5_route_fix {SS FF}
pnr::report_corner_timing [pnr::report_path eco_fix_timing.txt] {SS FF} 20
pnr::say "[slew_misses] pins over their slew limit on the new extraction"
