Flat timing: skew across the hierarchy and the scan clock in shift
===================================================================

``make flat-timing`` times the top with every partition's final netlist and parasitics in one
netlist. We extended it to both modes at SS and FF, gave each partition instance its own crossing
exceptions of the same mode, and made it fail on any negative slack. In ``func`` it also lists
the core clock tree for ``scripts/clock_skew.py``, which holds the latest arrival to 595 ps and
the skew across the hierarchy to 100 ps.

Skew across the hierarchy
-------------------------

The old figure (118 ps at SS on top-5, 111.6 ps on top-6) was the latest late arrival less the
earliest early arrival. The two registers were in different partitions, and their clock paths
share the root mux and four trunk buffers, about 150 ps of the tree. Taking that shared part slow
for one register and fast for the other counts the derates on cells that cannot be both at once.
The skew script now removes the late-early difference at the last shared cell, as static timing
does on any path between the two registers. Nominal arrivals at SS without derates spread 69 ps
on top-6. The figures below are from top-10.

.. code-block:: text

   clock WC: latest arrival 495.1 ps at u_lane_7/tone_sum[2].u_integrator.sum[17]$_SDFFE_PP0P_/CLK (limit 595)
   clock WC: earliest arrival 373.2 ps at u_weight_fetch_1.wgt_data[50]$_DFFE_PP_/CLK
   clock WC: skew 98.9 ps (limit 100) between u_lane_7/...sum[17]... late and u_weight_fetch_1...
             early, 23.0 ps of common-path pessimism removed at clkbuf_4_0_0__04544_/Y
   clock BC: skew 66.0 ps (limit 100)

The margin at SS is 1.1 ps. Between the layouts of this session the figure moved between 89.6
and 99.9 ps, so the limit can be missed by a small change to the top. Most of it is the 5%
derate on the 300 ps of tree below the shared trunk, and the rest is the 47 ps of nominal spread
between the top's early registers and the partitions' gated integrators. We have not yet
balanced the top's registers later against the partitions.

The script was seen to fail on a tree with a missing arrival, on one with a cell whose driver is
not listed, and at a 90 ps limit on the real tree.

Scan clock in shift
-------------------

With ``shift`` added, flat timing on top-6 failed hold by 770 ps at SS. The worst endpoints were
the lane 7 capture registers (data pins from ``rx_``, and the scan input of its lane chain), and
the lane reset synchronizers. Their clock path:

.. code-block:: text

   scan_clk (in) -> rebuffer505 -> rebuffer506 -> load_slew14917 -> rebuffer508 -> ...
   -> rebuffer513 -> u_lane_3/u_lane_clock_mux      631.8 ps at a lane 3 register
   ... 18 repair buffers in all ...                 1,268 ps at a lane 7 register

The functional constraints hold ``scan_clk`` at 0, so repair had treated the net to the eight
``scan_clk`` pins as data and left a chain of BUFx2 and BUFx3 cells. In ``shift`` each partition's
core tree gets ``scan_clk`` from the top's root mux through the balanced core tree (about 270 ps at
the pins), so the two trees of a partition were 1 ns apart, and the scan ports, timed from the
mean arrival of the top's registers, saw the far lanes' shift registers far too late.

Changes, each a separate run of the top on the grid of top-7 (``top_ir.rst``):

- top-8: ``flow/scripts/scan_clock.tcl`` removes the repair buffers and builds a trunk of nine
  BUFx12f SLVT cells in the channel above the partitions, before the clock tree. In its first
  build repair shrank the trunk to BUFx2 cells and split its wires again (hold -1,217 ps), so the
  trunk is now left alone by repair (``set_dont_touch``). The pins then saw ``scan_clk`` at 84 to
  361 ps, 44 ps later for each partition along the row. A double-width rule and BUFx24 cells made
  the trunk slower (93 to 389 ps) and were taken out again.
- top-9: the lane data and the resets have no hold relation in ``shift`` (both constraint files),
  since every scan flop takes SI and the resets only assert. The scan shift simulation now changes
  the lane data and the lane resets on every cycle while the chains shift, at both levels, and
  every chain still reads back exactly. With partition 0 clocked early, ``scan_out[0]`` then
  missed output hold by 9.3 ps at FF.
- top-10: delay buffers on the near taps (``SCAN_CLOCK_PADS`` = 9 7 5 3 2 0 0 0) bring the pins
  to 273 to 329 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top-6
     - top-8
     - top-9
     - top-10
   * - ``scan_clk`` at the partitions, SS (ps)
     - 189 at lane 0's mux, 1,268 at lane 7's registers
     - 84 to 361 at the pins
     -
     - 273 to 329 at the pins
   * - flat ``shift`` hold, SS / FF (ps)
     - -770.1 / -335.4
     - -1.7 / -35.1
     - 28.2 / -9.3
     - 28.2 / 10.0
   * - flat ``func`` setup, SS (ps)
     - 20.5
     - 20.5
     - -9.2
     - 20.5
   * - flat ``func`` hold, SS / FF (ps)
     - 28.2 / 2.4
     - 28.2 / 10.1
     - 28.2 / 10.1
     - 28.2 / 10.0
   * - skew across the hierarchy, SS / FF (ps)
     - 89.6 / 66.4
     - 97.9 / 64.5
     - 99.9 / 67.4
     - 98.9 / 66.0

The -9.2 ps of flat setup on top-9 was on ``seq_data[60]`` to ``u_seq_rx.start_open``. Flat timing
takes the port budgets from the register nearest the mean arrival of all registers, the
partitions' included, which sits about 35 ps later than the mean of the top's own registers that
the top's sign-off uses. The same path met on top-10. The flat view is the stricter one for ports
and we keep it as it is.

Not checked
-----------

The partitions' timing views cover ``func`` only, so the top's own sign-off in ``shift`` does not
see the partitions' shift registers. Only this flat run times the scan ports into and out of the
partitions' chains.
