# Joint-input delay off, so that a partition's gates time alike in its own
# session and in every instance of the flat netlist
set_joint_inputs 0
