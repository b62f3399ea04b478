lane-flow-8: scan chains ordered by clock gate (partial run)
============================================================

The top level from its scan stitch on, with the chains of each band kept
together by clock gate (``flow/mlse_lane/scan_stitch.tcl`` of
``4770729``), on lane-flow-6's global placement, in a build folder of its
own (``BUILD=build/exp_scan``).
The run was stopped in the second repair round for the session's time;
it is not signed off.

Cause
-----

A count of the tree stage's 12,497 hold buffers in lane-flow-6 by what
each chain of buffers drives (an odb walk from each chain's head to the
pins it feeds):

=====================  =================  =================
pins fed               lane-flow-6        lane-flow-8
=====================  =================  =================
scan input only        6,616              2,122
scan input and logic   1,840              541
the rest (logic)       4,041              4,431
=====================  =================  =================

A scan hop from ``QN`` to the next ``SI`` has no logic.
Ordered by place alone, the chains stepped between the branches of
different clock gates at nearly every hop (for example from
``u_wdist.g_link[0].buf_q`` to ``u_wdist.g_link[3].buf_q``, whose gate
arrives 65 ps later at FF), and each such hop needed a hold buffer.
With the new order a chain changes gate 11 to 14 times in its band.

Commands
--------

``flow/mlse_lane/scan_stitch.tcl`` on 4 threads, then ``place_detail``
(views of ``build/r17b/views_place``), ``cts`` on 4 threads, ``route``
and ``eco`` on 8 threads (views ``build/mlse_part/views``), each as
``env BUILD=build/exp_scan PLATFORM=build/platform THREADS=N
LANE_PART_VIEWS=... LANE_NETLIST=build/exp_scan/mlse_lane/1_synth.v
openroad -no_init -exit -threads N flow/mlse_lane/STAGE.tcl``.
The ECO is ``eco.tcl`` of ``fb3d53d`` (the whole design routed again
after repair).

Stages
------

=================  ==========  ==========  ==========  ==========  ==========
stage              lane-flow-6 lane-flow-8 lane-flow-6 lane-flow-8 note
                   SS setup    SS setup    FF hold     FF hold
=================  ==========  ==========  ==========  ==========  ==========
clock tree         +23.5 ps    +95.3 ps    +11.7 ps    +10.7 ps    hold buffers 12,497 / 7,094
detailed route     +45.1 ps    +79.1 ps    -18.9 ps    -18.0 ps    0 / 0 router violations
ECO                +38.3 ps    +104.9 ps   +2.0 ps     -13.1 ps    see below
=================  ==========  ==========  ==========  ==========  ==========

- Scan chains: 2,035 to 3,767 um of estimated wire a chain before,
  3,151 to 4,559 um now (the reg_clk chain 755 um before, 996 um now).
- Clock tree: 46,492 cells and 7,348.3 um2 (62.97% of the rows) against
  51,884 cells and 7,737.4 um2 (63.21%); clk port skew 55.8 ps at SS
  against the limit of 62.5 ps on placement estimates.
- Routing: 565,978 um of wire and 448,880 vias, 0 violations.
- ECO: 82 slew pins repaired to 0, 795 new cells, every wire removed and
  the design routed again with 0 violations; on its own extraction FF
  hold reads -13.1 ps and 28 pins are over their slew limit, which the
  second round repairs.

The ECO's figures for lane-flow-6 are those of its incremental route.

State
-----

The second round (``eco_fix.tcl``) was stopped in its detailed route.
The databases up to ``5_route_eco.odb`` stand in ``build/exp_scan``.
The committed scan stitch is this order: a rebuild from the committed
files builds lane-flow-8's chains, not lane-flow-7's.
