part-signoff-7: release bars on the rebuilt partition
=====================================================

``make signoff-part SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release``, that is
``signoff run signoff/mlse_part.toml -j 4 --release``, at ``190341d``
with records edited in the work tree, on the final
databases of part-flow-6 (the partition rebuilt from the committed files
on a new machine).
The top level's clock tree and route used up to 10 of the machine's 15
cores beside it.

Result
------

::

    SIGNOFF PASS mlse_part: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

``release`` in ``report.json`` is true; the check ``record`` compared the
figures with ``runs/signoff.csv`` and passed 18 of 18 items.
The run started at 12:04:46 and its last check ended 3,564 s later.

Figures
-------

=====================================  ==================
figure                                 part-signoff-7
=====================================  ==================
setup slack, func, SS                  +51.96 ps
hold slack, FF (both modes)            +5.25 ps
hold slack, SS / TT                    +21.8 / +18.7 ps
mean clk arrival, SS / TT / FF         335.9 / 246.4 /
                                       196.0 ps
clock skew                             131.1 ps
port skew                              34.3 ps
clock slew, worst                      44.1 ps
static IR drop, worst rail             0.252% (1.76 mV)
power at the workload                  58.64 mW
placed cells                           72,289
cell area                              10,056.5 um2
wire length                            351,773 um
DRC (judged markers)                   0
router violations                      0
lines, branches                        100%, 100%
mutants, all / control                 90% / 85%
=====================================  ==================

Every figure equals that of part-signoff-6 and part-release-2 to the
digits that they give.
