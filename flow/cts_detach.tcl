# The tree builder would give the register files a tree of their own, clocked
# well ahead of the flip-flops. Their clock pins leave the clock net while the
# tree is built, and cts_repair.tcl hangs them on the register tree.

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![llength [get_property $pin clocks]]} {
            continue
        }
        lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins off the clock net: [llength $::macro_clock_pins]"
