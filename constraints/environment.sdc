# Board conditions and on-chip variation, the same in every mode

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# design rules
set_max_fanout 8 [current_design]

# on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
