lane-flow-7: the top level's ECO, routed whole, and three closing stages
========================================================================

The top level's repair on the routed database of lane-flow-6
(``5_route.odb``, the gap RTL's placement, tree and route), with the ECO
routing the whole design again after its repair and three new stages
after it.
Placement, scan chains, tree and route are those of lane-flow-6 (scan
chains ordered by place, ``scan_stitch.tcl`` before ``4770729``).

Commands
--------

Each stage as the make rule runs it, in ``build/mlse_lane``, with the
partition's views of ``build/mlse_part/views``:
``env BUILD=build PLATFORM=build/platform THREADS=8
LANE_PART_VIEWS=build/mlse_part/views
LANE_NETLIST=build/mlse_lane/1_synth.v openroad -no_init -exit -threads 8
flow/mlse_lane/STAGE.tcl``.

=============  ==========  ===================================================
stage          commit      script
=============  ==========  ===================================================
eco            fb3d53d     ``eco.tcl``: slew, setup, hold; every wire removed
                           and the design routed again
eco_fix        4770729     ``eco_fix.tcl``: second round on the ECO's own
                           extraction (slew 10%, hold 5 ps)
eco_clean      a3a3e59     ``eco_clean.tcl``: hold again where missed; the
                           nets in and around the second round's markers
                           routed again
eco_hold       7856dd6     ``eco_hold.tcl``: an RVT twin of the launch flop,
                           or one delay buffer, for each hold endpoint
                           below 2 ps
finish         7856dd6     ``finish.tcl``, then the GDS rule's
                           ``stream.py`` command
=============  ==========  ===================================================

Stages
------

=============  ==========  ==========  ==========  ==========  ===========
stage          SS setup    SS hold     FF hold     slew pins   router
                                                   over        markers
=============  ==========  ==========  ==========  ==========  ===========
route (lf-6)   +45.1 ps    +5.4 ps     -18.9 ps    62          0
eco            +44.9 ps    +7.9 ps     -9.6 ps     17          0
eco_fix        +44.9 ps    +14.6 ps    -0.3 ps     0           25
eco_clean      +46.9 ps    +9.6 ps     -1.1 ps     0           0
eco_hold       +46.9 ps    +9.6 ps     +2.7 ps     0           0
=============  ==========  ==========  ==========  ==========  ===========

Figures are the flow's own, on each stage's extraction; slew pins are
counted with ``scan_en`` free.

- eco: 62 slew pins repaired to 0 on the route stage's extraction, 831
  new cells, 52,055 wires removed and the design routed again (10,899 to
  0 violations in eight passes, 40 minutes on 8 threads).
  The new wires cost FF hold (-9.6 ps) and 17 slew pins: the ECO had
  repaired against the old wires, and the clock nets were routed again
  too.
- eco_fix: 103 new cells, 90 nets routed again; the router stopped once
  on a pin without access point (``u_lms.stale[1]/SI``), ran again and
  stalled at 25 markers through twenty passes (9 shorts, 8 metal
  spacing, 8 cut and end-of-line), each between a net of the new cells
  and a neighbour or supply strap.
- eco_clean: 7 hold cells, and 3,350 nets in and around the 25 markers
  routed again (4,426 to 0 violations in four passes, 39 minutes).
  One scan hop, ``u_lms.in_e[0][0]`` to ``rst$_DFF_P_/SI``, read -1.1 ps
  at FF: the resizer had left it above 5 ps on estimated wires twice.
- eco_hold, first run (``16452cb``): one ``BUFx2_ASAP7_75t_R`` in front
  of ``rst$_DFF_P_/SI``, routed with 0 violations in 50 minutes; the
  stage then failed its placement check: ``insert_buffer`` had appended
  a number to the buffer's name, so the stage locked the new buffer with
  the other cells and it stayed on top of ``rst$_DFF_P_``.
  ``f605eac`` takes the buffer from ``insert_buffer``'s result and checks
  placement before routing.
- A finish of ``a3a3e59`` on ``5_route_clean`` went to a whole sign-off
  run, stopped by hand after 455 s: its slack check had failed on that
  one endpoint, -1.1 ps at FF in both modes, as the flow read it; the
  checks before it passed, electrical (13 of 13) among them.
- eco_hold, second run (``7856dd6``): the launch flop
  ``u_lms.in_e[0][0]`` becomes ``SDFHx1_ASAP7_75t_R`` (from ``_L``), with
  the same footprint and pins, so no wire changes; worst hold at FF
  +2.7 ps (the next endpoint), setup at SS +46.9 ps, unchanged.
  The stage took 164 s.

Checks on the final database
----------------------------

- GDS: ``stream.py`` wrote ``6_final.gds``; ``check_slvt.py`` on the
  final netlist and GDS: 53,113 instances (RVT 38,344, LVT 14,762, SLVT
  0, other 7), 194 GDS cells, 0 shapes on the SLVT implant 97/0, PASS.
- ``make check-final-lane`` (with ``-o`` on the final database, on the
  database of ``finish`` of ``a3a3e59``, whose placement and wires the
  swap kept): ``check_floorplan: mlse_lane PASS``; outline ratio 2.000;
  no cell, no signal wire and no supply wire below M8 in the keep-out;
  utilization 63.28% against the target of 65%.
- ``make check-scan-lane SCAN_LANE_ODB=build/mlse_lane/6_final.odb
  SCAN_PART_ODB=build/mlse_part/6_final.odb`` on the same database: 40
  passed, 0 failed; chains 0 to 6 hold 1,466 or 1,467 flops, chain 7 99,
  chains 8 to 39 1,096 each.
  The swap changes one flop's flavour, not the chains.
