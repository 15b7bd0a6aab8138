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

The picture is the routed top of release 1.1 (commit fc02a36, run release-1.1, `final.def` sha256
b466af65f345), drawn by `scripts/picture_top.tcl` (`make picture-top`) with the M8 and M9 supply mesh
hidden.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model.rst](doc/model.rst),
the notes for the chip's integration in [doc/integration.rst](doc/integration.rst) with the pin order in
[doc/pin_order.rst](doc/pin_order.rst), and the layout runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

The figures come from `make signoff` on a clean checkout of commit fc02a36 with an empty HOME (run
release-1.1, with `--record`), unless a row names another run. **Release 1.1 is not signed off**: both levels pass every check that the sign-off command can run
on the specification's limits, and stand open (SIGNOFF OPEN) only on power, IR drop and the top's level
check, which it cannot run on them. Their stand-in runs pass at both levels, and every own check passes.
Power and IR drop rest on a stand-in run because the sign-off command refuses the specification's
`macro_mw` of 0 (`signoff/pending`), and figures through the SRAM macros rest on their typical-only
timing views; both are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, power and ir open on the tool's refusal of `macro_mw` = 0 | release-1.1 | fc02a36 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; power, ir and levels open on the tool's refusal of `macro_mw` = 0 | release-1.1 | fc02a36 |
| Core clock, partition, every mode, SS to FF | 900 ps | setup +47.2 ps at SS, hold +6.3 ps at FF | release-1.1 | fc02a36 |
| Core clock, top, every mode, SS to FF | 900 ps | setup +7.5 ps at SS, hold +9.2 ps at FF (sign-off); flow +13.2 ps and +10.6 ps | release-1.1 | fc02a36 |
| Flat timing across the hierarchy, every mode | 900 ps (shift 10 ns) | setup +3.4 ps at SS and +190.8 ps at FF, hold +21.3 ps at SS and +9.5 ps at FF | release-1.1 | fc02a36 |
| Fabric and TAP clocks | 2.5 ns, 10 ns | met at both levels in every mode | release-1.1 | fc02a36 |
| Loads and stores per 1000 cycles | at least 1980 and 990 | 2000 and 1000 (`+test=throughput`) | release-1.1 | fc02a36 |
| Load latency | at most 7 cycles | 6, or 7 after one lost arbitration (bench assertion) | release-1.1 | fc02a36 |
| Mutants caught, all modules and control | at least 85% and 70% | partition 100% and 95% (survivor 96), top 100% and 95% (survivor 99) | release-1.1 | fc02a36 |
| Coverage of lines and branches | at least 90% | partition 100% and 98.9%, top 99.2% and 96.4% | release-1.1 | fc02a36 |
| Clock skew, ungated registers | at most 35 ps | partition 14.8 ps at SS and 17.3 ps at FF; top 34.3 ps at SS and 26.2 ps at FF | release-1.1 (own checks) | fc02a36 |
| Clock skew, all registers | at most 50 ps | partition 20.6 ps at SS and 22.6 ps at FF; top 34.3 ps at SS and 27.1 ps at FF | release-1.1 (own checks) | fc02a36 |
| Partitions' clock pins at the top | within 5 ps | 0.6 ps at SS, 1.0 ps at FF | release-1.1 (own checks) | fc02a36 |
| Top die | square | 510.708 x 510.708 um (260,823 um2, goal at most 261,000) | release-1.1 | fc02a36 |
| Partition outline | 2:1 at 62% | 240.35 x 121.50 um (29,203 um2, goal at most 29,500) | release-1.1 | fc02a36 |
| SLVT share of cells | at most 25% | partition 0.00%, top 15.07% | release-1.1 (own checks) | fc02a36 |
| Hold buffers | under 7% of cell area | partition 3.29%, top 2.46% | release-1.1 (own checks) | fc02a36 |
| Scan chains | 40, lengths within 2% | 40 chains of 783 to 785 flops (0.26% apart), all shift with 0 wrong bits | release-1.1 | fc02a36 |
| MBIST | all 96 macros through the TAP | all pass in 2,566 clk cycles; stuck cells set exactly fail bits 53 and 93 | release-1.1 | fc02a36 |
| Macro power for IR drop | 2.5 mW per 256x64, 1.5 mW per other macro | every macro counts its view's 3.12 to 3.19 mW, nothing added (`scripts/check_macro_power.py`) | release-1.1 | fc02a36 |
| Power at the workload's full-load window | (basis of IR drop) | partition 78.0 mW, top 384.8 mW with the four partitions | release-1.1 (stand-in) | fc02a36 |
| Static IR drop at the workload | 0.8% partition, 1.6% top, 2.4% together (3% at 1.25 times) | partition 0.62% (VDD) and 0.49% (VSS); top 1.01% (VDD) and 1.25% (VSS); together 1.87%, and 2.33% at 1.25 times | release-1.1 (stand-in) | fc02a36 |
| Routing layers | top M1 to M7, partition M1 to M6 | top M2 to M7, partition M2 to M6, no router violations, DRC and LVS pass | release-1.1 | fc02a36 |
| Slew, capacitance | 0.32 ns | no pin over at SS, TT or FF at either level | release-1.1 | fc02a36 |
| Cells | 62,000 per partition, 35,000 top (planned) | 32,232 and 44,376 synthesized; the plan is corrected in the specification | release-1.1 | fc02a36 |

