# Congestion report names that outlive the command
#
# The global router keeps the congestion report's name as a pointer into
# the Tcl string that it was given, and later routes that name no report
# (the incremental reroute inside repair_antennas) write theirs there. A
# name built on the command line is freed once the command returns, so
# those reports went to files named after freed memory, a control byte, in
# the working folder (the ECO stage's antenna round of a trial on run 82's
# route). The name is held in a global variable instead, and a later report
# overwrites the last one named.
proc congestion_report {path} {
  set ::congestion_report_name $path
  return $::congestion_report_name
}
