ci-dry-4: CI on a clean clone, lane-flow-7's session
=====================================================

``.ci/run`` on a clean clone of ``16452cb`` with an empty ``HOME``
(``HOME=$(mktemp -d) bash .ci/run``), while top-level routing used 8 of
the machine's 15 cores and the partition's release run 3.
The script's own thread counts were used.

Result
------

::

    16 passed, 0 failed

The run took 50 minutes 26 seconds (01:58 to 02:49).

==========================  ==========  ======================================
check                       seconds     note
==========================  ==========  ======================================
setup                       32
lock                        3
synth-lane                  194
model                       271
slvt-selftest               11
fourstate                   142
early-lane                  267
part-unit                   84
part-function               1,321       coverage 100/100%, mutants 27 of 30, 17 of 20
lane-function               1,577       coverage 99.06/97.13%, mutants 27 of 30, 14 of 20; decisions 64.00 a cycle and 64.00 a word
place-part                  2,610
check-fp-part               35
check-fp-part-selftest      41
early-part                  352
check-scan-part             374
check-slvt                  4
==========================  ==========  ======================================

The commits after ``16452cb`` on the same day change flow scripts of the
top level's back end, records and documents, none of which CI runs.
