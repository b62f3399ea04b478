ci-dry-6: CI on a clean clone at the flat-reference change
==========================================================

``.ci/run`` on a clean clone of ``634e98a`` with an empty ``HOME``,
under ``nice -n 10``, while the top level's ECO used 10 of the machine's
15 cores.
The script's own thread counts were used.

Result
------

::

    16 passed, 0 failed

The run took about 35 minutes (13:09:24 to 13:44:47).

==========================  ==========  ======================================
check                       seconds     note
==========================  ==========  ======================================
setup                       26
lock                        2
synth-lane                  112
model                       188
slvt-selftest               8
fourstate                   85
early-lane                  190
part-unit                   52
part-function               900
lane-function               1,204
place-part                  1,913       the longest stream
check-fp-part               13
check-fp-part-selftest      14
early-part                  155
check-scan-part             176
check-slvt                  1
==========================  ==========  ======================================

The longest stream is the partition's placement and the checks on it;
the two function runs end within it.
