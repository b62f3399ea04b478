# Oroblanco-MLSE

Oroblanco-MLSE is the upstream burst-mode Volterra MLSE equalizer lane of a
50G-PON OLT, in ASAP7 without the SLVT mask, at 800 MHz.
It takes 64 six-bit samples a cycle and returns 64 hard decisions a cycle.
The top level `mlse_lane` holds the shared units and four copies of the
partition `mlse_part`, each with ten radix-4 Viterbi engines on a 4-state
trellis whose targets come from a per-ONU Volterra kernel.
An LMS unit refines each ONU's kernel from decision-directed errors.

![mlse_lane after routing](doc/images/mlse_lane_route.png)

The partition `mlse_part` is signed off: rebuilt from the committed files
on a new machine (`part-flow-6`, commit `190341d`), its whole sign-off
run with the release bars (`part-signoff-7`) ends with SIGNOFF PASS, 28
checks, with `signoff/pending` empty, and every figure equal to the
earlier build's (`part-signoff-6`, `part-release-2`).

The top level `mlse_lane` takes words with gaps inside a burst (design
review R17): a burst runs from `smp_burst_start` to `smp_burst_end`,
windows and decisions advance on valid words only, and `dec_valid`
repeats the input's valid pattern 122 cycles later.
Its signed-off layout is `lane-flow-7`: the whole sign-off run
`lane-signoff-5` (commit `7856dd6`) ends with SIGNOFF PASS, 29 checks,
flat timing of both levels is met in both modes at every corner
(`flat-timing-3`), and its hand-off views are `handoff-2`.
The committed flow no longer builds that layout exactly: the scan chains
of each band now keep each clock gate's flops together (`4770729`), and
the stage `eco_skew` (`6c0ddb4`) delays port registers that the tree
leaves more than 55 ps early.
Its build `lane-flow-8` (47,958 placed cells against 53,106, setup
+105.1 ps at SS) failed its whole sign-off run `lane-signoff-6` on one
port register (79.5 ps of port skew at SS); after `eco_skew`, the run
`lane-signoff-7` had passed every check that had ended when the machine
was shut down during its DRC, and it has no verdict.
Flat timing of that layout misses hold at FF by 11.0 ps on the top
level's input paths (`flat-timing-4`).
The build folder of every run up to 2026-12-21 was lost with that
machine.
On the new machine the partition is rebuilt and signed off
(`part-flow-6`, `part-signoff-7`), and the top level's rebuild
`lane-flow-9` (commit `190341d`) ran through its second repair round
(SS setup +26.7 ps, FF hold +4.4 ps, 1,183 router markers); its clean-up
round, finish and sign-off have not run.

## Targets and results

The partition's figures come from its whole sign-off run `part-signoff-7`
(commit `190341d`, release bars).
The top level's bench figures come from the function runs of the gap
RTL (CI dry run `ci-dry-4`, commit `16452cb`); its layout figures from
its whole sign-off run `lane-signoff-5` (commit `7856dd6`) on the
layout of `lane-flow-7`.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Decisions a cycle | at least 64 | 64.00 on the sustained workload without gaps | bench `workload` |
| Decisions a valid word, at the line rate with gaps | 64 | 64.00 | bench `gaps_line_rate` |
| Burst switch | at most 12 cycles | 10, with gaps in the switch's cycles | bench `workload`, `gaps_edges`, `BSW.MAX` |
| Output latency | constant | 122 cycles on every word, gaps included | every bench run |
| Partition setup and hold, every mode and corner | slack at least 0 | setup +52.0 ps, hold +5.3 ps (FF), output hold +59.6 ps | run `part-signoff-7` |
| Partition clocks, electrical, DRC, LVS, equivalence, gate-level runs | clean | clean | run `part-signoff-7` |
| Partition static IR drop | 0.5% | VDD 0.252% (1.76 mV), VSS 0.239% at 58.64 mW | run `part-signoff-7` |
| Top-level routing | clean | 0 router markers after the ECO's whole route, the second round and the clean-up (325 in `lane-flow-6`) | run `lane-flow-7` |
| Top-level setup and hold, every mode and corner | slack at least 0 | setup +46.9 ps (func, SS); hold +2.7 ps (FF), +11.0 ps (TT), +9.6 ps (SS) | run `lane-signoff-5` |
| Top-level clocks | port skew at most 62.5 ps, clock slew at most 60 ps | port skew 51.1 ps, clock slew 38.8 ps; 16 of 16 | run `lane-signoff-5` |
| Top-level electrical | slew at most 320 ps | 0 pins over; 13 of 13 | run `lane-signoff-5` |
| Top-level static IR drop | 2.5% | 2.40% (16.8 mV) worst rail at 272.16 mW | run `lane-signoff-5` |
| Top-level DRC and LVS | clean | DRC clean on the 337 of 1,682 windows that sign-off draws; LVS clean | run `lane-signoff-5` |
| Flat timing, both levels | slack at least 0 | met in both modes at SS, TT and FF: setup +46.9 ps (func, SS), hold +2.2 ps (func, FF), shift hold +6.4 ps (FF) | `flat_timing.tcl` sessions of `make flat-timing`, run `flat-timing-3` |
| Outline | at most 165,060 um2, fixed at RTL freeze | 574.560 x 287.280 um (165,059.6 um2); scan shift 40 of 40 chains | `make check-final-lane`, `make check-scan-lane`, run `lane-flow-7` |
| SLVT instances and cells | none | 0 in both levels' hand-off netlists and GDS | `check_slvt.py` in `make handoff`, run `handoff-2` |
| Coverage | 90% lines and branches | top 99.06/97.13%, partition 100/100% | CI dry run `ci-dry-4` (commit `16452cb`) |
| Mutants | 26 of 30, 14 of 20 control | top 27 of 30 and 14 of 20, partition 27 of 30 and 17 of 20 | CI dry run `ci-dry-4` (commit `16452cb`) |
| Top-level cells | 12,000 planned, 36,000 ceiling | 34,927 synthesized, 53,106 placed | run `lane-signoff-5` |

