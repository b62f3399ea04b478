release-2: release run from a clean checkout
============================================

``make signoff RELEASE_RUN=release-2`` in a clean clone of ``7a86bee``
(``/var/cache/oroblanco/release2``), with an empty build folder, at
make's thread counts (4; 10 for the top level's stages with the detailed
router; 8 sign-off jobs).
``worktree.txt`` is empty: no tracked file differed from the commit.
The run started at 15:33:29 and ended at 20:29:56 on 2026-12-22, on a
machine with 15 cores and 48 GiB; a CI dry run used 4 threads beside it
for 17 minutes.

Steps
-----

================  =========  ========  =======================================
step              exit code  minutes   note
================  =========  ========  =======================================
setup             0          0         platform without SLVT cells
final-part        0          62        synthesis to GDS of ``mlse_part``
views-part        0          5         LEF and one timing view a corner
final-lane        0          130       synthesis to GDS of ``mlse_lane``
handoff           0          23        30 views, read-backs, manifest
signoff-part      0          16        SIGNOFF OPEN, open on ``size``
signoff-lane      0          35        SIGNOFF OPEN, open on ``size``, ``levels``
check-final-part  0          0         floorplan, pins and chains: PASS
check-final-lane  0          0         outline, keep-out, channels: PASS
check-scan-lane   0          6         40 of 40 chains shift
check-fourstate   0          1         no unknown control output
flat-timing       0          18        six sessions, one a mode and corner
check-slvt        0          0         10 files, 0 SLVT cells
================  =========  ========  =======================================

Last line of the run::

    release: NOT PASSED: mlse_part OPEN, mlse_lane OPEN; every step and check
    passed; run release-2, commit 7a86bee, clean checkout

Reproduction
------------

Every figure that the flow prints equals that of the earlier runs on the
same inputs:

- ``mlse_part``: route SS setup +52.2 ps, SS hold +21.8 ps, FF hold
  +9.1 ps, 351,756 um of wire and 696,961 vias, 0 router violations; the
  FF view's clk pin reaches 8,768 registers at a mean of 184.61 ps
  (part-flow-7).
- ``mlse_lane``: route +20.8 / +10.7 / -20.0 ps, ``eco_fix`` +26.7 /
  +26.1 / +4.4 ps with 1,183 router markers, ``eco_clean`` +43.9 / +13.7
  / +2.5 ps, ``eco_hold`` +44.1 / +23.9 / +6.3 ps, finish +43.2 / +27.2 /
  +6.3 ps (SS setup, SS hold, FF hold; lane-flow-11).
- Both sign-off runs give the figures of part-signoff-8 and
  lane-signoff-11 (below).

Sign-off
--------

::

    SIGNOFF OPEN mlse_part (not signed off): 26 passed; open: size; not
    applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: size,
    levels; not applicable: lock, frozen, antenna, rebuilt, faults

- ``size``: ``mlse_part`` 58,551 cells (at most 34,500), ``mlse_lane``
  32,583 (at most 18,000), buffers and ties aside.
- ``levels`` at the top level follows the partition's OPEN report.
- ``lock`` is not applicable in the clone, which has no lock folder
  beside it; CI compares the lock.
- ``mlse_part``: setup +51.96 ps (func, SS), hold +5.25 ps (FF); IR drop
  VDD 0.252%, VSS 0.239% at 58.64 mW; DRC deck 258 rules, 0 markers
  judged; mutants 27 of 30 and 17 of 20; coverage 100% lines and
  branches.
- ``mlse_lane``: setup +34.05 ps (func, SS), hold +6.26 ps (FF); IR drop
  VDD 2.418%, VSS 2.126% at 271.93 mW; DRC deck 258 rules, 0 markers
  judged; LVS clean.

Flat timing
-----------

From the sign-off runs' netlists and parasitics (``make flat-timing``),
in ps; every session times 93,180 hold endpoints and all 45,436 scan
``SI`` pins:

=====  ======  ========  =======
mode   corner  setup     hold
=====  ======  ========  =======
func   SS      +56.0     +21.9
func   TT      +217.1    +14.4
func   FF      +294.7    +4.9
shift  SS      +400.7    +21.9
shift  TT      +676.5    +14.4
shift  FF      +820.7    +4.9
=====  ======  ========  =======

From the hand-off files alone (``build/handoff/checks``), in ps:

=====  ======  ========  =======
mode   corner  setup     hold
=====  ======  ========  =======
func   SS      +56.0     +21.9
func   TT      +204.7    +14.4
func   FF      +288.2    +4.9
shift  SS      +400.7    +21.9
shift  TT      +676.5    +14.4
shift  FF      +820.7    +4.9
=====  ======  ========  =======

Hold and every shift-mode figure agree between the two.
Function-mode setup reads 12.4 ps lower at TT and 6.5 ps lower at FF from
the hand-off files.
Both worst paths end at ``scan_out[34]``, from
``u_part3/g_engine[7].u_engine.u_bmu.bm[65]``, and differ only in the
output budget's reference register:

- ``make flat-timing`` counts the 625 ps from
  ``u_part0/g_engine[5].u_engine.u_bmu.bm2_delta[45]``, whose clock
  arrives at 385.8 ps, nearest the mean of all the lane's registers;
- the hand-off SDC counts it from ``u_wdist.g_link[1].buf_q[0][518]``, at
  373.5 ps, nearest the mean of the top level's own registers, since it
  serves the top level with each partition as a block.

Shift mode's outputs have slack to spare, so its worst paths end
elsewhere.

Hand-off
--------

``build/handoff/MANIFEST.csv`` lists 30 views, each with commit
``7a86bee``, run ``release-2`` and a clean work tree.
Every read-back passes: the abstracts in OpenROAD, the timing views in
OpenSTA at SS, TT and FF, and each netlist with its SPEF and each mode's
SDC at each corner.
The SLVT check on the hand-off files finds 0 SLVT instances in
``mlse_lane`` (48,058 instances) and ``mlse_part`` (72,295), and 0 shapes
on the SLVT implant 97/0 in either GDS.

Result
------

The release run completes from a clean checkout in about five hours.
Neither level is signed off: both runs are OPEN on ``size``, the rows of
``signoff/pending``. Every other check of both levels and every project
check passes.
