# Lane last hold repair and router clean-up after the second repair round
#
# The second round repairs hold to 5 ps with estimated wires on its new
# nets; routed, one scan hop into rst$_DFF_P_ read -0.3 ps at FF
# (lane-flow-7). Where the second round's extraction shows a hold miss,
# hold is repaired again to the same margin, and the new cells' nets are
# routed with those below.
#
# The second round's incremental route can stall on a few markers where a
# new net meets wires that the router keeps: lane-flow-7 stopped at 25
# (9 shorts, 8 metal spacing, 8 cut and end-of-line) through twenty passes,
# each between a net of the round's new cells and a net or supply strap
# beside it. Here every net in a marker, and every net of a cell with a
# pin within 3 um of a marker, loses its wires, and the router takes them
# again with the whole routed design around them; so does every signal
# net whose wire passes through that square. The stage does nothing
# when the second round left no hold miss and no marker.
#
# Past a few hundred markers that local clean-up does not converge: in
# lane-flow-9 the second round left 1,183 markers along the spine, and
# routing 15,608 nets near them again stopped twice on pins without
# access point (DRT-1231, on nets whose wires the router kept and then
# tore up) and ended at 1,283. Every such run keeps wires that the
# router may tear up; the route stage, which keeps none, never stopped so.
# Above the threshold every signal net therefore loses its wires and its
# guides, and is routed again from a new global route, as in the route
# stage. Clock nets keep their wires, so that the tree's latencies, and
# with them hold and port skew, stay those that the repairs were made on.

# Hold margin as in the second round (flow/mlse_lane/eco_fix.tcl).
set hold_margin 5

# Half the side of the square around each marker whose cells' nets are
# routed again: about twelve placement sites each way, so that the router
# can move the neighbours that hem a marker in.
set margin_um 3.0

# Markers above which every signal net is routed again (see above):
# lane-flow-7's 25 markers cleaned up locally, lane-flow-9's 1,183 did not.
set whole_threshold 100

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
source flow/mlse_lane/legalise.tcl
pnr::begin mlse_lane
lane::open_checkpoint 5_route_fix {SS FF}
set ::clock_tree_built 1
pnr::read_constraints $sdc func
set_propagated_clock [all_clocks]
pnr::set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.20 M5 0.20 M6 0.20 M7 0.30} {
  set_global_routing_layer_adjustment $layer $adjustment
}

pnr::set_dont_use

# New nets get placement estimates; every other net keeps the second
# round's extracted wires, read after them.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner [pnr::path 5_route_fix.spef]
  }
}
read_parasitics
lane::flat_input_hold

set worst_hold Inf
foreach corner {SS FF} {
  lassign [pnr::corner_slacks $corner] wns tns hold
  set worst_hold [expr {min($worst_hold, $hold)}]
}
set fix_report [pnr::report_path eco_fix_drc.rpt]
set markers [pnr::count_router_violations $fix_report]
pnr::say [format "second round left: hold %.1f ps, %d router markers" $worst_hold $markers]
if {$markers == 0 && $worst_hold >= 0.0} {
  pnr::say "no hold miss and no router marker: no change"
  pnr::write_checkpoint 5_route_clean
  exit
}

