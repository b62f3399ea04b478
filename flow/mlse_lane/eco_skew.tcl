# Lane port-register skew fix on the routed database
#
# Sign-off holds the clk arrival of every port register within 5% of the
# period (62.5 ps) of the mean arrival of all registers, at every corner.
# The tree builder balances its leaves coarsely, and a port register next
# to its leaf buffer can arrive early: in lane-flow-8,
# u_out_delay.onu_line[100][1]$_DFF_P_ read 79.5 ps before the mean at SS
# and 67.9 ps at TT, the only one of 484 over the limit.
# Each port register that arrives more than the target before the mean
# at any corner gets delay buffers in front of its clock pin, one at a
# time until it lies within the target; only the nets that change are
# routed. The stage writes its input unchanged when every port register
# lies within the target.
#
# A port register late by more than the target cannot be mended by a
# buffer. In lane-flow-9 two of u_lms's input registers, behind the gate
# u_lms.u_in_gate, read +65.8 and +66.2 ps at SS: the tree builder feeds
# that gate through one of its delay buffers (delaybuf_17_clk, 28.7 ps at
# SS), though the gated branch below it already has two levels. Such a
# gate's clock pin moves to the delay buffer's input net, so that the
# whole gated branch arrives one buffer earlier. The move stands only if
# every port register then lies within the target and no hold slack falls
# below the smaller of the floor below and the worst before the move;
# otherwise the stage stops.

# Target
# The stage's arrivals equal sign-off's (79.5 ps at SS for the flop
# above in both). 55 ps leaves 7.5 ps under the limit for the clock nets
# that are routed again. A target of 40 ps took 73 registers, the
# decision port's among them at 45 to 49 ps, which stand within the limit
# and need no change. One BUFx2 on a clock pin adds 22.3 ps at SS,
# 15.5 ps at TT and 11.1 ps at FF (lane-flow-8, the flop above), so
# three buffers at most move a register by about 65 ps at SS.
set target_ps 55.0
set delay_cell BUFx2_ASAP7_75t_R
set max_buffers 3
# A delayed capture clock costs hold at the register's own inputs: the
# stage stops if any falls below this at any corner. 5 ps is the hold
# margin of the second repair round (eco_fix); one buffer left 8.9 ps at
# dec_burst_end's inputs in lane-flow-8.
set hold_floor_ps 5.0
set corners {SS TT FF}
set clock_name clk

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
source flow/mlse_lane/legalise.tcl
set clock_report_library 1
source flow/scripts/clock_report.tcl
pnr::begin mlse_lane
lane::open_checkpoint 5_route_hold $corners
set ::clock_tree_built 1
pnr::read_constraints $sdc func
set_propagated_clock [all_clocks]
pnr::set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.20 M5 0.20 M6 0.20 M7 0.30} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pnr::set_dont_use

# Parasitics of the last extraction
# An extraction in this session before the route breaks the router's
# reading of the existing wires (1.6 million violations and broken nets
# in the first pass, lane-flow-8), so the stage reads the last stage's
# file. eco_hold writes no new extraction when it changes nothing; its
# wires are then those of eco_clean.
set spef [pnr::path 5_route_hold.spef]
if {![file readable $spef]} {
  set spef [pnr::path 5_route_clean.spef]
}
proc read_parasitics {spef corners} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef
  }
  pnr::say "parasitics from $spef"
}
read_parasitics $spef $corners
lane::flat_input_hold
set clock_report::session_corners $corners

# Mean arrival of all flops of the clock at each corner, in ps
proc flop_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [clock_report::flop_pins $clock] {
    dict set arrivals [get_full_name $pin] [clock_report::arrivals $pin $clock]
  }
  return $arrivals
}

proc corner_means {arrivals corners} {
  set means [dict create]
  foreach corner $corners {
    set total 0.0
    set count 0
    dict for {name times} $arrivals {
      if {[dict exists $times $corner]} {
        set total [expr {$total + [dict get $times $corner]}]
        incr count
      }
    }
    if {$count == 0} {
      pnr::fail "$corner: no flop has an arrival"
    }
    dict set means $corner [expr {$total / $count}]
  }
  return $means
}

