handoff-3: hand-off views of the partition and of lane-flow-8
=============================================================

``make -j 3 handoff HANDOFF_RUN=handoff-3 THREADS=2`` at ``6c0ddb4`` with
an edited work tree (records and README), with ``-o`` on both levels'
final files: the partition's final database of part-flow-5 and its views,
and the top level's final database of lane-flow-8 after ``eco_skew``.
The views were lost with the build folder when the machine was shut down
on 2026-12-21; the figures below were read from the run's summaries
before that.

Result
------

- 30 views in the manifest; every read-back PASS (abstracts by
  OpenROAD, models by OpenSTA, each netlist with its SPEF and SDC of
  each mode and corner by OpenSTA).
- SLVT check on the hand-off files: 0 SLVT instances in the lane's
  netlist (47,967 instances) and the partition's (72,295 instances), 0
  shapes on the SLVT implant in either GDS.
- Flat timing of the lane from the hand-off files alone (the flow's own
  extraction of the lane), hold slack:

==========  ======  ====================
mode        corner  hold slack
==========  ======  ====================
func        SS      +21.8 ps
func        TT      +17.2 ps
func        FF      -2.4 ps (miss)
shift       SS      +29.8 ps
shift       TT      +17.2 ps
shift       FF      +5.8 ps
==========  ======  ====================

The hold miss at FF has the cause given in flat-timing-4.
These views are no hand-off: flat timing on them misses hold.
The signed-off hand-off set is handoff-2 (lane-flow-7).
