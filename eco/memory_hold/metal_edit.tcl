# Metal-only edit of the memory hold on release 1.4's routed top. The memory
# enables took the held-off term straight from the reset synchronizer, which
# asserts asynchronously. A register on the core clock now holds it.
#
# Before the edit, in the routed netlist:
#   off  _05335_ = !sync | scan_mode : the OR2 of the synchronizer's QN and
#                                      scan_mode, whose buffer tree reaches the
#                                      B pin of the AOI21 that forms each
#                                      memory's chip enable and gate enable
#   scan net974                      : scan_mode, buffered, at the OR2
# After it, with the new flop holding sync & !scan_mode and off_q its QN:
#   off = scan_mode | off_q, from an AO22 onto the old tree, so that scan_mode
#         still turns the enables off at once

# NAMED NETS
# Each must be driven by the named pin, or the edit stops.
set edit_nets {
    off     _05335_     _16881_/Y
    scan    net974      rebuffer974/Y
}

# OLD DRIVERS
# The tree keeps its wires and loads and gets the AO22 as its driver. The
# OR2 moves to the flop's input.
set edit_moves {
    _16881_/Y   memory_hold_async
}

# GATES
# The flop's SE and SI stay on their tie nets, so it is on no chain.
set edit_gates {
    {next {INV {A memory_hold_async Y memory_hold_next}}}
    {flop {SDFH {CLK clock D memory_hold_next QN memory_hold_off}}}
    {off {AO22 {A1 scan A2 scan B1 memory_hold_off B2 memory_hold_off Y off}}}
}
