# Even out the standing clock trees (laypnr)
# The tree builder balances gated branches coarsely. Judged by skew alone, so
# that the timing repair after the tree decides on useful skew.
repair_clock_tree -no_timing -max_skew $max_skew -rounds 4
