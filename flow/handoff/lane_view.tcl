# One hand-off view of the lane, written by the lane's own abstract script

# The lane's settings ask for more threads than a hand-off session may take,
# so the count is capped here and the script runs as it is.
rename set_thread_count set_thread_count_uncapped
proc set_thread_count {count} {
  set_thread_count_uncapped [expr {min($count, $::env(HANDOFF_THREADS))}]
}

source flow/lane/abstract.tcl
