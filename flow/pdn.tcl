# supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on met1, straps on met4 (vertical) and met5 (horizontal). The straps run to the die edge and end in
# pins there, where the chip's grid feeds the block: met5 on the west and east edges, met4 on the north and
# south edges.
#
# Static drop estimate, at ss and 1.60 V: about 60 mW, 37 mA, flows along the 5.9 mm length. Each net has
# 16 full-length met5 straps (3 um wide, 60 um pitch; run 07's database), about 9.5 mOhm per um (met5 at
# about 28.5 mOhm per square), so 56 Ohm end to end. Fed at both ends, a strap carrying 2.3 mA drops I R / 8,
# about 16 mV at its middle, within the 48 mV (3%) limit. met4 (1.6 um, 55.2 um pitch) only joins the rails
# to met5 and adds little.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 55.2 -offset 27.6 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width 3.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
# Each SRAM has vccd1 and vssd1 as met4 columns at its west and east edges. The core's met5 straps cross
# every macro, and this grid puts vias where they meet those columns.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