Runs are recorded in `runs/runs.csv` with the commit of each; a record
of each run that decided something is in `runs/`.
The latest recorded sign-off figures are in `runs/signoff.csv`: the
partition's from `part-signoff-6`, the top level's from `lane-signoff-6`
(the `lane-flow-8` layout, which failed on port skew).
Memory timing and power rest on typical-only views with a 10% derate, so
those figures are estimates.

## Open items

- The committed flow's top level is not signed off: its build
  `lane-flow-8` failed `lane-signoff-6` on port skew, the run after the
  fix (`lane-signoff-7`) has no verdict, and flat timing of that layout
  misses hold at FF by 11.0 ps on the top level's input paths
  (`flat-timing-4`; hand-off flat timing `handoff-3`, -2.4 ps).
  Its rebuild `lane-flow-9` stopped in the clean-up round at the end of
  a session; make resumes it at `eco_clean`.
  The flat SDC counts input budgets from the register nearest the mean
  of all flat registers, the partitions' included, which arrive earlier
  than the top level's. Since `190341d` the top level's repair stages
  time clk input hold from that flat reference (`lane::flat_input_hold`,
  with the partition's register count and mean clock latency from its
  views); no layout built with it has been signed off yet.
- `make signoff`, the release run from a clean checkout, has not
  completed. Run `release-1` (a clean clone of `084bfa9`) rebuilt the
  partition byte for byte up to its placement; its clock tree database
  differs from the signed-off one in the places of three hold buffers,
  with every report of the stage equal; its route was killed by the
  kernel's out-of-memory killer while paused beside the top level's
  sign-off, and the run was stopped. Its steps take about 11 hours one
  after another, more than a session's working window of six.
- The build folder with every database, report and hand-off view up to
  2026-12-21 was lost with the machine; the figures in the table stand
  in the run records and in `runs/signoff.csv`.
- Each repair round's route moves hold by several ps: the ECO repairs
  hold with a margin of 12 ps on the route stage's wires, and after its
  whole route FF hold reads -13.1 ps in `lane-flow-8` (-9.6 ps in
  `lane-flow-7`), since the clock nets are routed again too. Keeping the
  clock wires in that route is the next step; it has not run.
- `eco_hold`'s buffer path (one delay buffer in front of each hold
  endpoint below 2 ps) has not run since its naming fault was fixed
  (`f605eac`); in `lane-flow-8` no endpoint was below 2 ps.
- The spine repeater chains for the target broadcast exist in the
  placement script behind `LANE_SPINE_REPEATERS` and are off; the ECO
  repairs slew on the routed top instead.
- Review finding R24: the end flag is an input that the requirements do
  not name; the specification records it as a change of the plan's
  interface.
- Mutants that survive are explained by analysis in the verification
  document; lane mutants 18 and 96 (earlier 97) are equivalent at the
  ports, and no test catches them. The top level's control mutants are
  caught at exactly the bar (70%, 14 of 20).
- The DRC figure rests on the 337 of 1,682 windows that sign-off draws;
  the flow's router reports 0 markers on the whole die.

## Using the repository

You need the tools installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3.11
with numpy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (the test command), five streams side by side on the machine's cores |
| `make setup` | the run-time ASAP7 platform without SLVT cells, in `build/platform` |
| `make synth-part`, `make synth-lane` | synthesis of each level |
| `make place-part`, `make place-lane` | floorplan, power grid, scan and placement |
| `make final-part`, `make views-part` | the partition's clock tree, routing, ECO, GDS and views |
| `make signoff-part` | the partition's whole sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make final-lane` | the top level's clock trees, routing, ECO and GDS on the partition's final views |
| `make signoff-lane` | the top level's whole sign-off run, after the partition's |
| `make flat-timing` | flat timing of the lane from both levels' sign-off outputs, both modes, SS, TT and FF |
| `make handoff` | the hand-off views of both levels, their read-backs and manifest, in `build/handoff` |
| `make signoff` | the release run: every level from a clean checkout, the views, both whole sign-off runs and the project's checks, with a one-line verdict |
| `make check-fp-part`, `make check-fp-lane`, `make check-final-lane` | floorplan, keep-out, channel and scan checks |
| `make check-scan-part` | shifts a pattern through every partition chain |
| `make check-part-unit` | the partition unit bench |
| `make check-fourstate` | four-state simulation; no control output unknown after reset |
| `make check-slvt` | no SLVT cell in any netlist or GDS built so far |
| `python3 model/gen_vectors.py` | regenerates the bench cases in `tests/cases` |

`build/` holds every generated file and is not committed.
Stages restart when the content of their inputs changes.
`make final-lane` builds every result from the committed files.

## Documents

- `doc/spec.rst`: the specification, with sizes, floorplan and RTL freeze.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and their state.
- `doc/verification.rst`: the model, the bench, its cases, coverage,
  mutants, the four-state check and the scan shift test.
- `runs/`: the table of runs and a record of each run that decided
  something.
