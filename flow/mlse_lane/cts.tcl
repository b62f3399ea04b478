# Lane clock tree

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
source flow/mlse_lane/legalise.tcl
pnr::begin mlse_lane
lane::open_checkpoint 3_place {SS FF}
pnr::read_constraints $sdc func
pnr::set_parasitics
pnr::set_layers $signal_layers $clock_layers 0.25
pnr::set_dont_use

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, the trunk layer M5 has
# 19 ohm/um; the tree builder sizes its buffers by this estimate.
set_wire_rc -clock -layer M5

# Macro clock pins off the net
# The tree builder would put the memories, the partitions and the clock
# gates on one macro tree and balance it with long chains of delay
# buffers (partition clk pins at 1.9 ns at SS). The memories and the
# partitions leave the net before the tree is built.
proc detach_clock_pins {masters pins} {
  set detached {}
  foreach inst [[pnr::block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin_name $pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] $pin_name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  pnr::say "detached [llength $detached] clock pins of [join $masters {, }]"
  return $detached
}

# Clock gates
# Synthesis maps every clock gate to ICGx1 in RVT. One drives its branch's
# root net at about 130 ps of slew and 80 ps of delay at TT, so every
# register behind a gate arrives late and with a slow edge (the LMS banks'
# flops at 104 ps, lane-signoff-3). Each gate becomes the strongest plain
# gate in LVT, whose pins are the same; the legaliser makes room for the
# wider cell with the tree's buffers.
set clock_gate_master ICGx5_ASAP7_75t_L

proc upsize_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    pnr::fail "clock gate $master_name is not in the platform"
  }
  set swapped 0
  foreach inst [[pnr::block] getInsts] {
    set current [[$inst getMaster] getName]
    if {![string match ICG* $current] || $current eq $master_name} {
      continue
    }
    if {![$inst swapMaster $master]} {
      pnr::fail "[$inst getName] ($current) cannot become $master_name"
    }
    incr swapped
  }
  pnr::say "$swapped clock gates became $master_name"
  return $swapped
}

upsize_clock_gates $clock_gate_master

set memory_clocks [detach_clock_pins {fakeram_256x128 fakeregfile_64x64} {clk rclk wclk}]
set part_clocks [detach_clock_pins {mlse_part} {clk}]

# Clock report procedures
# The same figures as flow/scripts/clock_report.tcl, on this session's
# design: arrivals by corner, group means and the report itself.
set ::clock_report_library 1
source flow/scripts/clock_report.tcl
set clock_report::views $::part_views

# Build the trees
# clk and reg_clk each get a tree. LVT buffers give the shortest insertion
# delay; BUFx12 drives the roots. The tree's nets get no non-default rule,
# since repair_timing on a net with one can stop with ODB-0445.
# The builder counts the clock gates' insertion delay, so a gated branch
# starts as early as its gate and subtree need: without it, the LMS banks'
# flops arrived up to 414 ps after the earliest at SS (lane-flow-5).
# The builder's obstruction handling put the leaf buffers of the LMS
# banks on the hub's west edge and on the spine's top row, 60 to 90 um
# from their flops, whose clock pins then slewed at 111 ps at TT; without
# it each leaf buffer stands among its flops, and the legaliser finds
# room there (the hub is 45 to 58% full around the LMS). On the placement
# of lane-flow-5 the stage's flops then spread over 107 ps at SS, at a
# mean insertion delay of 478 ps.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -no_obstruction_aware \
  -apply_ndr none
pnr::say "trees built"

# Memory clock pins on the leaves
# A memory's clock pin loads its leaf as much as 20 flops: the reorder
# buffer's two pins slowed their leaf to 94 ps of slew and delayed its
# dec_data registers by 90 ps at SS (trials on the placement of
# lane-flow-5). Each memory pin therefore
# hangs on its leaf through a buffer of its own beside the pin.
set memory_clock_buffer BUFx4_ASAP7_75t_L

proc buffer_macro_clocks {detached cell} {
  foreach item $detached {
    lassign $item inst_name pin_name -
    set iterm [[[pnr::block] findInst $inst_name] findITerm $pin_name]
    lassign [pnr::iterm_point $iterm] x y
    set name clkmem_[incr ::memory_clock_count]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $inst_name/$pin_name] \
      -location [list $x $y] -buffer_name $name -net_name clknet_$name
  }
  pnr::say "[llength $detached] memory clock pins buffered with $cell"
}

