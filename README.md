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

The picture is the routed top of release 1.4 (`final.def` sha256 e1cbaa303203, run release-1.4 at
commit aba01c6), drawn by `scripts/picture_top.tcl` (`make picture-top`) with the M8 and M9 supply mesh
hidden.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model.rst](doc/model.rst),
the notes for the chip's integration in [doc/integration.rst](doc/integration.rst) with the pin order in
[doc/pin_order.rst](doc/pin_order.rst), and the layout runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

The figures come from `make signoff` on a clean checkout of commit aba01c6 with an empty HOME (run
release-1.4, with `--record`, runs/release-1.4.rst), unless a row names another run. **Release 1.4 is
signed off: both levels give SIGNOFF PASS** on the specification's limits, and every own check passes.
The release bars (`signoff run --release`) pass at both levels.
Power, IR drop and every figure through the SRAM macros rest on the macros' typical-only views, so they
are estimates. The partition's layout is that of releases 1.0 to 1.3.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | release-1.4 | aba01c6 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | release-1.4 | aba01c6 |
| Release bars (`signoff run --release`) | pass | SIGNOFF PASS at both levels (partition 29 checks, top 30) | release-1.4 | aba01c6 |
| Core clock, partition, every mode, SS to FF | 900 ps | setup +47.2 ps at SS, hold +6.3 ps at FF | release-1.4 | aba01c6 |
| Core clock, top, every mode, SS to FF | 900 ps | setup +16.4 ps at SS, hold +10.2 ps at FF | release-1.4 | aba01c6 |
| Flat timing across the hierarchy, every mode | 900 ps (shift 10 ns) | setup +14.2 ps at SS and +211.3 ps at FF, hold +21.3 ps at SS and +9.7 ps at FF | release-1.4 | aba01c6 |
| Fabric and TAP clocks | 2.5 ns, 10 ns | met at both levels in every mode | release-1.4 | aba01c6 |
| Loads and stores per 1000 cycles | at least 1980 and 990 | 2000 and 1000 (`+test=throughput`), also with a way fenced | release-1.4 | aba01c6 |
| Load latency | at most 7 cycles | 6, or 7 after one lost arbitration (bench assertion) | release-1.4 | aba01c6 |
| Mutants caught, all modules and control | at least 85% and 70% | partition 100% and 95% (survivor 96), top 96.7% and 100% (survivor 28) | release-1.4 | aba01c6 |
| Coverage of lines and branches | at least 90% | partition 100% and 98.9%, top 99.2% and 96.7% | release-1.4 | aba01c6 |
| Clock skew, ungated registers | at most 35 ps | partition 14.8 ps at SS and 17.3 ps at FF; top 34.6 ps at SS and 26.5 ps at FF | release-1.4 (own checks) | aba01c6 |
| Clock skew, all registers | at most 50 ps | partition 20.6 ps at SS and 22.6 ps at FF; top 42.6 ps at SS and 27.8 ps at FF | release-1.4 (own checks) | aba01c6 |
| Partitions' clock pins at the top | within 5 ps | 1.9 ps at SS, 1.5 ps at FF | release-1.4 (own checks) | aba01c6 |
| Top die | square | 510.708 x 510.708 um (260,823 um2, goal at most 261,000) | release-1.4 | aba01c6 |
| Partition outline | 2:1 at 62% | 240.35 x 121.50 um (29,203 um2, goal at most 29,500) | release-1.4 | aba01c6 |
| SLVT share of cells | at most 25% | partition 0.00%, top 18.39% | release-1.4 (own checks) | aba01c6 |
| Hold buffers | under 7% of cell area | partition 3.29%, top 2.85% | release-1.4 (own checks) | aba01c6 |
| Scan chains | 40, lengths within 2% | 40 chains of 783 to 785 flops (0.26% apart), all shift with 0 wrong bits | release-1.4 | aba01c6 |
| MBIST | all 96 macros through the TAP | all pass in 2,566 clk cycles; stuck cells set exactly fail bits 53 and 93 | release-1.4 | aba01c6 |
| Macro power for IR drop | 2.5 mW per 256x64, 1.5 mW per other macro | every macro counts its view's 3.12 to 3.19 mW, nothing added (`scripts/check_macro_power.py`) | release-1.4 | aba01c6 |
| Power at the workload's full-load window | (basis of IR drop) | partition 78.0 mW, top 385.4 mW with the four partitions (sign-off) | release-1.4 | aba01c6 |
| Static IR drop at the workload | 0.8% partition, 1.6% top, 2.4% together (3% at 1.25 times) | partition 0.62% (VDD) and 0.49% (VSS); top 1.26% (VDD) and 1.25% (VSS); together 1.88%, and 2.35% at 1.25 times | release-1.4 | aba01c6 |
| Routing layers | top M1 to M7, partition M1 to M6 | top M2 to M7, partition M2 to M6, no router violations, DRC and LVS pass | release-1.4 | aba01c6 |
| Slew, capacitance | 0.32 ns | no pin over at SS, TT or FF at either level | release-1.4 | aba01c6 |
| Cells | 62,000 per partition, 35,000 top (planned) | 32,232 and 44,450 synthesized; the plan is corrected in the specification | release-1.4 | aba01c6 |

