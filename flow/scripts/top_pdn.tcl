# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 for the top's own rows, straps on M6 and M7 that also
# run over the partitions and memories, and a mesh on M8 and M9 that the
# bumps feed. Every layer from M5 up has about the same sheet resistance,
# so the upper straps are close: M7 takes a fifth of its tracks, and M8 and
# M9, which carry nothing else, a strap of each rail every 5.4 um. A bump's
# pad then covers three straps of its rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The M6 straps cross every M5 supply strap of a partition, and the via
# stacks there are the partition's feed points.
define_pdn_grid -name partitions -macro -cells mru_lane -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# MEMORIES
# The memories' supply pins run across them on M4: M5 straps over each one
# join them to the M6 straps.
define_pdn_grid -name weight_memories -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid weight_memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid weight_memories -layers {M4 M5}
add_pdn_connect -grid weight_memories -layers {M5 M6}

# A record memory is only 6 um wide and sits at the north edge, the farthest
# point from the bumps. Close M5 and M6 straps of its own give its current
# many cuts up to M7 right above it.
define_pdn_grid -name record_memories -macro -cells fakeram_32x46 -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid record_memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid record_memories -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.5
add_pdn_connect -grid record_memories -layers {M4 M5}
add_pdn_connect -grid record_memories -layers {M5 M6}
add_pdn_connect -grid record_memories -layers {M6 M7} -cut_pitch 0.078
