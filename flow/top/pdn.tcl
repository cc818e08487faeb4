read_db build/top/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails follow the rows, M5 and M6 straps cover the strips, M7 runs over everything and M8 takes the chip's grid.
# The M5 and M6 straps stand at twice the kit's pitch. Each M5 strap takes a via stack down to every rail, which
# cuts the M3 and M4 tracks that the strips' east-west wires need, and the top's cells draw little current.
define_pdn_grid -name top -voltage_domains CORE -pins M8
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
# The M8 straps are as wide as the layer allows, at the M7 pitch: the banks draw their current through them, and
# at half this density and 1.6 um the drop inside the middle banks was 2.7% of the supply. Straps of 1 um and
# wider need 1 um between them.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's default via arrays between M6 and M7 and above break the cut spacing rules, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}

# BANK GRID
# The banks bring their supply on M6 straps, which the top's M7 straps cross.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells capbuf_bank -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
write_db build/top/pdn.odb
