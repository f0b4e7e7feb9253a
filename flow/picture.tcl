# Layout picture of one stage's DEF, for the README
# PICTURE_LEFS (technology first), PICTURE_DEF and PICTURE_PNG come from the environment.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires and fillers are left out, so that the lanes, the SRAMs and the top's own
# cells show. At this resolution a cell row is about one pixel high.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