pnr::attach_macro_clocks $memory_clocks
buffer_macro_clocks $memory_clocks $memory_clock_buffer

# Partition clock branch
# A partition's registers see its clk pin plus the view's insertion delay,
# about as long as the top's own tree to the spine stages. The partitions
# therefore take their clock from a branch of their own at the root: a
# buffer beside the clk port drives one buffer at each partition's clk
# pin, and long wires between them get repeaters.
proc attach_partition_clocks {detached} {
  set block [pnr::block]
  set db [ord::get_db]
  set master [$db findMaster BUFx12_ASAP7_75t_L]
  set port_net [[$block findBTerm clk] getNet]
  lassign [pnr::bterm_point [$block findBTerm clk]] port_x -
  set core_bottom [pnr::microns [[$block getCoreArea] yMin]]

  set root [odb::dbInst_create $block $master clkbuf_part_root]
  set branch [odb::dbNet_create $block clknet_part]
  $branch setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $branch
  $root setLocation [pnr::dbu $port_x] [pnr::dbu $core_bottom]
  $root setPlacementStatus PLACED

  foreach item $detached {
    lassign $item inst_name pin_name -
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [pnr::iterm_point $iterm] pin_x pin_y
    set index [string map {u_part ""} $inst_name]
    set buffer [odb::dbInst_create $block $master clkbuf_part$index]
    set net [odb::dbNet_create $block clknet_part$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # 2 um below the pin, in the spine's top band.
    $buffer setLocation [pnr::dbu $pin_x] [pnr::dbu [expr {$pin_y - 2.0}]]
    $buffer setPlacementStatus PLACED
    pnr::say [format "%s/%s on clknet_part%s, buffer at %.1f %.1f um" $inst_name $pin_name \
      $index $pin_x [expr {$pin_y - 2.0}]]
  }
}

attach_partition_clocks $part_clocks

# Repeaters on the branch
# repair_clock_nets takes every clock net; it put 48 repeaters into the
# register tree as well (lane-cts-2).
repair_clock_nets -max_wire_length 100

# Legalise the trees
# Tree buffers join the fence they stand in, as the port buffers did.
lane::legalise
pnr::connect_supplies

# Constraints against the built trees
# Port budgets now count from the registers' mean clock arrival, which
# the SDC finds once the trees are marked as built.
set ::clock_tree_built 1
pnr::read_constraints $sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slow leaves
# A leaf whose flops stand far apart, or far from its buffer, slews past
# sign-off's limit of 60 ps at TT at its far end. repair_clock_nets with
# 40 um wires cured the slew but put repeaters into every branch, which
# took the flops' skew from 125 to 332 ps at SS in a trial. So only a leaf
# whose flops see more than leaf_slew_limit at SS (the slow corner's clock
# slews are about 5% above the typical's) is cut: its flops, in order
# along its long side, fall into pieces of at most leaf_piece_span and
# leaf_piece_size, and a buffer at each piece's centre drives that piece
# from the leaf. On the lane of lane-flow-5 this cut 2 leaves.
set leaf_slew_limit 50.0
set leaf_piece_span 20.0
set leaf_piece_size 8
set leaf_buffer BUFx8_ASAP7_75t_L

proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [list $scene] max 0 4]
    if {[string is double -strict $value]} {
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

# Flop clock pins by the leaf net that drives them: {net {pins}}.
proc leaf_pins {} {
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      dict lappend leaves [get_full_name $net] $pin
    }
  }
  return $leaves
}

# Consecutive runs of the pins along the longer side of their box.
proc leaf_pieces {pins span size} {
  set points {}
  foreach pin $pins {
    lassign [pnr::iterm_point [sta::sta_to_db_pin $pin]] x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set pieces {}
  set piece {}
  set start 0.0
  foreach point [lsort -real -index $axis $points] {
    set at [lindex $point $axis]
    if {[llength $piece] > 0 && ($at - $start > $span || [llength $piece] >= $size)} {
      lappend pieces $piece
      set piece {}
    }
    if {[llength $piece] == 0} {
      set start $at
    }
    lappend piece $point
  }
  lappend pieces $piece
  return $pieces
}

proc cut_slow_leaves {limit span size cell} {
  set scene [sta::find_scene ss]
  set cut 0
  set buffers 0
  dict for {net_name pins} [leaf_pins] {
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin $scene}]]
    if {$worst <= $limit} {
      continue
    }
    set pieces [leaf_pieces $pins $span $size]
    if {[llength $pieces] < 2} {
      pnr::say [format "leaf %s: %.1f ps at SS on %d flops within %.0f um, not cut" \
        $net_name $worst [llength $pins] $span]
      continue
    }
    set net [[lindex $pins 0] net]
    foreach piece $pieces {
      set xs [lmap point $piece {lindex $point 1}]
      set ys [lmap point $piece {lindex $point 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set name clkleaf_[incr ::leaf_buffer_count]
      insert_buffer -buffer_cell $cell -net $net -load_pins [lmap point $piece {lindex $point 0}] \
        -location [list $x $y] -buffer_name $name -net_name clknet_$name
      incr buffers
    }
    incr cut
  }
  pnr::say "$cut leaves over [format %.0f $limit] ps at SS cut with $buffers buffers"
}

