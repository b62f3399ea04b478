part-signoff-6: partition sign-off on the gap RTL
=================================================

``signoff run signoff/mlse_part.toml -j 6 --record`` at commit
``7676304`` on the layout of part-flow-5 (the partition's database of
``bfd85b1``, unchanged).
The run is made again because the design's RTL list, which the
partition's run reads whole, changed with the gap RTL (``bf8584b``):
the top level's ``levels`` check failed on ``part-signoff-5`` for that
reason in lane-signoff-4.
The partition's own RTL bytes did not change.

Verdict
-------

::

    SIGNOFF PASS mlse_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run took 2,330 s on 6 jobs.
Its figures are in ``runs/signoff.csv``.

Figures
-------

=====================================  ===================  ===================
figure                                 part-signoff-5       part-signoff-6
=====================================  ===================  ===================
setup slack, worst (SS)                +52.0 ps             +52.0 ps
hold slack, worst (FF)                 +5.3 ps              +5.3 ps
hold slack, SS / TT                    +21.8 ps / not kept  +21.8 / +18.7 ps
clock skew / clock slew                not kept             131.1 ps / 44.1 ps
static IR drop, worst rail             0.252% (1.76 mV)     0.252% (1.76 mV)
power at the workload                  58.64 mW             58.64 mW
coverage, lines / branches             100% / 100%          100% / 100%
mutants, all / control                 90% / 85%            90% / 85%
DRC, LVS, router violations            0, clean, 0          0, clean, 0
cell area                              10,056.5 um2         10,056.5 um2
=====================================  ===================  ===================

"Not kept" marks a figure that part-signoff-5's record does not hold.
Power reads 58.6373 mW against 58.6401 mW before; the bench's activity
comes from the gap RTL's bench runs.
The partition's pending list stays empty.
