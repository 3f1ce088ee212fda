foreach lef $::env(HELD_LEFS) {
    read_lef $lef
}
read_def $::env(HELD_DEF_IN)

# The clock nets are special here, with their wires held as special wires,
# so the router routes the open nets and may move other signal wires, but
# never a clock wire.
set_routing_layers -signal $::env(HELD_LAYERS)
global_route -start_incremental
global_route -end_incremental
lassign [split $::env(HELD_ROUTE_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(HELD_DRC_REPORT) -droute_end_iter 64 -verbose 1

write_def $::env(HELD_DEF_OUT)
