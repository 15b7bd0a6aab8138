===================================================================
routed-scan-mbist: scan shift, MBIST and X check on routed netlists
===================================================================

We simulated the netlists of the routed ``l1d_part`` and of the routed ``l1d_top`` built against it, at
commit f569666, in the shift, MBIST and functional modes. The partition is the layout in
``build/l1d_part`` and the top the one in ``build/top_skew``. The partition's build folder was being
rebuilt while the checks ran, so both final DEFs and databases and the partition's views were copied to
``build/h3_checks/layouts`` first. The copies match the originals:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - sha256 (first 12 digits)
   * - ``build/l1d_part/6_final.def``
     - 62a8d943fd54
   * - ``build/top_skew/final.def``
     - 558a1c1bd53b
   * - ``build/l1d_part/views/l1d_part.lef``
     - dae2e0e29fa5

Each target ran on its own, one after the other, with at most four threads:

.. code-block:: text

   COPY=build/h3_checks/layouts
   make TARGET CHECK_BUILD=build/h3_checks TOP_BUILD=build/top_skew \
       PART_ROUTED=$COPY/part/6_final.def PART_ROUTED_DB=$COPY/part/6_final.odb \
       TOP_ROUTED=$COPY/top/final.def TOP_ROUTED_DB=$COPY/top/final.odb \
       PART_LAYOUT=$COPY/part/6_final.def TOP_LAYOUT=$COPY/top/final.def \
       PART_LEF=$COPY/part/views/l1d_part.lef PART_LIB=$COPY/part/views/l1d_part_SS.lib

with ``TARGET`` each of ``check-chains-part``, ``check-chains-top``, ``scan-shift-part``,
``scan-shift-top``, ``mbist-part-layout``, ``mbist-layout``, ``xcheck-part-layout``, ``xcheck-layout``,
``mbist-cycles-layout``, ``mbist-cycles-case`` and ``check-cases-own``, as they stand at commit 693ce94,
which adds the two ``mbist-cycles`` targets. ``PART_LAYOUT`` and
``TOP_LAYOUT`` are given because ``check-own-routed`` sets them itself and the single targets would
otherwise trace the placed layouts. The chain trace writes each level's netlist from its DEF, and every
simulation of that level reads this netlist. No target took more than 14 s.

Results
=======

Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Check
     - Result
     - Figures
   * - ``check-chains-part``
     - pass
     - all 5,876 scan flops on 10 chains of 587 to 588 flops (0.17% apart), one lockup latch each
   * - ``check-chains-top``
     - pass
     - 40 chains of 783 to 785 flops (0.26% apart), 31,362 flops in all (the top's 7,858 and four times
       5,876), each through one partition segment, all 40 segments used
   * - ``scan-shift-part``
     - pass
     - 10 chains, 5,876 flops, 717 shift cycles, 1,294 bits compared, 0 wrong
   * - ``scan-shift-top``
     - pass
     - 40 chains, 31,362 flops, 914 shift cycles, 5,198 bits compared, 0 wrong
   * - ``mbist-part-layout``
     - pass
     - the top's RTL around the routed partition: all 96 macros pass, and each stuck cell sets exactly
       its own fail bit
   * - ``mbist-layout``
     - pass
     - both routed netlists: the same three runs and results
   * - ``mbist-cycles-layout``
     - pass
     - every ready output low for 2,566 ``clk`` cycles from the start to the last engine's done
   * - ``xcheck-part-layout``
     - pass
     - 3,507 ``clk`` edges after reset, 0 unknown control values
   * - ``xcheck-layout``
     - pass
     - 3,507 ``clk`` edges after reset, 0 unknown control values
   * - ``mbist-cycles-case``, ``check-cases-own``
     - pass
     - every check fails on its case, as it must

Scan shift
----------

The shift runs hold ``scan_en`` and ``scan_mode`` high and clock ``clk``, ``hclk`` and ``tck`` together
at 10 ns. Each chain shifts in a sequence of its own for the length of the longest chain plus 128 bits,
and the bench compares ``scan_out`` from the first bit on, with the delay and polarity that the chain
table gives. A chain of L flops showed bit k after edge k + L - 1, so the lockup latches add no shift
cycle. Every chain inverts once per flop, since the scan flops drive the chain from ``QN``.

