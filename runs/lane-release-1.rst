lane-release-1: top-level sign-off of lane-flow-9 with the release bars
=======================================================================

``make signoff-lane SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release``, that is
``signoff run signoff/mlse_lane.toml -j 12 --release``, at ``77af0ee``
(the flow files of ``4ca3ddb``) on the final layout of ``lane-flow-9``,
with ``signoff/pending`` empty. It started at 22:27 and ended at 23:25
on 2026-12-21.

::

    SIGNOFF PASS mlse_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compares the run's main figures with the top level's
rows of ``runs/signoff.csv`` (lane-signoff-9) and passed; every other
figure equals lane-signoff-9's (setup +34.0 ps at the outputs, hold
+6.4 ps at FF, power 271.93 mW).
Flat timing of this layout still misses hold at FF by 0.5 ps
(flat-timing-5); sign-off does not judge flat timing.
