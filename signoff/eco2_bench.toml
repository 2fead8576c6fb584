# Pointer-UCU unit top level, release 1.4's function (the end marker's flag
# in spill_data[63] and ID stepping 2): runs that preload a table entry near
# saturation through the register file's model, which the main bench may not
# reach into, and the runs of the end marker's count and flag. The main bench
# has its twelve runs already.
[[extra_bench]]
top = "ucu_tb"
files = ["build/eco2/src/tb/ucu_ref_pkg.sv", "build/eco2/src/tb/ucu_tb.sv"]
defines = ["TABLE_PRELOAD"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation", "+test=marker_counts", "+test=marker_wrap", "+test=marker_clears"]
