# frp_top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top
# M6 and M7 stay free for the clock tree and the spine buses, so the straps jump from M5 to M8.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stack M5 to M8 at the rule deck's cut pitch
# Generated V6 arrays stand 34 nm apart where the deck asks for 45 nm, and the wide power via rules cut V5 and V6
# bars at 34 nm, so both are avoided. Four rows of cuts keep each stack short on M6, which the spine buses need.
set stack_options {-cut_pitch 0.078 -max_rows 4 -dont_use_vias {.*widePWR.*}}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_options

# Space V8 for the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins on M5
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {frp_port} -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid partitions -layers {M5 M8} {*}$stack_options

pdngen
