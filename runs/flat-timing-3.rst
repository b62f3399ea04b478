flat-timing-3: flat timing of lane-flow-7's layout
==================================================

``flow/scripts/flat_timing.tcl`` (the sessions of ``make flat-timing``),
one session a mode and corner, at ``7856dd6``, on the final netlist and
parasitics that lane-signoff-5 wrote (copied to a folder of their own
while that run went on) and those of part-signoff-6.

::

    mode func corner SS setup_wns_ps 46.9 setup_tns_ps 0.0 hold_wns_ps 9.6
    mode func corner TT setup_wns_ps 235.3 setup_tns_ps 0.0 hold_wns_ps 11.0
    mode func corner FF setup_wns_ps 310.7 setup_tns_ps 0.0 hold_wns_ps 2.2
    mode shift corner SS setup_wns_ps 900.6 setup_tns_ps 0.0 hold_wns_ps 27.9
    mode shift corner TT setup_wns_ps 996.7 setup_tns_ps 0.0 hold_wns_ps 16.6
    mode shift corner FF setup_wns_ps 1051.9 setup_tns_ps 0.0 hold_wns_ps 6.4

Setup and hold are met in both modes at every corner.
The worst hold is +2.2 ps at FF in function mode; sign-off's
hierarchical figure is +2.7 ps (lane-signoff-5).