## Release 1.1

Release 1.1 is commit fc02a36, on which `make signoff` ran from a clean checkout with an empty HOME
(run release-1.1, runs/release-1.1.rst). What changed since release 1.0:

- Power basis: the specification's limits count each macro at its view's power alone, which already
  charges 3.18 mW a macro of clock energy, and take activity over the workload's full-load window, which
  the bench now prints. `scripts/check_macro_power.py` holds every macro at or above the specification's
  figure. The sign-off command refuses the limits' `macro_mw` of 0, so a stand-in run without those lines
  gives power and IR drop (`make standin-power-part`, `make standin-power-top`; runs/power-basis.rst).
- Top power grid: the third grid, with an M7 pair on each partition's centre line (runs/top-grid.rst).
  On the new basis the top's IR drop and the share-out of both levels are within their limits.
- Top clock tree: the row clock gates on SLVT (runs/top-clock-skew.rst), and the four partitions' clock
  pins on one balanced branch, within 1 ps of each other where they were 29 ps apart
  (runs/top-partition-clocks.rst).
- Top fill: decap cells first, which takes the routed top from 3.7 to 0.5 million cells, so that the
  sign-off runs its tools side by side (runs/release-1.1.rst, tools/README.rst).
- `make signoff` runs the partition's sign-off beside the top's layout and the own checks, then the
  top's on 12 jobs, and takes about two hours here (see Building and testing).
- Tests: the bench catches mutant survivors 15, 97 and 104, and review rows B2 and B4 argue why 96 and
  99 show at no port (runs/mutant-survivors.rst). The west edge order is specified in the interface
  document and the pin order check holds the routed top to it. The flow check lifts every case analysis
  the timer holds, the top frees `scan_mode` once, and CI also runs the view check's cases and the IR
  estimate's cases.
- The IR estimate of the top is a committed script (`make ir-estimate`, runs/ir-estimate.rst).

Open in release 1.1: power, IR drop and the top's level check stand open on the sign-off command's
refusal of the specification's `macro_mw` of 0 (`tool:` rows in `signoff/pending`); their stand-in
runs pass. The release bars (`signoff run --release`) were therefore not run. The rest is listed under
Status.

## Release 1.0

Release 1.0 is commit f569666, the commit on which `make signoff` ran from a clean checkout (run
release-signoff). **Release 1.0 is not signed off.** The partition passes, with its release run, and the
top fails only on its static IR drop, so the top's release run was not made. Open, with their best
figures:

- The top's static IR drop: 4.53% on VDD and 3.96% on VSS against 1.6%, on the second grid (the first
  read 18.1%). The sign-off draws each partition's current at its centre line on every M6 supply strap,
  and the 0.288 um strap runs from there to the nearest M7 joints lose most of the 31.7 mV. The spine
  reads 1.50%. The next grid places joints on the partitions' centre lines and widens the partition's
  supply straps (runs/top-grid.rst, specification Power and IR drop).
- The share-out check of both levels: 5.14% against 2.4%, which closes with the top's drop.
- Flat timing at SS failed at f569666 on the partition's reset bypass (-40.7 ps), which is proved inert
  outside scan. The flat script of 9b7f208 carries the partition's exception past the top's bound on
  `rst_n`, and then reads +3.6 ps. `make signoff` at f569666 itself still reports the failure.

Later commits add the top's LEF and Liberty views and their check, the pin order table and its check,
the MBIST run-time measurement, the floorplan checks in `make signoff`, the flat timing mend, and the
documents. From 83f969c on, the top has its third power grid, and from a198e54 its row clock gates are SLVT cells,
so its layout differs from the release's (run run4-signoff above); the partition's layout is unchanged.

`make handoff` builds, for both levels, the GDS (`build/l1d_part/6_final.gds`, `build/l1d_top/final.gds`),
the LEF, the Liberty views at SS, TT and FF, the netlists with and without supply pins, the SPEF at each
corner, the SDC of each mode (`func`, `shift`, `mbist`) and the west-edge pin list, and checks each
level's Liberty against its routed layout. doc/integration.rst names every file.

