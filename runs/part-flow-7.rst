part-flow-7: partition rebuilt from the committed files on a new machine
========================================================================

``make final-part views-part`` on an empty build folder at ``c716df5``,
at make's thread counts (4; 8 for the route stage).
No commit since ``190341d`` changes an input of the partition's stages.
The run took 62 minutes (06:50 to 07:52 on 2026-12-22), synthesis
included.

=================  ==========  ==========  ==========  ==============
stage              SS setup    SS hold     FF hold     note
=================  ==========  ==========  ==========  ==============
clock tree         +16.1 ps                +17.6 ps    50.13% used
detailed route     +52.2 ps    +21.8 ps    +9.1 ps     0 violations
ECO                +52.0 ps    +21.8 ps    +5.3 ps     0 violations
finish             +52.0 ps    +21.8 ps    +5.3 ps
=================  ==========  ==========  ==========  ==============

Figures are the flow's own.
Every figure equals that of part-flow-6; the route's wire is
351,756 um with 696,961 vias, as there.
The views' registers and mean clk latency are those of part-flow-6
(FF: 8,768 registers, 184.6 ps).
