# Layout picture of one stage's DEF, for the README
# PICTURE_LEFS (technology first), PICTURE_DEF and PICTURE_PNG come from the environment.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.4 $::env(PICTURE_PNG)
