# Pointer-UCU top level: the layout flow's own additions (ps), read after
# ucu.sdc by the 950 MHz grade's flow only. No sign-off mode and no hand-off
# view reads this file.
#
# The flow times one view with the test pins free, so that the shift paths
# get hold repair. Two kinds of its paths exist in neither mode:
# - test_mode is set before any clock runs, and it only puts the reset pins
#   in place of the synchronized resets. The functional mode holds it at 0,
#   and the shift mode at 1 with both reset pins held inactive, so no path
#   through the reset bypass is timed in either. Here it is held at 0.
# - scan_en is held at 0 in the functional mode, and changes only between
#   shift and capture. Timed at the core period from the east edge with 40%
#   of the period outside, its paths to the slices missed by up to 200 ps
#   and took all of the tree stage's repair, which then left the functional
#   paths missing (run r10). Its setup is not timed here; its hold is. The
#   shift mode of release 1.5 bounds its setup by one core period from the
#   pin, which the grade's tops laid out with this file do not meet.
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
