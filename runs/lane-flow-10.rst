lane-flow-10: top level rebuilt from the committed files on a new machine
=========================================================================

``make synth-lane``, ``make place-lane`` (on the early views of
part-flow-7's placed database) and ``make final-lane
LANE_ROUTE_THREADS=10`` on an empty build folder, at make's thread
counts (4; 10 for the stages with the detailed router).
Synthesis and placement ran at ``c716df5``; the stages from the clock
tree on ran at ``6265218``, on part-flow-7's final views.
The back-end stages took 100 minutes (07:52 to 09:32 on 2026-12-22).

=============  ==========  ==========  ==========  ==========  ==============
stage          SS setup    SS hold     FF hold     slew pins   router
=============  ==========  ==========  ==========  ==========  ==============
synthesis                                                      34,927 cells
placement                                                      62.38% used
clock tree     +27.2 ps    +35.2 ps    +12.3 ps
route          +20.8 ps    +10.7 ps    -20.0 ps                0
eco            +32.4 ps    +26.1 ps    -0.6 ps     64          0
eco_fix        +26.7 ps    +26.1 ps    +4.4 ps     0           1,183
eco_clean      +43.9 ps    +13.7 ps    +2.5 ps     11          0
eco_hold       +44.1 ps    +23.9 ps    +6.4 ps     0           0
eco_skew       +43.2 ps    +27.2 ps    +6.4 ps                 0
finish         +43.2 ps    +27.2 ps    +6.4 ps
=============  ==========  ==========  ==========  ==========  ==============

Figures are the flow's own; from the route on, on each stage's own
extraction.
Every figure equals that of lane-flow-9.
``eco_clean`` stopped twice on pins without access point (DRT-1231) in
its local route and then routed every signal net again (0 markers).

eco_hold at ``6265218``
-----------------------

The stage's partition-output query (12 ps threshold) found no endpoint
through a ``mlse_part`` output below 12 ps at SS or FF, so it made the
same changes as in lane-flow-9::

    1 endpoints below 2.0 ps, 0 from a partition below 12.0 ps
    50 cells from slew repair; 0 pins over their slew limit after it
    51 cells added, 1 cells moved, 44 nets lose their wires

A session of the final database with the FF views alone reads the
partition-output path that flat timing misses at +20.7 ps::

    u_part2/clk (mlse_part)                                87.3 ps
    u_part2/pdec_data[3] (mlse_part)          256.6 ps    343.9 ps
    g_spine[2].u_spine.hub_pdec_data[3]/CLK               310.9 ps
    slack (MET)                                            20.7 ps

75 endpoints through a partition output lie below 30 ps there, all in
the hubs' ``hub_pdec_*`` registers.
The view's arc to ``pdec_data[3]`` is the longest path to that output.
In the partition's own FF session without derates, the shortest
path to ``pdec_data[3]`` arrives at 259.3 ps (falling) and the longest
at 269.2 ps (rising).

GDS and SLVT
------------

::

    check_slvt: build/mlse_lane/6_final.v: netlist, 1 modules, 48030 instances (RVT 33258, LVT 14765, SLVT 0, other 7)
    check_slvt: build/mlse_lane/6_final.gds: GDS, 192 cells, top mlse_lane, 0 shapes on SLVT implant 97/0
    check_slvt: PASS: 2 files, no SLVT cell