## Release 1.4

Release 1.4 mends three functional bugs of release 1.3's top, rows D1 to D3 of the design review, and
lays the top out again from its RTL, which now holds the way fence. The partition is unchanged.

- D1: with every reset at its minimum length, the register crossing could carry out a write that the
  AHB side's request flops had powered up with. `hresetn` now also passes a `clk` synchronizer, and the
  crossing takes no request from `hresetn` falling until the AHB side's own reset has been seen to begin
  and end. An access that waits through `rst_n` alone is still served after it.
- D2: an invalidate's tag error found in pipe 1 while pipe 0 was idle was logged with another set and no
  ways. The log now takes pipe 0's set and ways only where pipe 0 found the error.
- D3: after kill queue backpressure and a fill's tag write, a load accepted on `ld0` seven cycles after
  an invalidate still hit its line. From `A` + 5 on, a cycle in which a waiting invalidate finds no
  slot now holds both load ports' ready low in the next, so no load accepted from `A` + 6 on hits, and
  the interface document's exception is gone.

Each has a test in the bench (`resets`, `tagerr` and `kill_queue` runs) that fails on the RTL before the
mend (8, 2 and 11 errors) and passes after it. The new layout keeps the outline, the pins and their
positions, the grid and the partitions' places, and reads setup +16.4 ps at SS and hold +10.2 ps at FF in
the sign-off, against +8.6 ps and +9.2 ps for release 1.3's ECO. The routed netlist is proved equal to
the RTL in one step, by the sign-off's `rtl` check in run release-1.4 and by `make equiv-top` in CI.
`ID` still reads revision 1 (0x11D0_0108), as in release 1.3.

Release 1.3's way fence was a functional ECO on release 1.2's routed top. Its patches now stand in
`rtl/` and `tb/`, and its rules and scripts are kept out of the build and CI: `eco/` (the patches and
`eco.mk`), `flow/eco/`, `designs/l1d_top_eco.json`, `signoff/l1d_top_eco.toml` and the ECO's files in
`tools/`. They run at commit 70390d8, where the Makefile includes them and `make eco` builds the fenced
top from release 1.2's routed top (run record eco-fence).

## Earlier releases

- Release 1.3 (commit b79c5ff, run release-1.3) added the way fence by an ECO on release 1.2's routed
  top. Its `make signoff` gave SIGNOFF PASS for the partition and the fenced top. Its release bars were
  not run.
- Release 1.2 (commit cb11312, run release-1.2) signed off both levels with power and IR drop from the
  sign-off itself, added the kill queue's backpressure rule, and passed the release bars.
