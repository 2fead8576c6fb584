# Pointer-UCU unit top level, release 1.5's function on both revisions
# (release 1.4's, with six-entry spill queues): runs that preload a table
# entry near saturation through the register file's model, which the main
# bench may not reach into, and the runs of the end marker's count and flag.
# The main bench has its twelve runs already.
[[extra_bench]]
top = "ucu_tb"
files = ["build/r15/src/tb/ucu_ref_pkg.sv", "build/r15/src/tb/ucu_tb.sv"]
defines = ["TABLE_PRELOAD"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation", "+test=marker_counts", "+test=marker_wrap", "+test=marker_clears"]