# Markers as {nets x_min y_min x_max y_max} in um
proc read_markers {drc_report} {
  set markers {}
  set nets {}
  set stream [open $drc_report r]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      set nets {}
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend nets [string map {\\ ""} $name]
      }
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line \
          -> x0 y0 x1 y1]} {
      lappend markers [list $nets $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  if {[llength $markers] == 0} {
    pnr::fail "no marker read from $drc_report"
  }
  return $markers
}

# Nets to route again: the markers' own and those of every cell with a
# pin box within the margin of a marker.
proc nets_near_markers {markers margin} {
  set names [dict create]
  set boxes {}
  foreach marker $markers {
    lassign $marker nets x0 y0 x1 y1
    foreach name $nets {
      dict set names $name 1
    }
    lappend boxes [list [pnr::dbu [expr {$x0 - $margin}]] [pnr::dbu [expr {$y0 - $margin}]] \
      [pnr::dbu [expr {$x1 + $margin}]] [pnr::dbu [expr {$y1 + $margin}]]]
  }
  foreach inst [[pnr::block] getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area ax0 ay0 ax1 ay1
      if {[$box xMax] < $ax0 || [$box xMin] > $ax1 || [$box yMax] < $ay0 || [$box yMin] > $ay1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set names [$net getName] 1
        }
      }
      break
    }
  }
  # Signal wires that pass through a marker's square; clock wires stay
  # unless they are in a marker, so that the tree keeps its routes.
  foreach net [[pnr::block] getNets] {
    if {[$net getSigType] != "SIGNAL" || [$net getWire] == "NULL"} {
      continue
    }
    if {[wire_crosses [$net getWire] $boxes]} {
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

# Whether a segment of the wire overlaps one of the boxes. A segment joins
# two points of one path; a new path, junction or short starts afresh.
proc wire_crosses {wire boxes} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$previous == {}} {
      set previous [list $x $y]
    }
    lassign $previous px py
    set sx0 [expr {min($x, $px)}]
    set sx1 [expr {max($x, $px)}]
    set sy0 [expr {min($y, $py)}]
    set sy1 [expr {max($y, $py)}]
    foreach area $boxes {
      lassign $area ax0 ay0 ax1 ay1
      if {$sx1 >= $ax0 && $sx0 <= $ax1 && $sy1 >= $ay0 && $sy0 <= $ay1} {
        return 1
      }
    }
    set previous [list $x $y]
  }
}

proc inst_places {} {
  set places {}
  foreach inst [[pnr::block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Nets of the cells that the repair adds, resizes or moves
proc changed_nets {places_before} {
  set names {}
  foreach inst [[pnr::block] getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places_before $name] && [dict get $places_before $name] == $place} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# Local clean-up: the nets of changed cells and those near the markers
# lose their wires and are routed within the kept design.
proc route_near_markers {names fix_report margin_um} {
  if {[pnr::count_router_violations $fix_report] > 0} {
    set names [concat $names [nets_near_markers [read_markers $fix_report] $margin_um]]
  }
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [[pnr::block] findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  pnr::say "$cleared nets lose their wires"
  global_route -end_incremental
}

# Whole route: every signal net loses its wires and guides, and a new
# global route gives the detailed router guides for all of them, as in
# the route stage. Clock nets keep both.
proc route_whole {} {
  set cleared 0
  foreach net [[pnr::block] getNets] {
    if {[$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    $net clearGuides
  }
  pnr::say "$cleared signal nets lose their wires: whole route"
  # Without -allow_congestion the router stops the stage on overflow.
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file [pnr::report_path eco_clean_congestion.rpt]
}

set whole [expr {$markers > $whole_threshold}]
remove_fillers
read_parasitics
if {!$whole} {
  global_route -start_incremental
}
set names {}
if {$worst_hold < 0.0} {
  set places_before [inst_places]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  # New cells keep a site of room on each side (DRT-1231); only new and
  # resized cells move in legalisation.
  set added {}
  set locked {}
  foreach inst [[pnr::block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
      lappend added $name
    } elseif {[$inst getPlacementStatus] == "PLACED"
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
  set names [changed_nets $places_before]
  pnr::say "[llength $added] hold cells added"
}
if {$whole} {
  route_whole
} else {
  route_near_markers $names $fix_report $margin_um
}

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

set clean_report [pnr::report_path eco_clean_drc.rpt]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set pin [route_again $clean_report]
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
set violations [pnr::count_router_violations $clean_report]
pnr::say "detailed route left $violations violations"

# Fill again
pnr::load_platform
filler_placement $::platform_fill_cells
check_placement -verbose
pnr::connect_supplies
pnr::write_checkpoint 5_route_clean 1

# Timing with extracted wires
pnr::extract_corners 5_route_clean {SS FF}
pnr::report_corner_timing [pnr::report_path eco_clean_timing.txt] {SS FF} 20
unset_case_analysis [get_ports scan_en]
pnr::say "[sta::max_slew_violation_count] pins over their slew limit on the new extraction"
set_case_analysis 0 [get_ports scan_en]
