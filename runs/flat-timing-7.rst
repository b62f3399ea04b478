flat-timing-7: flat timing of lane-flow-11
==========================================

``flow/scripts/flat_timing.tcl`` at ``e35910e``, one session a mode and
corner, on copies of the final netlist and parasitics that
lane-signoff-11 wrote for lane-flow-11 and part-signoff-8 for
part-flow-7; shift mode holds ``scan_en``'s leaf loads at 1 and keeps
the clock gates open.

::

    mode func corner SS setup_wns_ps 56.0 setup_tns_ps 0.0 hold_wns_ps 21.9 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0
    mode func corner TT setup_wns_ps 217.1 setup_tns_ps 0.0 hold_wns_ps 14.4 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0
    mode func corner FF setup_wns_ps 294.7 setup_tns_ps 0.0 hold_wns_ps 4.9 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0
    mode shift corner SS setup_wns_ps 400.7 setup_tns_ps 0.0 hold_wns_ps 21.9 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0 shift_case pins scan_en_case_pins 45436 gate_pins_free 199
    mode shift corner TT setup_wns_ps 676.5 setup_tns_ps 0.0 hold_wns_ps 14.4 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0 shift_case pins scan_en_case_pins 45436 gate_pins_free 199
    mode shift corner FF setup_wns_ps 820.7 setup_tns_ps 0.0 hold_wns_ps 4.9 hold_endpoints 93180 scan_si 45436 scan_si_untimed 0 shift_case pins scan_en_case_pins 45436 gate_pins_free 199

Setup and hold are met in both modes at SS, TT and FF, with every scan
flop's ``SI`` timed.
The worst hold at FF is +4.9 ps, on ``g_spine[2].u_spine.hub_pdec_data[6]``
in both modes, then +5.2 ps on ``hub_pdec_data[49]``.
``hub_pdec_data[3]`` and ``hub_pdec_tag[3]``, which missed by 0.5 and
0.2 ps in flat-timing-6, each have a delay buffer from lane-flow-11's
``eco_hold``.
The hand-off views were not built again for lane-flow-11, so the
hand-off's flat run has not timed it.
