# Spine gateways
# The router's maze search stays near each net's box, so a net between two
# bands that starts far west takes the short way over the SRAMs, where no
# vertical track is free, rather than the detour through the spine. Each
# such net is therefore cut at the east end of every band that it reaches:
# a buffer there drives it up or down the spine to a buffer in the next band,
# and only that one net crosses the SRAM rows. Signal gateways are placed in
# rows at the band's edge, and repair keeps its buffers. Clock gateways go
# just west of them and are legalized with the tree.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set right_edge [expr {round($die_width * $dbu)}]
set band_order {S 0 M 1 N 2}
# A signal gateway that receives a spine net is a buf_8, for its larger
# gate. A spine net runs up or down the spine as one straight Metal2 wire of
# up to 240 um from one band's gateway and ends on that one gate, and the
# antenna ratio is the wire's area over the gate's: 0.7254 um2 for a buf_8's
# input against 0.3146 for a buf_4's. Run 133's sign-off failed on such a
# net (spine_341, Metal2 ratio 244.67 against 200 into spine_in_341_M/A),
# and release run 139's ECO left two more (spine_48 and spine_115, 227.42
# and 244.78), although repair had given each of them diodes: the gateway
# rows and the rows beside them are full, so the diodes stood 16 to 125 um
# from the gate, and the route joined none below Metal3. A diode held beside
# each gateway from the start (release run 139) stayed there, but the
# gateway moved 15 um away from it, and the route joined it above Metal2 too.
# With a buf_8 the same wires give ratios of about 106 and below, however
# the route joins them. The flow's repairs only size gateways up (release
# run 139: one of 404 receiving gateways became a buf_8 and one a buf_16,
# none smaller), and a gateway made dont_touch could not be connected
# (ODB-0369).
set gateway_master [[ord::get_db] findMaster sg13g2_buf_4]
set gateway_input_master [[ord::get_db] findMaster sg13g2_buf_8]
set gateway_width [$gateway_input_master getWidth]
set gateway_pitch [expr {$gateway_width + round(0.96 * $dbu)}]
set gateway_columns [expr {round(100.0 * $dbu) / $gateway_pitch}]
if {![info exists gateway_count]} { set gateway_count {} }
if {![info exists crossings]} { set crossings 0 }
if {![info exists bands]} { set bands {} }

# Rows of each band, clear of the SRAM halos
if {![info exists band_span]} {
  foreach {band x0 y0 x1 y1} $band_boxes {
    set bottom [expr {round(($y0 == 0 ? 0 : $y0 + $sram_halo) * $dbu)}]
    set bottom [expr {int(ceil(double($bottom) / $row_height)) * $row_height}]
    set top [expr {round(($y1 >= $die_height ? $y1 : $y1 - $sram_halo) * $dbu)}]
    set top [expr {$top / $row_height * $row_height}]
    dict set band_span $band [list $bottom $top]
  }
}

# Band of a pin: by the cell's own band where the projection gave one, by
# the side that an SRAM's pins face, and by the row for cells added later
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach {sram band} $sram_pin_band {
    if {[regexp "(^|\[./\])${sram}(\[./\]|\$)" [$inst getName]]} { dict set bands $inst $band }
  }
}

proc band_of_iterm {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::bands $inst]} { return [dict get $::bands $inst] }
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { return "" }
  lassign [$inst getLocation] x y
  foreach {band span} $::band_span {
    lassign $span bottom top
    if {$y >= $bottom && $y < $top} { return $band }
  }
  return ""
}

proc place_gateway {name band toward input output master status} {
  set master [[ord::get_db] findMaster $master]
  if {$status eq "FIRM" && [string match *_in_* $name]} { set master $::gateway_input_master }
  set inst [odb::dbInst_create $::block $master $name]
  set side [expr {[dict get $::band_order $toward] > [dict get $::band_order $band] ? "top" : "bottom"}]
  lassign [dict get $::band_span $band] bottom top
  if {$status eq "FIRM"} {
    dict incr ::gateway_count "$band $side"
    set index [expr {[dict get $::gateway_count "$band $side"] - 1}]
    set column [expr {$index % $::gateway_columns}]
    set row [expr {$index / $::gateway_columns}]
    set x [expr {$::right_edge - $::gateway_width - $column * $::gateway_pitch}]
  } else {
    set row 0
    set x [expr {$::right_edge - round(110.0 * $::dbu)}]
  }
  set y [expr {$side eq "top" ? $top - ($row + 1) * $::row_height : $bottom + $row * $::row_height}]
  $inst setLocation [expr {$x - $x % $::site_width}] $y
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  dict set ::bands $inst $band
  return $inst
}

# Cuts each net of the list that joins two bands. Gateways are FIRM with a
# row of their own for signals, and PLACED for clocks.
proc cut_band_crossings {nets prefix {master sg13g2_buf_4} {status FIRM}} {
  set cut 0
  foreach net $nets {
    set driver_band ""
    set driver_name ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set band [band_of_iterm $iterm]
      if {[$iterm isOutputSignal]} {
        set driver_band $band
        set driver_name [[$iterm getInst] getName]
      } elseif {$band ne ""} {
        dict lappend sinks $band $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver_band S } else { dict lappend sinks S $bterm }
    }
    if {$driver_band eq "" || [string match "*_out_*" $driver_name]} { continue }
    set far [lsearch -all -inline -not -exact [dict keys $sinks] $driver_band]
    if {![llength $far]} { continue }

    set crossing [incr ::crossings]
    incr cut
    set order [dict get $::band_order $driver_band]
    set toward [lindex $far 0]
    foreach band $far {
      if {abs([dict get $::band_order $band] - $order) < abs([dict get $::band_order $toward] - $order)} {
        set toward $band
      }
    }
    set spine [odb::dbNet_create $::block "${prefix}_$crossing"]
    $spine setSigType [$net getSigType]
    place_gateway "${prefix}_out_$crossing" $driver_band $toward $net $spine $master $status
    foreach band $far {
      set local [odb::dbNet_create $::block "${prefix}_${crossing}_$band"]
      $local setSigType [$net getSigType]
      place_gateway "${prefix}_in_${crossing}_$band" $band $driver_band $spine $local $master $status
      foreach term [dict get $sinks $band] {
        if {[string match "*dbBTerm*" $term]} {
          $term connect $local
        } else {
          $term disconnect
          $term connect $local
        }
      }
    }
  }
  utl::info FLW 35 "$cut nets between bands cut at the spine ($prefix)"
}
