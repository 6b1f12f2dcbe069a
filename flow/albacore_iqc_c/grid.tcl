# SUPPLY NETS
# VDDARRAY! is the array supply of the SRAMs, which runs at the core voltage here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The supply pins are the TopMetal2 straps' ends on the west and east edges. The chip stacks four
# instances north to south, abutting there, and feeds each from busbars along the west and east
# sides of the stack, which the link and phase wires pass under on Metal3. The straps are sized as
# in release 2.0 for 300 mA a rail, 39 of them at a 50 um step with VDD at both ends. The outer
# straps stand 40 um and 50 um inside the die's south and north edges, so the straps of abutting
# instances stay far apart (TM2.bR wants 5 um beside lines over 5 um wide).
# TopMetal1 comes every 25 um because each Metal1 via stack up to it has about 14 ohm.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -spacing 40.0 -offset 26.0 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 crosses the SRAMs' upright Metal4 supply pins. Signals may use Metal5 between these straps.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 48.0 -spacing 20.0 -offset 10.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
