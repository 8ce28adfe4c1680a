# Plane power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the top's own rows, gathered by M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5

# Mesh of VDD and VSS pairs, sized by the static drop with the partitions
# at their 0.14 W each, spread over their pins. M8 pairs every 10 um left
# 1.53% on VDD, and every 5.4 um 0.91%, which the partition's own drop
# needs to stay within the 3% of both levels. The M5 straps of the north
# and south strips reach no other supply, so the first pair stands 3 um
# above the south edge. Wide straps need 1 um of spacing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20 -offset 8.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The V6 level of the stack from M5 to M8 needs its cuts 45 nm apart, which
# the default pitch breaks. Six rows keep its M6 pads under the 0.64 um
# that the kit allows across an M6 shape; over the full 1.6 um M8 strap they
# broke that rule at 1,097 places.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M7 straps across the partitions' M6 supply pins, up to the mesh. A
# crossing carries up to 1.1 mW of its pin's current, so its V6 cuts are
# packed 80 nm apart both ways, 21 in place of 6, which took the top's drop
# on VDD from 1.10% to 0.83%. The straps keep their 10.8 um pitch, because
# the pass-through pins are placed on the free M7 tracks between them.
define_pdn_grid -name partition -macro -cells xbs_group -grid_over_boundary \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# Counter memories, with M5 pairs every 0.54 um over their M4 supply bars.
# Fed only by the core's straps every 2.16 um, a memory at its 5.6 mW left
# 1.12% on VSS, most of it along the thin bars. The pairs stop 1.2 um short
# of both long edges to keep clear of the signal pins on either side of a
# mirrored memory.
define_pdn_grid -name memory -macro -cells fakeram7_128x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 1.2 -number_of_straps 27
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
