proc load_level {} {
  uplevel #0 [list source $::env(HANDOFF_VARS)]
  suppress_msg 1212
  read_db $::env(HANDOFF_ODB)
  foreach lib $::env([string toupper $::env(HANDOFF_CORNER)]_LIB_FILES) {
    read_liberty $lib
  }
  # A database read back from DEF has no module hierarchy; its SPEF is read as read_spef_flat.tcl describes.
  source [file join [file dirname [info script]] .. flow scripts read_spef_flat.tcl]
  btu_plain_names [ord::get_db_block]
  btu_read_spef $::env(HANDOFF_SPEF) [file dirname $::env(HANDOFF_SPEF)]
}

# Worst setup and hold slack of the level, and the setup and hold slack at every endpoint, in ps (INF where no path
# is timed). A port delay shows at the endpoints that the port reaches or that end at it.
proc timing_record {} {
  set record [dict create setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  foreach pin [sta::endpoints] {
    dict set record "endpoint [get_full_name $pin]" \
      [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $record
}
