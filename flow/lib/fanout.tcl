# Fanout trees

# A net with more than 8 loads gets a buf_4 for each group of up to 8
# neighbouring loads, and its driver a tree of them.
proc fanout_tree {net name} {
  set added 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
    }
    if {[llength $loads] <= 8} { return $added }
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    for {set column 0} {$column < $columns} {incr column} {
      set members [lsort -integer -index 2 [lrange $loads [expr {$column * $per_column}] \
        [expr {($column + 1) * $per_column - 1}]]]
      set size [expr {int(ceil([llength $members] / ceil([llength $members] / 8.0)))}]
      for {set first 0} {$first < [llength $members]} {incr first $size} {
        set group [lrange $members $first [expr {$first + $size - 1}]]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_$added]
        set output [odb::dbNet_create $::block ${name}_${added}_net]
        set x 0
        set y 0
        foreach load $group {
          lassign $load iterm load_x load_y
          $iterm disconnect
          $iterm connect $output
          incr x $load_x
          incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        incr added
      }
    }
  }
}

# The timing-driven placement's trial repair meets the kit's fanout limit
# of 8 with a chain of buffers, each driving seven loads and the next one. A chain of seven put 3.5 ns
# on despreader.half_delay's loads in the partition (run 81). Every chain
# of three or more of its buffers becomes a tree.
proc rebuild_fanout_chains {prefix} {
  set chains 0
  set removed 0
  set added 0
  foreach name [lmap net [$::block getNets] { $net getName }] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match ${prefix}* [[$driver getInst] getName]]} continue
    set chain {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match ${prefix}* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend chain $inst
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    if {[llength $chain] < 3} continue
    foreach inst $chain {
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $chain [$iterm getInst]] < 0} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    foreach inst $chain {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    incr removed [llength $chain]
    incr added [fanout_tree $net ${prefix}_tree_$chains]
    incr chains
  }
  utl::info FLW 142 "$chains buffer chains of repair ($removed buffers) rebuilt as trees of $added buffers"
}
