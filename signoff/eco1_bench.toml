# Pointer-UCU unit top level, release 1.1's function (releases 1.1 and 1.2):
# runs that preload a table entry near saturation through the register
# file's model, which the main bench may not reach into, and the runs of
# the end marker's count. The main bench has its twelve runs already.
[[extra_bench]]
top = "ucu_tb"
files = ["build/eco1/src/tb/ucu_ref_pkg.sv", "build/eco1/src/tb/ucu_tb.sv"]
defines = ["TABLE_PRELOAD"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation", "+test=marker_counts", "+test=marker_wrap", "+test=marker_clears"]
