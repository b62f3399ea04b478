# Self-test of the shift-mode case analysis (flow/scripts/shift_case.tcl)
# SHIFT_CASE=port holds the scan_en port at 1, as a plain shift SDC does;
# SHIFT_CASE=pins applies shift_case::apply. The coverage guard must fail
# on the first (u_ff_gated/SI untimed) and pass on the second.
source flow/scripts/shift_case.tcl
source $::env(PLATFORM)/platform.tcl
foreach lib $platform_libs(FF) {
  read_liberty $lib
}
read_verilog tests/flat_shift/mini.v
link_design mini
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 10 -clock clk [get_ports {en scan_en scan_in d0 d1}]
set_output_delay 10 -clock clk [get_ports {q0 q1 se_out}]
if {$::env(SHIFT_CASE) eq "port"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  lassign [shift_case::apply scan_en 1] case_pins gate_pins buffers
  puts "shift_case: scan_en held at 1 on $case_pins pins; $gate_pins clock gate pins free;\
    $buffers buffers and inverters"
  # The inverter pair gives u_ff_gated/SE the port's value, and the AND's
  # input the inverse; the gate's SE pin stays free.
  foreach {pin expected} {u_ff_gated/SE 1 u_ff_free/SE 1 u_se_and/A 0 u_icg/SE X} {
    set value [sta::pin_sim_logic_value [get_pins $pin]]
    puts "shift_case: $pin at $value"
    if {$value ne $expected} {
      shift_case::fail "$pin is at $value, not $expected"
    }
  }
}
# The gate's SE pin has no check left, and the clock reaches u_ff_gated.
set gate_se [get_property [get_pins u_icg/SE] slack_min]
puts "shift_case: u_icg/SE hold slack $gate_se"
if {$::env(SHIFT_CASE) ne "port" && $gate_se ne "INF"} {
  shift_case::fail "u_icg/SE keeps a hold check"
}
lassign [shift_case::coverage] timed scan_pins untimed first
puts "shift_case: $timed timed endpoints; $scan_pins scan data pins, $untimed untimed $first"
if {$untimed > 0} {
  shift_case::fail "$untimed scan data pins without a hold check: $first"
}
report_checks -path_delay min -through [get_pins u_ff_gated/SI] -format full_clock_expanded
puts "shift_case: PASS"
