# Writes the netlist of a placed database; CUT names a scan flop whose scan input is left open
read_db $::env(DATABASE)

if {[info exists ::env(CUT)]} {
  set inst [[ord::get_db_block] findInst $::env(CUT)]
  if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    utl::error FLW 90 "no scan flop $::env(CUT) to cut"
  }
  [$inst findITerm SCD] disconnect
  puts "scan input of $::env(CUT) left open"
}

write_verilog $::env(NETLIST)
