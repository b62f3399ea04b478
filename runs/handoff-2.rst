handoff-2: hand-off views of the partition and of lane-flow-7's top level
=========================================================================

``make -j 3 handoff HANDOFF_RUN=handoff-2 THREADS=2`` at ``7856dd6``, with
``-o`` on both levels' final files (``6_final.odb``, ``.gds``, ``.v``,
``.spef``) and on the partition's views, so that make builds no level:
the partition's final database of part-flow-5 and its views of
``b73bad1``, and the top level's final database of lane-flow-7.
It ran beside the top level's sign-off run; the manifest marks the work
tree as modified, since the README and integration notes were being
edited.

Result
------

::

    handoff_manifest: PASS: 30 views in build/handoff/MANIFEST.csv, commit 7856dd6 (modified), run handoff-2

- Views of each level: GDS, abstract LEF, netlist, Liberty at SS, TT and
  FF (the lane's written one corner a session, with the partition's
  model of the same corner), SPEF for each corner, SDC for ``func`` and
  ``shift`` at each corner.
- Read-backs: the abstracts by OpenROAD and the models by OpenSTA
  (``handoff_check_views: PASS`` for both levels); each netlist with
  the SPEF and SDC of each mode and corner by OpenSTA, 12 sessions, each
  PASS, every driver with loads annotated.
- SLVT check on the hand-off files:

::

    check_slvt: build/handoff/mlse_part/mlse_part.v: netlist, 1 modules, 72295 instances (RVT 57914, LVT 14375, SLVT 0, other 6)
    check_slvt: build/handoff/mlse_part/mlse_part.gds: GDS, 145 cells, top mlse_part, 0 shapes on SLVT implant 97/0
    check_slvt: build/handoff/mlse_lane/mlse_lane.v: netlist, 1 modules, 53113 instances (RVT 38344, LVT 14762, SLVT 0, other 7)
    check_slvt: build/handoff/mlse_lane/mlse_lane.gds: GDS, 194 cells, top mlse_lane, 0 shapes on SLVT implant 97/0
    check_slvt: PASS: 4 files, no SLVT cell

- Flat timing of the lane from the hand-off files alone (reported, not
  judged by the target):

::

    mode func corner SS setup_wns_ps 46.9 setup_tns_ps 0.0 hold_wns_ps 9.6
    mode func corner TT setup_wns_ps 235.0 setup_tns_ps 0.0 hold_wns_ps 11.0
    mode func corner FF setup_wns_ps 315.6 setup_tns_ps 0.0 hold_wns_ps 2.2
    mode shift corner SS setup_wns_ps 900.6 setup_tns_ps 0.0 hold_wns_ps 27.9
    mode shift corner TT setup_wns_ps 996.7 setup_tns_ps 0.0 hold_wns_ps 16.6
    mode shift corner FF setup_wns_ps 1051.9 setup_tns_ps 0.0 hold_wns_ps 6.4

The lane's SPEF is the flow's own final extraction; the flat figures
follow it, not sign-off's extraction.
