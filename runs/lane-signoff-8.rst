lane-signoff-8: top-level sign-off of lane-flow-9, one hold miss of 0.4 ps
=========================================================================

``make signoff-lane SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``, that is
``signoff run signoff/mlse_lane.toml -j 12 --record``, at ``16c663b``
on the layout of ``lane-flow-9`` after ``eco_clean``'s whole route
(``5fde62b``), ``eco_hold``'s slew repair (``ec3e2cd``) and
``eco_skew``'s gate move (``16c663b``), with ``signoff/pending`` empty.
The partition's whole run is ``part-signoff-7`` (SIGNOFF PASS).
The run started at 19:54 and ended at 20:58 on 2026-12-21, alone on the
machine for its first 22 minutes.

Verdict
-------

::

    SIGNOFF FAIL mlse_lane (not signed off): 28 passed; failed: slack;
    not applicable: frozen, antenna, rebuilt, faults, record

The two failing items are one path in both modes:

::

    hold/func/FF   -0.000406 ns (at least 0), rp_wdata[9] to u_regport.req_wdata[9]$_DFF_P_/D;
                   1 of 21796 endpoints miss, by 0.000406 ns in all
    hold/shift/FF  the same path

Cause
-----

The SDC times the register port's inputs from the ``reg_clk`` register
nearest the mean arrival (``at_mean_arrival``). The flow's sessions load
SS and FF together and take one register for both,
``u_regport.req_addr[10]``; sign-off loads one corner a session and takes
``u_regport.req_wdata[1]`` at SS and ``u_regport.req_wdata[28]`` at TT
and FF. At FF the flow's reference arrives 3.3 ps later than sign-off's,
so the flow read +2.4 ps of hold where sign-off reads -0.4 ps, and no
repair stage saw the miss. ``eco_hold`` now times the register port's
minimum input delay from each corner's own reference (``4ca3ddb``);
on this layout it reads -0.8 ps on the same endpoint.

Figures
-------

=====================================  ===================  ===================
figure                                 lane-signoff-5       lane-signoff-8
=====================================  ===================  ===================
layout                                 lane-flow-7          lane-flow-9
setup slack, func, SS (registers)      +46.9 ps             +66.0 ps
output setup slack, func, SS           --                   +34.0 ps
hold slack, FF                         +2.7 ps              -0.4 ps
hold slack, SS / TT                    +9.6 / +11.0 ps      +11.5 / +7.4 ps
output hold slack, FF                  --                   +37.6 ps
port skew, worst (clk, SS)             51.1 ps              48.2 ps
clock slew, worst                      38.8 ps              43.4 ps
clock skew, clk registers              118.8 ps             146.6 ps
electrical slew pins over              0                    0 (worst 295.9 ps at SS)
static IR drop, VDD / VSS              2.40% (16.8 mV)      2.42% (16.9 mV) / 2.13%
DRC (judged markers, 337 windows)      0                    0
router violations (sign-off)           0                    0
logic cells, buffers and ties aside    32,583               32,583
registers                              10,364               10,364
placed cells                           53,106               48,022
cell area                              7,850.0 um2          7,508.8 um2
power at the workload                  272.16 mW            271.93 mW
levels                                 pass                 pass
=====================================  ===================  ===================

Insertion delay (mean clock arrival at the registers), ``clk`` /
``reg_clk``: 458.6 / 206.8 ps at SS, 350.1 / 155.1 ps at TT, 288.3 /
127.1 ps at FF.

- Every check but ``slack`` passed: clocks 16 of 16, electrical 13 of
  13, IR 2 of 2, DRC, LVS, routing, equivalence, gate-level runs,
  mutants, levels and goals (``die_area_um2`` 165,059.6 um2 against
  165,060 um2).
- The DRC deck ran on 337 of the die's 1,682 windows; 211,708 markers
  lie in 17 rules that stock blocks break too and are not judged.
- The worst IR drop is at the reorder buffer's memory ``u_rob.u_mem1``
  in the south-east corner, as before.
- The memories have typical-only views: paths through them, their power
  and the IR drop are estimates.
- ``--record`` renewed the top level's rows in ``runs/signoff.csv``.
