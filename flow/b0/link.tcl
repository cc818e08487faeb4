source flow/top/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TOP_BANK_LEF)
read_verilog build/b0/synth.v
link_design capbuf

# SUPPLIES
# As the floorplan's grid stage connects them, so that the checks see the banks' supply pins on their nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db build/b0/synth.odb
