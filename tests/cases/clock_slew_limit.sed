# a clock-path slew limit that no tree meets
$a\
set_max_transition 20 -clock_path [all_clocks]
