Sheratan-MRU specification
==========================

Sheratan-MRU is the mid-circuit readout unit of a superconducting QEC controller. It measures 64
qubits on eight feedlines. Each feedline has a lane partition (``mru_lane``) that takes converter
samples on the lane's recovered clock, moves them into the core clock, mixes each tone down to
baseband and integrates it against a matched-filter kernel. The top (``sheratan_mru``) holds the
kernels and the per-qubit test records in SRAM, collects a snapshot of every integrator at each
32-sample stride, turns it into a log-likelihood, compares it with two thresholds and reports the
decided qubits. The kit is ASAP7 and the core clock is 1.0625 GHz (941 ps). The ports, packets and
partition timing are in the interface note.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``sheratan_mru``
   * - lane partition
     - ``mru_lane``, instances ``u_lane_0`` to ``u_lane_7``
   * - clocks (SDC)
     - ``core_clk``; ``lane_rclk`` in the partition, ``lane_rclk_0`` to ``lane_rclk_7`` at the top;
       ``scan_clk``
   * - modes
     - ``func`` and ``shift``
   * - tones per lane
     - ``TONES``, default 8, range 6 to 8; qubits = 8 x ``TONES``

Signal processing
-----------------

Every step below is exact in integer arithmetic, and the reference model follows it bit for bit.
``>>>`` is an arithmetic shift right.

Samples
~~~~~~~

Sample n of a window (n = 0 to 511) is the n-th sample written by the PHY from the marker sample
on. I and Q are 12-bit two's complement.

NCO
~~~

Each tone has a phase ``phase(n) = (start + n * increment) mod 2^32``. The table address is
``p = phase(n)[31:22]``, 10 bits. The quarter-wave table holds 256 entries:

.. code-block:: text

   Q[m] = round(2047 * sin(pi/2 * (m + 0.5) / 256))      m = 0 to 255

   sine(p) = Q[p[7:0]]          if p[9:8] = 0
             Q[255 - p[7:0]]    if p[9:8] = 1
            -Q[p[7:0]]          if p[9:8] = 2
            -Q[255 - p[7:0]]    if p[9:8] = 3

   sin(n) = sine(p)
   cos(n) = sine((p + 256) mod 1024)

Mixer
~~~~~

.. code-block:: text

   mix_i(n) = (i(n) * cos(n) + q(n) * sin(n) + 512) >>> 10     14 bits, signed
   mix_q(n) = (q(n) * cos(n) - i(n) * sin(n) + 512) >>> 10     14 bits, signed

The magnitude of either sum is below 2048 x 1.415 x 2047, so the result never leaves 14 bits.

Integrator
~~~~~~~~~~

With ``w_i`` and ``w_q`` the tone's weight for segment n / 4 (signed 8 bits each):

.. code-block:: text

   acc(-1) = 0
   acc(n)  = acc(n-1) + mix_i(n) * w_i - mix_q(n) * w_q        32 bits, signed
   snapshot(s) = acc(32 s - 1)                                 s = 1 to 16

One sample adds at most 2 x 5,793 x 128, so 512 samples stay below 2^31.

Likelihood and decision
~~~~~~~~~~~~~~~~~~~~~~~

The decision rule is in the interface note (Results, Decision rule).

Deskew timing
~~~~~~~~~~~~~

TBD

Resets and scan
---------------

TBD
