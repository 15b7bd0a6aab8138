# Chuckwalla-L1D

Chuckwalla-L1D is the 128 KB level-one data cache of our mainframe core, built in ASAP7 for a
900 ps core clock at the slow corner (0.63 V, 100 C). It is 8-way set associative with 256 sets of
64-byte lines, store-through to L2, with SECDED on the data and parity on the tags. It serves two
loads and one store every cycle. The design has two levels: the top `l1d_top`, which holds the port
pipeline, arbiter, tags, pseudo-LRU state, fill and invalidate handling and the AHB-Lite registers,
and the partition `l1d_part`, which holds two sub-banks of data macros with correction, merge and
the pending-store queue, and is hardened once and placed four times.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, every mode | 900 ps | | | |
| Fabric and TAP clocks | 2.5 ns, 10 ns | | | |
| Loads and stores per 1000 cycles | 1980, 990 | | | |
| Top die | square | | | |
| Partition outline | 2:1 at 62% | | | |
| SLVT share of cells | at most 25% | | | |
| Hold buffers | under 7% of cell area | | | |
| Scan chains | 40, lengths within 2% | | | |
| Static IR drop at 1.25 times workload power | at most 3% | | | |
| Routing layers | top M1 to M7, partition M1 to M6 | | | |

## Status

Both levels are synthesized and placed at full size; neither is routed yet, so the design is not
signed off. The top is built against an abstract of the placed partition, so its figures are
estimates.

Closed:

- The top's floorplan: a square die with the partitions in its corners, the tag macros in facing
  pairs at the spine's west end, and every port on its edge, as `scripts/check_floorplan.tcl` holds it.
- The constraints of every mode at both levels pass the early sign-off run on the placed layouts.

Open:

- Clock tree, routing, GDS and the hand-off views of both levels.
- Placed setup timing of the top at SS, where the arbitration of cycle 0 reads the ports directly.
- Scan chains of the top, which are swapped but not yet stitched, and the IR-drop feed points of the bumps.

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools listed with their versions
and steps in [tools/README.rst](tools/README.rst), the `signoff` command, Verilator, Python 3,
GNU make and the ASAP7 platform under `$FLOW_HOME`.

## Building and testing

Build products go to `build/`, which should be a link to a folder outside the checkout.

    make test       # what CI runs: bench, flow of both levels to placement, early sign-off, floorplan checks
    make place      # both levels to placement
    make signoff    # every level through the sign-off command
    make model      # the protocol models, outside CI
