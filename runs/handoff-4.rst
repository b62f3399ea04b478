handoff-4: hand-off views of the partition and of lane-flow-9
=============================================================

``make handoff HANDOFF_RUN=handoff-4 THREADS=2``, started at 21:49 on
2026-12-21 beside lane-signoff-9 and flat-timing-5, ended at about 22:40.
Its manifest names commit ``77af0ee`` (a clean tree; the commits after
``4ca3ddb`` change records and documents only). The sources are the
partition's final database and views of part-flow-6 (``190341d``) and
the top level's final database of lane-flow-9 (``4ca3ddb``).

Result
------

- 30 views in ``build/handoff/MANIFEST.csv``; every read-back PASS
  (abstracts by OpenROAD, models by OpenSTA at SS, TT and FF, each
  netlist with its SPEF and the SDC of each mode and corner by OpenSTA).
- SLVT check on the hand-off files: 0 SLVT instances in the lane's
  netlist (48,030 instances) and the partition's (72,295 instances), 0
  shapes on the SLVT implant 97/0 in either GDS.
- Flat timing of the lane from the hand-off files alone (the flow's own
  extraction of the lane):

==========  ======  ==============  ====================
mode        corner  setup slack     hold slack
==========  ======  ==============  ====================
func        SS      +56.0 ps        +21.9 ps
func        TT      +205.4 ps       +13.2 ps
func        FF      +288.0 ps       -0.5 ps (miss)
shift       SS      +707.6 ps       +34.6 ps
shift       TT      +860.0 ps       +18.7 ps
shift       FF      +950.9 ps       +7.6 ps
==========  ======  ==============  ====================

The hold miss at FF is the one of flat-timing-5, on the same two paths.
These views are those of a layout that passes its whole sign-off run
(lane-signoff-9) and misses flat timing by 0.5 ps; the last hand-off set
that met flat timing is handoff-2 (lane-flow-7).
