# Lane last hold fix on the routed database
#
# Each routing of the repair rounds moves the wires of the nets around the
# changed ones, and with them hold by a few ps either way: after the last
# clean-up, one scan hop into rst$_DFF_P_/SI read -1.1 ps at FF
# (lane-flow-7), where the resizer had left it above 5 ps on estimated
# wires twice. Here each FF hold endpoint below the threshold gets one
# delay buffer in front of its pin, placed beside it, and only the nets
# that change are routed. The stage does nothing when no endpoint is
# below the threshold.

# Threshold
# One BUFx2 adds 13 to 21 ps at FF on such a hop, so an endpoint below
# 2 ps comes out above 10 ps. Endpoints at 2 ps and more stay as they are:
# sign-off's extraction read the same hold as the flow's at FF in
# lane-signoff-4 (+2.0 ps in both).
set threshold_ps 2.0
set delay_cell BUFx2_ASAP7_75t_R

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
source flow/mlse_lane/legalise.tcl
pnr::begin mlse_lane
lane::open_checkpoint 5_route_clean {SS FF}
set ::clock_tree_built 1
pnr::read_constraints $sdc func
set_propagated_clock [all_clocks]
pnr::set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.20 M5 0.20 M6 0.20 M7 0.30} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pnr::set_dont_use

proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner [pnr::path 5_route_clean.spef]
  }
}
read_parasitics
pnr::report_corner_timing [pnr::report_path eco_hold_pre_timing.txt] {SS FF} 5

# Endpoints below the threshold, at SS and FF
proc short_endpoints {threshold} {
  set pins {}
  foreach scene {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $threshold] {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      if {![dict exists $pins $name]} {
        dict set pins $name [get_property $path_end slack]
        pnr::say [format "%s: hold %.1f ps at %s" $name [get_property $path_end slack] $scene]
      }
    }
  }
  return $pins
}

set endpoints [short_endpoints $threshold_ps]
if {[dict size $endpoints] == 0} {
  pnr::say "no hold endpoint below $threshold_ps ps: no change"
  pnr::write_checkpoint 5_route_hold
  exit
}
if {[dict size $endpoints] > 50} {
  pnr::fail "[dict size $endpoints] hold endpoints below $threshold_ps ps: a repair round, not this stage"
}

# One delay buffer in front of each endpoint, beside its cell
remove_fillers
read_parasitics
global_route -start_incremental
set added {}
set changed {}
set index 0
dict for {name slack} $endpoints {
  set pin [get_pins $name]
  lappend changed [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  # insert_buffer appends a number to the name that it is given, so the
  # cell is taken from what it returns.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -location [list [pnr::microns $x] [pnr::microns $y]] \
    -buffer_name "hold_last_$index" -net_name "hold_last_${index}_net"]]
  lappend added [$buffer getName]
  incr index
}

# Only the new cells move in legalisation, with a site of room each side
# (DRT-1231, see the ECO stage).
set locked {}
foreach inst [[pnr::block] getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells $added] -left 1 -right 1
lane::legalise
set_placement_padding -instances [get_cells $added] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A cell left on top of another stops the stage here, before the route.
check_placement -verbose
set cleared 0
foreach net $changed {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
pnr::say "[llength $added] delay buffers added, $cleared nets lose their wires"
global_route -end_incremental

# Twenty passes; should the router stop on a pin without access point
# (DRT-1231), that pin's net loses its wires and the router runs again,
# three times at most.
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

set hold_report [pnr::report_path eco_hold_drc.rpt]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set pin [route_again $hold_report]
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
set violations [pnr::count_router_violations $hold_report]
pnr::say "detailed route left $violations violations"

# Fill again
pnr::load_platform
filler_placement $::platform_fill_cells
check_placement -verbose
pnr::connect_supplies
pnr::write_checkpoint 5_route_hold 1

# Timing with extracted wires
pnr::extract_corners 5_route_hold {SS FF}
pnr::report_corner_timing [pnr::report_path eco_hold_timing.txt] {SS FF} 20
unset_case_analysis [get_ports scan_en]
pnr::say "[sta::max_slew_violation_count] pins over their slew limit on the new extraction"
set_case_analysis 0 [get_ports scan_en]
