# Lane floorplan procedures

namespace eval lane {
  # Placement groups: the hub, one spine stage at each partition, and the
  # output side (reorder buffer and tag delay), which is left free.
  variable hub_units {u_ingest u_wdist u_kstore u_tgen u_lms u_regport u_rst_sync u_reg_rst_sync}
  variable free_units {u_rob u_out_delay}
  variable free_ports {dec_}

  # Nets wider than this are clocks, resets and enables, which say
  # nothing about where a cell belongs.
  variable local_net_pins 24
}

# Geometry

# The keep-out is the north-west corner, a fifth of the width and a third
# of the height of the die, rounded outward to the 0.432 um column step
# and to the rows, so that it holds the exact corner.
proc lane::keep_out {} {
  set block [pnr::block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [pnr::microns [$die dx]]
  set height [pnr::microns [$die dy]]
  set core_bottom [pnr::microns [$core yMin]]
  set east [expr {ceil($width / 5.0 / 0.432) * 0.432}]
  set south [expr {$core_bottom + floor(($height * 2.0 / 3.0 - $core_bottom) / 0.27) * 0.27}]
  return [list 0.0 $south $east $height]
}

# A number that the floorplan stage fixed, kept in the database.
proc lane::property {name} {
  set property [odb::dbDoubleProperty_find [pnr::block] $name]
  if {$property == "NULL"} {
    pnr::fail "floorplan property $name is missing"
  }
  return [$property getValue]
}

proc lane::set_property {name value} {
  set property [odb::dbDoubleProperty_find [pnr::block] $name]
  if {$property == "NULL"} {
    odb::dbDoubleProperty_create [pnr::block] $name $value
  } else {
    $property setValue $value
  }
}

# The four partitions, west to east by name.
proc lane::partitions {} {
  set parts {}
  foreach index {0 1 2 3} {
    set inst [[pnr::block] findInst u_part$index]
    if {$inst == "NULL" || [[$inst getMaster] getName] != "mlse_part"} {
      pnr::fail "partition u_part$index is missing"
    }
    lappend parts $inst
  }
  return $parts
}

proc lane::box_um {box} {
  return [list [pnr::microns [$box xMin]] [pnr::microns [$box yMin]] \
    [pnr::microns [$box xMax]] [pnr::microns [$box yMax]]]
}

# Checkpoints

# Reads a checkpoint with the cells' and the partition's Liberty of the
# given corners. The partition's timing model comes from its views.
proc lane::open_checkpoint {name corners} {
  set views $::part_views
  set odb [pnr::path $name.odb]
  if {![file readable $odb]} {
    pnr::fail "checkpoint $odb is missing"
  }
  pnr::read_libraries $corners
  foreach corner $corners {
    set lib [file join $views mlse_part_$corner.lib]
    if {![file readable $lib]} {
      pnr::fail "partition view $lib is missing"
    }
    if {[llength $corners] > 1} {
      read_liberty -corner [string tolower $corner] $lib
    } else {
      read_liberty $lib
    }
  }
  read_db $odb
  pnr::say "read $odb with partition views from $views"
}

# Placement blockages

# Global placement counts every placement blockage into the fixed area of
# each fence region, wherever it lies (the hub read 304% full, GPL-0301).
# The blockages cover only areas without rows, where no cell can go, so
# they are lifted for global placement and put back afterwards.
proc lane::lift_blockages {} {
  set boxes {}
  foreach blockage [[pnr::block] getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    lappend boxes [lane::box_um [$blockage getBBox]]
    odb::dbBlockage_destroy $blockage
  }
  return $boxes
}

proc lane::restore_blockages {boxes} {
  foreach box $boxes {
    create_blockage -region $box
  }
}

# Pins

# Each interface on its edge of the plan. The partitions' chains enter and
# leave under their own partition; the top's chains and scan_en under the
# hub. clk, reg_clk and rst_n are placed by the floorplan and stay fixed.
proc lane::constrain_pins {} {
  set block [pnr::block]
  lassign [lane::keep_out] - - keep_east -
  set parts [lane::partitions]
  lassign [lane::box_um [[lindex $parts 0] getBBox]] part0_west - part0_east -
  set smp_top [lane::property lane_smp_top]
  set dec_bottom [lane::property lane_dec_bottom]
  set dec_top [lane::property lane_dec_top]

  set groups [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] != "SIGNAL" || $name in {clk reg_clk rst_n}} {
      continue
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain] && $chain >= 8} {
      dict lappend groups part[expr {($chain - 8) / 8}] $name
    } elseif {[regexp {^(smp|dec|rp|scan)_} $name -> prefix]} {
      dict lappend groups $prefix $name
    } else {
      pnr::fail "port $name belongs to no interface"
    }
  }

  set_io_pin_constraint -pin_names [dict get $groups smp] \
    -region [format "left:%.3f-%.3f" 1.0 $smp_top]
  set_io_pin_constraint -pin_names [dict get $groups dec] \
    -region [format "right:%.3f-%.3f" $dec_bottom $dec_top]
  set_io_pin_constraint -pin_names [dict get $groups rp] \
    -region [format "top:%.3f-%.3f" [expr {$keep_east + 2.0}] [expr {($part0_west + $part0_east) / 2}]]
  set_io_pin_constraint -pin_names [dict get $groups scan] \
    -region [format "bottom:%.3f-%.3f" 1.0 $part0_west]
  foreach index {0 1 2 3} {
    lassign [lane::box_um [[lindex $parts $index] getBBox]] west - east -
    set_io_pin_constraint -pin_names [dict get $groups part$index] \
      -region [format "bottom:%.3f-%.3f" $west $east]
  }
  return [dict size $groups]
}

