# Oroblanco-MLSE

Oroblanco-MLSE is the upstream burst-mode Volterra MLSE equalizer lane of a
50G-PON OLT, in ASAP7 without the SLVT mask, at 800 MHz.
It takes 64 six-bit samples a cycle and returns 64 hard decisions a cycle.
The top level `mlse_lane` holds the shared units and four copies of the
partition `mlse_part`, each with ten radix-4 Viterbi engines on a 4-state
trellis whose targets come from a per-ONU Volterra kernel.
An LMS unit refines each ONU's kernel from decision-directed errors.

![mlse_lane after routing](doc/images/mlse_lane_route.png)

Neither level is signed off. Sign-off's `size` check allows 1.5 times
the requirements' planned cells in the synthesized netlist, buffers and
tie cells aside, and both levels miss it: the partition holds 58,551
cells against 34,500, and the top level 32,583 against 18,000. Each
miss stands as a row in `signoff/pending`, so each level's whole
sign-off run ends SIGNOFF OPEN while the rows stand.

The release run `release-2` (`make signoff` on a clean clone of commit
`7a86bee`) builds both levels to GDS, the hand-off views, both sign-off
runs and the project's checks in 5 hours. Every step and check passes,
and its last line reads NOT PASSED because both levels are OPEN.
The partition `mlse_part` passes every other check of its whole sign-off
run (SIGNOFF OPEN, 26 passed, open on `size` alone).

