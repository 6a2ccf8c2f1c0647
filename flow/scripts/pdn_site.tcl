# mce_site power grid: M1 and M2 rails, M5 and M6 straps, M6 as the supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M6 straps are wide because the top feeds the partition through them from
# its M7 straps, and M6 carries no signals here.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at a third of the M6 pitch, so that four or five pairs cross the register
# file's M4 supply straps. At 5.4 um the drop there was 1.1%, and 0.52% at 2.7.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The SRAM and register file supplies are M4 straps under the core grid's M5.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