.. code-block:: text

   scan_shift: chain 0, 785 flops, 785 inversions: 0 of 129 bits wrong
   scan_shift: chain 39, 783 flops, 783 inversions: 0 of 131 bits wrong
   scan_shift: PASS, 40 chains

At the top each chain carries two lockup latches, one at the start of its partition segment and one
behind the segment's ``scan_out``. Chain 0 has two more where it changes between the ``clk``, ``hclk``
and ``tck`` flops. The chains hold 82 lockup latches in all, 42 at the top and 10 in each partition.

MBIST
-----

The bench resets every domain, reads IDCODE (``111d0001``), starts March C- on all 96 macros through
the TAP's ``MBIST_START`` and polls ``MBIST_STATUS`` until ``done``. Done was read on the fourth poll in
every run. The run time is counted by a monitor beside the bench (``tb/mbist_cycles.sv``) as the
``clk`` edges at which all five ready outputs are low. It is 2,566 cycles, or 2.31 us at 900 ps, on the
routed netlists and on the RTL alike. That is the 2,560 cycles of March C- on 256 words and six
cycles of start registers, compare drain and done registers. The start crossing before it and the
done crossing to ``tck`` after it are not counted.

.. code-block:: text

   mbist_cycles: ready outputs low from clk edge 1720 to 4285, 2566 cycles
   mbist_cycles: PASS, 2566 clk cycles from start to done

.. list-table::
   :header-rows: 1
   :widths: 14 46 16 12 12

   * - Case
     - Stuck cell
     - Expected
     - Seen, part
     - Seen, top
   * - none
     - none
     - no fail bit, pass 1
     - pass 1
     - pass 1
   * - ``STUCK_DATA``
     - ``u_part2.g_bank[1].u_subbank.g_data_macro[3]``, word 77, bit 5 at 1
     - fail bit 53
     - 53 only
     - 53 only
   * - ``STUCK_TAG``
     - ``g_pipe[1].u_tag_pipe.g_way[5].u_tag``, word 130, bit 33 at 0
     - fail bit 93
     - 93 only
     - 93 only

The monitor fails on fewer cycles than March C- takes, on ready outputs that disagree, and above
``+max_cycles``. Against a bound of 2,560 cycles the RTL fails with ``mbist_cycles: FAIL, 2566 cycles,
over 2560`` (``make mbist-cycles-case``).

Four-state check
----------------

The X check runs the functional mode with all three clocks at their own periods, resets every domain
at once and drives loads, stores, fills, invalidates, AHB-Lite reads and TAP traffic. Control outputs are
sampled before every rising edge of their clock.

.. code-block:: text

   xcheck: 2620 loads (1563 hits), 879 stores, 131 fills, 43 invalidates
   xcheck: 3507 clk edges checked, 0 unknown control values

Not simulated
=============

- Timing. Every run is zero-delay, without SDF or specify blocks. The kit's cell models are copied with
  10 ps on flop and latch outputs only, to order events at a clock edge. Setup and hold of the shift
  path through the lockup latches and of the MBIST paths at 900 ps rest on the timing sign-off in the
  ``shift`` and ``mbist`` modes. "At core clock" here means only the bench's 900 ps period.
- The macros are our own behavioural models of the three macro types, not the kit's. The LVT and SLVT
  cells are RVT models under the other names.
- Scan capture. ``scan_en`` stays high throughout, so no capture cycle, test pattern or fault coverage
  is simulated.
- A stuck cell in a check macro (``fakeram7_256x32``), more than one stuck cell at a time, and an MBIST
  restart or ``rst_n`` during a run. The check macros are covered by the passing run only.
- The X check with unknown idle payloads (``xcheck-rtl-idle-x``) and any seed other than 1.
- The partition's LEF and Liberty views are older than its last routing step. The checks read only the
  partition's pins from the LEF, so the results do not depend on it.