# Pins on the vertical layers M3 and M5 at the north and south edges, and
# on the horizontal layers M4 and M6 at the west and east edges, two
# tracks apart at least.
proc lane::place_io_pins {} {
  ::place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
}

# Placement groups

proc lane::signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > $lane::local_net_pins} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# The cells that share a local net with an instance.
proc lane::neighbours {inst} {
  set found {}
  foreach net [lane::signal_nets $inst] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other != $inst} {
        lappend found $other
      }
    }
  }
  return $found
}

# Walks from a net to the flops, memories and partitions that it reaches
# in the direction given (loads or driver), through any number of buffers
# and inverters and up to logic_depth other cells, such as the AND gate
# of a synchronous reset.
proc lane::reach {net direction {logic_depth 0}} {
  set reached {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item current depth
    if {$current == "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set want [expr {$direction == "loads" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$want} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend reached $iterm
        continue
      }
      set next_depth [expr {[lane::is_repeater $inst] ? $depth : $depth + 1}]
      if {$next_depth > $logic_depth} {
        continue
      }
      foreach other [$inst getITerms] {
        set pass [expr {$direction == "loads" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$pass} {
          lappend pending [list [$other getNet] $next_depth]
        }
      }
    }
  }
  return $reached
}

# The input port that drives a net through buffers and inverters, if any.
proc lane::driving_port {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lane::is_repeater [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc lane::is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] \
    && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc lane::unit_of {name} {
  return [lindex [split [string trimleft $name \\] .] 0]
}

# Labels every standard cell hub, stage0 to stage3, or free, from seeds:
# the hub units' flops by name, the flops at the smp_ and rp_ ports and
# behind the kernel store; each stage's flops by their connection to
# their partition's pins, through buffers and up to two gates; the output
# side by name. A flop that synthesis named after another unit's port
# takes the label of the logic that drives it, and other cells take the
# label that most of their neighbours carry.
proc lane::label_cells {} {
  variable hub_units
  variable free_units
  variable free_ports
  set block [pnr::block]
  set labels [dict create]

  # Seeds by name
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    set unit [lane::unit_of $name]
    if {$unit in $hub_units} {
      dict set labels $name hub
    } elseif {$unit in $free_units || [string match "${free_ports}*" $unit]} {
      dict set labels $name free
    }
  }

  # Stage flops by their partition's pins
  set part_index 0
  set stage_of [dict create]
  foreach part [lane::partitions] {
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL" \
          || [string match scan_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set direction [expr {[$iterm isInputSignal] ? "driver" : "loads"}]
      foreach reached [lane::reach $net $direction 2] {
        set inst [$reached getInst]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          dict lappend stage_of [$inst getName] $part_index
        }
      }
    }
    incr part_index
  }
  dict for {name stages} $stage_of {
    set stages [lsort -unique $stages]
    if {[llength $stages] == 1} {
      dict set labels $name stage[lindex $stages 0]
    } elseif {[dict exists $labels $name]} {
      dict unset labels $name
    }
  }

  # Seeds at the hub's ports and memory
  foreach bterm [$block getBTerms] {
    if {![regexp {^(smp|rp)_} [$bterm getName]]} {
      continue
    }
    set direction [expr {[$bterm getIoType] == "INPUT" ? "loads" : "driver"}]
    foreach reached [lane::reach [$bterm getNet] $direction 2] {
      set name [[$reached getInst] getName]
      if {![dict exists $labels $name]} {
        dict set labels $name hub
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "fakeram_256x128"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach reached [lane::reach [$iterm getNet] loads 2] {
          set name [[$reached getInst] getName]
          if {![dict exists $labels $name]} {
            dict set labels $name hub
          }
        }
      }
    }
  }

  # Flops named after another unit: the label of their data cone
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [dict exists $labels [$inst getName]]} {
      continue
    }
    set label [lane::cone_label $inst $labels]
    if {$label != ""} {
      dict set labels [$inst getName] $label
    }
  }

  # Clock gates: the label of the flops they clock
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set votes [dict create]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $labels $name]} {
        dict incr votes [dict get $labels $name]
      }
    }
    set label [lane::majority $votes]
    if {$label != ""} {
      dict set labels [$inst getName] $label
    }
  }

  # Other cells by their neighbours
  set labels [lane::spread_labels $labels]
  return $labels
}

