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
| Core clock at SS, every mode | 900 ps | top routed, func: WNS -55 ps, TNS -5.9 ns (estimate) | top route | 32441ad |
| Fabric and TAP clocks | 2.5 ns, 10 ns | | | |
| Loads and stores per 1000 cycles | 1980, 990 | | | |
| Top die | square | 510.7 x 510.7 um | top place | 32441ad |
| Partition outline | 2:1 at 62% | | | |
| SLVT share of cells | at most 25% | | | |
| Hold buffers | under 7% of cell area | | | |
| Scan chains | 40, lengths within 2% | 40 of 773 to 775 flops, 0.26% apart | top place | af7ffe7 |
| Static IR drop at 1.25 times workload power | at most 3% | | | |
| Routing layers | top M1 to M7, partition M1 to M6 | top M2 to M7, partition M2 to M6, no router violations | both routes | 32441ad |

## Status

Both levels have been routed at full size, and the top's GDS holds the partitions' own. CI takes the
top through its clock tree only, since its routing stops at the global-route gate on hold. The design
is not signed off. The top is timed against the views of the routed partition, whose SRAM models are
typical-only, so its figures are estimates.

Closed:

- The top's floorplan: a square die with the partitions in its corners, the tag macros in facing
  pairs at the spine's west end, and every port on its edge, as `scripts/check_floorplan.tcl` holds it.
- The constraints of every mode at both levels pass the early sign-off run on the placed layouts.
- The top's 40 scan chains, each through one partition segment, with lockup latches at every change
  of clock and behind every segment.
- Routing of both levels with no router violations; `scripts/check_flow.tcl` holds macros, supplies,
  routes, router violations and slack of each level's last layout.

Open:

- Setup at SS on the top (routed WNS -55 ps), in the input cones of the store, load and fill ports,
  the fill buffer's paths to the east partitions and the spread of the top's own clock tree.
- The sign-off run of both levels, the hand-off views of the top and its IR drop from the bumps.

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools listed with their versions
and steps in [tools/README.rst](tools/README.rst), the `signoff` command, Verilator, Python 3,
GNU make and the ASAP7 platform under `$FLOW_HOME`.

## Building and testing

Build products go to `build/`, which should be a link to a folder outside the checkout.

    make test       # what CI runs: bench, the partition through routing, the top through its clock tree,
                    # early sign-off, own checks, equivalence
    make place      # both levels to placement
    make gds-top    # the top through routing to GDS, with the partitions' GDS merged
    make signoff    # every level through the sign-off command
    make model      # the protocol models, outside CI
