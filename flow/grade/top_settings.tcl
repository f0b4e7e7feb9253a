# Top settings of the 1,100 MHz grade, read after the top's own

# global route
#
# Over an SRAM only M6 runs east to west, and the grade's repair at global
# route left one track of overflow at the west edge of SRAM 2, where nets
# between the derotator and the symbol mapper cross it. M6 gives the router
# all of its tracks.
set sram_free_adjustment 0.0
