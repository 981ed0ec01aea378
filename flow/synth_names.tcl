# Register names for the RTL proof

# Map the RTL arrays to registers before synthesis widens or merges their words.
# Each register then keeps the name of its own RTL word, which the RTL-to-netlist proof pairs by.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
