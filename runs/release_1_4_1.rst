Release 1.4.1: the memory hold on the core clock
================================================

Release 1.4.1 repairs release 1.4. Every memory wrapper formed its chip enable as ``ce &
~scan_mode & reset_hold_n``, with the hold taken straight from the core reset synchronizer, which
falls asynchronously with ``core_rst_n``. From release 1.3 the same enable also opens the clock
gate of the memory. A core reset that fell 10 to 30 ps before an edge with a weight read in a
window, a record read or the memory cycle of a write could break the macro's enable setup and
clip the gated clock. No check saw it: the path ran only under the reset's 470 ps bound, and a
zero-delay simulation cancels the access cleanly. The memories have no reset, so a word damaged
that way stays wrong until the sequencer writes it again.

The repair takes the synchronizer's output into a register on the core clock, ``memory_hold`` in
the reset control, which feeds every wrapper's hold. It also takes ``scan_mode``, so every scan
clock edge clears it, and it is on no scan chain. The memory enables and their gates' enables now
change only at core clock edges, and the reset's bound ends at the synchronizer's clear pins.

- ``eco/memory_hold/``: RTL, the product's interface note and specification, the constraints, and
  a flow patch that keeps the register out of the chains in a build from RTL. ``make
  memhold-tree`` applies them after ``lowpower/`` and ``eco/hunt_limit/`` in ``build/memhold``.
- ``eco/memory_hold/metal_edit.tcl`` and ``mk/memhold.mk``: the edit on release 1.4's routed top,
  ``make -C build/lp/tree memhold-dry-run memhold-layout``.
- ``tests/memory_reset/`` and ``mk/memory_reset.mk``: the test that catches the fault.
- ``signoff/sheratan_mru_memhold.toml``: the top's sign-off, with release 1.4's limits and its
  base layers, V4 to M9 and clock tree frozen.

Edit
----

The routed netlist forms the held-off term once, as an OR2 of the synchronizer's QN and
``scan_mode`` (``_16881_``), and a tree of five buffers takes it to the B pin of the AOI21 that
makes each memory's chip enable and gate enable (four weight memories, and one for each pair of
record memories). The edit moves the OR2 onto an INV into a spare scan flop and puts an AO22 of
the flop's QN and ``scan_mode`` onto the old tree, so that ``scan_mode`` still turns the enables
off at once. The flop's SE and SI stay on their tie net.

::

    Metal edit: gates on spares
      next       INV    spare_g49_inv            10.0 um from its nets' pins
      flop       SDFH   spare_g55_sdfh           12.2 um from its nets' pins
      off        AO22   spare_g55_ao             18.3 um from its nets' pins

The flop joins the clock leaf of the reset pipeline's first stage (``clknet_leaf_40``), which
holds neither end of the skew. The three new nets and three branches (the tree's new driver, the
AO22's ``scan_mode`` inputs and the flop's clock) are routed on M2 to M4 with every other wire
held. The chain tracer and the floorplan check take the flop from a list that the stage writes
(``held_out.txt``) and hold it to no chain and a tied scan enable; without the list both fail on
it (``memhold-held-out-fault``).

Results
-------

.. list-table:: Release 1.4 (rebuild-1, with release-1.4's figures) against the repair
   (layout memhold-1, sign-off memhold-so-1 to memhold-so-3, checks memhold-checks-2)
   :header-rows: 1

   * - figure
     - 1.4
     - 1.4.1
   * - top setup / hold (sign-off)
     - +40.0 / +7.4 ps
     - +40.0 / +7.4 ps
   * - flat ``func``: setup at SS / hold at FF
     - +16.5 / +9.2 ps
     - +16.5 / +9.2 ps
   * - flat ``shift``: setup at SS / hold at FF
     - +99.7 / +10.4 ps
     - +99.7 / +10.4 ps
   * - core clock skew across the hierarchy, SS / FF (the project's bar 85 ps)
     - 84.1 / 84.9 ps
     - 84.1 / 84.9 ps, the same ends
   * - latest core clock arrival (limit 595 ps)
     - 571.3 ps
     - 571.3 ps
   * - largest clock arrival change at a sink
     -
     - 1.37 ps at SS, 0.90 ps at FF, on the new flop's leaf
   * - worst path to a memory chip enable, setup at SS / hold at FF
     - not timed from the reset
     - +137.8 ps / +21.7 ps, the worst of the eight chip enables and eight gate enables from any start (flat timing, memhold-checks-2)
   * - power at TT on the workload (goal 99.3 mW)
     - 84.34 mW
     - 84.34 mW
   * - spares used at the top
     - 8 (the hunt limit)
     - 11
   * - lane clock, latest arrival SS / FF (limit 350 ps)
     - 159.6 / 88.9 ps
     - the same partition
   * - lane clock skew, SS / FF (limit 80 ps)
     - 16.1 / 10.5 ps
     - the same partition

The lane clock figures are the spare partition's (check-lane-clock, lane-clock-1; release 1.3's
partition reads the same, lane-clock-lp). Its 457 sinks are the lane domain's 455 flops and the
two flops of its reset synchronizer; the latest is ``u_buffer.capture_q[9]`` and the earliest
``u_buffer.storage[13][18]`` at both corners, with 8.9 ps (SS) and 4.5 ps (FF) of common-path
pessimism removed.

Memory reset test
-----------------

The memory and clock gate models of ``tests/memory_reset/`` check setup and hold of every input
against the kit's Liberty (50 ps and 50 ps on the memories' ce, we, address and data; 44.9 ps of
enable setup on the ICGx1, its hold being negative) and fill the addressed word with X on a miss
or on a clock that goes unknown. Their own twelve cases run first. The run of the top then cuts,
10 to 30 ps before the edge, weight reads inside a window, record reads, and the memory cycle of
three weight writes, and holds every one of the 1,152 words to a shadow copy. Two more cases hold
a write to the interface note's figure: a reset 10 ps before edge E+2 must leave the old word,
one 10 ps after it the new word.