# Offset of one clock pin from the mean at each corner (negative: early)
proc offsets {pin clock means} {
  set found [dict create]
  dict for {corner time} [clock_report::arrivals $pin $clock] {
    dict set found $corner [expr {$time - [dict get $means $corner]}]
  }
  return $found
}

proc worst_early {offsets} {
  set worst 0.0
  dict for {corner off} $offsets {
    set worst [expr {min($worst, $off)}]
  }
  return $worst
}

proc worst_late {offsets} {
  set worst 0.0
  dict for {corner off} $offsets {
    set worst [expr {max($worst, $off)}]
  }
  return $worst
}

proc format_offsets {offsets} {
  set text {}
  dict for {corner off} $offsets {
    lappend text [format "%s %+.1f" $corner $off]
  }
  return [join $text ", "]
}

# Arrivals after a netlist change: the path iterator reads arrivals as they
# stand, so a search to the register's data input updates them first.
proc fresh_offsets {pin clock means} {
  set cell [get_cells -of_objects $pin]
  find_timing_paths -path_delay min_max -to [get_pins -of_objects $cell -filter "name==D"]
  return [offsets $pin $clock $means]
}

# Worst hold slack at the register's data and scan inputs, over the corners
proc input_hold {inst corners} {
  set worst Inf
  foreach pin_name {D SI} {
    set pin [get_pins -quiet -of_objects $inst -filter "name==$pin_name"]
    if {$pin eq ""} {
      continue
    }
    foreach corner $corners {
      foreach path_end [find_timing_paths -path_delay min -scenes [string tolower $corner] -to $pin] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
      }
    }
  }
  return $worst
}

# A full search first, so that every arrival is current
report_worst_slack -min
set arrivals [flop_arrivals $clock_name]
set means [corner_means $arrivals $corners]
dict for {corner mean} $means {
  pnr::say [format "%s: mean clk arrival %.1f ps over %d flops" $corner $mean [dict size $arrivals]]
}

# Port registers beyond the target at any corner. Port registers are the
# flops that a timed path joins to a port of the chip, as sign-off counts
# them (clock_report::port_instances).
set ports [clock_report::port_instances]
pnr::say "[dict size $ports] port registers"
set early {}
set late {}
dict for {name times} $arrivals {
  if {![dict exists $ports [get_full_name [get_cells -of_objects [get_pins $name]]]]} {
    continue
  }
  set off [offsets [get_pins $name] $clock_name $means]
  if {[worst_early $off] >= -$target_ps && [worst_late $off] <= $target_ps} {
    continue
  }
  pnr::say "port register $name beyond $target_ps ps: [format_offsets $off]"
  if {[worst_late $off] > $target_ps} {
    lappend late $name
  } else {
    lappend early $name
  }
}
if {[llength $late] == 0 && [llength $early] == 0} {
  pnr::say "every port register within $target_ps ps of the mean: no change"
  pnr::write_checkpoint 5_route_skew 1
  exit
}

remove_fillers
read_parasitics $spef $corners
global_route -start_incremental
set added {}
set changed {}
set index 0

