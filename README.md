# Chuckwalla-L1D

Chuckwalla-L1D is the 128 KB level-one data cache of our mainframe core, built in ASAP7 for a
900 ps core clock at the slow corner (0.63 V, 100 C). It is 8-way set associative with 256 sets of
64-byte lines, store-through to L2, with SECDED on the data and parity on the tags. It serves two
loads and one store every cycle. The design has two levels: the top `l1d_top`, which holds the port
pipeline, arbiter, tags, pseudo-LRU state, fill and invalidate handling, the AHB-Lite registers, the
TAP and the MBIST control, and the partition `l1d_part`, which holds two sub-banks of data macros with
correction, merge and the pending-store queue, and is hardened once and placed four times. There are
96 SRAM macros, full scan in 40 chains and March C- MBIST on every macro.

![Routed top: the four partitions in the corners, the tag macros and the top's logic in the spine](doc/images/l1d_top.png)

The picture is the routed top of releases 1.1 and 1.2 (`final.def` sha256 b466af65f345, run
release-1.2 at commit cb11312), drawn by `scripts/picture_top.tcl` (`make picture-top`) with the M8 and
M9 supply mesh hidden.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model.rst](doc/model.rst),
the notes for the chip's integration in [doc/integration.rst](doc/integration.rst) with the pin order in
[doc/pin_order.rst](doc/pin_order.rst), and the layout runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

The figures come from `make signoff` on a clean checkout of commit cb11312 with an empty HOME (run
release-1.2, with `--record`), unless a row names another run. **Release 1.2 is signed off: both levels
give SIGNOFF PASS** on the specification's limits, and every own check passes. The release bars (`signoff run --release`) pass at both levels.
Power, IR drop and every figure through the SRAM macros rest on the macros' typical-only views, so they
are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | release-1.2 | cb11312 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | release-1.2 | cb11312 |
| Release bars (`signoff run --release`) | pass | SIGNOFF PASS at both levels (partition 29 checks, top 30) | release-1.2 | cb11312 |
| Core clock, partition, every mode, SS to FF | 900 ps | setup +47.2 ps at SS, hold +6.3 ps at FF | release-1.2 | cb11312 |
| Core clock, top, every mode, SS to FF | 900 ps | setup +7.5 ps at SS, hold +9.2 ps at FF | release-1.2 | cb11312 |
| Flat timing across the hierarchy, every mode | 900 ps (shift 10 ns) | setup +3.4 ps at SS and +190.8 ps at FF, hold +21.3 ps at SS and +9.5 ps at FF | release-1.2 | cb11312 |
| Fabric and TAP clocks | 2.5 ns, 10 ns | met at both levels in every mode | release-1.2 | cb11312 |
| Loads and stores per 1000 cycles | at least 1980 and 990 | 2000 and 1000 (`+test=throughput`) | release-1.2 | cb11312 |
| Load latency | at most 7 cycles | 6, or 7 after one lost arbitration (bench assertion) | release-1.2 | cb11312 |
| Mutants caught, all modules and control | at least 85% and 70% | partition 100% and 95% (survivor 96), top 100% and 100% | release-1.2 | cb11312 |
| Coverage of lines and branches | at least 90% | partition 100% and 98.9%, top 99.2% and 96.6% | release-1.2 | cb11312 |
| Clock skew, ungated registers | at most 35 ps | partition 14.8 ps at SS and 17.3 ps at FF; top 34.3 ps at SS and 26.2 ps at FF | release-1.2 (own checks) | cb11312 |
| Clock skew, all registers | at most 50 ps | partition 20.6 ps at SS and 22.6 ps at FF; top 34.3 ps at SS and 27.1 ps at FF | release-1.2 (own checks) | cb11312 |
| Partitions' clock pins at the top | within 5 ps | 0.6 ps at SS, 1.0 ps at FF | release-1.2 (own checks) | cb11312 |
| Top die | square | 510.708 x 510.708 um (260,823 um2, goal at most 261,000) | release-1.2 | cb11312 |
| Partition outline | 2:1 at 62% | 240.35 x 121.50 um (29,203 um2, goal at most 29,500) | release-1.2 | cb11312 |
| SLVT share of cells | at most 25% | partition 0.00%, top 15.07% | release-1.2 (own checks) | cb11312 |
| Hold buffers | under 7% of cell area | partition 3.29%, top 2.46% | release-1.2 (own checks) | cb11312 |
| Scan chains | 40, lengths within 2% | 40 chains of 783 to 785 flops (0.26% apart), all shift with 0 wrong bits | release-1.2 | cb11312 |
| MBIST | all 96 macros through the TAP | all pass in 2,566 clk cycles; stuck cells set exactly fail bits 53 and 93 | release-1.2 | cb11312 |
| Macro power for IR drop | 2.5 mW per 256x64, 1.5 mW per other macro | every macro counts its view's 3.12 to 3.19 mW, nothing added (`scripts/check_macro_power.py`) | release-1.2 | cb11312 |
| Power at the workload's full-load window | (basis of IR drop) | partition 78.0 mW, top 384.8 mW with the four partitions (sign-off) | release-1.2 | cb11312 |
| Static IR drop at the workload | 0.8% partition, 1.6% top, 2.4% together (3% at 1.25 times) | partition 0.62% (VDD) and 0.49% (VSS); top 1.01% (VDD) and 1.25% (VSS); together 1.87%, and 2.33% at 1.25 times | release-1.2 | cb11312 |
| Routing layers | top M1 to M7, partition M1 to M6 | top M2 to M7, partition M2 to M6, no router violations, DRC and LVS pass | release-1.2 | cb11312 |
| Slew, capacitance | 0.32 ns | no pin over at SS, TT or FF at either level | release-1.2 | cb11312 |
| Cells | 62,000 per partition, 35,000 top (planned) | 32,232 and 44,376 synthesized; the plan is corrected in the specification | release-1.2 | cb11312 |

