lane-signoff-10: the top level's whole run on lane-flow-10, beside the partition's run
=====================================================================================

``make signoff-lane SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` at
``6265218`` on lane-flow-10, from 09:38 to 10:00 on 2026-12-22.
The partition's whole run (part-signoff-8) started at 09:53 and emptied
``build/signoff/mlse_part`` while this run went on.

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mlse_part: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL mlse_lane (not signed off): 27 passed; failed: levels; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The run read no partition report, so ``levels`` failed and its power
(37.38 mW) left out the four partitions (58.64 mW each in
part-signoff-8; lane-signoff-9 read 271.93 mW).
Its power and drop figures therefore do not judge the lane, and its
figures were not kept in ``runs/signoff.csv``.
Every other check passed with lane-signoff-9's figures: setup +34.0 ps
at the outputs (func, SS), hold +6.4 ps at FF, DRC on 337 windows and
LVS clean.
Once part-signoff-8 had ended, ``signoff run --only levels`` read::

    OPEN  levels       0 of 1 items passed, 5 s
            fail mlse_part: build/signoff/mlse_part/report.json says OPEN [open: listed at the block's level]

A top-level run must not overlap the partition's run.
Its netlist and parasitics served flat-timing-6.
