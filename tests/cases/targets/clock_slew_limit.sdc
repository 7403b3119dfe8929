# A clock-path slew limit that no clock tree can meet
set_max_transition -clock_path 5 [all_clocks]
