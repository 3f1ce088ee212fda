First synthesis and the choice of TONES
=======================================

We synthesized both levels at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells,
registers kept under their RTL names, and the clock at 941 ps (``make synth-mru_lane``,
``make synth-sheratan_mru``, commit e5aae0e with the clock-mux change).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - plan
   * - ``mru_lane`` (``TONES`` = 8)
     - 22,274
     - 3,814
     - 3,123
     - about 30,000 cells
   * - ``sheratan_mru``, partitions as boxes
     - 14,279 and 16 macros
     - 3,559
     - 7,837, of which 5,751 is memory
     - about 16,000 cells

Registers of the partition by unit: integrators 1,304, lane control 755, mixers 692, NCOs 532,
elastic buffer 528 (457 of them on the lane clock).

``TONES`` may run from 6 to 8. Eight tones give the largest partition and still come out about a
quarter under the plan's 30,000 cells, so we keep ``TONES`` = 8, which is also the planned number
of qubits. The remaining gap is the plan's estimate of the integrators and mixers: the RTL shares
each mixer between two tones and each sine table between cosine and sine, as planned, and maps
each 12x12 and 14x8 product into fewer cells than the estimate assumed. We neither padded the
design nor cut its function. The top is 11% under its 16,000 cells for the same reason.

The synthesis estimate of slack, with ideal clocks and wires by fan-out before any repair, was
-94 ps at the partition and -108 ps at the top. Placement with timing repair took both to no
negative slack (see the run table).

The floorplan follows from the partition's area: 3,123 um2 at 60% gives a core of 5,222 um2,
59.0 x 88.5 um at 1.5:1.
