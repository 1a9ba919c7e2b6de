# Database of the DEF that OpenROAD's detailed router wrote, for the flow's
# steps after it. Run with ROUTED_DEF and ROUTED_ODB in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(ROUTED_DEF)

# The DEF keeps no global connections, and without them the fillers and the
# cells of any later repair get no supply.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(ROUTED_ODB)
