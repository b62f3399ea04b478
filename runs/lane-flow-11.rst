lane-flow-11: eco_hold with a 26 ps threshold on partition outputs
=================================================================

``make final-lane LANE_ROUTE_THREADS=10`` at ``132cde3`` in a copy of
lane-flow-10's build folder: make redid ``eco_hold``, ``eco_skew``,
``finish`` and the GDS (10:00 to 10:51 on 2026-12-22), and the results
were copied into the build folder, where ``make final-lane`` then had
nothing to do.

::

    1 endpoints below 2.0 ps, 28 from a partition below 26.0 ps
    50 cells from slew repair; 0 pins over their slew limit after it
    79 cells added, 1 cells moved, 72 nets lose their wires
    detailed route left 0 violations

=============  ==========  ==========  ==========  ==========  ==========
stage          SS setup    SS hold     FF hold     slew pins   router
=============  ==========  ==========  ==========  ==========  ==========
eco_clean      +43.9 ps    +13.7 ps    +2.5 ps     11          0
eco_hold       +44.1 ps    +23.9 ps    +6.3 ps     0           0
eco_skew       +43.2 ps    +27.2 ps    +6.3 ps                 0
finish         +43.2 ps    +27.2 ps    +6.3 ps
=============  ==========  ==========  ==========  ==========  ==========

The 28 endpoints are ``hub_pdec_*`` registers of ``g_spine[1]`` and
``g_spine[2]``, read between +20.7 and +26.0 ps at FF through the
partition's view; each takes one ``BUFx2_ASAP7_75t_R``.

Checks on the final database
----------------------------

- ``make check-final-lane``: PASS (outline ratio 2.000, keep-out clean,
  utilization 63.07% against 65%).
- ``make check-scan-lane``: 40 passed, 0 failed.
- ``check_slvt.py``: 48,058 instances (RVT 33,286, LVT 14,765, SLVT 0,
  other 7); GDS with no shape on the SLVT implant layer.