The top level `mlse_lane` takes words with gaps inside a burst (design
review R17): a burst runs from `smp_burst_start` to `smp_burst_end`,
windows and decisions advance on valid words only, and `dec_valid`
repeats the input's valid pattern 122 cycles later.
Its layout passes every other check of its whole sign-off run (SIGNOFF
OPEN, 27 passed, open on `size` and on `levels`, which follows the
partition's open run).
The release's layouts equal those of `part-flow-7` and `lane-flow-11` in
every figure that the flow prints, and its sign-off figures equal those
of `part-signoff-8` and `lane-signoff-11`.
Flat timing is met in both modes at SS, TT and FF, with the clock gates
open in shift mode, both on sign-off's outputs and on the hand-off files
alone (worst hold +4.9 ps at FF).

## Targets and results

Every figure below comes from the release run `release-2` (commit
`7a86bee`): the bench, coverage and mutant figures from its two sign-off
runs, the layout figures from the same runs on the layouts that it built.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Decisions a cycle | at least 64 | 64.00 on the sustained workload without gaps | bench `workload` |
| Decisions a valid word, at the line rate with gaps | 64 | 64.00 | bench `gaps_line_rate` |
| Burst switch | at most 12 cycles | 10, with gaps in the switch's cycles | bench `workload`, `gaps_edges`, `BSW.MAX` |
| Output latency | constant | 122 cycles on every word, gaps included | every bench run |
| Partition setup and hold, every mode and corner | slack at least 0 | setup +52.0 ps, hold +5.3 ps (FF) | run `release-2` |
| Partition clocks, electrical, DRC, LVS, equivalence, gate-level runs | clean | clean | run `release-2` |
| Partition static IR drop | 0.5% | VDD 0.252% (1.76 mV), VSS 0.239% at 58.64 mW | run `release-2` |
| Top-level routing | clean | 0 router violations after the clean-up's whole route and the last repairs | run `release-2` (`make final-lane`) |
| Top-level setup and hold, every mode and corner | slack at least 0 | setup +65.6 ps at the registers, +34.1 ps at the outputs (func, SS); hold +6.3 ps (FF), +14.4 ps (TT), +25.0 ps (SS) | run `release-2` |
| Top-level clocks | port skew at most 62.5 ps, clock slew at most 60 ps | port skew 48.3 ps, clock slew 43.4 ps; 16 of 16 | run `release-2` |
| Top-level electrical | slew at most 320 ps | 0 pins over; 13 of 13 | run `release-2` |
| Top-level static IR drop | 2.5% | VDD 2.42% (16.9 mV), VSS 2.13% at 271.93 mW | run `release-2` |
| Top-level DRC and LVS | clean | DRC clean on the 337 of 1,682 windows that sign-off draws; LVS clean | run `release-2` |
| Flat timing, both levels | slack at least 0 | met in both modes at SS, TT and FF: setup +56.0 ps (func, SS), hold +4.9 ps (FF, both modes); 93,180 hold endpoints, every scan `SI` timed | `make flat-timing` and the hand-off's flat run in `release-2` |
| Outline | at most 165,060 um2, fixed at RTL freeze | 574.560 x 287.280 um (165,059.6 um2); scan shift 40 of 40 chains | `make check-final-lane`, `make check-scan-lane` in `release-2` |
| SLVT instances and cells | none | 0 in both levels' final netlists (48,058 and 72,295 instances) and GDS | `check_slvt.py` in `make final-lane` and `make final-part`, run `release-2`, hand-off files included |
| Coverage | 90% lines and branches | top 99.06/97.13%, partition 100/100% | run `release-2`; CI dry run `ci-dry-7` |
| Mutants | 26 of 30, 14 of 20 control | top 27 of 30 and 14 of 20, partition 27 of 30 and 17 of 20 | run `release-2`; CI dry run `ci-dry-7` |
| Partition cells | 23,000 planned; the `size` check allows 34,500 synthesized, buffers and ties aside | missed: 58,551 synthesized without buffers and ties (63,101 in all), 72,289 placed | run `release-2` |
| Top-level cells | 12,000 planned; the `size` check allows 18,000 synthesized, buffers and ties aside | missed: 32,583 synthesized without buffers and ties (34,927 in all), 48,051 placed | run `release-2` |
| Lane cells | about 104,000 placed | 287,331 synthesized, 337,207 placed (four partitions and the top level) | run `release-2` |

Runs are recorded in `runs/runs.csv` with the commit of each; a record
of each run that decided something is in `runs/`.
The latest recorded sign-off figures are in `runs/signoff.csv`: the
partition's from `part-signoff-8`, the top level's from `lane-signoff-11`.
Memory timing and power rest on typical-only views with a 10% derate, so
those figures are estimates.

## Open items

- Both levels miss sign-off's `size` check, and neither is signed off
  while its row in `signoff/pending` stands. The partition's ten
  engines' branch-metric units (2,618 cells an engine) and ACS units
  (1,867), and the top level's `lms` (8,868) and `wdist` (5,200), hold
  most of the cells (the specification, Size). The lane is not
  redesigned to shrink.
- The partition's timing view gives each output one arc, the longest
  path's, so the top level's sessions and sign-off read hold on paths
  from partition outputs up to about 21 ps higher than flat timing.
  `eco_hold` holds such endpoints to 26 ps by the view; flat timing is
  the judge of them.
- A top-level sign-off run that overlaps the partition's reads no
  partition report: `lane-signoff-10` failed `levels` and left the
  partitions out of its power. Run the two one after the other, as
  `make signoff` does.
- The release run takes 5 hours on 15 cores. Its last line stays NOT
  PASSED while the `size` rows stand.
- Function-mode setup from the hand-off files reads 12.4 ps lower at TT
  and 6.5 ps lower at FF than flat timing on sign-off's outputs, on the
  output `scan_out[34]`: the hand-off SDC counts output budgets from the
  register nearest the mean clock arrival of the top level's own
  registers, flat timing from the one nearest the mean of all registers.
- The detailed router stops on pins without access point (DRT-1231)
  when an incremental route tears up wires that it kept: twice in
  `eco_fix` and twice in the first clean-up of `lane-flow-9`, which then
  ended at 1,183 and 1,283 markers. The clean-up now routes every signal
  net again above 100 markers; the second round's incremental route
  still keeps the stop-and-retry path.
- Each repair round's route moves hold by several ps, since the nets
  around the changed ones are routed again.
- The spine repeater chains for the target broadcast exist in the
  placement script behind `LANE_SPINE_REPEATERS` and are off; the ECO
  rounds repair slew on the routed top instead.
- Review finding R24: the end flag is an input that the requirements do
  not name; the specification records it as a change of the plan's
  interface.
- Mutants that survive are explained by analysis in the verification
  document; lane mutants 18 and 96 (earlier 97) are equivalent at the
  ports, and no test catches them. The top level's control mutants are
  caught at exactly the bar (70%, 14 of 20).
- The DRC figure rests on the 337 of 1,682 windows that sign-off draws;
  the flow's router reports 0 violations on the whole die.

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
| `make flat-timing` | flat timing of the lane from both levels' sign-off outputs, both modes, SS, TT and FF; in shift mode `scan_en`'s leaf loads are held at 1 and the clock gates stay open |
| `make check-flat-shift-selftest` | on a test netlist, the port's shift case leaves a gated flop's `SI` untimed and fails; the leaf pins' case times it |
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
