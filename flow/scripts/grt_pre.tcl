# PRE_GLOBAL_ROUTE_TCL hook of the partition: the global route step's timing repair uses the delay cells of
# BTU_HOLD_CELLS for hold (hold_cells.tcl).
source [file join [file dirname [info script]] hold_cells.tcl]