## Release 1.3 (way fence)

Release 1.3 adds a way fence to the top as a functional ECO on release 1.2's routed top: `WAY_FENCE` at
AHB offset 0x24 keeps fills out of the ways that it fences, and `ID` [15:8] reads revision 1
(specification, Way fence; interface document, register map). The frozen RTL, scripts and targets are
unchanged; the change is `eco/rtl.patch` and `eco/tb.patch`, which `make eco` applies to a copy and takes
through synthesis and a scripted ECO on the routed database (runs/eco-fence.rst). The partition, the
outline, the pins and their order, and every start cell's place are unchanged.

The ECO adds 389 cells, removes 179, swaps 35 start cells to SLVT in place and moves none, and
reroutes 914 nets, within the specification's goals (450, 0 and 1,200). On a development build of commit
04b4c4d the fenced top's sign-off (`signoff/l1d_top_eco.toml`, a variant of the top that takes its
locked limits, with a `[frozen]` table whose start is release 1.2's routed top) passed every check but
`record`, which had no rows for it yet: setup +8.6 ps at SS, hold +9.2 ps at FF, power 384.8 mW, IR
drop 1.01% and 1.25%, mutants 100% and 100%. The top's own checks pass on it (`make check-eco`), flat
timing reads +4.3 ps of setup at SS, and the equivalence with the patched RTL is proved in two steps.
**Release 1.3's `make signoff` passed**: on a clean checkout of commit b79c5ff with an empty HOME (run
release-1.3, 76 minutes) it gave SIGNOFF PASS for the partition and for the fenced top (`l1d_top-eco`,
30 checks) with the same figures, and every own check passed. Its release bars (`signoff run
--release`) have not been run, so the table above stays release 1.2's.

## Release 1.2

Release 1.2 is commit cb11312, on which `make signoff` ran from a clean checkout with an empty HOME (run
release-1.2, runs/release-1.2.rst). The RTL and the layouts are those of release 1.1. What changed:

- The specification's limits no longer set `macro_mw`, so the sign-off runs power and IR drop itself,
  counting each macro at its view's power and each partition with its own run. The stand-in targets and
  their `tool:` rows are gone, and the IR share check reads the levels' own runs.
- The interface document gives the kill queue's backpressure rule: which ready outputs fall and when,
  the slot that a waiting invalidate takes, and the order of kill notices. The bench's `kill_queue` run
  checks it and catches release 1.1's surviving mutant 99 (runs/kill-queue-rule.rst).
- `make signoff` takes 75 minutes here (124 in release 1.1), the top's sign-off 43.

## Release 1.1

Release 1.1 is commit fc02a36 (run release-1.1, runs/release-1.1.rst). It brought the specification's
power basis, the third top grid, the partitions' balanced clock branch and decap-first fill. Both levels
passed every check that the sign-off command could run and stood open only on power, IR drop and the
top's level check, because its limits set `macro_mw` to 0, which the command refuses. Stand-in runs gave
the power and IR drop figures, and the release bars were not run.

## Release 1.0

Release 1.0 is commit f569666 (run release-signoff, runs/release-signoff.rst). The partition passed with
its release run, and the top failed only on its static IR drop (4.53% on VDD against 1.6%, on the second
grid), so the top's release run was not made.

## Status

