lane-signoff-6: top-level sign-off of lane-flow-8, one port register early
=========================================================================

``signoff run signoff/mlse_lane.toml -j 12 --record`` at ``084bfa9`` on
the final database of ``lane-flow-8`` (scan chains ordered by clock
gate), with ``signoff/pending`` empty.
A first start beside a second whole run (``--release``) and the hand-off
build was stopped by the kernel's out-of-memory killer after its
equivalence check; this run ran alone with the hand-off build paused
during its first 10 minutes.

Verdict
-------

::

    SIGNOFF FAIL mlse_lane (not signed off): 28 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

The run took 3,468 s to its DRC check on 12 jobs.

Failing items
-------------

::

    fail port_skew/func/SS/clk: 0.079518 ns (at most 0.0625),
      u_out_delay.onu_line[100][1]$_DFF_P_/CLK at 0.4789, mean 0.5584;
      1 of 483 port registers over
    fail port_skew/func/TT/clk: 0.067932 ns (at most 0.0625),
      u_out_delay.onu_line[100][1]$_DFF_P_/CLK at 0.3558, mean 0.4237;
      1 of 483 port registers over

The project's clock report (``flow/scripts/clock_report.tcl`` on
``6_final.odb`` with ``6_final.spef``) reads the same: 79.5 ps at SS and
67.9 ps at TT, 1 of 484 port registers over, on the same register.
The register is the last stage of the ONU tag's delay line; it shares the
leaf net ``clknet_leaf_136_clk_regs`` with nine other flops and sits next
to its leaf buffer.
The next port register from the mean is ``dec_burst_end$_SDFF_PP0_``
(61.4 ps at SS); the decision port's registers lie 45 to 49 ps before the
mean.
The fix is the stage ``eco_skew`` (``3124a73``), see lane-flow-8.

Figures
-------

=====================================  ===================  ===================
figure                                 lane-signoff-5       lane-signoff-6
=====================================  ===================  ===================
layout                                 lane-flow-7          lane-flow-8
setup slack, func, SS                  +46.9 ps             +105.1 ps
hold slack, FF                         +2.7 ps              +2.6 ps
hold slack, SS / TT                    +9.6 / +11.0 ps      +33.6 / +19.0 ps
port skew, worst                       51.1 ps              79.5 ps (fail)
clock slew, worst                      38.8 ps              40.2 ps
clock skew, clk registers              118.8 ps             130.6 ps
mean clk arrival, SS / TT / FF         535.5 / 404.2 /      558.4 / 423.7 /
                                       330.4 ps             348.0 ps
static IR drop, worst rail             2.40% (16.8 mV)      2.40% (16.8 mV)
DRC (judged markers, 337 windows)      0                    0
router violations (sign-off)           0                    0
placed cells                           53,106               47,958
cell area                              7,850.0 um2          7,482.8 um2
power at the workload                  272.16 mW            271.97 mW
=====================================  ===================  ===================

Every other check passed: electrical, slack and corners in both modes at
SS, TT and FF, LVS, IR, routing, gate-level runs, bench, coverage
(99.06% lines, 97.13% branches), mutants (90% all, 70% control), levels
and goals.
