# The tree builder gives SRAM clock pins a macro tree of their own, clocked
# apart from the registers around them. They are taken off their nets here
# and joined to the register tree's leaves once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
        set pin [$inst findITerm $name]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        lappend ::sram_clock_pins [list $pin [$net getName]]
        $pin disconnect
    }
}
puts "Detached [llength $::sram_clock_pins] SRAM clock pins"
