# Clock-path slew limit below what the tree's buffers give
set_max_transition 0.1 -clock_path [all_clocks]
