# PRE_CTS_TCL hook of the top: the legalization after the tree builder and in cts_post.tcl keeps other cells out
# of the ring band (band_fence.tcl), then the hook of both levels (cts_pre.tcl).
source [file join [file dirname [info script]] band_fence.tcl]
source [file join [file dirname [info script]] cts_pre.tcl]
