# Scan flop swap
# The flow's scan commands fail on ASAP7, so each plain flop is replaced by its scan twin here and stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "port scan_en has no net"
}

# Swap every plain flop except the first stage of a synchronizer
# A chain through a first stage would cross its clock domain, so those stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavor]} {
        continue
    }
    if {[regexp {sync[./]stage1\M} $name]} {
        incr kept
        continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavor"]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "no scan twin for [[$inst getMaster] getName]"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    # Loop the scan input back to the flop's own output until the chains are stitched.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_qn"]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer first stages kept plain"

# Read the constraints again
# Exceptions that named a replaced flop lost it with the old instance, so the timer starts afresh from the SDC.
sta::clear_sta
read_sdc $::env(ASCELLA_SDC)
