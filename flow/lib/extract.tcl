# Extraction of a saved database in a fresh session a corner, with the
# same script and scaling as the flat timing check (capacitance 12% up at
# slow and 12% down at fast, as sign-off's timing reads it)
proc extract_corners {tag} {
  write_db $::build/${tag}.odb
  set runs {}
  foreach corner {slow fast} {
    lappend runs "CORNER=$corner DATABASE=$::build/${tag}.odb SPEF=$::build/${tag}_$corner.spef\
      openroad -no_init -exit scripts/flat_extract.tcl > $::build/${tag}_$corner.extract.log 2>&1 &\
      pids=\"\$pids \$!\""
  }
  set script "pids=; [join $runs {; }]; status=0; for p in \$pids; do wait \$p || status=1; done; exit \$status"
  if {[catch {exec sh -c $script} message]} {
    utl::error FLW 64 "extraction of $tag failed ($message): $::build/${tag}_*.extract.log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/${tag}_$corner.spef
  }
  file delete $::build/${tag}.odb
}
