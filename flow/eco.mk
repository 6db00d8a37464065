# ECO SETTINGS
# Threshold-voltage swaps on each level's routed database (eco_vt.tcl), judged with the level's functional
# sign-off SDC. Setup is mended to 5 ps and hold to 5 ps; a cell slows for hold only while its setup slack
# stays above 40 ps, and at most 10 launching flops a session are slowed on trial (none in the partition's
# first round). The settings live here, not in the levels' config.mk, so that a change reruns the ECO alone.
# The partition's repair sessions take no neighbours' nets into the incremental global route (eco_route.tcl,
# NEIGHBOURS).
PART_ECO_ARGS := BTU_ECO_SETUP_MARGIN=5 BTU_ECO_HOLD_MARGIN=5 BTU_ECO_SETUP_RESERVE=40 BTU_ECO_FLOP_TRIALS=10 \
	BTU_ECO_NEIGHBOUR_UM=0
TOP_ECO_ARGS := BTU_ECO_SETUP_MARGIN=5 BTU_ECO_HOLD_MARGIN=5 BTU_ECO_SETUP_RESERVE=40 BTU_ECO_FLOP_TRIALS=10
# The top's third round: nets over 270 ps of slew on the extraction are cut into clusters of at most 12 loads or
# get a repeater halfway (eco_slew.tcl), and hold repair gives the partitions' clock pins 35 ps of hold
# uncertainty, the clock's 10 ps and the 25 ps by which the partition's views read hold at their inputs better
# than flat timing (eco_route.tcl).
TOP_ECO_ROUND3_ARGS := BTU_ECO_SLEW_TARGET=270 BTU_ECO_SLEW_CLUSTER=12 BTU_ECO_PART_HOLD_UNCERTAINTY=35
