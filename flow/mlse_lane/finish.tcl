# Lane final checkpoint

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
pnr::begin mlse_lane
lane::open_checkpoint 5_route_skew {SS FF}

# Checks on the finished level
check_placement -verbose
pnr::connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Signal wires in the keep-out
# The floorplan blocks M1 to M7 over the keep-out. Each point of a routed
# signal or clock wire is checked against it. A straight segment cannot
# cross the keep-out without a point inside, since the keep-out takes the
# die's north-west corner.
proc keep_out_points {} {
  lassign [lane::keep_out] west south east north
  set box [list [pnr::dbu $west] [pnr::dbu $south] [pnr::dbu $east] [pnr::dbu $north]]
  lassign $box x1 y1 x2 y2
  set found 0
  set nets {}
  foreach net [[pnr::block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set inside 0
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr inside
      }
    }
    if {$inside > 0} {
      incr found $inside
      lappend nets [$net getName]
    }
  }
  return [list $found $nets]
}

lassign [keep_out_points] keep_out_count keep_out_nets
set stream [open [pnr::report_path final_keep_out.txt] w]
puts $stream [format "keep_out_um        %s" [lane::keep_out]]
puts $stream [format "signal_points      %d" $keep_out_count]
puts $stream [format "signal_nets        %d %s" [llength $keep_out_nets] [lrange $keep_out_nets 0 9]]
close $stream
pnr::say "keep-out: $keep_out_count signal wire points on [llength $keep_out_nets] nets"
if {$keep_out_count > 0} {
  pnr::fail "signal wires in the keep-out: [lrange $keep_out_nets 0 9]"
}

# Checkpoint and DEF
pnr::write_checkpoint 6_final 1

# Netlist
# Fill, decap and taps have no function and stay out of the netlist.
set physical {}
foreach inst [[pnr::block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_SPACER" || [$master getType] == "CORE_WELLTAP" \
      || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical [pnr::path 6_final.v]
pnr::say "wrote [pnr::path 6_final.v] without [join $physical {, }]"

# Final parasitics and timing
set ::clock_tree_built 1
pnr::read_constraints $sdc func
set_propagated_clock [all_clocks]
pnr::extract_corners 6_final {SS FF}
pnr::report_corner_timing [pnr::report_path final_timing.txt] {SS FF} 20
lane::report_path_classes [pnr::report_path final_path_classes.txt]
pnr::report_area [pnr::report_path final_area.txt]
