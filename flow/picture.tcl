# Layout picture of a DEF, for openroad: cells, macros and blockages, with the
# supply straps left out so that the placement can be seen. The DEF and PNG
# come from the environment (PICTURE_DEF, PICTURE_PNG).

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# The straps hide the cells in a picture without a window. Only this
# session's copy of the design loses them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

save_image -resolution 0.25 $::env(PICTURE_PNG)