::

    memory reset cut weight read 10 ps before: core edge 1190, window cycle 24, word 6 (segment 3 even), memory clock rose, 0 of 1152 words changed  PASS
    memory reset cut record read 10 ps before: core edge 5855, stride 1 step 8, record 5, memory clock rose, 0 of 1152 words changed  PASS
    memory reset cut weight write 10 ps before: core edge 8218, last beat + 3, weight memory 0 word 10 holds the new word, memory clock rose, 0 of 1152 words changed  PASS
    memory reset landing 10 ps before edge E+2: weight memory 0 word 41 holds the old word, 0 of 1152 words changed  PASS
    memory reset landing 10 ps after edge E+2: weight memory 2 word 60 holds the new word, 0 of 1152 words changed  PASS
    memory reset check: PASS, 13 cases

On release 1.4's RTL every cut case fails (``make memory-reset-fault``), as does the landing after
E+2, since 1.4 cancels the write asynchronously:

::

    ...u_weight_fetch_0.u_sram.u_clock_gate.u_icg.clip: ENA setup missed at 1119319 ps, gated clock unknown for this cycle
    ...u_weight_fetch_0.u_sram.u_macro.u_check.corrupt: clock unknown at 1119319 ps, word 6 corrupted
    memory reset cut weight read 10 ps before: FAIL
    memory reset cut weight write 10 ps before: FAIL
    memory reset landing 10 ps after edge E+2: weight memory 2 word 60 holds the old word, 0 of 1152 words changed  FAIL
    memory reset fault: PASS, every cut case fails on the release 1.4 tree

The test runs in four-state simulation only, since a clipped clock shows as an unknown level. It
does not reach a record write, segment 0's reads at arming or a reset around leaving scan, and the
ICG's figures are one typical point of its Liberty.

Scan entry with a write in flight
---------------------------------

The first sign-off of the repair (memhold-so-1) left a new mutant survivor: the wrapper's
``~scan_mode`` stuck at 1. With it, only the memory hold keeps the enables off in scan, and the
first scan clock edge clears the hold, so an access in flight when ``scan_mode`` rises still
happens at that edge. ``eco/memory_hold/20-bench.patch`` adds six sessions to the bench's
``weight_rewrite`` run: a weight write to one lane of each pair and a record write to each
pipeline, with ``scan_mode`` rising (and ``core_rst_n`` falling) at the core clock's fall between
edge E+2 and the memory cycle E+3, leaving scan by the interface note's rule, and a readout whose
beats would differ in every epoch had the write landed; the model expects it not to land. The
bench's scan entry takes its delay from the script word, which the other cases give as 0, and
their scripts and expected beats are unchanged. The fault ``memory_scan_unheld`` (the chip enable
without its scan term) fails ``weight_rewrite``, and a mutant run on the patched bench caught the
survivor. An entry one cycle earlier does not catch it, so only this timing point is tested.
memhold-so-3 and compact-so-8 signed both configurations off again with the case, under the
release bars (32 and 31 checks, mutants 96.7% and 80%, release 1.4's figures). The survivors
left are a lane clock gate's test enable stuck at 1 and four control mutants in the gather, the
NCO, the deskew's reset age and the buffer's error flag, none in the repaired code; release 1.4's
own survivors were not read here.

The compact derivative
----------------------

The derivative takes the same patches before its own, so its top was laid out again (compact-6)
and signed off (compact-so-6 with ``--record``, compact-so-7 under the release bars), both SIGNOFF PASS. Its
figures are in ``runs/release_1_5.rst`` (Re-layout with the memory hold): the skew at SS is now
86.5 ps against the project's 85 ps, and one logic cell ends 32.7 um from a spare against 30 um,
both pending.

What failed on the way
----------------------

- The first build of the edit stopped in the branch splice (``KeyError: 'memory_hold_async'``):
  the branch router held every net but ``hunt_*`` as special, so the repair's new nets went
  unrouted. The router now takes the new nets' pattern.
- The floorplan check refused the held-out flop (``spare flop spare_g55_sdfh has its CLK on
  clknet_leaf_40__04632_``) until it took the same list as the chain tracer.
- lane-spares-so-5 failed ``lock``: the hunt limit's patch and edit file are locked, and the
  first commits of this work had changed them. They are back as locked; the product's notes come
  as the repair's own patch, and the edit script takes the hunt limit's settings from make.
- memhold-so-1 first started with ``--release --record``, which the sign-off command refuses
  (``CI and releases compare figures with the record``).
- A flow script change for the enable report broke a hunk of the derivative's flow patch; the
  report's setting now goes through the environment instead.

Not run here: a clean ``make release`` in a fresh clone, the sign-off of release 1.4's own
configurations (their layouts were rebuilt byte for byte) and the spare base's own checks.
