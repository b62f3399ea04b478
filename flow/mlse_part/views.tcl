# Partition views for the top level

source flow/scripts/common_pnr.tcl
source flow/mlse_part/config.tcl
pnr::begin mlse_part
namespace eval views {}

# One corner a session
# With several corners loaded, every timing view gets the slow corner's
# clock-to-output, which hides hold misses at the top. VIEW selects the
# corner (SS, TT or FF) or the abstract LEF.
if {![info exists ::env(VIEW)] || $::env(VIEW) ni {SS TT FF LEF}} {
  pnr::fail "set VIEW to SS, TT, FF or LEF"
}
set view $::env(VIEW)
set views_dir [pnr::path views]
file mkdir $views_dir

# Abstract
# Pins stay where the floorplan put them, on the south edge; every layer
# that the block uses, M1 to M6, is one obstruction over the core, and
# the supply pins are the M6 straps.
if {$view == "LEF"} {
  pnr::open_checkpoint 6_final TT
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $top.lef]
  pnr::say "wrote [file join $views_dir $top.lef]"
  exit
}

# Timing model
# The views' SDC drives no input, since the model would count a driver's
# delay into every arc from it. Source latency stays out of the model;
# the tree's own latency is in it.
pnr::open_checkpoint 6_final $view
set ::clock_tree_built 1
pnr::read_constraints flow/sdc/mlse_part_views.sdc func
set_propagated_clock [all_clocks]
read_spef [pnr::path 6_final.spef]
set_clock_latency -source 0 [all_clocks]

# Derated input constraints
# write_timing_model sets the SDC's derates aside while it builds the
# model, so every arc is nominal. The top derates the model's delay arcs
# (clock to output) as its own cells, but never its setup and hold
# constraints, which then miss the 5% on the partition's clock tree and
# input paths (hold at FF 10 to 15 ps better than flat timing). Each
# input's constraints are therefore timed again here with the derates,
# and replace the nominal ones.
#
# With no clock uncertainty and the clock's edge at 0, the worst path from
# an input edge gives the model's constraint from its slack and the
# input's own arrival: hold = arrival - slack, and setup = period -
# arrival - slack. Paths to output ports are no register checks.
proc views::derated_constraints {} {
  set period [sta::time_sta_ui [[lindex [all_clocks] 0] period]]
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {type delay} {hold_rising min setup_rising max} {
        set worst ""
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
            -group_path_count 4 -endpoint_path_count 1] {
          if {[[get_property $path_end endpoint] is_top_level_port]} {
            continue
          }
          set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
          set slack [get_property $path_end slack]
          set value [expr {$type eq "hold_rising" ? $arrival - $slack : $period - $arrival - $slack}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          dict set found $name,$type,$edge [format %.5f $worst]
        }
      }
    }
  }
  return $found
}

# Writes the derated constraints over the nominal ones, pin by pin; a
# constraint of the model with no derated twin stops the view.
proc views::replace_constraints {file derated} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set replaced 0
  set result ""
  set start 0
  foreach {range - -} [regexp -all -inline -indices {\n    pin\("([^"]+?)"\) \{(.*?)\n    \}} $text] {
    lassign $range first last
    set group [string range $text $first $last]
    regexp {pin\("([^"]+)"\)} $group -> pin
    foreach type {setup_rising hold_rising} {
      set pattern [format {(timing_type : %s;\s*rise_constraint\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[^"]*(")} $type]
      if {![regexp $pattern $group]} {
        continue
      }
      foreach edge {rise fall} {
        if {![dict exists $derated $pin,$type,$edge]} {
          pnr::fail "no derated $type constraint for a $edge at $pin"
        }
      }
      regsub $pattern $group "\\1[dict get $derated $pin,$type,rise]\\2[dict get $derated $pin,$type,fall]\\3" group
      incr replaced
    }
    append result [string range $text $start [expr {$first - 1}]] $group
    set start [expr {$last + 1}]
  }
  append result [string range $text $start end]
  set stream [open $file w]
  puts -nonewline $stream $result
  close $stream
  return $replaced
}

# Clock arrival at the registers
# Flat timing counts the lane's port budgets from the register nearest
# the mean clock arrival of all the lane's registers, the partitions'
# included, while the top level's own sessions see each partition as a
# block. The top level reads the register count and the mean latency
# from the partition's clk pin here, to find flat timing's reference
# (lane::flat_input_hold).
set clock_file [file join $views_dir ${top}_clock_$view.txt]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
if {[dict size $clock_means] != 1} {
  pnr::fail "no mean clk arrival at the registers"
}
set stream [open $clock_file w]
puts $stream [format "clock %s registers %d mean_ps %.2f" $clock_name [dict size $clock_pins] \
  [expr {[lindex $clock_means 1] * 1e12}]]
close $stream
pnr::say "wrote $clock_file: [dict size $clock_pins] registers, mean [format %.1f [expr {[lindex $clock_means 1] * 1e12}]] ps"

set lib_file [file join $views_dir ${top}_$view.lib]
write_timing_model -library_name ${top}_$view -cell_name $top $lib_file
set_clock_uncertainty 0 [all_clocks]
set count [views::replace_constraints $lib_file [views::derated_constraints]]
pnr::say "wrote $lib_file with $count derated setup and hold constraints"
