# Lane routing

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
source flow/mlse_lane/legalise.tcl
pnr::begin mlse_lane
lane::open_checkpoint 4_cts {SS FF}
set ::clock_tree_built 1
pnr::read_constraints $sdc func
set_propagated_clock [all_clocks]
pnr::set_parasitics
pnr::set_dont_use

# Layer adjustments
# At placement M2 carried 20% of its tracks, M3 and M4 10% and M5 to M7
# under 5%. Less of M2 and M3 lifts long wires off the pin layers, which
# speeds up detailed routing. M7 keeps a larger share back: it is the only
# layer over the partitions, and its straps there take one track in ten.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.20 M5 0.20 M6 0.20 M7 0.30} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair with placement estimates
# With routed estimates the resizer legalises each new cell itself, within
# 100 rows, and stopped (DPL-0036) on nine hold and repeater cells that
# had no free site that near. With placement estimates the stage's own
# legalisation places them. Clock wires are estimated on M5, as at the
# tree; with the platform's default FF hold read 24 ps worse.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
lane::flat_input_hold
pnr::report_corner_timing [pnr::report_path route_pre_repair_timing.txt] {SS FF} 5
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
lane::legalise

# Supply straps under the partitions' pins
# The M5 straps of the cell grid end 0.096 um below the partitions' south
# edge, under 58 of their M5 pins. Such a pin can only be reached from
# below on M5, and the detailed router stalled at 39 shorts, spacing and
# end-of-line misses on M5 there. Each strap now ends 0.3 um above the
# spine's top rail, which keeps its last via to that rail.
proc trim_straps_under_partitions {} {
  set block [pnr::block]
  set strap_top [pnr::dbu [expr {[lane::property lane_spine_top] + 0.3}]]
  set trimmed 0
  foreach part [lane::partitions] {
    set box [$part getBBox]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] != "M5"} {
            continue
          }
          if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} {
            continue
          }
          if {[$wire yMax] > [$box yMin] || [$wire yMax] < [$box yMin] - [pnr::dbu 1.0]} {
            continue
          }
          odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [$wire yMin] \
            [$wire xMax] $strap_top [$wire getWireShapeType]
          odb::dbSBox_destroy $wire
          incr trimmed
        }
      }
    }
  }
  pnr::say "trimmed $trimmed M5 straps under the partitions' pins"
}

trim_straps_under_partitions

# Global route
# Without -allow_congestion the router stops the stage on overflow.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [pnr::report_path route_congestion.rpt]
estimate_parasitics -global_routing
pnr::report_corner_timing [pnr::report_path grt_timing.txt] {SS FF} 5

pnr::write_checkpoint 5_1_grt

# Cells and utilisation are final here: routing adds no cell, and fill
# does not count.
pnr::report_area [pnr::report_path route_area.txt]

# Fill
# Every row is filled for the drc deck; decap takes the larger gaps. A gap
# takes fill of its neighbours' implant, so both flavours are offered.
pnr::load_platform
filler_placement $::platform_fill_cells
check_placement -verbose
pnr::connect_supplies

# Detailed route
# The router takes its layers, M2 to M7, from set_routing_layers above.
# Its own count of violations decides. Ten passes bound the run: the
# misses that remain after the fourth pass have stayed through twenty
# more (run lane-route-3).
set drc_report [pnr::report_path route_drc.rpt]
utl::teeStringBegin
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 10 \
  -verbose 1
set router_output [utl::teeStringEnd]
set violations [pnr::count_router_violations $drc_report]
pnr::say "detailed route left $violations violations"

# The database and DEF are written before extraction, which drops the
# router's patches.
pnr::write_checkpoint 5_route 1

# Timing with extracted wires
pnr::extract_corners 5_route {SS FF}
pnr::report_corner_timing [pnr::report_path route_timing.txt] {SS FF} 20
pnr::report_wires [pnr::report_path route_wires.txt] $violations $router_output