## Status

Closed:

- Every check that the sign-off command can run on the specification's limits passes at both levels
  (runs/excerpts/l1d_part-signoff-release-1.1.txt, runs/excerpts/l1d_top-signoff-release-1.1.txt):
  timing in every mode at SS, TT and FF, clocks, DRC, LVS, routing, equivalence, electrical, crossings,
  bench, coverage and mutants. Flat timing across both levels passes.
- Static IR drop and its share-out on the specification's power basis, in the stand-in runs: top 1.01% on VDD and 1.25%
  on VSS against 1.6%, both levels together 1.87% against 2.4% (2.33% against 3% at 1.25 times), on the
  third grid (runs/release-1.1.rst, runs/power-basis.rst). On the first basis the same grid read 1.95%.
- Macro power: every macro counts at least the specification's figure (`make macro-power-part`,
  `make macro-power-top`), and the check fails on a doctored table (`make macro-power-cases`).
- The partitions' clock pins arrive within 0.6 ps at SS and 1.0 ps at FF (runs/top-partition-clocks.rst),
  and the top's registers spread over 34.3 ps at SS and 27.1 ps at FF (34.3 and 26.2 ps ungated).
- `make signoff` takes about two hours on 15 cores, the top's sign-off 51 minutes with 13.6 jobs busy on
  average (2 hours 38 minutes and 3.2 jobs in run4-signoff); see Building and testing.
- The west edge order is specified, and the pin order check holds the routed top to it.
- CI passes from a clean clone with an empty HOME at commit 12cab82 (25 steps, 28.0 minutes). Against
  fc02a36 it adds documents, run records, the sign-off's time-outs and comments, and folds two copies
  each in the clock tree and pin order checks into one procedure with unchanged verdicts; its routed
  top has release 1.1's DEF (check-pin-order). The commit after it changes only this README.

Open (the `tool:` rows of `signoff/pending`, the rest listed as known weaknesses):

- Power, IR drop and the top's level check, at both levels, on signoff 1.6d's refusal of the
  specification's `macro_mw` of 0. The stand-in runs give the figures above; nothing is signed off
  until the command takes the limits.
- Mutant survivors 96 (partition) and 99 (top) of the control draw: no port shows them, and review rows
  B2 and B4 give the argument. A test for 99 needs the ready rule for an invalidate that waits behind the
  kill queue's backpressure written into the interface document first.
- Thin margins: the top's sign-off setup at SS is +7.5 ps and flat timing's +3.4 ps, both on input paths
  of the store and fill requests (+18.4 and +14.7 ps in run4-signoff); the top's ungated registers keep
  0.7 ps of their 35 ps bound at SS.
- The sign-off's clock skew figure of the top, which has no bound, reads 70.8 ps; the lockup latches
  come last (runs/release-1.1.rst). run3-signoff's sinks were not kept, so its 51.7 ps is not explained.
- The LSU's own layout has not been compared with the specified west edge order.
- The grid script's offset for the M8 and M9 mesh is not honoured the same way by the layout tool as by
  OpenROAD, and the flow check applies no OCV derate to slew.
- The IR estimate's option that scales a group of layers' resistance has not been tried on a real
  analysis, and no case runs its failure on a missing voltage map.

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
    make signoff    # both levels to GDS and hand-off views, each level's sign-off and power stand-in,
                    # the floorplan checks, the own checks and flat timing (SIGNOFF_RECORD=--record)
    make ir-estimate   # the top's static IR drop in OpenROAD, on a named sign-off run's power
    make model      # the protocol models, outside CI

CI fails on an unconstrained endpoint or a constraint that matches nothing (the early sign-off of each
level), on an illegal macro, an unconnected supply, an unrouted net, a router violation, negative slack
that `signoff/pending` does not list, or a pin over its slew or capacitance limit
(`scripts/check_flow.tcl`), on a difference found by equivalence, on the floorplan and scan chain
targets, and on a pin order table that differs from the routed top's, or whose pins or west edge order
differ from those that the interface document specifies.

`make signoff` took about two hours on this machine's 15 cores and 48 GB (run release-1.1): two minutes of
builds, the partition's sign-off and stand-in (46 minutes) beside the top's layout, hand-off views and
own checks (14 minutes), then the top's sign-off (51 minutes) and its stand-in (25 minutes).
The partition's sign-off runs on four jobs and the top's on 12; the top's sign-off process itself held
about 18 GB. On a machine 2.5 times slower expect about five hours, which fits in a session; each
level's time-out allows that with a third to spare (tools/README.rst, Sign-off time).
