# ----------------------------------------------------------------------------
# groups.txt - spare group of each gate of the tag interlock patch
# ----------------------------------------------------------------------------
# NAME GROUP: gate NAME of patch.txt takes a spare of group GROUP
# (spare_GROUP_*). Eye 0's groups lie in the channel column at x = 155 um,
# eye 1's at x = 183 um; y is that of the group's row.

# Eye 0: 026 (y 294) beside the tag registers and _28526_, 024 (y 266)
# beside the snapshot and busy registers, 022 (y 238) below it
e0_tag0             026
e0_tag1_low         026
e0_p1_bit0_ne       024
e0_p1_bit0_same     024
e0_p1_bit1_eq1      024
e0_p1_bit1_same     024
e0_p1_differs       024
e0_p0_bit0_ne       022
e0_p0_bit0_same     022
e0_p0_bit1_eq1      026
e0_p0_bit1_same     026
e0_busy0_or_p1      026
e0_busy1_or_p0      026
e0_none_busy        024
e0_first_busy       026

# Eye 1: 027 (y 294) beside the tag registers and _35080_, 025 (y 266)
# beside snapshot bits 2 and 3, 023 (y 238) nearest to bits 0 and 1
e1_tag0_low         027
e1_tag1             027
e1_tag0             025
e1_tag1_low         025
e1_p1_bit0_ne       025
e1_p1_bit0_same     025
e1_p1_bit1_eq1      025
e1_p1_bit1_same     025
e1_p0_bit1_ne       023
e1_p0_bit1_same     023
e1_p0_bit0_eq1      023
e1_p0_bit0_same     023
e1_p0_differs       027
e1_p1_differs       027
e1_first_free       027
e1_free_unless_held 027
