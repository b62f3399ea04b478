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

Second round and local clean-up
-------------------------------

- ``eco_fix`` added 72 cells (63 slew repeaters on the spine's target
  nets, which joined their fences, and hold cells) and routed 83 changed
  nets again. Its detailed route stopped twice on pins without access
  point (DRT-1231: ``u_wdist.beat_data[779]/SE``,
  ``u_wdist.g_link[1].buf_q[0][294]/SE``); after the second restart its
  first pass read 2,828 violations, and it ended at 1,183 through twenty
  passes (0 in lane-flow-8, which did not stop). 1,029 of the markers lie
  below y = 100 um, in the spine's band; most of them are on M2 (384 shorts, 267
  end-of-line keep-outs), many on the new repeaters' spine nets
  (``net16626`` alone in 25).
- ``eco_clean`` at ``190341d`` (resumed at 15:47 on 2026-12-21): hold
  4.4 ps, so no hold cell; the 15,608 nets within 3 um of the markers
  lost their wires. Its detailed route stopped twice on DRT-1231
  (``u_wdist.history[0][640]/SI`` and ``[637]/SI``, two SDFHx1 flops in
  one column at x = 52.434 um, both in the second pass); the first pass
  read 8,028, 8,666 and 9,311 violations in the three runs. It ended at
  1,283 violations (342 and 212 recheck markers on M2 and M3, 308 with a
  supply net), unchanged through its last ten passes, after 104
  minutes. FF hold +3.9 ps, SS setup +28.3 ps on its extraction.
- The pins in both stages have access points in the router's own pin
  access (``stdCellPinNoAp = 0``, every signal pin with a preferred
  access point in the database); the router stops when a worker tears up
  a kept net and none of the pin's access points lies inside that
  worker's box. The route stage, which keeps no wire, never stopped so.
- ``eco_hold`` found no FF hold endpoint below 2 ps and wrote its input
  unchanged; ``eco_skew`` was stopped at its start, since a layout with
  1,283 router markers cannot pass DRC.

Whole route in the clean-up (``5fde62b``)
-----------------------------------------

``eco_clean`` now routes every signal net again, from a new global
route, when the second round leaves more than 100 markers; clock nets
keep their wires. On this build it started at 17:35: 46,261 signal nets
lost their wires, and the global route had no overflow (11.46% of the
resources used). The detailed route went from 11,645 violations after
its first pass to 0 in its seventh (31.5 minutes on 10 threads), with no
stop on a pin. On its extraction: SS setup +43.9 ps, SS hold +13.7 ps,
FF hold +2.5 ps; 11 pins over their slew limit at SS in both modes
(worst 361.9 ps at ``place6541/A``, all on signal nets that the route
made longer). The stage took 42 minutes.

Last repairs (``16c663b``, ``ec3e2cd``)
---------------------------------------

- ``eco_skew`` at ``5fde62b`` stopped: two port registers behind
  ``u_lms.u_in_gate`` arrived late, ``u_lms.in_ctx[0][2]`` at +65.8 ps
  at SS (+48.8 TT, +38.8 FF) and ``u_lms.in_e[2][7]`` at +66.2 ps,
  against the stage's target of 55 ps and sign-off's limit of 62.5 ps.
  The tree builder feeds that gate through its delay buffer
  ``delaybuf_17_clk`` (28.7 ps at SS) from ``clkbuf_leaf_3_clk``.
  The stage now moves such a gate's clock pin to the delay buffer's
  input net: both registers then read +31.5 and +31.9 ps at SS, and the
  worst hold stayed 2.5 ps.
- ``eco_hold`` now repairs slew too: 50 cells from ``repair_design``
  at a 10% margin (43 in fences), 43 nets routed again; 989 violations
  after the router's first pass, 0 at the end. SS setup +44.1 ps, SS hold
  +13.6 ps, FF hold +2.4 ps, 0 pins over their slew limit on its
  extraction (28 minutes).

Register-port hold (``4ca3ddb``)
--------------------------------

lane-signoff-8 missed hold by 0.4 ps at FF on ``rp_wdata[9]`` into
``u_regport.req_wdata[9]``, which the flow read at +2.4 ps: the flow's
sessions take one ``reg_clk`` reference for SS and FF together
(``u_regport.req_addr[10]``), sign-off one for each corner.
``eco_hold`` now finds each corner's own reference (``req_wdata[1]`` at
SS, ``req_wdata[28]`` at FF, 2.5 and 3.3 ps earlier) and lowers the
register port's minimum input delay by 3.3 ps. It then read -0.8 ps on
that endpoint, added one delay buffer there beside the 50 slew cells,
and routed 44 nets to 0 violations (38 minutes). On its extraction: SS
setup +44.1 ps, SS hold +23.9 ps, FF hold +6.4 ps, 0 slew pins.

Final build
-----------

After ``4ca3ddb``, make redid ``eco_hold``, ``eco_skew`` and
``finish``. ``eco_skew`` moved ``u_lms.u_in_gate`` again (+31.7 and
+32.1 ps at SS after the move), worst hold 6.4 ps before and after, and
routed its two clock nets to 0 violations (28 minutes). ``finish``: 0
signal wire points in the keep-out; 48,030 instances in the final
netlist, none SLVT, and no shape on the SLVT implant in the GDS
(``check_slvt.py``).

=============  ==========  ==========  ==========  ==========  ==========
stage          SS setup    SS hold     FF hold     slew pins   router
=============  ==========  ==========  ==========  ==========  ==========
eco_clean      +43.9 ps    +13.7 ps    +2.5 ps     11          0
eco_hold       +44.1 ps    +23.9 ps    +6.4 ps     0           0
eco_skew       +43.2 ps    +27.2 ps    +6.4 ps                 0
finish         +43.2 ps    +27.2 ps    +6.4 ps
=============  ==========  ==========  ==========  ==========  ==========

Figures are the flow's own, each on its stage's extraction; from
``eco_hold`` on, register-port hold is timed from each corner's own
reference.

Earlier state
-------------

The session of 2026-12-21 before this one ended while the first
``eco_clean`` ran; the build folder kept every database up to
``5_route_fix.odb``, and make started again at ``eco_clean``.
