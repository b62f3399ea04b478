ci-dry-7: CI on a clean clone beside the release run
====================================================

``.ci/run`` on a clean clone of ``7a86bee`` with an empty ``HOME``,
while the release run ``release-2`` placed the partition with 4 of the
machine's 15 cores.
The script's own thread counts were used.

Result
------

::

    17 passed, 0 failed

The run took 16 minutes 53 seconds.

==========================  ==========  ======================================
check                       seconds     note
==========================  ==========  ======================================
setup                       8
lock                        1
synth-lane                  45
model                       62
slvt-selftest               2
flat-shift-selftest         9
fourstate                   36
early-lane                  75
part-unit                   28
part-function               448         coverage 100% lines and branches;
                                        mutants 27 of 30, 17 of 20
lane-function               625         coverage 99.06% lines, 97.13%
                                        branches; mutants 27 of 30, 14 of 20
place-part                  858         the longest stream
check-fp-part               9
check-fp-part-selftest      10
early-part                  123
check-scan-part             143
check-slvt                  1
==========================  ==========  ======================================

The bench, coverage and mutant figures equal those of ``ci-dry-4``.
