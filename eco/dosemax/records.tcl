# ==============================================================================
# records.tcl : the ECO's JSON records in Tcl sessions
# ==============================================================================

package require json

proc read_record {path} {
  set channel [open $path]
  set record [json::json2dict [read $channel]]
  close $channel
  return $record
}
