# Hold repair of the clock-tree and routing steps
# Aims 5 ps over zero and keeps nothing in hand at ends that already meet
# that: the ECO stage repairs hold again on extracted wires with the full
# margin. Kept in hand, this repair put 1,323 buffers at ends that met the
# margin in release 1.1, most of them at functional pins with 11 ps or more of
# hold at FF, and they stayed in the layout.
repair_timing -hold -hold_margin 5 -hold_missed_only
