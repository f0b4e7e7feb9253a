# Synthesis settings of the low-power release
# A price on switching and leakage beside area, with the clock still to meet. The
# register policy keep leaves clock gating to the RTL.
set synth_options {-power 1}
