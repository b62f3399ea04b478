lane-signoff-9: top-level sign-off of lane-flow-9, SIGNOFF PASS
===============================================================

``make signoff-lane SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``, that is
``signoff run signoff/mlse_lane.toml -j 12 --record``, at ``4ca3ddb``
on the final layout of ``lane-flow-9`` (rebuilt from committed files,
``eco_hold`` at each corner's register-port reference), with
``signoff/pending`` empty. The partition's whole run is
``part-signoff-7`` (SIGNOFF PASS, release bars).
The run started at 21:27 and ended at 22:25 on 2026-12-21, beside the
scan shift test, flat timing and the hand-off build from 21:39 on.

Verdict
-------

::

    SIGNOFF PASS mlse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

=====================================  ===================  ===================
figure                                 lane-signoff-8       lane-signoff-9
=====================================  ===================  ===================
setup slack, func, SS (registers)      +66.0 ps             +66.0 ps
output setup slack, func, SS           +34.0 ps             +34.0 ps
hold slack, FF                         -0.4 ps              +6.4 ps
hold slack, SS / TT                    +11.5 / +7.4 ps      +25.0 / +14.4 ps
output hold slack, FF                  +37.6 ps             +37.6 ps
port skew, worst (clk, SS)             48.2 ps              48.2 ps
clock slew, worst                      43.4 ps              43.4 ps
clock skew, clk registers              146.6 ps             146.6 ps
electrical slew pins over              0                    0 (worst 295.9 ps at SS)
static IR drop, VDD / VSS              2.42% / 2.13%        2.42% (16.9 mV) / 2.13%
DRC (judged markers, 337 windows)      0                    0
logic cells, buffers and ties aside    32,583               32,583
registers                              10,364               10,364
placed cells                           48,022               48,023
cell area                              7,508.8 um2          7,508.9 um2
power at the workload                  271.93 mW            271.93 mW
=====================================  ===================  ===================

Insertion delay (mean clock arrival at the registers), ``clk`` /
``reg_clk``: 458.6 / 206.8 ps at SS, 350.1 / 155.1 ps at TT, 288.3 /
127.1 ps at FF.

- The worst hold at FF is +6.4 ps, ``u_ingest.port_data[315]`` to
  ``u_wdist.history[0][699]``; ``rp_wdata[9]``, which missed in
  lane-signoff-8, has its delay buffer.
- Every check passed: clocks 16 of 16, electrical 13 of 13, slack 36 of
  36, IR, DRC, LVS, routing, equivalence, gate-level runs, mutants,
  levels and goals (``die_area_um2`` 165,059.6 um2 against 165,060 um2).
- The DRC deck ran on 337 of the die's 1,682 windows; 211,700 markers
  lie in 17 rules that stock blocks break too and are not judged.
- Flat timing of this layout misses hold at FF by 0.5 ps on two
  partition-output paths (run ``flat-timing-5``); sign-off times each
  partition by its Liberty view and does not see them.
- ``signoff run --release`` on this layout passed afterwards (run
  ``lane-release-1``).
- The memories have typical-only views: paths through them, their power
  and the IR drop are estimates.
- ``--record`` renewed the top level's rows in ``runs/signoff.csv``.
