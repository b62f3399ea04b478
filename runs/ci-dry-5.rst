ci-dry-5: CI on a clean clone, lane-flow-8's session
=====================================================

``.ci/run`` on a clean clone of ``3124a73`` with an empty ``HOME``
(``HOME=$(mktemp -d) bash .ci/run``), while the top level's ECO used 8 of
the machine's 15 cores and the top level's sign-off run ended its DRC
check.
The script's own thread counts were used.

Result
------

::

    16 passed, 0 failed

The run took about 33 minutes (07:40:50 to 08:14:20).

==========================  ==========  ======================================
check                       seconds     note
==========================  ==========  ======================================
setup                       28
lock                        3
synth-lane                  131
model                       170
slvt-selftest               5
fourstate                   109
early-lane                  206
part-unit                   69
part-function               855
lane-function               1,037
place-part                  1,726       the longest stream
check-fp-part               17
check-fp-part-selftest      25
early-part                  236
check-scan-part             256
check-slvt                  2
==========================  ==========  ======================================

The longest stream is the partition's placement and the checks on it
(about 2,000 s); the two function runs end within it.
