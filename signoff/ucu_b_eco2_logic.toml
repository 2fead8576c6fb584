# Pointer-UCU unit top level, release 1.4 on revision B, held to release
# 1.4 on revision A. It is run with --only frozen.
include = ["signoff/ucu_b_spare.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml",
           "signoff/eco2_bench.toml", "signoff/bumps_b.toml", "signoff/ucu_b_eco2_common.toml"]

# Both revisions make the same change on the same spare cells, so B's
# netlist still differs from A's only by sizing and buffering, and the pins
# keep their shapes but for the spill port, which moves with the south edge
[frozen]
start = "build/flow/ucu_eco2/6_final.def"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["spill_*"]
reason = "revision B is the netlist of revision A, spares and the ECO included, on a die whose south edge moved north, taking the spill port with it"
