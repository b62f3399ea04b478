lane-signoff-5: top-level sign-off, SIGNOFF PASS
================================================

``signoff run signoff/mlse_lane.toml -j 12 --record`` at ``7856dd6`` on
the layout of ``lane-flow-7``, with ``signoff/pending`` empty.
The partition's whole run is ``part-signoff-6`` (SIGNOFF PASS on the
current design list).

Verdict
-------

::

    SIGNOFF PASS mlse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 4,079 s to its DRC check on 12 jobs, beside the hand-off
build and the flat timing sessions.

Figures
-------

=====================================  ===================  ===================
figure                                 lane-signoff-4       lane-signoff-5
=====================================  ===================  ===================
setup slack, func, SS                  +37.7 ps             +46.9 ps
hold slack, FF                         +2.0 ps              +2.7 ps
hold slack, SS / TT                    +17.8 / +13.1 ps     +9.6 / +11.0 ps
port skew, worst                       50.4 ps              51.1 ps
clock slew, worst                      38.8 ps              38.8 ps
clock skew, clk registers              115.4 ps             118.8 ps
electrical slew pins over, SS          1                    0
static IR drop, worst rail             2.40% (16.8 mV)      2.40% (16.8 mV)
DRC (judged markers, 337 windows)      0                    0
router violations (sign-off)           0                    0
router markers (flow's last stage)     325                  0
logic cells, buffers and ties aside    32,583               32,583
registers                              10,364               10,364
placed cells                           52,996               53,106
cell area                              7,834.8 um2          7,850.0 um2
power at the workload                  272.14 mW            272.16 mW
levels                                 fail                 pass
=====================================  ===================  ===================

Insertion delay (mean clock arrival at the registers), ``clk`` /
``reg_clk``: 535.5 / 202.7 ps at SS, 404.2 / 152.1 ps at TT, 330.4 /
124.8 ps at FF.

- Worst hold is +2.7 ps at FF in both modes; the scan hop into
  ``rst$_DFF_P_/SI``, which missed by 1.1 ps before the RVT swap, is not
  among the failing items.
- The DRC deck ran on 337 of the die's 1,682 windows; 217,289 markers
  lie in 17 rules that stock blocks break too and are not judged.
  The flow's router reports 0 markers on the whole die.
- The memories have typical-only views: paths through them, their power
  and the IR drop are estimates.
