# Pointer-UCU unit top level, releases 1.0 and 1.1: hresetn enters the
# core's synchronizer straight from the pin (release 1.2 registers it first)
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_fabric_reset_sync.*"]
reason = "the fabric reset is synchronous to hclk and reaches the core domain through a two-flop synchronizer, to hold the handshake idle; in the hclk domain it is the registers' own synchronous reset, timed as an AHB input"
