lane-flow-9: top level rebuilt from the committed files (in progress)
=====================================================================

``make synth-lane``, ``make place-lane`` and ``make final-lane
LANE_ROUTE_THREADS=10`` on the new machine's empty build folder, at
make's thread counts (4; 10 for the stages with the detailed router),
after part-flow-6.
Synthesis and placement started at ``6c0ddb4``'s files; the commits
``3853a29`` and ``190341d`` that followed change no input of those
stages. The stages from the clock tree on read ``190341d``'s
``lane::flat_input_hold`` and the partition's final views of
part-flow-6.

Stages
------

=============  ==========  ==========  ==========  ==========  ==========
stage          SS setup    SS hold     FF hold     slew pins   router
=============  ==========  ==========  ==========  ==========  ==========
synthesis                                                      34,927 cells
placement                                                      62.38% used
clock tree     +27.2 ps    +35.2 ps    +12.3 ps                47,276 cells
route          +20.8 ps    +10.7 ps    -20.0 ps                0
eco            +32.4 ps    +26.1 ps    -0.6 ps     64          0
eco_fix        +26.7 ps    +26.1 ps    +4.4 ps     0           1,183
=============  ==========  ==========  ==========  ==========  ==========

Figures are the flow's own; from the route on, on each stage's own
extraction.
``make check-fp-lane`` on the placed database: PASS (floorplan,
keep-out, 40 scan chains, every scan enable driven from ``scan_en``).

Flat reference
--------------

``lane::flat_input_hold`` reads the shift of flat timing's clk
reference (the mean of all 45,337 registers, the partitions' included)
from the SDC's reference (a top-level register near the mean of the
top level's own):

=============  ==================  ==================
stage          SS                  FF
=============  ==================  ==================
clock tree     -20.2 ps            -10.8 ps
eco            -16.4 ps            -6.3 ps
eco_fix        -9.7 ps             -1.6 ps
eco_clean      -14.3 ps            -5.2 ps
=============  ==================  ==================

The flat mean stands later than the SDC's reference on this layout, so
the minimum input delay stays 0 ps and the repairs are those of the
committed flow before ``190341d``. In lane-flow-8 the flat reference
stood 43 ps earlier at FF; the shift grows with each repair round here.

Durations
---------

Placement 29 minutes (10:18 to 10:47), clock tree 8 minutes, route 55
minutes on 10 threads, eco 45 minutes, eco_fix 43 minutes.

State at the end of the session
-------------------------------

- ``eco_fix`` added 72 cells (slew and hold) and routed the changed nets
  again; its router left 1,183 violations (0 in lane-flow-8).
- ``eco_clean`` started at 14:51: hold 4.4 ps against its margin of
  5 ps and the 1,183 markers; 15,608 nets near them lost their wires and
  are routed again. Its detailed route stopped once on a pin without
  access point (``u_wdist.history[0][640]``'s ``SI``, net ``_10211_``),
  and the stage routed that net again from the router's first pass.
  The session ended while it ran; the stages after it
  (``eco_hold``, ``eco_skew``, ``finish``, GDS) and the sign-off run have
  not run on this build.
- The build folder keeps every stage's database up to
  ``5_route_fix.odb``; make starts again at ``eco_clean``.
