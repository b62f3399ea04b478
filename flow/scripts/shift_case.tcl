# Scan shift case analysis that keeps the clock gates open

# Shift mode holds scan_en at 1. OpenSTA passes no clock through the
# kit's ICG while its SE pin is held at 1 by case analysis, so a case
# analysis on the scan_en port leaves every register behind a clock gate
# untimed. Sign-off times them. These procedures put the constant on the
# leaf pins that scan_en reaches through buffers and inverters instead,
# and leave the clock gates' SE pins free: the scan multiplexers shift,
# every other load sees the value that the port's case analysis gives
# it, and the clock passes each gate. A gate's SE pin then holds no
# constant, so its setup and hold arcs from CLK are disabled: the port's
# case analysis would have removed those checks, and only they. Used by
# flat timing and by the hand-off's flat run.

namespace eval shift_case {}

proc shift_case::fail {message} {
  puts "shift_case: FAIL: $message"
  exit 1
}

# Load pins of the leaf net that a driver pin or input port drives
proc shift_case::loads {driver} {
  set loads {}
  foreach pin [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
    if {[get_full_name $pin] ne [get_full_name $driver]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc shift_case::is_clock_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

# Applies VALUE to the leaf loads of PORT behind its buffer tree, except
# the clock gates' pins. Returns {case_pins gate_pins buffers}.
# The tree is traced first and the constants set after, in one call for
# each value: a constant set during the trace makes every later fanout
# query update the whole design's constants again.
proc shift_case::apply {port value} {
  set levels [dict create 0 {} 1 {}]
  set gates {}
  set buffers 0
  set frontier [list [list [get_ports $port] $value]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item driver level
      foreach pin [shift_case::loads $driver] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          set out_level [expr {[get_property $lib_cell is_inverter] ? 1 - $level : $level}]
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [list $out $out_level]
          }
          incr buffers
        } elseif {[shift_case::is_clock_gate $cell]} {
          lappend gates [list $cell [get_property $pin lib_pin_name]]
        } else {
          dict lappend levels $level $pin
        }
      }
    }
    set frontier $next
  }
  set case_pins 0
  dict for {level pins} $levels {
    if {[llength $pins] > 0} {
      set_case_analysis $level $pins
      incr case_pins [llength $pins]
    }
  }
  if {$case_pins == 0} {
    shift_case::fail "$port reaches no pin outside the clock gates"
  }
  foreach gate $gates {
    lassign $gate cell pin_name
    set_disable_timing -from CLK -to $pin_name $cell
  }
  return [list $case_pins [llength $gates] $buffers]
}

# Endpoints with a hold check, and scan data pins of flops without one
# A shift session must time every flop's SI pin; one that it doesn't is
# a register that the clock no longer reaches. Returns
# {timed_endpoints scan_pins untimed_scan_pins first_untimed}.
proc shift_case::coverage {} {
  set timed 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr timed
    }
  }
  set scan_pins 0
  set untimed {}
  foreach pin [get_pins -hierarchical */SI] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDF* $ref]} {
      continue
    }
    incr scan_pins
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
      lappend untimed [get_full_name $pin]
    }
  }
  return [list $timed $scan_pins [llength $untimed] [lrange $untimed 0 4]]
}
