# Release 1.4 change list, in terms of release 1.3's top netlist, the same
# in both outline revisions. The ECO stage resolves every net before it
# edits anything.
#
#   spare GROUP REGION CELL PIN NET   a spare gate's input leaves the group's
#                                     tie net, or its open output, for NET
#   move PIN NET                      an existing pin leaves its net for NET,
#                                     or for none (-)
#
# NET is {net-on INST/PIN}, the net on that pin in release 1.3, {port NAME},
# the net of a port, or {new NAME}, a net that the change creates. PIN is
# {pin INST/PIN} or {driver NET}, the one output pin on NET in release 1.3.

# End marker flag in spill_data[63]. The marker register of the spill-out
# skid buffer has only an inverted output, so a spare inverter restores its
# polarity, and a spare buffer drives the port, whose tie cell is left open.
spare spare_18 spill_out inv0 A {net-on u_spill_port.main_data[63]$_DFF_P_/QN}
spare spare_18 spill_out inv0 Y {new eco2_marker}
spare spare_18 spill_out buf A {new eco2_marker}
move {driver {port spill_data[63]}} -
spare spare_18 spill_out buf Y {port spill_data[63]}

# ID stepping 2. The net on _25907_/Y is 1 exactly when an ID read loads
# the read data register (hresetn, hreadyout and a taken 32-bit read of
# address 0x000). Bit 0 now takes its old D and not that term, bit 1 its
# old D or that term.
spare spare_01 registers inv0 A {net-on u_regs.hrdata[0]$_DFFE_PP_/D}
spare spare_01 registers inv0 Y {new eco2_hrdata0_n}
spare spare_01 registers nor0 A {new eco2_hrdata0_n}
spare spare_01 registers nor0 B {net-on _25907_/Y}
spare spare_01 registers nor0 Y {new eco2_hrdata0}
move {pin u_regs.hrdata[0]$_DFFE_PP_/D} {new eco2_hrdata0}
spare spare_01 registers nor1 A {net-on u_regs.hrdata[1]$_DFFE_PP_/D}
spare spare_01 registers nor1 B {net-on _25907_/Y}
spare spare_01 registers nor1 Y {new eco2_hrdata1_n}
spare spare_01 registers inv1 A {new eco2_hrdata1_n}
spare spare_01 registers inv1 Y {new eco2_hrdata1}
move {pin u_regs.hrdata[1]$_DFFE_PP_/D} {new eco2_hrdata1}
