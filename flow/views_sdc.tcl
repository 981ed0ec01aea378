# Block constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEWS_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

# Read each corner's parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEWS_DIR)/ascella_ll_$corner.spef
}

# Read the constraints as they stand after the tree
# The port budgets then name the register nearest the mean clock arrival at every corner.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# Write them out resolved
set mode [file rootname [file tail $::env(VIEWS_SDC)]]
set sdc $::env(VIEWS_DIR)/ascella_ll_$mode.sdc
puts "views: writing $sdc"
write_sdc -no_timestamp $sdc

# Name the source, since write_sdc drops the comments that give each exception its reason
set file [open $sdc r]
set text [read $file]
close $file
set file [open $sdc w]
puts $file "# Ascella-LL $mode mode, written by flow/views_sdc.tcl from constraints/$mode.sdc after the clock tree was built."
puts $file "# Times in ps, loads in fF. The integration notes give the reason for each exception (Timing exceptions)."
puts -nonewline $file $text
close $file
