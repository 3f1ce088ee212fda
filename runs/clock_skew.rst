Core clock skew across the hierarchy
====================================

The specification allows 100 ps of core clock skew across the hierarchy at SS. Flat timing of
top-11 (flat-11) measured 98.9 ps, and the figure had moved between 89.6 and 99.9 ps over the
layouts of ``flat_timing.rst``, so any change to the top could miss it. We read the tree that
flat timing lists (``build/flat/tree_WC.tsv``) and found two causes.

- The tree shares the root mux and four buffers (183 ps late, 160 ps early at SS), then splits
  three ways: one branch to the top's own registers and memories, one to partitions 0 to 3 and one
  to partitions 4 to 7. Each pair of partitions hangs on its own leaf buffer. The far pair (lanes 6
  and 7, at the east end) saw core_clk 25.5 ps after lanes 2 and 3.
- The tree builder balanced the top's registers against the partitions' pins plus the insertion of
  their timing models. The top's registers landed at 428 to 448 ps late, the partitions' at 440 to
  495 ps, so the earliest register of the block was the top's own (373 ps early).

.. code-block:: text

   flat-11  clock WC: skew 98.9 ps (limit 100) between u_lane_7/tone_sum[2].u_integrator.sum[17]... late
            and u_weight_fetch_1.wgt_data[50]... early, 23.0 ps of common-path pessimism removed

The insertion limit (595 ps) leaves about 100 ps above the latest register, so we moved the early
side later rather than the late side earlier.

Fix
---

``flow/scripts/clock_balance.tcl`` runs after the tree, ahead of timing repair. It puts a delay pad
in front of every partition pin that is early against the latest one, and a chain of pads at the
root of the top's own subtree, which it finds as the buffer that hangs on the partitions' clock
path and drives none of them. The top's registers are brought to the latest partition pin plus
200 ps (``CORE_CLOCK_PARTITION_LATENCY``), which puts them between the partitions' earliest and
latest registers. A pad is one buffer; its master sets its delay, 12 to 37 ps at SS in front of a
partition pin in steps of 2 to 4 ps (``clock_pads.tcl``). Repair leaves the pads alone.

The placement estimates put the near partitions' pins up to 8 ps away from their final arrival,
because they overstate the long wires to the far pair. The ECO on the routed database therefore
trims every pad again (``clock_trim.tcl``): with extracted parasitics it swaps each pad's master to
bring its pin, or the mean of the top's registers, closest to the target. The swaps move only the
pads, whose nets the ECO routes again.

Runs
----

Each run rebuilt the top from the clock tree on the same partition (lane-6) and ran flat timing.

- top-12: pads chosen on the placement estimates alone. The far pins were overshot, and partition 5
  became the latest (506 ps). This run also read the partition's first shift views, whose scan arcs
  all referred to scan_clk, and the shift ECO padded scan_in[60] with 190 ps of hold buffers, which
  cost 45 ps of setup in func (fixed in 607f2e2).
- top-13: trim on the routed database. The partitions' pins came within 2 ps of each other, but the
  top's one pad was already the slowest master and the top stayed 11 ps short of its target.
- top-14: the top's chain is built of middle masters, so that the trim can move it both ways, with
  a target of 205 ps. The top's memories then became the latest sinks (496 ps).
- top-15: target 200 ps.

.. list-table:: Flat timing, core clock at SS unless marked (the pin spread of flat-13 to flat-15 is from the trim's own timing)
   :header-rows: 1

   * - figure
     - flat-11
     - flat-12
     - flat-13
     - flat-14
     - flat-15
   * - skew across the hierarchy (ps, limit 100)
     - 98.9
     - 94.3
     - 79.3
     - 81.5
     - 81.2
   * - skew at FF (ps)
     - 66.0
     - 56.0
     - 64.2
     - 69.0
     - 67.4
   * - latest arrival (ps, limit 595)
     - 495.1
     - 506.3
     - 494.5
     - 496.3
     - 498.7
   * - earliest arrival (ps)
     - 373.2
     - 389.0
     - 392.2
     - 391.8
     - 394.6
   * - partition pins, spread at SS (ps)
     - 25.5
     - 12.6
     - 2.8
     - 1.8
     - 2.2
   * - flat setup / hold, func (ps)
     - 20.5 / 10.0
     - -45.0 / 10.1
     - 20.5 / 0.8
     - 20.5 / 2.6
     - 19.4 / 10.1
   * - flat setup / hold, shift (ps)
     - 65.9 / 10.0
     - 65.9 / 10.0
     - 65.9 / 10.1
     - 65.9 / -5.1
     - 65.9 / 10.1

The hold figures of flat-13 and flat-14 and the first reading of flat-15 (1.4 ps in shift) were on
port paths of the sequencer inputs. Flat timing then read the top's sign-off constraints, and in a
flat netlist their port budgets count from a register near the mean arrival of all registers,
partitions included, which after the balance sits 17 ps before the mean of the top's own registers
at FF. The top's sign-off counts from its own registers. Flat timing now reads the top's hand-off
constraints, which carry the top's own arrivals as numbers (ce3c35a), and the last column is from
that reading.

The skew is now set by the partitions themselves: the latest sink is a gated integrator register in
lane 7 (about 30 ps after that partition's earliest registers), the earliest an ungated register in
lane 1, and the two share only the trunk down to the three-way split, so the derates count on some
300 ps of unshared tree. Two successive layouts with the balance and the trim (flat-14, flat-15)
have 18.5 and 18.8 ps of margin at SS. A tighter partition tree is the next step if more margin is
needed.