cut_slow_leaves $leaf_slew_limit $leaf_piece_span $leaf_piece_size $leaf_buffer
estimate_parasitics -placement

# Partition branch delay
# A partition's registers see its clk pin plus the view's insertion
# delay, which runs from the view's shortest to its longest clock tree
# path. Its spine stage launches into the partition's input registers and
# captures its outputs, so the middle of that range is to meet the
# stage's mean arrival. The branch above is shorter than the top's tree
# (up to 120 ps at SS in trials): buffers join a chain at
# each clk pin, one a round, until the middle is within
# part_delay_tolerance of the stage's mean at the slow corner. An RVT
# BUFx2 driving the pin added 55 ps at SS, too coarse a step; an LVT
# BUFx4 adds less.
set part_delay_cell BUFx4_ASAP7_75t_L
set part_delay_tolerance 12.0
set part_delay_rounds 12

# Stage mean minus the middle of the partition's registers, in ps.
proc partition_offsets {corner} {
  lassign [clock_report::view_insertion $corner] view_min view_max
  set means [clock_report::flop_means clk [list $corner]]
  set offsets [dict create]
  foreach index {0 1 2 3} {
    set at [dict get [clock_report::arrivals [get_pins u_part$index/clk] clk] $corner]
    set middle [expr {$at + ($view_min + $view_max) / 2.0}]
    dict set offsets $index [expr {[dict get $means $corner stage$index] - $middle}]
  }
  return $offsets
}

# One more buffer in front of u_part<index>/clk, 2 um below the pin.
proc delay_partition_clock {index cell} {
  set pin [get_pins u_part$index/clk]
  lassign [pnr::iterm_point [[[pnr::block] findInst u_part$index] findITerm clk]] x y
  set name clkdly_part${index}_[incr ::part_delay_count($index)]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x [expr {$y - 2.0}]] \
    -buffer_name $name -net_name clknet_$name
}

proc balance_partition_clocks {cell tolerance rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    dict for {index offset} [partition_offsets SS] {
      if {$offset > $tolerance} {
        delay_partition_clock $index $cell
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  foreach corner {SS FF} {
    dict for {index offset} [partition_offsets $corner] {
      set count [expr {[info exists ::part_delay_count($index)] ? $::part_delay_count($index) : 0}]
      pnr::say [format "u_part%d at %s: %d delay buffers, registers' middle %+.1f ps from spine stage %d's mean" \
        $index $corner $count [expr {-$offset}] $index]
    }
  }
}

balance_partition_clocks $part_delay_cell $part_delay_tolerance $part_delay_rounds
lane::flat_input_hold
pnr::report_corner_timing [pnr::report_path cts_pre_repair_timing.txt] {SS FF} 5

# Repair setup, then hold
# The setup margin of 15 ps is kept for routing. The hold margin of 15 ps
# covers the difference between estimated and extracted wires; the
# partitions' own hold margin covers flat timing inside them.
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30

# Legalise
lane::legalise
optimize_mirroring
check_placement -verbose
pnr::connect_supplies
estimate_parasitics -placement

pnr::write_checkpoint 4_cts

# Reports
pnr::report_corner_timing [pnr::report_path cts_timing.txt] {SS FF} 20
clock_report::report clk {SS FF} [pnr::report_path cts_clock.txt]
set skew_file [pnr::report_path cts_skew.txt]
sta::redirect_file_begin $skew_file
foreach corner {ss ff} {
  puts "corner $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
sta::redirect_file_end
lane::report_path_classes [pnr::report_path cts_path_classes.txt]
pnr::report_area [pnr::report_path cts_area.txt]
