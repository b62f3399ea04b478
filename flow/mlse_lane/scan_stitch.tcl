# Lane scan chains

source flow/scripts/common_pnr.tcl
source flow/mlse_lane/config.tcl
source flow/mlse_lane/lane.tcl
pnr::begin mlse_lane
lane::open_checkpoint 3_1_place_gp SS

# Clock domain of a flop
# Follows the clock pin back through clock gates and repeaters to the
# port that feeds it.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[lane::is_repeater $driver]} {
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops by domain
set domains [dict create clk {} reg_clk {}]
set domain_of [dict create]
foreach inst [[pnr::block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![pnr::is_scan_flop $master_name]} {
    if {[pnr::scan_twin $master_name] != ""} {
      pnr::fail "flop [$inst getName] is not a scan flop"
    }
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    pnr::fail "flop [$inst getName] is clocked from '$port', neither clk nor reg_clk"
  }
  dict lappend domains $port $inst
  dict set domain_of [$inst getName] $port
}
pnr::say "[llength [dict get $domains clk]] flops on clk, [llength [dict get $domains reg_clk]] on reg_clk"

# Synchronisers' first stages
# A flop whose data cone, three cells deep, reaches the other clock's
# flops or rst_n is taken as the first stage of a synchroniser (the
# synchronisers reset synchronously, so an AND gate stands before them).
# A chain must not end on one: its scan output would carry a metastable
# value to the port. Held data registers of the register port crossing
# are caught too, which costs nothing but their place at a chain's end.
proc cone_sources {net depth} {
  set sources {}
  set frontier [list $net]
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      if {$current == "NULL" || [dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
          lappend sources [$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
          lappend sources [$driver getName]
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $sources
}

set first_stages [dict create]
foreach inst [[pnr::block] getInsts] {
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    continue
  }
  set clock [dict get $domain_of $name]
  foreach source [cone_sources [[$inst findITerm D] getNet] 3] {
    if {$source == "rst_n" || ([dict exists $domain_of $source] && [dict get $domain_of $source] != $clock)} {
      dict set first_stages $name 1
    }
  }
}
set sync_stages [lsearch -all -inline -regexp [dict keys $first_stages] {sync}]
pnr::say "[dict size $first_stages] flops take data from the other clock or rst_n,\
 [llength $sync_stages] of them in synchronisers: [lsort $sync_stages]"

# Order by clock gate
# A scan hop from QN to the next SI has no logic, so it misses hold
# wherever the next flop's clock comes later than its own by more than
# about 10 ps at FF. Ordered by place alone, the chains stepped between the
# branches of different clock gates at nearly every hop: the tree stage
# then added 6,616 hold buffers that serve only a scan input, and 1,840
# more on nets that also feed logic, of its 12,497 (lane-flow-6), most of
# them in the hub beside the links' beat buffers. Here each band keeps
# the flops behind one gate together: the gates' groups follow each other
# nearest first, and each group is ordered nearest first from where the
# previous one ended. A chain then changes branch about once for each
# gate in its band.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net == "NULL" ? "" : [$net getName]}]
}

proc order_band_by_gate {band x y} {
  set groups [dict create]
  foreach item $band {
    dict lappend groups [clock_group [lindex $item 0]] $item
  }
  set centres {}
  dict for {key items} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    lappend centres [list $key [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
  }
  set order {}
  foreach centre [pnr::nearest_neighbour_order $centres $x $y] {
    set part [pnr::nearest_neighbour_order [dict get $groups [lindex $centre 0]] $x $y]
    set order [concat $order $part]
    lassign [lrange [lindex $part end] 1 2] x y
  }
  return $order
}

# Bands from west to east, as many as chains; each starts at its south
# end.
proc order_chains_by_gate {flops chain_count} {
  set by_x {}
  foreach flop $flops {
    lassign [pnr::inst_centre $flop] x y
    lappend by_x [list $flop $x $y]
  }
  set by_x [lsort -real -index 1 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $by_x $first $last]
    set start [lindex [lsort -real -index 2 $band] 0]
    set order {}
    foreach item [order_band_by_gate $band [lindex $start 1] [lindex $start 2]] {
      lappend order [lindex $item 0]
    }
    lappend chains $order
  }
  return $chains
}

# Order the chains
# Chains 0 to 6 share the clk flops in bands from west to east; chain 7
# holds the reg_clk flops. Where a chain would end on a first stage, the
# last flop that is not one moves to the end.
set chains [order_chains_by_gate [dict get $domains clk] [expr {$chain_count - 1}]]
set chains [linsert $chains $register_chain \
  [lindex [order_chains_by_gate [dict get $domains reg_clk] 1] 0]]
set ordered {}
foreach members $chains {
  set index [expr {[llength $members] - 1}]
  while {$index >= 0 && [dict exists $first_stages [[lindex $members $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    pnr::fail "a chain holds only synchroniser first stages"
  }
  set keep [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $keep]]
  lappend ordered $members
}

# Stitch
set scan_ins [pnr::bus_bterms scan_in $chain_count]
set scan_outs [pnr::bus_bterms scan_out $chain_count]
set report [open [pnr::report_path scan_chains.txt] w]
puts $report "chain  clock    flops  length_um  first  last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $ordered $chain]
  set scan_in [lindex $scan_ins $chain]
  set scan_out [lindex $scan_outs $chain]
  pnr::stitch_chain $members $scan_in $scan_out
  set clock [dict get $domain_of [[lindex $members 0] getName]]
  foreach member $members {
    if {[dict get $domain_of [$member getName]] != $clock} {
      pnr::fail "chain $chain mixes clock domains"
    }
  }
  set length [pnr::chain_length_um $members $scan_in $scan_out]
  set line [format "%5d  %-7s  %5d  %9.1f  %s  %s" $chain $clock [llength $members] $length \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $report $line
  set changes 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[clock_group [lindex $members $index]] != [clock_group [lindex $members [expr {$index - 1}]]]} {
      incr changes
    }
  }
  pnr::say "chain $line, $changes hops between clock gates"
}
close $report

# Move the scan pins next to the chain ends
lane::constrain_pins
lane::place_io_pins

pnr::write_checkpoint 3_2_place_scan
