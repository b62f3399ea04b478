release-1: release run from a clean checkout (stopped)
======================================================

``make signoff RELEASE_RUN=release-1`` in a clean clone of ``084bfa9``
(``/var/cache/oroblanco/release1``), with an empty build folder, started
at 05:09:47.
The run did not reach the top level; it was stopped at 08:25 and is no
release.

Steps
-----

=============  ===========  =================================================
step           exit code    note
=============  ===========  =================================================
setup          0            25 s
final-part     2            synthesis to the clock tree, then the route was
                            killed (exit 137)
views-part     --           stopped by hand
=============  ===========  =================================================

- The partition's stages ran at make's thread counts (4, and 8 for the
  route): synthesis 4 minutes, floorplan to power grid 3 minutes,
  placement 20 minutes, scan stitch and detailed placement 3 minutes,
  clock tree 9 minutes.
- The route was paused with ``SIGSTOP`` at 06:44, for memory beside the
  top level's sign-off, and the kernel's out-of-memory killer ended it
  while paused (exit 137); make went on to the next step when the run
  was resumed at 08:24, and the run was then stopped.

Reproduction
------------

Byte-for-byte comparison with the partition's databases in
``build/mlse_part`` (``part-flow-5``, signed off by ``part-signoff-6`` and
``part-release-2``):

==========================  ==========================================
file                        result
==========================  ==========================================
``1_synth.v``               equal
``2_1_floorplan.odb``       equal
``2_2_scan.odb``            equal
``2_floorplan.odb``         equal
``3_1_place_gp.odb``        equal
``3_2_place_scan.odb``      equal
``3_place.odb``             equal
``4_cts.odb``               differs in 9 bytes: three hold buffers of the
                            tree stage's repair (``hold4567`` one of them)
                            stand 0.27 um apart; every report of the
                            stage (area, clock, timing before and after
                            repair) is equal
==========================  ==========================================

The clock tree stage is thus not exactly repeatable at 4 threads, and a
rebuilt partition needs a sign-off run of its own.

Duration
--------

From the stage logs of this session and the last, the steps of ``make
signoff`` take, one after another: the partition to its views about
2 hours; the top level from synthesis to GDS about 5.5 hours (placement
45 minutes, tree 10, route 50, the ECO's whole route 60, the second
round 39, the clean-up 41, the skew stage 31, finish 9); the hand-off
views 55 minutes; the two whole sign-off runs about an hour each; flat
timing and the checks 20 minutes.
That is about 11 hours, more than a session's working window of six.
