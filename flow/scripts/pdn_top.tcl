# mce_top power grid: M1 and M2 rails and M5 and M6 straps among the top's own
# cells, M7 straps across everything, and an M8 and M9 mesh for the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid and mesh
# The bumps are 50 um apart, so the M8 and M9 straps are 25 um apart and every
# bump lands on a crossing of its net. The M6 and M8 offsets put a pair of
# each close under the north edge, because the SRAM groups and their pin
# channels there draw most of the top's own current, and the rows above the
# last M6 pair had only M5 to feed them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 14.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's default pitch break the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts likewise.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Each partition's M6 straps are its supply pins. The top's M7 straps cross
# them, and the top's own M5 and M6 stay out of the partition.
define_pdn_grid -name partitions -voltage_domains CORE -macro -orient {R0} -cells {mce_site} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# covariance SRAMs, whose M4 supply straps lie under the core grid's M5
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} -cells {fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
