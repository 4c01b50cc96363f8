set_max_transition -clock_path 5 [all_clocks]
