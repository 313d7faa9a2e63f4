# Partition power grid

# Supply nets
# Each SRAM's periphery (VDD!) and array (VDDARRAY!) supplies join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and supply pins
# TopMetal1 straps run the full height, over the SRAMs too, and are the
# partition's supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -spacing 4.0 \
  -pitch 45.60 -offset 8.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4. Metal5 straps cross them at a
# 25 um pitch, so each SRAM's VDD! section (its 38 to 47 um next to the pins)
# gets a strap of each rail, and the straps join TopMetal1 above.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {0 0} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -spacing 2.00 \
  -pitch 25.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
