part-signoff-8: the partition's whole sign-off run under the locked planned cells
================================================================================

``make signoff-part SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` at
``6265218`` on part-flow-7, with the lock's ``cells`` of 23,000 and the
row ``mlse_part:size`` in ``signoff/pending``.
It ran from 09:53 to 10:20 on 2026-12-22, beside the top level's run.

::

    OPEN  size         1 of 2 items passed, 34 s
    SIGNOFF OPEN mlse_part (not signed off): 26 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check but ``size`` passed.

=====================================  ==================
figure                                 part-signoff-8
=====================================  ==================
setup slack, func, SS                  +51.96 ps
hold slack, FF (both modes)            +5.25 ps
hold slack, SS / TT                    +21.8 / +18.7 ps
port skew                              34.3 ps
clock slew, worst                      44.1 ps
static IR drop, worst rail             0.252% (1.76 mV)
power at the workload                  58.64 mW
synthesized cells, buffers and ties    58,551 (63,101 in all)
aside
placed cells                           72,289
DRC (judged markers)                   0
=====================================  ==================

Every figure equals that of part-signoff-7; ``runs/signoff.csv`` was
written again with the same values.
