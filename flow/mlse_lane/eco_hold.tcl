# Lane last hold fix on the routed database
#
# Each routing of the repair rounds moves the wires of the nets around the
# changed ones, and with them hold by a few ps either way: after the last
# clean-up, one scan hop into rst$_DFF_P_/SI read -1.1 ps at FF
# (lane-flow-7), where the resizer had left it above 5 ps on estimated
# wires twice. Here each FF hold endpoint below the threshold gets one
# delay buffer in front of its pin, placed beside it, and only the nets
# that change are routed; where it is enough, an RVT twin of the launch
# flop takes the place of the buffer and nothing is routed. The stage does nothing when no endpoint is
# below the threshold.
#
# Slew is repaired here too. When the clean-up routes every signal net
# again (eco_clean above its marker threshold), longer wires can break
# the slew limit: lane-flow-9's whole route left 11 pins over 320 ps at
# SS (worst 361.9 ps at place6541/A) in both modes. The resizer then
# buffers those nets on the extracted wires with the second round's 10%
# margin, and their nets are routed with the hold buffers'.

# Threshold
# One BUFx2 adds 13 to 21 ps at FF on such a hop, so an endpoint below
# 2 ps comes out above 10 ps. Endpoints at 2 ps and more stay as they are:
# sign-off's extraction read the same hold as the flow's at FF in
# lane-signoff-4 (+2.0 ps in both).
set threshold_ps 2.0
set delay_cell BUFx2_ASAP7_75t_R
# Partition outputs
# The top level times a path from a partition output through the
# partition's Liberty view, whose clock-to-output arc is the longest path
# to that output; flat timing takes the shortest. On lane-flow-10's final
# layout at FF the view read u_part2/pdec_data[3] into g_spine[2]'s hub at
# +20.7 ps, where flat timing of the same layout (lane-flow-9's, in
# flat-timing-5) read -0.5 ps: 21.2 ps apart. An endpoint whose path runs
# through a partition output therefore needs 26 ps here: the 21.2 ps, the
# 2 ps threshold and 3 ps for the moves of the final route.
set part_threshold_ps 26.0
set part_master mlse_part
# At most this many endpoints a run: more is a repair round's work.
set max_endpoints 50
set max_part_endpoints 200
# Slew and capacitance margin, as in the second round (eco_fix).
set slew_margin 10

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
# Register-port input hold at sign-off's reference
# The SDC times the register port's inputs from the reg_clk register
# nearest the mean arrival at all loaded corners together; sign-off loads
# one corner and takes the register nearest that corner's mean. In
# lane-signoff-8 that was u_regport.req_wdata[28] at FF, and rp_wdata[9]
# into u_regport.req_wdata[9] missed hold by 0.4 ps there, while this
# stage read 2.4 ps from the SDC's reference. Each loaded corner's own
# reference is found here, and the register port's minimum input delay
# is lowered by the most that the SDC's reference stands later than it.
proc register_input_hold {} {
  set keys [array names ::clock_arrival::chosen reg_clk,*]
  if {[llength $keys] != 1} {
    pnr::fail "the SDC chose [llength $keys] reg_clk references, not one"
  }
  set reference $::clock_arrival::chosen([lindex $keys 0])
  set reference_name [get_full_name $reference]
  lassign [::clock_arrival::measure reg_clk] name pins means
  set times [dict create]
  dict for {pin corners} $pins {
    dict set times [get_full_name $pin] $corners
  }
  if {![dict exists $times $reference_name]} {
    pnr::fail "the reg_clk reference $reference_name has no arrival"
  }
  set shift 0.0
  dict for {corner mean} $means {
    set nearest ""
    set nearest_off Inf
    foreach name [lsort [dict keys $times]] {
      if {![dict exists $times $name $corner]} {
        continue
      }
      set off [expr {abs([dict get $times $name $corner] - $mean)}]
      if {$off < $nearest_off} {
        set nearest $name
        set nearest_off $off
      }
    }
    if {$nearest eq ""} {
      pnr::fail "no reg_clk register has an arrival at $corner"
    }
    set corner_shift [expr {([dict get $times $reference_name $corner] - [dict get $times $nearest $corner]) * 1e12}]
    pnr::say [format "reg_clk reference at %s: %s, SDC reference %s, shift %.1f ps" \
      $corner $nearest $reference_name $corner_shift]
    set shift [expr {max($shift, $corner_shift)}]
  }
  set ports [get_ports -filter "direction == input" rp_*]
  foreach port [get_ports scan_in*] {
    if {[get_name $port] eq "scan_in\[7\]"} {
      lappend ports $port
    }
  }
  set_input_delay -clock reg_clk -reference_pin $reference -min [expr {-$shift}] $ports
  pnr::say [format "minimum input delay of %d reg_clk inputs: %.1f ps from %s" \
    [llength $ports] [expr {-$shift}] $reference_name]
}

read_parasitics
lane::flat_input_hold
register_input_hold
pnr::report_corner_timing [pnr::report_path eco_hold_pre_timing.txt] {SS FF} 5

