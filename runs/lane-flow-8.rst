lane-flow-8: scan chains ordered by clock gate
==============================================

The top level from its scan stitch on, with the chains of each band kept
together by clock gate (``flow/mlse_lane/scan_stitch.tcl`` of
``4770729``), on lane-flow-6's global placement, in a build folder of its
own (``BUILD=build/exp_scan``).
The run was stopped in its second repair round at the end of one
session and went on from that round's input in the next, at ``084bfa9``.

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

Repair rounds and finish
------------------------

``eco_fix``, ``eco_clean``, ``eco_hold``, ``eco_skew`` and ``finish`` on 8 threads, then
the GDS rule's ``stream.py`` command, each as above, at ``084bfa9`` (the
scripts of ``eco_clean.tcl`` ``a3a3e59``, ``eco_hold.tcl`` ``7856dd6``).

=============  ==========  ==========  ==========  ==========  ==========
stage          SS setup    SS hold     FF hold     slew pins   router
                                                   over        markers
=============  ==========  ==========  ==========  ==========  ==========
eco            +104.9 ps   +13.6 ps    -13.1 ps    28          0
eco_fix        +105.1 ps   +21.7 ps    -0.6 ps     0           0
eco_clean      +105.1 ps   +21.7 ps    +2.6 ps     0           0
eco_hold       +105.1 ps   +21.7 ps    +2.6 ps     0           0
eco_skew       +105.1 ps   +21.7 ps    +2.6 ps     --          0
=============  ==========  ==========  ==========  ==========  ==========

Figures are the flow's own, on each stage's extraction; slew pins are
counted with ``scan_en`` free.

- eco_fix: 28 slew pins repaired to 0, 368 new cells, 365 nets lose their
  wires; the router left 0 violations (39 minutes).
- eco_clean: 6 hold cells; the router left 0 violations (41 minutes).
- eco_hold: no hold endpoint below 2 ps; the stage writes its input
  unchanged (2 minutes).
- eco_skew (``6c0ddb4``, after the whole sign-off run lane-signoff-6
  failed its port skew on one register): one ``BUFx2_ASAP7_75t_R`` in
  front of the clock pin of each of the two port registers beyond 55 ps
  of the mean clk arrival; 2 nets lose their wires; the router left 0
  violations (25 minutes in its first pass, 31 minutes in all).
  Setup and hold do not change (SS +105.1 ps, FF hold +2.6 ps).

  ===================================  ====================  ====================
  register                             before (SS, TT, FF)   after routing
  ===================================  ====================  ====================
  ``u_out_delay.onu_line[100][1]``     -79.5, -67.9, -60.9   -53.7, -50.1, -47.8
  ``dec_burst_end``                    -61.4, -54.5, -50.4   -36.3, -37.2, -37.7
  ===================================  ====================  ====================

  Offsets in ps from the mean arrival of all 10,265 clk flops (558.4,
  423.7 and 348.0 ps); the limit is 62.5 ps.
  Three earlier starts of the stage stopped: a target of 40 ps took 73
  registers, the decision port's among them, which lie within the limit
  (stopped by hand); an extraction in the session before the route left
  the router with 1.6 million violations and broken nets in its first
  pass (the stage failed); a hold floor of 10 ps stopped it at
  ``dec_burst_end``'s inputs (8.9 ps).
- finish: 0 signal wire points in the keep-out; 10 minutes.
- GDS: ``check_slvt.py`` on the final netlist and GDS: 47,965 instances
  (RVT 33,202, LVT 14,756, SLVT 0, other 7), 193 GDS cells, 0 shapes on
  the SLVT implant 97/0, PASS.

Checks on the final database
----------------------------

- ``make check-final-lane`` (``-o`` on both levels' final files):
  ``check_floorplan: mlse_lane PASS``; outline ratio 2.000; no cell and no
  supply wire below M8 in the keep-out, 0 signal wire points in it;
  utilisation 63.05% against the target of 65%.
- ``make check-scan-lane`` on both final databases: 40 passed, 0 failed;
  chains 0 to 6 hold 1,466 or 1,467 flops, chain 7 99, chains 8 to 39
  1,096 each.

Provenance
----------

- Synthesis: ``make synth-lane`` in an empty build folder at ``084bfa9``
  writes a ``1_synth.v`` equal byte for byte to the one this run read.
- The partition's views that the tree, routing and repair stages read
  (``build/mlse_part/views``) equal byte for byte the four views that
  ``views.tcl`` writes at ``084bfa9`` from the partition's final database.
- Floorplan, scan swap, power grid and global placement are
  lane-flow-6's: the scripts of ``b7956f9`` with the power grid of
  ``7ecce36``; no later commit changes these scripts.
  Placement read the partition's views of ``bfd85b1``
  (``build/r17b/views_place``, written before ``b73bad1`` stopped driving
  the views' inputs): their LEF equals the LEF of make's early-view rule,
  and their three Liberty files differ.
  A rebuild from the committed files therefore places the lane from other
  timing views and does not give this layout exactly.