# The label most of a flop's fan-in carries, four levels of logic deep.
proc lane::cone_label {flop labels} {
  set votes [dict create]
  set frontier [list $flop]
  set seen [dict create [$flop getName] 1]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] != "SIGNAL" || [$net getITermCount] > $lane::local_net_pins} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[regexp {^(smp|rp)_} [$bterm getName]]} {
            dict incr votes hub
          }
        }
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} {
            continue
          }
          set driver [$other getInst]
          set name [$driver getName]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          if {[[$driver getMaster] getName] == "fakeram_256x128"} {
            dict incr votes hub
          } elseif {[dict exists $labels $name]} {
            dict incr votes [dict get $labels $name]
          } elseif {![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
            lappend next $driver
          }
        }
      }
    }
    if {[dict size $votes] > 0} {
      break
    }
    set frontier $next
  }
  return [lane::majority $votes]
}

# The label with the most votes, or none on a tie.
proc lane::majority {votes} {
  set best ""
  set best_count 0
  set tie 0
  dict for {label count} $votes {
    if {$count > $best_count} {
      set best $label
      set best_count $count
      set tie 0
    } elseif {$count == $best_count} {
      set tie 1
    }
  }
  return [expr {$tie ? "" : $best}]
}

# Unlabelled cells take their neighbours' majority label, in rounds, until
# no cell changes. A cell whose neighbours disagree stays free.
proc lane::spread_labels {labels} {
  set block [pnr::block]
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] == "CORE_WELLTAP"} {
      continue
    }
    if {![dict exists $labels [$inst getName]]} {
      lappend open $inst
    }
  }
  for {set round 0} {$round < 30 && [llength $open] > 0} {incr round} {
    set still {}
    set found [dict create]
    foreach inst $open {
      set votes [dict create]
      foreach other [lane::neighbours $inst] {
        set name [$other getName]
        if {[dict exists $labels $name]} {
          dict incr votes [dict get $labels $name]
        }
      }
      set label [lane::majority $votes]
      if {$label == ""} {
        lappend still $inst
      } else {
        dict set found [$inst getName] $label
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    set labels [dict merge $labels $found]
    set open $still
  }
  return $labels
}

# Puts each labelled cell into its region's group; free cells join none.
# Returns the count a group.
proc lane::assign_groups {labels} {
  set block [pnr::block]
  set counts [dict create]
  foreach group [$block getGroups] {
    dict set counts [$group getName] 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $labels $name]} {
      continue
    }
    set label [dict get $labels $name]
    set group [$block findGroup $label]
    if {$group == "NULL"} {
      continue
    }
    set current [$inst getGroup]
    if {$current != "NULL" && $current != $group} {
      $current removeInst $inst
    }
    if {$current != $group} {
      $group addInst $inst
    }
    dict incr counts $label
  }
  return $counts
}

