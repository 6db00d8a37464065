# ECO SETTINGS
# Threshold-voltage swaps on each level's routed database (eco_vt.tcl), judged with the level's functional
# sign-off SDC. Setup is mended to 5 ps and hold to 5 ps; a cell slows for hold only while its setup slack
# stays above 40 ps. The settings live here, not in the levels' config.mk, so that a change reruns the ECO
# alone.
PART_ECO_ARGS := BTU_ECO_SETUP_MARGIN=5 BTU_ECO_HOLD_MARGIN=5 BTU_ECO_SETUP_RESERVE=40
TOP_ECO_ARGS := BTU_ECO_SETUP_MARGIN=5 BTU_ECO_HOLD_MARGIN=5 BTU_ECO_SETUP_RESERVE=40
