# Pointer-UCU 950 MHz speed grade (ps), read before each level's constraints
# and mode files. The core clock runs at 1052 ps (950.6 MHz); the fabric clock
# and scan shift keep their periods. The port budgets stay in ps, since the
# neighbours' own delays do not shrink with the clock, so the unit's side of
# each core-clock port loses the whole 124 ps. The asynchronous reset and the
# clock crossings are bounded by one core period, 1052 ps.
set core_period 1052
