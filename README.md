# Chuckwalla-L1D

Chuckwalla-L1D is the 128 KB level-one data cache of our mainframe core, built in ASAP7 for a
900 ps core clock at the slow corner (0.63 V, 100 C). It is 8-way set associative with 256 sets of
64-byte lines, store-through to L2, with SECDED on the data and parity on the tags. It serves two
loads and one store every cycle. The design has two levels: the top `l1d_top`, which holds the port
pipeline, arbiter, tags, pseudo-LRU state, fill and invalidate handling, the AHB-Lite registers, the
TAP and the MBIST control, and the partition `l1d_part`, which holds two sub-banks of data macros with
correction, merge and the pending-store queue, and is hardened once and placed four times. There are
96 SRAM macros, full scan in 40 chains and March C- MBIST on every macro.

![Placed top: the four partitions in the corners, the tag macros at the spine's west end](doc/images/l1d_top_placed.png)

The picture is the placed top of run top-place-3 (commit 3b1e102), drawn by `scripts/picture_top.tcl`.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model.rst](doc/model.rst)
and the layout runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

The design is **not signed off**. Figures that rest on the SRAM macros' typical-only timing views are
estimates. Open items, each with its figure, are listed in `signoff/pending`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, partition, SS and FF, every mode | 900 ps | setup +0.2 ps, hold +8.7 ps (routed, sign-off timing) | part-route-2 | 6ffd1ab |
| Core clock, top, SS | 900 ps | placed WNS -91 ps, TNS -1.57 ns; after the clock tree -178 ps, hold +4.0 ps | top-place-3, top-cts-1 | 3b1e102 |
| Fabric and TAP clocks | 2.5 ns, 10 ns | met in the partition; top not timed after routing | part-route-2 | 6ffd1ab |
| Loads and stores per 1000 cycles | at least 1980 and 990 | 2000 and 1000 (`+test=throughput`) | bench | f899f8a |
| Load latency | at most 7 cycles | 6, or 7 after one lost arbitration (bench assertion) | bench | f899f8a |
| Top die | square | 510.7 x 510.7 um | top-place-3 | 3b1e102 |
| Partition outline | 2:1 at 62% | 240.35 x 121.50 um, 62% at the floorplan | partition floorplan | 6ffd1ab |
| SLVT share of cells | at most 25% | partition 1 of 37,967 cells, top 7.07% (placed) | check_shares in top-place-3 | 3b1e102 |
| Hold buffers | under 7% of cell area | partition 5.05% | part-route-1 | b8012e8 |
| Scan chains | 40, lengths within 2% | 40 chains of 783 to 785 flops, 0.26% apart | check_chains | f5d4d3b |
| Static IR drop, 1.25 times workload | at most 3% (0.8% partition, 1.6% top at 1.0 times) | partition 0.58% at 1.0 times; top not run | part-route-1 | b8012e8 |
| Routing layers | top M1 to M7, partition M1 to M6 | partition M2 to M6, no router violations | part-route-2 | 6ffd1ab |
| Cells | 62,000 per partition, 35,000 top (planned) | 32,290 and 45,037 synthesized; the plan is corrected in the specification | synthesis | 2c6ef3f |

## Status

Closed:

- The testbench passes all ten runs on the RTL, including the throughput goal, every design-review case
  and the five protocol model cases. Coverage is 99.2% of lines and 96.4% of branches.
- The partition is routed to GDS with its LEF and Liberty views for SS, TT and FF. Its sign-off passes
  timing, DRC, LVS, routing, grid, IR drop, clocks, electrical and equivalence.
- The floorplans of both levels, as `scripts/check_floorplan.tcl` holds them, and the constraints of every
  mode at both levels in the early sign-off run.
- The top's 40 scan chains, each through one partition segment, with lockup latches at every change of
  clock and behind every segment.
- Equivalence of each level's last layout with its RTL, proved in CI.

Open:

- Setup of the top at SS. The worst paths are long wires from the west-edge pins to the port registers,
  the fill buffer's paths to the east partitions and the 200 ps spread of the top's own clock tree.
  CI therefore takes the top only through its clock tree, and its routing is not in CI.
- Mutant scores of both levels (25 and 22 of 30 against 26).
- The sign-off run of the top, its IR drop from the bumps and its hand-off views, and the routed-netlist
  scan, MBIST and four-state simulations of the top.
- RTL freeze has not been declared, because the top's timing still calls for RTL changes.

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools listed with their versions and
steps in [tools/README.rst](tools/README.rst), and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off. It also needs Verilator, Python 3, GNU make, KLayout,
OpenROAD (for pictures) and the ASAP7 platform under `$FLOW_HOME`. `make model` needs the Debian package
rumur.

## Building and testing

Build products go to `build/`, which should be a link to a folder outside the checkout.

    make test       # what CI runs: bench and mutants of both levels, the partition through routing,
                    # the top through its clock tree, early sign-off, own checks, equivalence
    make place      # both levels to placement
    make gds-top    # the top through routing to GDS, with the partitions' GDS merged
    make signoff    # every level through the sign-off command, then the own checks on the routed layouts
    make model      # the protocol models, outside CI
