# Signal track use per tile and routing layer, for the congestion picture
source flow/scripts/common.tcl
read_stage $::env(FLOW_STAGE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Tiles of whole gcells, near 5 um
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "picture_congestion: $::env(FLOW_STAGE) has no global-route gcell grid"
}
set gcells [$gcell_grid getGridX]
set gcell [expr {[lindex $gcells 1] - [lindex $gcells 0]}]
set tile [expr {$gcell * max(1, round(5.0 * $dbu / $gcell))}]
set die_box [$block getDieArea]
set die [polygon_points [$block getDieAreaPolygon]]

# Coordinates in a layer's own frame, along its tracks first
proc layer_frame {name x0 y0 x1 y1} {
  global horizontal
  if {$horizontal($name)} {
    return [list $x0 $y0 $x1 $y1]
  }
  return [list $y0 $x0 $y1 $x1]
}

# Adds low..high along a track row of a layer, cut at the tile edges
proc add_span {table name low high row weight} {
  upvar #0 $table lengths
  global tile origin
  set along_origin [lindex $origin($name) 0]
  for {set index [expr {($low - $along_origin) / $tile}]} {$index * $tile + $along_origin < $high} {incr index} {
    set start [expr {$index * $tile + $along_origin}]
    set length [expr {(min($high, $start + $tile) - max($low, $start)) * $weight}]
    set key $name,$index,$row
    set lengths($key) [expr {[info exists lengths($key)] ? $lengths($key) + $length : $length}]
  }
}

# Track positions where the die's edges cut the track line at across
proc die_spans {corners across} {
  set crossings {}
  foreach {a0 c0} [lrange $corners 0 end-2] {a1 c1} [lrange $corners 2 end] {
    if {$a0 == $a1 && $across >= min($c0, $c1) && $across < max($c0, $c1)} {
      lappend crossings $a0
    }
  }
  return [lsort -integer $crossings]
}

# Available track length, preferred direction only
lassign [split $signal_layers -] bottom top
set layers {}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  lappend layers $name
  set pitch($name) [$layer getPitch]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set origin($name) [lrange [layer_frame $name [$die_box xMin] [$die_box yMin] 0 0] 0 1]
  set corners {}
  foreach {x y} [concat $die [lrange $die 0 1]] {
    lappend corners {*}[lrange [layer_frame $name $x $y 0 0] 0 1]
  }
  set grid [$block findTrackGrid $layer]
  foreach track [expr {$horizontal($name) ? [$grid getGridY] : [$grid getGridX]}] {
    set row [expr {($track - [lindex $origin($name) 1]) / $tile}]
    foreach {low high} [die_spans $corners $track] {
      add_span available $name $low $high $row 1
    }
  }
}

# Used track length of the signal and clock nets
# A wire shape counts once per track it covers across, so that a wrong-way
# jog or a wide wire weighs as the tracks it blocks. A net without wires
# counts its global-route guides from the first gcell centre to the last.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set name [[$path_shape cget -layer] getName]
        if {[$shape isVia] || ![info exists pitch($name)]} {
          continue
        }
        lassign [layer_frame $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] low across_low high across_high
        set covered [expr {max(1, ($across_high - $across_low + $pitch($name) - 1) / $pitch($name))}]
        set row [expr {(($across_low + $across_high) / 2 - [lindex $origin($name) 1]) / $tile}]
        add_span used $name $low $high $row $covered
      }
    }
  } elseif {[llength [set guides [$net getGuides]]]} {
    incr guided
    foreach guide $guides {
      set name [[$guide getLayer] getName]
      if {![info exists pitch($name)]} {
        continue
      }
      set box [$guide getBox]
      lassign [layer_frame $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low across_low high across_high
      set row [expr {(($across_low + $across_high) / 2 - [lindex $origin($name) 1]) / $tile}]
      add_span used $name [expr {$low + $gcell / 2}] [expr {$high - $gcell / 2}] $row 1
    }
  }
}

if {$routed + $guided == 0} {
  error "picture_congestion: $::env(FLOW_STAGE) has neither wires nor guides"
}
foreach key [array names used] {
  if {![info exists available($key)]} {
    error "picture_congestion: signal wire outside the die's tracks at $key"
  }
}

# Tiles, die, macros and use per layer, in microns
set out [open $::env(FLOW_CONGESTION) w]
puts $out "tile [expr {double($tile) / $dbu}] [expr {double([$die_box xMin]) / $dbu}] [expr {double([$die_box yMin]) / $dbu}]"
puts $out "nets $routed $guided"
puts $out "die [lmap value $die {expr {double($value) / $dbu}}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]"
  }
}
foreach name $layers {
  foreach key [lsort -dictionary [array names available $name,*]] {
    lassign [split $key ,] -> along across
    set length [expr {[info exists used($key)] ? $used($key) : 0}]
    lassign [layer_frame $name $along $across 0 0] column row
    puts $out [format "use %s %d %d %.3f %.3f" $name $column $row [expr {double($length) / $dbu}] [expr {double($available($key)) / $dbu}]]
  }
}
close $out
