# Lane repair on the routed database

# Hold margin
# Sign-off extracts afresh and read some hold paths shorter than the
# flow's extraction: with 12 ps here, 10 dec_data endpoints still missed
# hold by up to 3.9 ps at FF (lane-signoff-3). The margin covers that
# difference between the two extractions.
set hold_margin 12

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
source flow/mlse_lane/legalise.tcl
pnr::begin mlse_lane
lane::open_checkpoint 5_route {SS FF}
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
# Nets that the repair splits or adds have no extracted wires. With
# placement estimates as the source, the resizer estimates those, and
# every other net keeps the extracted parasitics read after them.
# Without a source the timer put the old net's whole wire on the driver
# and none on the new net: hold at FF into u_lms.in_e read 23 ps short
# after slew repair (-42.5 ps against -19.3 ps).
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner [pnr::path 5_route.spef]
  }
}
read_parasitics
lane::flat_input_hold
pnr::report_corner_timing [pnr::report_path eco_pre_timing.txt] {SS FF} 5

# Electrical limits with scan_en free
# The SDC holds scan_en at 0, and the timer then checks no slew on the
# scan enable's tree, which sign-off checks. Its case analysis is lifted
# for the count here and for repair_design below.
proc slew_misses {} {
  unset_case_analysis [get_ports scan_en]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# Repair after extraction
# Placement repaired slew on estimated wires only; routed wires along
# the spine came out longer and slower (lane-signoff-3: 90 pins over the
# 320 ps limit at SS). Extracted wires also come out faster than
# estimated ones on some hold paths into the spine and the partitions.
# Each round of repair costs a detailed route of the changed nets, so
# the stage does nothing when slew, setup and hold are met.
set worst_hold Inf
set worst_setup Inf
foreach corner {SS FF} {
  lassign [pnr::corner_slacks $corner] wns tns hold
  set worst_hold [expr {min($worst_hold, $hold)}]
  set worst_setup [expr {min($worst_setup, $wns)}]
}
set slew_before [slew_misses]
pnr::say "$slew_before pins over their slew limit before repair"
if {$slew_before == 0 && $worst_hold >= 0.0 && $worst_setup >= 0.0} {
  pnr::say [format "slew, setup and hold met (%.1f ps, %.1f ps), no repair" $worst_setup $worst_hold]
  pnr::write_checkpoint 5_route_eco
  exit
}

# Location and master of each cell
proc inst_places {} {
  set places {}
  foreach inst [[pnr::block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Repair
# Fill leaves no room for the buffers, so it goes and comes back after.
# Only cells that repair adds or resizes move in legalisation: the rest
# are locked for it.
remove_fillers
# Removing the fillers leaves the estimates stale, and repair_design then
# stops (EST-0104): the parasitics are read again.
read_parasitics
set places_before [inst_places]

# Slew first
# Repeaters and stronger drivers on the extracted wires, scan_en's tree
# included. A 10% margin on slew and capacitance covers the difference
# between this extraction and sign-off's.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Then setup, then hold
# Hold buffers from the tree stage lengthen some LMS paths that share a
# segment with a short path (lane-route-5: -17.0 ps at SS from
# u_lms.step into u_lms.shift_in through 18 hold buffers). Setup repair
# runs before hold, and hold repair may not break setup.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
pnr::say "[slew_misses] pins over their slew limit after repair"

# A new buffer that abuts a flop took the access point of the flop's
# scan enable pin (DRT-1231); a site of room on each side keeps clear.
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
pnr::say "[llength $locked] cells held in place"

# Route everything again
# The incremental route of the changed nets (14,122 of them, with every
# net of the cells beside a new one) left 374 markers in the hub's
# densest cluster after ten passes and 325 after twenty more
# (lane-flow-6), where the route stage's full route of the same cluster
# left none. Every signal and clock wire goes, and the design is routed
# as the route stage routes it.
proc remove_all_wires {} {
  set removed 0
  foreach net [[pnr::block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

# Supply vias under the partitions' pins
# The cell grid's M5 straps meet the M8 mesh by via stacks at y = 59.2 to
# 60.4 um, just below the partitions' south edge. Their M5 ends short the
# signal wires that reach the partitions' M5 pins from below (31 router
# violations in lane-route-4). The stacks' vias from M5 up and their M6
# pads go; each strap keeps its other stacks to the mesh further south,
# and its vias down to the rails stay (lane-eco-1 removed those too, and
# the rails under the partitions dropped 10.9% of VDD at sign-off).
proc remove_stacks_under_partitions {} {
  set block [pnr::block]
  set removed 0
  foreach part [lane::partitions] {
    set box [$part getBBox]
    set band_bottom [expr {[$box yMin] - [pnr::dbu 1.5]}]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            set via [expr {[$wire getTechVia] != "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
            if {[[$via getBottomLayer] getRoutingLevel] < 5} {
              continue
            }
          } elseif {[[$wire getTechLayer] getName] != "M6"} {
            continue
          }
          if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} {
            continue
          }
          if {[$wire yMax] > [$box yMin] || [$wire yMin] < $band_bottom} {
            continue
          }
          # Only the stacks of the 0.12 um M5 straps; the mesh's and the
          # partition grid's wider vias stay.
          if {[$wire xMax] - [$wire xMin] > [pnr::dbu 0.13]} {
            continue
          }
          odb::dbSBox_destroy $wire
          incr removed
        }
      }
    }
  }
  return $removed
}

pnr::say "[remove_stacks_under_partitions] supply vias under the partitions removed"
pnr::say "[remove_all_wires] wires removed"

# Global route as in the route stage, with the same layer adjustments.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [pnr::report_path eco_congestion.rpt]

# Fill before the detailed route, as in the route stage.
pnr::load_platform
filler_placement $::platform_fill_cells
check_placement -verbose
pnr::connect_supplies

# Detailed route
# Should the router stop on a pin without access point, that pin's net
# loses its wires and the router runs again, three times at most. Ten
# passes bound each run, as in the route stage.
proc route_all {drc_report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {![regexp {Pin (\S+) does not have access point} "$output $message" -> pin]} {
    pnr::fail "detailed route stopped: $message"
  }
  return $pin
}

set drc_report [pnr::report_path eco_drc.rpt]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set pin [route_all $drc_report]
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
set violations [pnr::count_router_violations $drc_report]
pnr::say "detailed route left $violations violations"
pnr::write_checkpoint 5_route_eco 1

# Timing with extracted wires
pnr::extract_corners 5_route_eco {SS FF}
pnr::report_corner_timing [pnr::report_path eco_timing.txt] {SS FF} 20
pnr::say "[slew_misses] pins over their slew limit on the new extraction"
