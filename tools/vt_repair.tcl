# The router's threshold repair for the Vt step (flow/common/vt_step.tcl)

# One pass of swaps over every failing path turned 5,455 cells of the placed
# tile to other thresholds, 2,479 of them to SLVT. With -few_cells the router
# changes a few cells at a time, each timed, and took 326 swaps and 151 SLVT
# cells to the same margin.
proc vt_repair {margin} {
  repair_timing -setup -setup_margin $margin -sequence vt_swap -few_cells
}
