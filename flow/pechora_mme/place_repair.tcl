# SETUP REPAIR
# The feeder flags reach all eight tiles and the result outputs cross half the die, each from one register.
# Legalising moves the far row's repeaters off the near row, up to 40 um, which stretches exactly these wires.
# So the placement is legalised first and repaired for setup on that, and the stage's own legalising only
# settles the few cells the repair changed. Hold waits for the built tree.
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement
repair_timing_helper -setup
