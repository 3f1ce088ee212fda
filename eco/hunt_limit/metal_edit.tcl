# Metal-only edit of the hunt limit on the spare base's routed top. The hunt
# timer gains bit 13. Each flop of the timer holds its bit inverted on QN.
#
# Before the edit, in the routed netlist:
#   full   net9364 = !(qn12 | carry) : the low 13 bits are all ones
#   limit  _07664_ = !full           : through remap9394, to the time-out,
#                                      the low bits' hold and the state machine
#   carry  _07663_                   : bits 0 to 11 are not all ones
#   zero   _07680_                   : bits 10 to 12 are zero, into the settle compare
#   bit 12 _15309_ = !((qn12 & carry) | clear), a bit that only sets, since
#          the timer stopped at 8,191
# After it, with qn13 the new flop's QN and t13 its inverse:
#   limit' = !(full & t13), which takes remap9394's place on the time-out path
#            with one gate, since that path has the least slack
#   zero'  = zero & qn13
#   bit 13 = !((qn13 & limit) | clear), set once the low 13 bits are all ones
#   bit 12 = !((qn12 & carry) | (qn13 & full) | clear), which wraps to 0
#            after 8,191 and holds at 16,383

# NAMED NETS
# Each must be driven by the named pin, or the edit stops.
set edit_nets {
    full        net9364     remap9393/Y
    limit       _07664_     remap9394/Y
    carry       _07663_     remap9387/Y
    bit12       net10897    load_slew10990/Y
    clear       net6424     rebuffer6424/Y
    zero        _07680_     _19179_/Y
    bit12_next  _15309_     _26237_/Y
    bit12_out   _03337_     {u_deskew.hunt_timer[12]$_DFFE_PP_/QN}
}

# OLD DRIVERS
# The limit and zero nets keep their wires and loads and get new gates as
# drivers. Their old drivers move to new nets, and bit 12's old gate is left
# without a load.
set edit_moves {
    remap9394/Y     hunt_limit_low
    _19179_/Y       hunt_zero_low
    _26237_/Y       {}
}

# GATES
# In this order, each gate takes the nearest free spare of one of its kinds,
# with the pins connected as listed. A pin not listed stays on its tie net,
# so the AO22 of the zero test is an AND with its B pair tied low.
set edit_gates {
    {flop {SDFH {CLK clock SE scan_enable SI bit12_out D hunt_bit13_next QN hunt_qn13}}}
    {t13 {INV {A hunt_qn13 Y hunt_t13}}}
    {limit {NAND2 {A full B hunt_t13 Y limit}}}
    {zero {AO22 {A1 hunt_zero_low A2 hunt_qn13 Y zero}}}
    {low_full {NOR2 {A hunt_t13 B hunt_limit_low Y hunt_low_full}}}
    {bit12 {OAI22 {A1 bit12 A2 hunt_wrap B1 carry B2 hunt_wrap Y bit12_next}}
           {AOI22 {A1 bit12 A2 carry B1 hunt_wrap B2 hunt_wrap Y bit12_next}}}
    {wrap {AO22 {A1 hunt_low_full A2 hunt_low_full B1 clear B2 clear Y hunt_wrap}}}
    {bit13 {AOI22 {A1 hunt_qn13 A2 hunt_limit_low B1 clear B2 clear Y hunt_bit13_next}}
           {OAI22 {A1 clear A2 hunt_qn13 B1 clear B2 hunt_limit_low Y hunt_bit13_next}}}
}

# SCAN
# The new flop goes into the chain after bit 12, whose next flop takes the
# new flop's QN, so the chain's polarity after it inverts.
set edit_scan_next {u_deskew.cause[10]$_DFFE_PP_/SI}
