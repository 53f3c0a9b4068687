# GRID AND PLACEMENT
# The stage stops when a supply shape is cut off from its net or a cell or macro sits illegally.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
