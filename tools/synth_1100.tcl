# Synthesis settings of the 1,100 MHz grade
# At 1.0 GHz the default effort met the clock with 3 ps to spare by the estimate. The
# grade asks 91 ps more of the same logic, so it takes the high effort, which also
# builds at the default and keeps the better netlist.
set synth_options {-effort high}