# Endpoints below their threshold, at SS and FF
# Returns {pins part_pins}: each a dict of endpoint names and slacks, the
# second for paths through a partition output, which are queried on
# their own so that no other group's count hides them.
proc short_endpoints {threshold part_threshold} {
  set pins {}
  set part_pins {}
  set part_outputs [get_pins -of_objects [get_cells -filter "ref_name == $::part_master" *] \
                      -filter "direction == output"]
  if {[llength $part_outputs] == 0} {
    pnr::fail "no output pin of a $::part_master instance"
  }
  foreach scene {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 \
                        -endpoint_path_count 1 -slack_max $part_threshold -through $part_outputs] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $part_pins $name]} {
        dict set part_pins $name $slack
        pnr::say [format "%s: hold %.1f ps at %s, from a partition" $name $slack $scene]
      }
    }
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $threshold] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $pins $name] && ![dict exists $part_pins $name]} {
        dict set pins $name $slack
        pnr::say [format "%s: hold %.1f ps at %s" $name $slack $scene]
      }
    }
  }
  return [list $pins $part_pins]
}

# Pins over their slew limit in either mode
proc slew_misses {} {
  unset_case_analysis [get_ports scan_en]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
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

lassign [short_endpoints $threshold_ps $part_threshold_ps] endpoints part_endpoints
set slew_before [slew_misses]
pnr::say "$slew_before pins over their slew limit"
pnr::say "[dict size $endpoints] endpoints below $threshold_ps ps,\
  [dict size $part_endpoints] from a partition below $part_threshold_ps ps"
if {[dict size $endpoints] == 0 && [dict size $part_endpoints] == 0 && $slew_before == 0} {
  pnr::say "no hold endpoint below its threshold and no slew miss: no change"
  pnr::write_checkpoint 5_route_hold
  exit
}

# Slower launch first
# An LVT flop that launches a short path becomes its RVT twin: same
# footprint and pins, so the wires and their extraction stay, and its
# clock-to-output grows by some ps at FF (41.9 ps for SDFHx1 LVT into
# rst's scan input). The swap stands only if no setup or hold slack at
# SS or FF falls below 0 and every endpoint then clears the threshold;
# otherwise it is undone and the buffers below do the work.
proc rvt_twin {master_name} {
  if {![string match *_ASAP7_75t_L $master_name]} {
    return ""
  }
  return [string map {_ASAP7_75t_L _ASAP7_75t_R} $master_name]
}

proc worst_slacks {} {
  set worst_setup Inf
  set worst_hold Inf
  foreach corner {SS FF} {
    lassign [pnr::corner_slacks $corner] wns tns hold
    set worst_setup [expr {min($worst_setup, $wns)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  return [list $worst_setup $worst_hold]
}

# The swaps change no wire, so they are tried only when no slew miss or
# partition output needs a route anyway.
set swapped {}
set swap_scenes [expr {$slew_before == 0 && [dict size $part_endpoints] == 0 ? {ss ff} : {}}]
foreach scene $swap_scenes {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $threshold_ps] {
    if {[[get_property $path_end startpoint] is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects [get_property $path_end startpoint]]
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    set twin [rvt_twin $master_name]
    if {$twin == "" || ![[$inst getMaster] isSequential] || [dict exists $swapped [$inst getName]]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    dict set swapped [$inst getName] [list $cell $master_name]
    pnr::say "[$inst getName]: $master_name -> $twin"
  }
}
lassign [worst_slacks] swap_setup swap_hold
pnr::say [format "after the swaps: setup %.1f ps, hold %.1f ps" $swap_setup $swap_hold]
if {[dict size $swapped] > 0 && $swap_setup >= 0.0 && $swap_hold >= $threshold_ps} {
  pnr::say "[dict size $swapped] launch flops swapped to RVT; no wire changes"
  pnr::load_platform
  check_placement -verbose
  pnr::write_checkpoint 5_route_hold 1
  pnr::report_corner_timing [pnr::report_path eco_hold_timing.txt] {SS FF} 20
  exit
}
dict for {name swap} $swapped {
  lassign $swap cell master_name
  replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
}
if {[dict size $swapped] > 0} {
  pnr::say "swaps undone: buffers instead"
}
if {[dict size $endpoints] > $max_endpoints} {
  pnr::fail "[dict size $endpoints] hold endpoints below $threshold_ps ps: a repair round, not this stage"
}
if {[dict size $part_endpoints] > $max_part_endpoints} {
  pnr::fail "[dict size $part_endpoints] partition-output endpoints below $part_threshold_ps ps:\
    a repair round, not this stage"
}
set endpoints [dict merge $endpoints $part_endpoints]

# Slew repair, then one delay buffer in front of each endpoint, beside
# its cell
remove_fillers
read_parasitics
set pins_before [net_pins]
set places_before [inst_places]
global_route -start_incremental
set added {}
set changed {}
set index 0
if {$slew_before > 0} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
  foreach inst [[pnr::block] getInsts] {
    if {![dict exists $places_before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  pnr::say "[llength $added] cells from slew repair; [slew_misses] pins over their slew limit after it"
}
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
# Resized cells move too, since their width changed.
set locked {}
foreach inst [[pnr::block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [$inst getPlacementStatus] == "PLACED"
      && [lindex [dict get $places_before $name] 2] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
lane::legalise
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A cell left on top of another stops the stage here, before the route.
check_placement -verbose
# Nets whose pins changed or whose cells moved lose their wires.
set places_after [inst_places]
set moved {}
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] != $place} {
    dict set moved $name 1
  }
}
set cleared 0
dict for {name members} [net_pins] {
  set net_changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != $members}]
  foreach member $members {
    if {[dict exists $moved [lindex [split $member /] 0]]} {
      set net_changed 1
    }
  }
  set net [[pnr::block] findNet $name]
  if {$net_changed && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
pnr::say "[llength $added] cells added, [dict size $moved] cells moved, $cleared nets lose their wires"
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