# Cells added after global placement (port, repair and timing buffers)
# belong to no group, and the legaliser would push any that stand inside
# a fence out of it. Each joins the fence it stands in, its point taken
# inside the core first, since port buffers stand on the die edge. A cell
# above the spine and outside the hub stands where there are no rows (on
# a partition, in a channel, at a north pin): it joins the nearest fence.
# Cells in the spine outside the stage bands stay free.
proc lane::join_fences {} {
  set block [pnr::block]
  set core [$block getCoreArea]
  set spine_top [pnr::dbu [lane::property lane_spine_top]]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    set nearest ""
    set nearest_distance Inf
    foreach fence $fences {
      lassign $fence x1 y1 x2 y2 group
      set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
      if {$distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
    if {$nearest_distance == 0 || $y > $spine_top} {
      $nearest addInst $inst
      incr joined
    }
  }
  return $joined
}

# Setup paths by class

# Names one end of a path: a port by its interface, a partition, a memory,
# or the placement group of a cell (the output side and free cells apart).
proc lane::end_class {pin} {
  variable free_units
  variable free_ports
  if {[$pin is_top_level_port]} {
    regexp {^([a-z]+)} [get_full_name $pin] -> prefix
    return "port $prefix"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  switch [[$inst getMaster] getName] {
    mlse_part {return partition}
    fakeram_256x128 {return kstore}
    fakeregfile_64x64 {return rob}
  }
  set group [$inst getGroup]
  if {$group != "NULL"} {
    return [regsub {[0-9]+$} [$group getName] ""]
  }
  set unit [lane::unit_of [$inst getName]]
  if {$unit in $free_units || [string match "${free_ports}*" $unit]} {
    return output
  }
  return free
}

# Setup endpoints grouped by the classes of their start and end, with
# each class's endpoint and failing counts, worst slack and worst path.
# Path properties come in the user's unit, ps.
proc lane::report_path_classes {file} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e9]
  set classes [dict create]
  foreach path_end $path_ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set class "[lane::end_class $start_pin] -> [lane::end_class $end_pin]"
    set slack [get_property $path_end slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0 $slack 0.0 $start_pin $end_pin]
    }
    lassign [dict get $classes $class] count failing worst total worst_start worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start_pin
      set worst_end $end_pin
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    dict set classes $class [list [incr count] $failing $worst $total $worst_start $worst_end]
  }
  set rows {}
  dict for {class values} $classes {
    lappend rows [concat [list $class] $values]
  }
  set rows [lsort -real -index 3 $rows]

  # Path ends are gone once another report runs; the pins stay.
  set stream [open $file w]
  puts $stream [format "%-32s %9s %9s %10s %10s" class endpoints failing worst_ps tns_ps]
  foreach row $rows {
    lassign $row class count failing worst total
    puts $stream [format "%-32s %9d %9d %10.1f %10.1f" $class $count $failing $worst $total]
  }
  close $stream
  foreach row $rows {
    lassign $row class count failing worst total start_pin end_pin
    pnr::say [format "class %-28s %6d endpoints, %6d failing, worst %7.1f ps" \
      $class $count $failing $worst]
    sta::redirect_file_append_begin $file
    puts "\nWorst path of $class"
    report_checks -from $start_pin -to $end_pin -path_delay max -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
}

