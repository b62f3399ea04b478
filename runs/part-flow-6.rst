part-flow-6: partition rebuilt from the committed files on a new machine
========================================================================

``make final-part views-part`` on an empty build folder, at make's
thread counts (4; 8 for the route stage).
make started at ``6c0ddb4``; the commits ``3853a29`` and ``190341d``
followed while synthesis ran, and only ``190341d`` changes an input of
the partition, its views script (each corner's register count and mean
clk latency), which ran after that commit.
The run is thus that of ``190341d``.
The build folder of every earlier run was lost with the machine it was
on.
The run took 2 hours 17 minutes (09:47 to 12:04 on 2026-12-21).

Stages
------

=================  ==========  ==========  ==========  ===========  ==============
stage              SS setup    SS hold     FF hold     cells        note
=================  ==========  ==========  ==========  ===========  ==============
placement                                              61,442       45.94% used
clock tree         +16.1 ps                +17.6 ps    71,962       50.13% used
detailed route     +52.2 ps    +21.8 ps    +9.1 ps                  0 violations
ECO                +52.0 ps    +21.8 ps    +5.3 ps                  0 violations
finish             +52.0 ps    +21.8 ps    +5.3 ps     72,295
=================  ==========  ==========  ==========  ===========  ==============

Figures are the flow's own, with extracted wires from detailed routing on.
Every figure in the table equals that of part-flow-5, the partition
signed off by part-signoff-6 and part-release-2; the route's wire is
351,756 um with 696,961 vias, as there.
The databases of part-flow-5 were lost, so no byte comparison was made.

GDS and SLVT
------------

::

    check_slvt: build/mlse_part/6_final.v: netlist, 1 modules, 72295 instances (RVT 57914, LVT 14375, SLVT 0, other 6)
    check_slvt: build/mlse_part/6_final.gds: GDS, 145 cells, top mlse_part, 0 shapes on SLVT implant 97/0
    check_slvt: PASS: 2 files, no SLVT cell

Views
-----

Abstract LEF and one timing model a corner, each in a session of its
own, and each corner's clk registers and their mean latency from the
partition's clk pin:

======  =========  ============
corner  registers  mean latency
======  =========  ============
SS      8,768      303.7 ps
TT      8,768      228.0 ps
FF      8,768      184.6 ps
======  =========  ============
