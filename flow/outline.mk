# Written by flow/outline.tcl from the synthesized netlist of commit 425a11a, and frozen with the RTL
export DIE_AREA = 0 0 422.8200 93.9600
export CORE_AREA = 0.8640 1.0800 421.9560 92.8800
