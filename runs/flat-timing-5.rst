flat-timing-5: flat timing of lane-flow-9's final layout
========================================================

``make flat-timing`` (``flow/scripts/flat_timing.tcl``, one session a
mode and corner) at ``4ca3ddb``, with ``FLAT_LANE_OUT`` on a copy of the
final netlist and parasitics that lane-signoff-9 wrote, and the
partition's of part-signoff-7. It ran from 21:49 to 22:25 beside the
sign-off run and the hand-off build.

::

    mode func corner SS setup_wns_ps 56.0 setup_tns_ps 0.0 hold_wns_ps 21.9
    mode func corner TT setup_wns_ps 215.5 setup_tns_ps 0.0 hold_wns_ps 13.2
    mode func corner FF setup_wns_ps 295.6 setup_tns_ps 0.0 hold_wns_ps -0.5
    mode shift corner SS setup_wns_ps 707.6 setup_tns_ps 0.0 hold_wns_ps 34.6
    mode shift corner TT setup_wns_ps 860.0 setup_tns_ps 0.0 hold_wns_ps 18.7
    mode shift corner FF setup_wns_ps 950.9 setup_tns_ps 0.0 hold_wns_ps 7.6

Setup is met everywhere. Hold is met in shift mode and at SS and TT.
In function mode at FF two endpoints miss:

=================================================  ==========  =========
path                                               slack       class
=================================================  ==========  =========
``u_part2/pdec_data[3]`` to
``g_spine[2].u_spine.hub_pdec_data[3]``            -0.5 ps     partition output to hub
``u_part2/pdec_tag[3]`` to
``g_spine[2].u_spine.hub_pdec_tag[3]``             -0.2 ps     partition output to hub
=================================================  ==========  =========

The next six endpoints, all ``g_spine[2].u_spine.hub_pdec_*`` fed from
``u_part2``, lie between +0.1 and +0.7 ps.

Cause
-----

The partition's decision-queue registers launch through its own tree
(``u_part2/u_decq.u_gate_out``, 268.5 ps at FF) and reach the hub's
registers through one inverter and one output buffer (54.3 ps); the
hub's gated branch ``g_spine[2].u_spine.u_pdec_gate`` captures at
310.9 ps. The top level's own sessions time this path through the
partition's FF Liberty view and read it above the flow's 2 ps threshold,
and sign-off, which also times the partition by its view, reads hold at
FF no worse than +6.4 ps (lane-signoff-9). The flat netlist loses these
0.5 ps against the view. The top level's hold repair needs a margin on
the partition-output paths that covers the difference between the view
and flat timing; it has not been made.

Shift mode
----------

The shift sessions of this run read the SDC with ``scan_en`` held at 1
on the port. OpenSTA passes no clock through ``ICGx1_ASAP7_75t_R`` while
its ``SE`` pin is held at 1, so these sessions timed no register behind
a clock gate, and the shift figures above do not judge the lane.
