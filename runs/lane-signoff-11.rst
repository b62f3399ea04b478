lane-signoff-11: the top level's whole run on lane-flow-11
==========================================================

``make signoff-lane SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` at
``e35910e`` on lane-flow-11, alone, after part-signoff-8 (11:25 to
11:45 on 2026-12-22).

::

    OPEN  size         1 of 2 items passed
            fail cells: 32583 cells (at most 18000), buffers and ties aside; 12000 planned
    OPEN  levels       0 of 1 items passed
            fail mlse_part: build/signoff/mlse_part/report.json says OPEN
    SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

``size`` is the row ``mlse_lane:size``; ``levels`` is open because the
partition's own run is open on its size row.
Every other check passed.

=====================================  ==================
figure                                 lane-signoff-11
=====================================  ==================
setup slack (func, SS)                 +34.1 ps at the
                                       outputs, +65.6 ps
                                       at the registers
hold slack, FF / TT / SS               +6.3 / +14.4 /
                                       +25.0 ps
port skew                              48.3 ps
clock slew, worst                      43.4 ps
static IR drop, VDD / VSS              2.42% (16.9 mV) /
                                       2.13%
power at the workload                  271.93 mW
synthesized cells, buffers and ties    32,583 (34,927 in
aside                                  all)
placed cells                           48,051
DRC (judged markers), LVS              0 on 337 windows,
                                       clean
=====================================  ==================

``runs/signoff.csv``'s top-level rows come from this run.
