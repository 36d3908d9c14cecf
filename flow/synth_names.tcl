# Netlist names free of the checkout's folder

# The Verilog frontend names a function's result wire after the absolute
# path of its source file, and such a wire can outlive synthesis as a
# public net. It is made private here, so that write_verilog numbers it.
# The Tcl command of the same name is shadowed, hence the yosys prefix.
yosys rename -hide {w:*$func$*}