# Late port registers: the clock gate above the register, and the tree
# builder's delay buffer that feeds it, if there is one.
proc gate_and_delay {pin} {
  set block [pnr::block]
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set gate_clk [$inst findITerm CLK]
      set feed [$gate_clk getNet]
      foreach candidate [$feed getITerms] {
        if {[$candidate isOutputSignal]} {
          set feeder [$candidate getInst]
          if {[string match delaybuf_* [$feeder getName]]} {
            return [list $gate_clk $feeder]
          }
        }
      }
      return [list $gate_clk ""]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc worst_hold_all {corners} {
  set worst Inf
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes [string tolower $corner]] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

if {[llength $late] > 0} {
  set hold_before [worst_hold_all $corners]
  set moved {}
  foreach name $late {
    lassign [gate_and_delay [get_pins $name]] gate_clk feeder
    if {$gate_clk ne "" && [dict exists $moved [[$gate_clk getInst] getName]]} {
      continue
    }
    if {$gate_clk eq "" || $feeder eq ""} {
      pnr::fail "$name arrives late and no tree delay buffer feeds its clock gate: a clock tree matter"
    }
    set gate_name [[$gate_clk getInst] getName]
    set from [$gate_clk getNet]
    set to [[$feeder findITerm A] getNet]
    $gate_clk disconnect
    $gate_clk connect $to
    lappend changed $from $to
    dict set moved $gate_name 1
    pnr::say "$gate_name/CLK: from [$from getName] ([$feeder getName]'s output) to [$to getName]"
  }
  report_worst_slack -min
  set arrivals [flop_arrivals $clock_name]
  set means [corner_means $arrivals $corners]
  set early {}
  set still_late {}
  dict for {name times} $arrivals {
    if {![dict exists $ports [get_full_name [get_cells -of_objects [get_pins $name]]]]} {
      continue
    }
    set off [offsets [get_pins $name] $clock_name $means]
    if {[worst_late $off] > $target_ps} {
      lappend still_late $name
      pnr::say "port register $name still late: [format_offsets $off]"
    } elseif {[worst_early $off] < -$target_ps} {
      lappend early $name
      pnr::say "port register $name early after the move: [format_offsets $off]"
    }
  }
  foreach name $late {
    pnr::say "$name after the move: [format_offsets [offsets [get_pins $name] $clock_name $means]]"
  }
  if {[llength $still_late] > 0} {
    pnr::fail "[llength $still_late] port registers stay late by more than $target_ps ps"
  }
  set hold_after [worst_hold_all $corners]
  pnr::say [format "worst hold %.1f ps before the move, %.1f ps after" $hold_before $hold_after]
  if {$hold_after < min($hold_before, $hold_floor_ps)} {
    pnr::fail "the earlier gated branch leaves hold of [format %.1f $hold_after] ps"
  }
}

# Buffers, one at a time, each beside the register's clock pin
foreach name $early {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set cell [get_cells -of_objects $pin]
  lassign [$inst getLocation] x y
  set location [list [pnr::microns $x] [pnr::microns $y]]
  set load $pin
  for {set count 1} {$count <= $max_buffers} {incr count} {
    lappend changed [sta::sta_to_db_net [get_nets -of_objects $load]]
    # insert_buffer appends a number to the name that it is given, so the
    # cell is taken from what it returns.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -load_pins $load \
      -location $location -buffer_name "skew_delay_$index" -net_name "skew_delay_${index}_net"]]
    lappend added [$buffer getName]
    incr index
    set off [fresh_offsets $pin $clock_name $means]
    pnr::say "$name: $count buffers, [format_offsets $off] (new nets unrouted)"
    if {[worst_early $off] >= -$target_ps} {
      break
    }
    # The next buffer drives this one's input.
    set load [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction==input"]
  }
  if {[worst_early $off] < -$target_ps || [worst_late $off] > $target_ps} {
    pnr::fail "$name stays beyond $target_ps ps with $max_buffers buffers"
  }
  set hold [input_hold $cell $corners]
  pnr::say [format "%s: worst hold at its inputs %.1f ps" $name $hold]
  if {$hold < $hold_floor_ps} {
    pnr::fail "$name: the delayed clock leaves hold of [format %.1f $hold] ps at its inputs"
  }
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
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
  lane::legalise
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A cell left on top of another stops the stage here, before the route.
check_placement -verbose
set cleared 0
foreach net [lsort -unique $changed] {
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

set skew_report [pnr::report_path eco_skew_drc.rpt]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set pin [route_again $skew_report]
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
set violations [pnr::count_router_violations $skew_report]
pnr::say "detailed route left $violations violations"

# Fill again
pnr::load_platform
filler_placement $::platform_fill_cells
check_placement -verbose
pnr::connect_supplies
pnr::write_checkpoint 5_route_skew 1

# Arrivals and timing with extracted wires
pnr::extract_corners 5_route_skew $corners
report_worst_slack -min
set means [corner_means [flop_arrivals $clock_name] $corners]
foreach name $early {
  set off [fresh_offsets [get_pins $name] $clock_name $means]
  pnr::say "$name after routing: [format_offsets $off]"
}
pnr::report_corner_timing [pnr::report_path eco_skew_timing.txt] {SS FF} 20
