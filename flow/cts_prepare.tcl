# RAM clock pins off the tree

# Take the RAM clock pins off their nets before the tree is built, because the builder would give them a macro tree of their own, clocked well before the flops. flow/post_cts.tcl hangs them back on the register tree.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set is_clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {clk$} [[$iterm getMTerm] getName]]}]
        if {$net eq "NULL" || ![$iterm isInputSignal] || !$is_clock} {
            continue
        }
        lappend ::ram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts prepare: [llength $::ram_clock_pins] RAM clock pins taken off their nets"

# Build the core_clk tree, and give the tree builder the other clock nets
source $::env(ASCELLA_FLOW)/core_clock_tree.tcl
