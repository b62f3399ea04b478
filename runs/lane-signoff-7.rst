lane-signoff-7: top-level sign-off of lane-flow-8 after eco_skew (no verdict)
=============================================================================

``signoff run signoff/mlse_lane.toml --release -j 12`` at ``6c0ddb4`` on
the final database of ``lane-flow-8`` with the stage ``eco_skew``, with
``signoff/pending`` empty.
The run started at 09:02:50 on 2026-12-21.

Outcome
-------

The machine was shut down at about 09:40, while the run's DRC check was
still running.
The run has no verdict, and its outputs were lost with the build folder.

What was read before the shutdown
---------------------------------

At 09:35 the run's log showed every check that had ended as PASS, among
them ``clocks`` (the check that failed in lane-signoff-6 on port skew),
``ir`` and ``rtl``.
The figures of those checks were not copied out of the build folder, and
none is claimed here.
The layout's own clock report after ``eco_skew`` gives the two port
registers that were beyond 55 ps of the mean at -53.7 and -36.3 ps at SS
(lane-flow-8).

Next
----

The top level is rebuilt from the committed files (``lane-flow-9``), and
its whole sign-off run is made again on that build.
