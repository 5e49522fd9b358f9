# Board drive and load

# Drive every input from a board buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with the board
set_load 10.0 [all_outputs]
