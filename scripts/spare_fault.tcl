# Bad input for the spare check: a copy of a database with one spare cell
# removed (REMOVE, an instance) or one spare input left open (OPEN, an
# instance and its pin). DATABASE in, FAULT out.
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The tie net and the cell are dont_touch, which odb enforces. Both are
# released for the edit and held again after it, so that the edit is the
# only fault.
proc release {inst} {
  set held [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { lappend held [$iterm getNet] }
  }
  foreach object $held { $object setDoNotTouch 0 }
  return $held
}

if {[info exists ::env(REMOVE)]} {
  set inst [$block findInst $::env(REMOVE)]
  if {$inst eq "NULL"} { error "no instance $::env(REMOVE)" }
  set held [release $inst]
  odb::dbInst_destroy $inst
  foreach net [lrange $held 1 end] { $net setDoNotTouch 1 }
  puts "$::env(REMOVE) removed"
}

if {[info exists ::env(OPEN)]} {
  lassign [split $::env(OPEN) /] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    error "$::env(OPEN) is no connected input"
  }
  set held [release $inst]
  $iterm disconnect
  foreach object $held { $object setDoNotTouch 1 }
  puts "$::env(OPEN) left open"
}

write_db $::env(FAULT)
