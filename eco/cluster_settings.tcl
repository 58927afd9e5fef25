# the customer's limits for revision B
set eco_touch_limit 0.05
set eco_slvt_limit 28

# margins on the extracted parasitics, in ps and percent
# Sign-off read the input ports 13 ps below the flow on an earlier layout of revision A, because it
# takes the mean clock arrival later, so the flow keeps 18 ps of setup.
set eco_setup_margin 18
set eco_hold_margin 5
set eco_slew_margin 15
set eco_cap_margin 10

# threshold swaps
# A swap for setup is skipped on a cell with less hold slack than this, in ps.
set eco_vt_passes 20
set eco_vt_paths 500
set eco_vt_hold_reserve 10

# buffers on hold misses that repair left, and the setup that each costs at SS, in ps
set eco_mend_cell BUFx2_ASAP7_75t_R
set eco_mend_setup_cost 45

# what each round may do, switched on by its own file
set eco_vt_setup 0
set eco_size_setup 0
set eco_repair_design 0
set eco_buffer_hold 0
