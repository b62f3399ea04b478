Oroblanco-MLSE integration notes
================================

These notes are for the chip integration that places eight ``mlse_lane``
blocks, one for each PON port.
The lane is a hardened block: its GDS, abstract, timing models, netlist,
parasitics and constraints come from ``make handoff``.
Function, ports and registers are in the Oroblanco-MLSE specification and
the Oroblanco-MLSE interface.

Figures name the run that measured them (the table of runs and the run
records in ``runs/``).
The release run ``release-2`` (``make signoff`` on a clean checkout of
commit ``7a86bee``) built the layouts, the hand-off views and both
sign-off runs that these notes describe.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` reads each level's final database as it
stands and writes ``build/handoff/``:

=================================  ==========================================
File                               Contents
=================================  ==========================================
``LEVEL/LEVEL.gds``                final GDS; the lane's holds the
                                   partition's
``LEVEL/LEVEL.lef``                abstract: outline, pins, obstructions
``LEVEL/LEVEL_CORNER.lib``         timing model at SS, TT and FF, one
                                   session a corner, functional mode
``LEVEL/LEVEL.v``                  final netlist, without fill, decap and
                                   taps
``LEVEL/LEVEL_CORNER.spef``        parasitics at SS, TT and FF; ASAP7 has
                                   one set of extraction rules, so the
                                   three files are the same extraction
``LEVEL/LEVEL_MODE_CORNER.sdc``    constraints as plain SDC, for each mode
                                   (``func``, ``shift``) and corner
``MANIFEST.csv``                   each file with level, kind, corner,
                                   mode, SHA-256, source, commit, run and
                                   whether the work tree was clean
``checks/``                        the read-back reports, the flat timing
                                   from the hand-off files and the SLVT
                                   check
=================================  ==========================================

``LEVEL`` is ``mlse_lane`` or ``mlse_part``.
The chip needs the ``mlse_lane`` files; the partition's files serve a flat
analysis of the lane.
The partition's abstract and models are its flow's final views
(``make views-part``), the ones that the lane's back end and sign-off read;
the lane's are written from its final database.
The lane's netlist instantiates ``mlse_part`` four times as a cell: read
the partition's netlist with it, or the partition's model of the corner.

Each view is read back by the tool that consumes it, and the target fails
on any view that can't be written or read:

- OpenROAD reads each abstract with the platform's LEF.
  Its signal pins must equal the netlist's ports, and its supply pins must
  lie on M9 (lane) or M6 (partition).
- OpenSTA reads each timing model.
  Its ports must equal the netlist's, every ``smp_`` input must have setup
  and hold arcs against ``clk``, every ``rp_`` input against ``reg_clk``,
  every ``dec_`` output a clock-to-output arc from ``clk`` and every
  ``rp_`` output one from ``reg_clk`` (``win_``, ``tgt_``, ``pdec_`` and
  ``perr_`` against ``clk`` in the partition).
- OpenSTA links each netlist, reads the SPEF of each corner, which must
  annotate every net that reaches a load, and times the level with the
  SDC of each mode and corner.
- OpenSTA times the lane flat from the hand-off files alone: both
  netlists, the lane's SPEF, the partition's SPEF once for each of
  ``u_part0`` to ``u_part3``, and the lane's SDC, for each mode at SS and
  FF.
  Its slacks are reported in ``checks/``, not judged there.
- The SLVT check reads both levels' hand-off netlists and GDS.

Outline and keep-out
--------------------

==========================  ===========================================
Item                        Size
==========================  ===========================================
Outline                     574.560 x 287.280 um (165,059.6 um2), a
                            rectangle, origin at the south-west corner
Core                        573.696 x 284.580 um
Keep-out, north-west        x 0 to 114.912 um, y 191.430 to 287.280 um
                            (114.912 x 95.850 um)
Partitions                  four ``mlse_part``, 103.248 x 226.260 um,
                            R0, at x = 125.280, 238.896, 352.512 and
                            466.128 um, y = 60.480 um
==========================  ===========================================

Source: ``make check-final-lane`` on the final database of run
``lane-flow-9`` (outline ratio 2.000, no cell and no supply wire below M8
in the keep-out, no signal wire point in it, utilization 63.07% against
the target of 65%).

The keep-out is for the chip's process and temperature monitor.
It holds no cell, no signal wire and no supply wire below M8.
Only the lane's M8 and M9 supply mesh crosses it.
The lane's abstract therefore obstructs M1 to M7 everywhere except over
the keep-out, and M8 and M9 over the whole outline, keep-out included.
The monitor and its wires may use M1 to M7 inside the keep-out; nothing
of the chip may use M8 or M9 there.
The outline in the abstract is the full rectangle, so the chip's placer
must be told that the keep-out is free (a placement region or a cut-out
in the lane's blockage).

Pins
----

Signal pins, by edge and layer, from the final DEF (coordinates in um
from the lane's origin; run ``lane-flow-9``):

===================  =====  ===================  ====================  =====
Interface            Edge   Layers               Span                  Pins
===================  =====  ===================  ====================  =====
``smp_``             west   M4 (302), M6 (93)    y 3.996 to 104.700    395
``dec_``             east   M4 (73), M6 (2)      y 31.164 to 46.416    75
``rp_``              north  M3 (58), M5 (25)     x 116.973 to 121.077  83
``reg_clk``          north  M5                   x 115.500             1
``rst_n``            north  M5                   x 116.124             1
``scan_``            south  M3 (23), M5 (58)     x 16.893 to 567.405   81
``clk``              south  M5                   x 347.340             1
===================  =====  ===================  ====================  =====

The samples enter below the keep-out, and the register port, ``reg_clk``
and ``rst_n`` sit on the north edge just east of it.
Each partition's eight scan chains enter and leave under that partition;
the top level's chains and ``scan_en`` under the hub.
The supply pins ``VDD`` and ``VSS`` are the lane's whole M9 straps: 115 of
each, 1.44 um wide and upright over the full height, ``VDD`` centred on
x = 1.25, 6.25, ... 571.25 um and ``VSS`` on x = 3.75, 8.75, ... 573.75 um
(final DEF of ``lane-flow-9``).

Power
-----

The chip feeds each lane from bumps through the lane's own M9 straps.

- Bumps (pads 16 um square): ``VDD`` pads on a 50 um grid from (25, 25)
  um, ``VSS`` pads on the same grid offset by 25 um in x and y, in the
  lane's coordinates: 66 ``VDD`` and 55 ``VSS`` pads a lane.
  Sign-off feeds the grid at 792 ``VDD`` and 660 ``VSS`` points on the M9
  straps under the pads (``signoff/mlse_lane_power.toml``, written by the
  lane's power grid stage).
  A chip bump grid that is not in step with each lane's straps changes
  the drop.
- Mesh: M9 straps upright and M8 straps across, 1.44 um wide, ``VDD`` and
  ``VSS`` alternating 2.5 um apart (each net every 5 um), over the whole
  die; three straps of a net lie under each of its pads.
  M8 and M9 carry supply only: the lane has no signal wire on them.
- Below: M7 straps of 0.544 um every 10.8 um over each partition join its
  M6 supply pins; M5 straps of 0.12 um every 5.4 um over the core and of
  0.408 um every 2.16 um over the memories; M1 and M2 rails along the
  rows.
- Supply: 0.70 V (ASAP7 typical).
- Power at the workload: 271.93 mW a lane at TT (run ``lane-signoff-9``),
  about 388 mA from 0.70 V; each partition 58.64 mW of it (run
  ``part-signoff-6``). Eight lanes take about 2.18 W.
- IR budget: 3% of the supply from bump to cell on each rail, split 2.5%
  in the lane's own grid and 0.5% inside a partition.
  The partition reads VDD 0.252% (1.76 mV) and VSS 0.239% (1.67 mV) (run
  ``part-signoff-6``).
  The lane reads VDD 2.42% (16.9 mV) and VSS 2.13% (14.9 mV), worst at
  the reorder buffer's memory in the south-east corner (run
  ``lane-signoff-9``), within its 2.5%.

Clocks
------

``clk`` is the 800 MHz core clock (1.25 ns); ``reg_clk`` the 100 MHz
register clock (10 ns), asynchronous to ``clk``.
In scan shift both run at 100 MHz.

Insertion delay, the mean arrival at the registers from the clock pin
(run ``lane-signoff-9`` for the lane, run ``part-signoff-6`` for the partition):

============  ================  ================  ================
Corner        ``clk`` lane      ``reg_clk`` lane  ``clk`` partition
============  ================  ================  ================
SS            458.6 ps          206.8 ps          335.9 ps
TT            350.1 ps          155.1 ps          246.4 ps
FF            288.3 ps          127.1 ps          196.0 ps
============  ================  ================  ================

Sign-off's ``clk`` port skew is 48.2 ps against 62.5 ps, its clock slew
43.4 ps against 60 ps, and the skew over all ``clk`` registers 146.6 ps
(run ``lane-signoff-9``).

The timing models carry the insertion delay as the minimum and maximum
clock tree path of ``clk`` and ``reg_clk``, without source latency.
The chip's tree balances the eight lanes' clock pins against it.
Each lane's ``clk`` pin is on the south edge and its ``reg_clk`` pin on
the north edge.

``reg_clk`` and ``clk`` meet only inside the lane, in the register port's
toggle crossings and the reset bridge (two-flop synchronisers, a request
held stable until its acknowledge).
The chip treats them as asynchronous: no path between them is timed
outside the lane.

Reset
-----

``rst_n`` is asynchronous and active low, on the north edge.
Each clock domain samples it through its own two-flop synchroniser, and a
reset that either domain sees resets both.
At power-up, both clocks must run while ``rst_n`` is low, for at least 4
``reg_clk`` cycles.
What the lane does when ``rst_n`` rises before that is not specified.
After a reset that both domains sample, the lane takes its first sample
word 12 to 31 ``clk`` cycles after ``rst_n`` rises; earlier words are
lost.
The kernel store keeps its contents through a reset.
The constraints bound ``rst_n`` to 1,250 ps from the pin to the
synchronisers' first stage and give it no hold check.
The reset bridge and its release timing are in the Oroblanco-MLSE
specification, section Clocks and resets.

Register port
-------------

The register port is on ``reg_clk``: ``rp_req``, ``rp_we``,
``rp_addr[15:0]`` and ``rp_wdata[31:0]`` in, ``rp_ack`` and
``rp_rdata[31:0]`` out.
A requester holds ``rp_req`` with stable address and data until
``rp_ack`` is 1 for one ``reg_clk`` cycle.
Every access is acknowledged.
A request made while either domain is in reset is served after both have
left it.
Protocol, addresses and registers are in the Oroblanco-MLSE interface,
section Register port.

Scan
----

- 40 chains: ``scan_in[39:0]`` to ``scan_out[39:0]``, one shift enable
  ``scan_en`` (1 shifts).
- Chains 0 to 6 are the top level's on ``clk``, 1,466 to 1,467 flops
  each; chain 7 the top level's on ``reg_clk``, 99 flops; chains ``8p+8``
  to ``8p+15`` are partition ``p``'s, 1,096 flops each (``make
  check-final-lane`` and ``make check-scan-lane`` on the final databases
  of runs ``lane-flow-9`` and ``part-flow-6``: 40 of 40 chains shift).
  The top level's chains keep each clock gate's flops together.
  No chain crosses clock domains.
- Every flop is a scan flop with an inverting output (``SDFH``), so data
  inverts at each stage: a chain of odd length returns its input
  inverted.
- Each clock gate's test enable is ``scan_en``, so every flop shifts.
- Shift mode runs both clocks at 100 MHz; its constraints are the
  ``shift`` SDC.
- All 40 chains shift a pattern through both final netlists
  (``make check-scan-lane`` with the final databases).

Port budgets and constraints
----------------------------

The hand-off SDC of each mode and corner (``mlse_lane_func_SS.sdc`` to
``mlse_lane_shift_FF.sdc``) is the lane's own constraints as sign-off reads
them, written out by OpenSTA in a session of that corner.
Every port delay counts from the mean clock arrival at the lane's
registers: each SDC names the register clock pin nearest that mean at its
corner as the reference pin.
The register differs from corner to corner, so one SDC for all corners
would move the budgets: use the SDC of the corner being timed.

In scan shift ``scan_en`` at 1 holds each clock gate's test enable at 1,
and OpenSTA then passes no clock through the kit's clock gates.
The shift SDC is therefore resolved with ``scan_en`` free, so that its
reference registers are the ones sign-off names, and ends with the case
analysis of ``scan_en``.
A chip-level OpenSTA run in shift mode with that case analysis on the
port leaves every register behind a clock gate untimed.
Time shift mode as ``flow/scripts/shift_case.tcl`` does instead: remove
the case analysis of the ``scan_en`` port, hold at 1 each leaf pin that
``scan_en`` reaches through buffers and inverters except the clock
gates' ``SE`` pins, and disable those gates' checks from ``CLK`` to
``SE``.
The hand-off's flat run and the project's flat timing time shift mode
that way, and fail when a scan flop's ``SI`` pin has no hold check.

==================  ===========  =====================  ==========
Ports               Clock        Functional mode        Scan shift
==================  ===========  =====================  ==========
``smp_`` in         ``clk``      at most 500 ps         4,500 ps
                                 outside, at least 0
``dec_`` out        ``clk``      at most 625 ps         4,500 ps
                                 outside, at least 0
``rp_`` in and out  ``reg_clk``  4,500 ps each way,     4,500 ps
                                 at least 0
``scan_`` on        ``clk``      as ``smp_`` in, as     4,500 ps
``clk``                          ``dec_`` out
``scan_`` chain 7   ``reg_clk``  as ``rp_``             4,500 ps
==================  ===========  =====================  ==========

- Every input is driven by ``BUFx4_ASAP7_75t_R``; every output drives
  10 fF.
- Uncertainty: ``clk`` 40 ps setup, 8 ps hold; ``reg_clk`` 300 ps setup,
  8 ps hold.
- Derates: 5% early and late on cells and nets, 10% on the memories,
  which have only a typical view.
- ``scan_en`` is 0 in functional mode and 1 in scan shift.
- The crossings between ``clk`` and ``reg_clk`` are bounded to 1,250 ps
  and have no hold check; so is ``rst_n``.

Timing model
------------

``mlse_lane_SS.lib``, ``_TT.lib`` and ``_FF.lib`` are written by OpenSTA
from the final database with its extracted parasitics, one corner a
session, in functional mode, with the partitions' own models of the same
corner loaded.
The constraints for the models leave the clock ports undriven, since the
model would count the driver's delay into every arc.

The models cover:

- setup and hold of every ``smp_`` and ``rp_`` input bit against its
  clock, and clock-to-output of every ``dec_`` and ``rp_`` output bit;
- the scan ports as functional-mode ports (chain 7 against ``reg_clk``,
  the others against ``clk``);
- a setup arc of ``rst_n`` against each clock, and no hold arc;
- the minimum and maximum clock tree path of ``clk`` and ``reg_clk``.

They do not cover:

- paths inside the lane, which sign-off and the flat timing judge;
- scan shift, which the ``shift`` SDC with the netlist and SPEF times;
- ``scan_en``, which is a constant in functional mode;
- on-chip variation beyond the lane's own derates.

Estimates
---------

The memories (``fakeregfile_64x64``, six in each partition and two in the
reorder buffer; ``fakeram_256x128``, the kernel store) have only a typical
Liberty view, which every corner uses with a 10% derate.
These figures rest on it and are estimates:

- timing through a memory at SS and FF, in sign-off, in the flat timing
  and in the models;
- the memories' power (1.5 mW a ``fakeregfile_64x64`` and 3.0 mW the
  ``fakeram_256x128``, as the sign-off limits state), and with it the
  lane's power and IR drop.

The memories have no GDS: they stay empty cells in both levels' GDS, which
sign-off takes as black boxes with their LEF pins.

Open items
----------

The hand-off views of run ``release-2`` come from the layouts that the
release run rebuilt: those of part-flow-7 and lane-flow-11, equal in
every figure that the flow prints.
The outline, pins, power and clock figures in these notes are those of
lane-flow-9, which lane-flow-11 changes only by 28 hold buffers before
the hubs' ``hub_pdec_*`` registers.
Neither level is signed off while these rows of sign-off's pending list
stand:

- the ``size`` check at each level: the partition's synthesized netlist
  holds 58,551 cells without buffers and tie cells against the check's
  34,500, and the top level's 32,583 against 18,000 (1.5 times the
  requirements' 23,000 and 12,000 cells); the lane holds about 337,000
  placed cells against the requirements' 104,000 (the specification,
  Size).

Every other check of the whole sign-off runs passes (run
``release-2``; the top level's ``levels`` is open with the partition's
run).
Flat timing is met in both modes at SS, TT and FF, with the clock gates
open in shift mode, on sign-off's outputs and on the hand-off files alone
(run ``release-2``, worst hold +4.9 ps at FF).
Open besides:

- port budgets count from the register nearest the mean clock arrival
  of the lane's own registers at each corner, each partition being a
  block, as the hand-off SDC names it; flat timing's reference is the
  mean of all registers, the partitions' included;
- because of that reference, function-mode setup from the hand-off files
  reads 12.4 ps lower at TT and 6.5 ps lower at FF than on sign-off's
  outputs, at ``scan_out[34]`` (run ``release-2``);
- the memories' typical-only views (above).

Platform without SLVT
---------------------

Both levels are built on a run-time copy of the ASAP7 platform that holds
no SLVT cell.
``make setup`` runs ``flow/scripts/setup_platform.py --out build/platform``
(options ``--kit``, default ``$FLOW_HOME/platforms/asap7``, and ``--pdk``,
default ``$PDK_ROOT``).
A chip built from the same kit can run it to get the same cell set.

What it copies:

- Liberty (NLDM) of the RVT and LVT flavours only, at SS, TT and FF, for
  the AO, INVBUF, OA, SIMPLE and SEQ sets, and the typical-only views of
  ``fakeregfile_64x64`` and ``fakeram_256x128``;
- the technology LEF, the RVT and LVT cell LEF, the memories' LEF;
- the RVT and LVT cell GDS and CDL;
- the kit's RVT Verilog models, and LVT models made from them by the cell
  suffix (the kit ships none);
- the RVT and LVT adder maps, the RC and track scripts, the extraction
  rules, and the KLayout technology with absolute LEF paths.

What it leaves out, by copying none of its files: the whole SLVT flavour,
the 212 cells whose names end in ``_ASAP7_75t_SL``.
That is every SLVT logic cell and flop, and with them:

- the SLVT clock gates ``ICGx1``, ``ICGx2``, ``ICGx2p67DC``, ``ICGx3``,
  ``ICGx4``, ``ICGx4DC``, ``ICGx5``, ``ICGx5p33DC``, ``ICGx6p67DC`` and
  ``ICGx8DC``;
- the SLVT fillers ``FILLER`` and ``FILLERxp5`` and decaps ``DECAPx1``,
  ``DECAPx2``, ``DECAPx2b``, ``DECAPx4``, ``DECAPx6`` and ``DECAPx10``;
- the SLVT taps ``TAPCELL`` and ``TAPCELL_WITH_FILLER``;
- the SLVT tie cells ``TIEHIx1`` and ``TIELOx1``.

The files left out are the 24 SLVT Liberty files (AO, INVBUF, OA, SIMPLE
and SEQ, and the kit's three placeholder flop sets, at SS, TT and FF), the
SLVT cell LEF and GDS, the SLVT CDL and the SLVT adder map.
The kit's clock gate and latch maps are copied for no flavour.
The platform's taps (``TAPCELL_ASAP7_75t_R``), ties (``TIEHIx1`` and
``TIELOx1`` RVT), hold buffer (``BUFx2_ASAP7_75t_R``) and fill (RVT and LVT
``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10``) are named in
``platform.tcl``.
Its list of barred cells keeps out the thinnest drives, the scan flops and
clock gates (placed only by the RTL and the flow's scan stage), the flops
without a scan twin and the latches.

What it checks: every file it writes is read back; a file name with SLVT,
an SLVT cell name in any text file, or an SLVT cell or a shape on the SLVT
implant layer 97/0 in any GDS stops it, and the platform is not installed.
It builds beside the old platform and swaps the folders at the end, and
writes ``MANIFEST`` with each file's MD5 and source.

The SLVT results: no SLVT instance in either level's final netlist and no
SLVT cell or implant shape in either level's final GDS
(``flow/scripts/check_slvt.py`` at ``make final-part`` and
``make final-lane``, and on the hand-off files in ``make handoff``): run
``release-2`` reads 72,295 instances in the partition's netlist and
48,058 in the lane's, none SLVT, and no shape on the SLVT implant 97/0
in either GDS.