Closed: every check of the sign-off command at both levels, on the specification's limits (SIGNOFF PASS,
runs/excerpts/l1d_part-signoff-release-1.2.txt, runs/excerpts/l1d_top-signoff-release-1.2.txt), with
power and IR drop from the sign-off itself, and every own check: flat timing, clock trees, scan shift,
MBIST, four-state reset, exception proofs, views, pin order, IR share and macro power. CI passes from a clean clone with an empty HOME at commit b79c5ff (26 steps, 24 minutes).

Open, and known weaknesses:

- Release 1.3: the release bars have not been run on the fenced top (its clean-checkout `make signoff`
  passed, runs/eco-fence.rst). `make handoff` still writes release 1.2's top; the fenced top's views
  come from `make handoff-eco`. The fenced top's routed netlist is proved
  equal to the patched RTL only in two steps, through the ECO's synthesis, since the one-step proof gave
  no answer. The sign-off's frozen check does not compare decap and filler cells, so only the goal on
  nets rerouted bounds the wiring change below M8.

- Row B4 of the design review: where a fill's tag write takes the slot after a run of kill queue
  backpressure, a load accepted on `ld0` in the invalidate's own slot still hits the invalidated line,
  seven cycles after the invalidate's acceptance, where the interface document used to promise six. The
  document states the exception, and the frozen RTL keeps it.
- Mutant survivor 96 of the partition's control draw has no test, because no port of the top shows it
  (row B2).
- Thin margins: the top's sign-off setup at SS is +7.5 ps and flat timing's +3.4 ps, both on input paths
  of the store and fill requests; the top's ungated registers keep 0.7 ps of their 35 ps bound at SS.
- The sign-off's clock skew figure of the top, which has no bound, reads 70.8 ps, with the lockup
  latches last (runs/release-1.1.rst).
- The LSU's own layout has not been compared with the specified west edge order. The grid script's
  offset for the M8 and M9 mesh is not honoured the same way by the layout tool as by OpenROAD, and the
  flow check applies no OCV derate to slew. The IR estimate's layer scale option and its failure on a
  missing voltage map are untried.
- The slower machine that the time-outs allow for has not been measured.

The RTL is frozen at commit a1bb7cb, the last commit that changed `rtl/`. Later RTL changes need a reason
from a report, a review or a failing test.

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools listed with their versions and
steps in [tools/README.rst](tools/README.rst), and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off. It also needs Verilator, Python 3 with KLayout's
module (`$PYTHON_EXE`), Yosys, GNU make, OpenROAD (for pictures) and the ASAP7 platform under
`$FLOW_HOME`. `make model` needs the Debian package rumur.

## Building and testing

Build products go to `build/`, which should be a link to a folder outside the checkout.

    make test       # what CI runs: bench, coverage and mutants of both levels, the fenced top's bench,
                    # both levels through detailed routing, early sign-off, floorplan, flow and own
                    # checks, equivalence
    make place      # both levels to placement
    make gds-top    # both levels through routing to GDS, the partition's GDS merged into the top's
    make handoff    # GDS, LEF, Liberty, netlists, SPEF, SDC and the west-edge pin order of both levels
    make eco        # the fenced top (release 1.3) from the routed top and eco/*.patch, with its
                    # GDS and hand-off views in build/l1d_top_eco
    make check-eco  # the top's own checks on the fenced top
    make signoff    # what ships: the partition and the fenced top to GDS and hand-off views, the
                    # partition's and the fenced top's sign-off, the floorplan checks, the own checks
                    # of every level and flat timing (SIGNOFF_RECORD=--record)
    make signoff-top-level   # the sign-off of release 1.2's top
    make ir-estimate   # the top's static IR drop in OpenROAD, on a named sign-off run's power
    make model      # the protocol models, outside CI

CI fails on an unconstrained endpoint or a constraint that matches nothing (the early sign-off of each
level), on an illegal macro, an unconnected supply, an unrouted net, a router violation, negative slack
that `signoff/pending` does not list, or a pin over its slew or capacitance limit
(`scripts/check_flow.tcl`), on a difference found by equivalence, on the floorplan and scan chain
targets, and on a pin order table that differs from the routed top's, or whose pins or west edge order
differ from those that the interface document specifies.

Release 1.2's `make signoff` took 75 minutes on this machine's 15 cores and 48 GB (run release-1.2),
when it signed off the partition and the top of release 1.2: two minutes of builds, the partition's sign-off (30 minutes) beside the top's layout, hand-off views and own checks
(12 minutes), then the top's sign-off (43 minutes). The partition's sign-off runs on four jobs and the
top's on 12; the top's sign-off process itself held about 18 GB. On a machine 2.5 times slower expect
a little over three hours; each level's time-out allows that with room to spare (tools/README.rst,
Sign-off time).
