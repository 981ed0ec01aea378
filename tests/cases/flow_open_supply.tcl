# Cell taken off its supply

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "fault: [$inst getName]/VDD disconnected"
        break
    }
}
