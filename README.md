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

The picture is the routed top of run top-route-3 (layout of commit df943eb), drawn by
`scripts/picture_top.tcl` (`make picture-top`).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model.rst](doc/model.rst)
and the layout runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

The design is **not signed off**. Figures that rest on the SRAM macros' typical-only timing views are
estimates. Open items, each with its figure, are listed in `signoff/pending`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, partition, every mode, SS and FF | 900 ps | sign-off setup +25.3 ps at SS, hold +8.9 ps at FF; SIGNOFF PASS | part-route-3 | 7f679f5 |
| Core clock, top, every mode, SS and FF | 900 ps | sign-off setup 0.0 ps at SS and +209 ps at FF, hold +29.7 ps at SS and +8.5 ps at FF; shift setup +3.4 ns | top-route-3 | b2bd4c5 |
| Core clock, top, placed at SS | within about 5% (-45 ps) | WNS -35.6 ps, TNS -0.09 ns | top-route-3 | df943eb |
| Flat timing across the hierarchy, every mode | 900 ps (shift 10 ns) | setup 0.0 ps at SS and +203.9 ps at FF, hold +25.9 ps at SS and +8.5 ps at FF; shift meets | flat timing on top-route-3 | df943eb |
| Fabric and TAP clocks | 2.5 ns, 10 ns | met at both levels in every mode | part-route-3, top-route-3 | 7f679f5, b2bd4c5 |
| Loads and stores per 1000 cycles | at least 1980 and 990 | 2000 and 1000 (`+test=throughput`) | bench in sign-off | 7f679f5 |
| Load latency | at most 7 cycles | 6, or 7 after one lost arbitration (bench assertion) | bench in sign-off | 7f679f5 |
| Mutants caught | at least 85% | top passes (all drawn mutants caught), partition 96.7% (29 of 30) | sign-off | 7f679f5 |
| Coverage of lines and branches | at least 90% | partition 100% and 98.9%, top passes | sign-off | 7f679f5 |
| Clock skew, ungated registers | at most 35 ps | top 33.6 ps at SS, 22.1 ps at FF; partition 36.3 and 39.5 ps (open) | own-checks-routed | f38e07c |
| Top die | square | 510.7 x 510.7 um | top-route-3 | df943eb |
| Partition outline | 2:1 at 62% | 240.35 x 121.50 um | part-route-3 | 87b07d5 |
| SLVT share of cells | at most 25% | partition 0.00%, top 14.17% (routed) | own-checks-routed | f38e07c |
| Hold buffers | under 7% of cell area | partition 3.94%, top 3.53% (routed) | own-checks-routed | f38e07c |
| Scan chains | 40, lengths within 2% | 40 chains of 783 to 785 flops, 0.26% apart | own-checks-routed | f38e07c |
| Static IR drop, 1.25 times workload | at most 3% (0.8% partition, 1.6% top at 1.0 times) | partition 0.61%; top 18.1% on VDD and 17.3% on VSS (open) | part-route-3, top-route-3 | 7f679f5, b2bd4c5 |
| Routing layers | top M1 to M7, partition M1 to M6 | top M2 to M7, partition M2 to M6, no router violations, DRC and LVS pass | part-route-3, top-route-3 | 7f679f5, b2bd4c5 |
| Cells | 62,000 per partition, 35,000 top (planned) | 32,221 and 45,037 synthesized; the plan is corrected in the specification | sign-off | 7f679f5 |

## Status

Closed:

- The partition signs off: SIGNOFF PASS on its routed layout at commit 7f679f5, all 27 checks in every mode
  at SS, TT and FF, with DRC, LVS, IR drop, equivalence, crossings, coverage and mutants.
- The top's whole sign-off run at commit b2bd4c5 passes 27 checks, among them slack and corners in every
  mode at SS, TT and FF, DRC, LVS, equivalence, crossings, clocks, sdc, constraints, exceptions, routing,
  power, coverage and mutants. Its verdict is SIGNOFF FAIL on IR drop, electrical (four pins over the slew
  limit) and record (no recorded row for the top yet), all listed below; the excerpt is in
  `runs/excerpts/l1d_top-signoff.txt`.
- Both levels are routed to GDS with no router violations. The partition's LEF and its Liberty views for
  SS, TT and FF are each written in a session of their own, and `make handoff` writes the netlists, SPEF,
  SDC and the west-edge pin order of both levels.
- Flat timing across the hierarchy (`scripts/flat_timing.tcl`) meets setup and hold in every mode at SS
  and FF.
- The testbench passes its runs at both levels, with the throughput goal, every design-review case and
  the protocol model cases; coverage and mutant scores pass their bars at both levels.
- The routed netlists of both levels pass the own checks: scan shift through all 40 chains, MBIST through
  the TAP with the exact fail bit for a stuck cell, no unknown control output after reset, the SLVT and
  hold-buffer shares, the chain count and balance, and the floorplan targets. Each own check is seen to
  fail on a bad input in CI.
- The timing exceptions inside one clock have proofs on the routed netlists (`make prove-reset-bypass`,
  `make prove-scan-select`).
- Equivalence of each level's routed netlist with its RTL, proved in CI.

Open (each in `signoff/pending`):

- The partition's ungated register skew is 36.3 ps at SS and 39.5 ps at FF against the 35 ps bound of the
  specification. Timing sign-off passes with it.
- The routed top meets setup at SS with no margin (0.0 ps).
- The top's static IR drop from its bumps is 18.1% on VDD and 17.3% on VSS against 1.6%, worst inside the
  north partitions, so the top's grid does not feed the partitions' supply pins well enough yet; the
  IR-drop share-out check fails with it.
- Four pins of the routed top are over the 0.32 ns slew limit (0.77 ns at SS at worst).
- The top has no row in `runs/signoff.csv`, since its first whole run was not made with `--record`.
- The top's sign-off figures in this README come from the run before these rows were added to
  `signoff/pending`, so its verdict reads FAIL rather than OPEN.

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

    make test       # what CI runs: bench, coverage and mutants of both levels, both levels through
                    # detailed routing, early sign-off, floorplan, flow and own checks, equivalence
    make place      # both levels to placement
    make gds-top    # both levels through routing to GDS, the partition's GDS merged into the top's
    make handoff    # GDS, LEF, Liberty, netlists, SPEF, SDC and the west-edge pin order of both levels
    make signoff    # the sign-off command on each level, then the own checks and flat timing
    make model      # the protocol models, outside CI

CI fails on an unconstrained endpoint or a constraint that matches nothing (the early sign-off of each
level), on an illegal macro, an unconnected supply, an unrouted net, a router violation or negative slack
that `signoff/pending` does not list (`scripts/check_flow.tcl`), on a difference found by equivalence,
and on the floorplan and scan chain targets.
