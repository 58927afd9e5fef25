source [file dirname [info script]]/../flow/partition/route.tcl

# the customer's limits for revision B
set eco_touch_limit 0.05
set eco_slvt_limit 28

# Sign-off read setup 5 ps below the flow on revision A's layout, so threshold swaps aim at 12 ps.
set eco_setup_margin 12
set eco_hold_margin 5

# A hold buffer on this database costs a detailed route of the whole block, which ended with 44
# violations on the layout of partition-eco-2. Sign-off read hold 2.1 ps below the flow there (+2.3
# against +4.4 ps at FF), so buffers are kept for paths that sign-off would fail, and threshold swaps
# still aim at the margin above.
set eco_buffer_hold_margin 3

# Any detailed route on this database stops at DRT-1231 on u_flags/next_index[160] and then routes the
# whole block again, in about 20 GB. Sizing and buffering are therefore kept for paths that sign-off
# would fail, 5.2 ps below the flow on the swapped layout.
set eco_size_margin 6

# threshold swaps
set eco_vt_passes 40
set eco_vt_paths 500
set eco_hold_setup_reserve 10

# what each round may do, switched on by its own hook
set eco_vt_setup 0
set eco_size_setup 0
set eco_vt_hold 0
set eco_buffer_hold 0