- Release 1.1 (commit fc02a36, run release-1.1) brought the power basis, the third top grid, the
  partitions' balanced clock branch and decap-first fill. Power and IR drop came from stand-in runs.
- Release 1.0 (commit f569666, run release-signoff) signed off the partition. The top failed on its
  static IR drop (4.53% on VDD against 1.6%, on the second grid).

## Status

Closed: every check of the sign-off command at both levels, on the specification's limits (SIGNOFF PASS,
runs/excerpts/l1d_part-signoff-release-1.4.txt, runs/excerpts/l1d_top-signoff-release-1.4.txt), with
power and IR drop from the sign-off itself, and every own check: flat timing, clock trees, scan shift,
MBIST, four-state reset, exception proofs, views, pin order, IR share and macro power. CI passes from
a clean clone with an empty HOME at commit 7d4a076 (25 steps, 40 minutes).

Open, and known weaknesses:

- Mutant survivor 28 of the top has no test, and no port shows it at the rated clock periods: its first
  take comes from 7.7 ns after `hresetn` falls, after the AHB side's reset has cleared the request (by
  7.5 ns), so it is a read. Against this mutant the crossing would rest on that 0.2 ns; the RTL rests on
  the `closed` flop. Holding `closed` at 0 throughout is a wider fault, which the bench's `power_up` case
  catches (design review row B6, run record mutant-survivors).
- Mutant survivor 96 of the partition's control draw has no test, because no port of the top shows it
  (row B2).
- `ID` reads revision 1 in release 1.3 and 1.4 alike, so software cannot tell the mended top from the
  fenced top of release 1.3.
- Thin margins: the top's ungated registers keep 0.4 ps of their 35 ps skew bound at SS (34.6 ps), and
  the top's hold at FF is +10.2 ps, on `ahb_hwrite`.
- The top's bench takes 47 s in the sign-off, over the 40 s at which the command notes that gatesim and
  mutants slow down.
- The LSU's own layout has not been compared with the specified west edge order. The grid script's
  offset for the M8 and M9 mesh is not honoured the same way by the layout tool as by OpenROAD, and the
  flow check applies no OCV derate to slew. The IR estimate's layer scale option and its failure on a
  missing voltage map are untried.
- The slower machine that the time-outs allow for has not been measured.

The RTL was last changed at commit 012c3d0, for rows D1 to D3. Later RTL changes need a reason from a
report, a review or a failing test.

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
    make signoff    # what ships: both levels to GDS and hand-off views, the sign-off of each level,
                    # the floorplan checks, the own checks of every level and flat timing
                    # (SIGNOFF_RECORD=--record)
    make signoff-top-level   # the top's sign-off alone, once the partition's has run
    make ir-estimate   # the top's static IR drop in OpenROAD, on a named sign-off run's power
    make model      # the protocol models, outside CI

CI fails on an unconstrained endpoint or a constraint that matches nothing (the early sign-off of each
level), on an illegal macro, an unconnected supply, an unrouted net, a router violation, negative slack
that `signoff/pending` does not list, or a pin over its slew or capacitance limit
(`scripts/check_flow.tcl`), on a difference found by equivalence, on the floorplan and scan chain
targets, and on a pin order table that differs from the routed top's, or whose pins or west edge order
differ from those that the interface document specifies.

Release 1.4's `make signoff` took 99 minutes on this machine's 15 cores and 48 GB (run release-1.4),
with a CI run of 39 minutes beside its first hour: builds and layouts 15 minutes, the partition's
sign-off (42 minutes) beside the top's hand-off views and own checks, then the top's sign-off
(49 minutes). Release 1.2's, alone on the machine, took 75. The partition's sign-off runs on four jobs
and the top's on 12. On a machine 2.5 times slower expect about four hours; each level's time-out allows
that (tools/README.rst, Sign-off time).
