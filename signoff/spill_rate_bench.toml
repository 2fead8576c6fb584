# Pointer-UCU unit top level from release 1.5: the key ports stay ready while
# one or two banks of a slice spill at or below the spill-out port's rate,
# and while the four slices together make one spill word a cycle
[[extra_bench]]
top = "ucu_spill_rate_tb"
files = ["tb/ucu_spill_rate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=one_bank_half", "+test=one_bank_full", "+test=two_bank_turns", "+test=two_bank_pairs",
            "+test=two_bank_quarter", "+test=four_slices", "+test=rotating_banks"]
