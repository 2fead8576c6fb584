# Pointer-UCU unit top level, releases 1.0 to 1.3: spill_data[63] is a
# constant 0. From release 1.4 it carries the end marker's flag.
[[allow]]
what = "constant_output"
names = ["spill_data[63]"]
reason = "bit 63 of a spill word is 0 by the word's format, and the end marker's data is 0 too"