# Input hold against flat timing's reference
# Port budgets count from the register nearest the mean clock arrival at
# the registers. The lane's own sessions see each partition as a block and
# take the mean of the top level's registers alone. Flat timing takes the
# partitions' registers too, which arrive earlier: its reference at FF
# stood 43 ps before the top level's mean (flat-timing-4), and input hold
# there missed by 11.0 ps where the top level's sign-off passed.
# The repair stages therefore time each clk input's hold from flat
# timing's reference: the minimum input delay becomes minus the shift of
# that reference from the SDC's, the largest of the loaded corners. The
# mean takes each partition's registers at its clk pin's arrival plus the
# partition's own mean latency from its views. Setup and the outputs
# keep the SDC's reference.
proc lane::flat_input_hold {} {
  set keys [array names ::clock_arrival::chosen clk,*]
  if {[llength $keys] != 1} {
    pnr::fail "the SDC chose [llength $keys] clk references, not one"
  }
  set reference $::clock_arrival::chosen([lindex $keys 0])
  set reference_name [get_full_name $reference]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    pnr::fail "no clk latencies at the top level's registers"
  }
  set tops [dict create]
  dict for {pin corners} [dict get $latencies clk] {
    dict set tops [get_full_name $pin] $corners
  }
  if {![dict exists $tops $reference_name]} {
    pnr::fail "the clk reference $reference_name is no register of the top level"
  }
  set shift 0.0
  dict for {corner reference_time} [dict get $tops $reference_name] {
    lassign [lane::part_clock [string toupper $corner]] part_count part_mean
    set sum 0.0
    dict for {name corners} $tops {
      set sum [expr {$sum + [dict get $corners $corner]}]
    }
    foreach inst [lane::partitions] {
      set pin [get_pins [$inst getName]/clk]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals clk $corner]} {
        pnr::fail "no clk arrival at [$inst getName]/clk at $corner"
      }
      set sum [expr {$sum + $part_count * ([dict get $arrivals clk $corner] + $part_mean)}]
    }
    set count [expr {[dict size $tops] + 4 * $part_count}]
    set flat_mean [expr {$sum / $count}]
    set corner_shift [expr {($reference_time - $flat_mean) * 1e12}]
    pnr::say [format "flat clk reference at %s: mean of %d registers %.1f ps, SDC reference %.1f ps, shift %.1f ps" \
      $corner $count [expr {$flat_mean * 1e12}] [expr {$reference_time * 1e12}] $corner_shift]
    set shift [expr {max($shift, $corner_shift)}]
  }
  # The clk inputs, as the SDC groups them: samples, scan_en and every
  # scan input but the register chain's.
  set ports [get_ports smp_*]
  foreach port [concat [get_ports scan_en] [get_ports scan_in*]] {
    if {[get_name $port] ne "scan_in\[7\]"} {
      lappend ports $port
    }
  }
  set_input_delay -clock clk -reference_pin $reference -min [expr {-$shift}] $ports
  pnr::say [format "minimum input delay of %d clk inputs: %.1f ps from %s" \
    [llength $ports] [expr {-$shift}] $reference_name]
}

# The partition's register count and mean clk latency in seconds at one
# corner, from its views.
proc lane::part_clock {corner} {
  set file [file join $::part_views mlse_part_clock_$corner.txt]
  if {![file readable $file]} {
    pnr::fail "partition clock file $file is missing"
  }
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {![regexp {clock clk registers (\d+) mean_ps ([-0-9.]+)} $text -> count mean]} {
    pnr::fail "no clk line in $file"
  }
  return [list $count [expr {$mean * 1e-12}]]
}
