# usage: tclsh geometry_reduced.tcl reduced OUT_DIR LEF...
# writes OUT_DIR/geometry.mk (die and core) and OUT_DIR/geometry.tcl (placements)
# for the reduced arrangement, by the rules of geometry.tcl with narrower bands
lassign $argv arrangement out
set lefs [lrange $argv 2 end]
if {$arrangement ne "reduced"} {
  puts stderr "geometry_reduced: arrangement $arrangement is not reduced"
  exit 1
}

# channel and edge widths, derived in the floorplan document
# The memory still closes its channel, because 2.82 um is left beside it
# against a row halo of 4 um.
set channel 14.0
set edge 10.0
set row_halo 4.0

# macro sizes from the abstracts
set size [dict create]
foreach lef $lefs {
  set in [open $lef]
  set master ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {$master ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> w h]} {
      dict set size $master [list $w $h]
      set master ""
    }
  }
  close $in
}
foreach master {tile coder dmux fakeram7_256x32} {
  if {![dict exists $size $master]} {
    puts stderr "geometry_reduced: no SIZE for $master in $lefs"
    exit 1
  }
}

# slots: instance, master, column, row, orientation; row "mid" spans both rows
set slots {
  u_tile0 tile 0 1 FN   u_tile1 tile 0 0 FN
  u_coder0 coder 1 1 N  u_coder1 coder 1 0 N
  u_dmux dmux 2 mid N
}

proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

# column widths and row heights
set widths [dict create]
set heights [dict create 0 0.0 1 0.0]
foreach {inst master column row orient} $slots {
  lassign [dict get $size $master] w h
  if {![dict exists $widths $column] || [dict get $widths $column] < $w} {
    dict set widths $column $w
  }
  if {$row ne "mid" && [dict get $heights $row] < $h} {
    dict set heights $row $h
  }
}
set columns [lsort -integer [dict keys $widths]]

set x $edge
foreach column $columns {
  dict set left $column $x
  set x [expr {$x + [dict get $widths $column] + $channel}]
}
set die_w [snap [expr {$x - $channel + $edge}] 0.216]
set bottom(0) $edge
set bottom(1) [expr {$edge + [dict get $heights 0] + $channel}]
set die_h [snap [expr {$bottom(1) + [dict get $heights 1] + $edge}] 0.54]

# Every partition has its clock and reset pins on M5 at its bottom edge. A
# pin under a VDD and VSS pair of the top grid's M6 straps (pdn.tcl: 0.288 um
# wide, 0.096 um apart, pitch 5.4 um from 1.0 um) gets no legal access, and
# the router leaves a violation at it, so each bottom edge must clear the
# pair below it and its pins the next pair above it by 0.5 um.
proc clears_straps {py} {
  set offset [expr {fmod($py - 1.0, 5.4)}]
  return [expr {$offset >= 0.672 + 0.5 && $offset + 0.288 <= 5.4 - 0.5}]
}

# partitions, centred in their slots; one whose centred bottom edge falls
# under a strap pair moves by the fewest rows of 0.27 um that clear it and
# keep it inside its slot
set placements {}
foreach {inst master column row orient} $slots {
  lassign [dict get $size $master] w h
  set px [expr {[dict get $left $column] + ([dict get $widths $column] - $w) / 2.0}]
  if {$row eq "mid"} {
    set py [snap [expr {($die_h - $h) / 2.0}] 0.27]
    set low $edge
    set high [expr {$die_h - $edge - $h}]
  } else {
    set py [snap [expr {$bottom($row) + ([dict get $heights $row] - $h) / 2.0}] 0.27]
    set low $bottom($row)
    set high [expr {$bottom($row) + [dict get $heights $row] - $h}]
  }
  for {set step 1} {![clears_straps $py] && $step <= 20} {incr step} {
    foreach sign {-1 1} {
      set moved [snap [expr {$py + $sign * $step * 0.27}] 0.27]
      if {$moved >= $low - 1e-6 && $moved <= $high + 1e-6 && [clears_straps $moved]} {
        set py $moved
        break
      }
    }
  }
  lappend placements [list $inst $master [snap $px 0.108] $py $orient]
  set box($inst) [list $px $py [expr {$px + $w}] [expr {$py + $h}]]
}

foreach placement $placements {
  lassign $placement inst master px py orient
  if {![clears_straps $py]} {
    puts stderr "geometry_reduced: $inst at y = $py has its bottom-edge pins under an M6 strap pair"
    exit 1
  }
}

# The statistics memory sits in the middle of the channel between the tiles
# and the coders, level with the upper row, and closes that channel.
lassign [dict get $size fakeram7_256x32] ram_w ram_h
set channel_x0 [expr {[dict get $left 0] + [dict get $widths 0]}]
set channel_x1 [dict get $left 1]
set ram_x [snap [expr {$channel_x0 + ($channel - $ram_w) / 2.0}] 0.108]
# Its y is a row boundary. At an odd half row its halo's top edge fell 0.01 um
# under a rail and the grid could not repair the rail channel above it.
set ram_y [snap [expr {$bottom(1) + ([dict get $heights 1] - $ram_h) / 2.0}] 0.54]
lappend placements [list u_stats fakeram7_256x32 $ram_x $ram_y N]

# clock logic and the ends of the held nets
# The divider, mux and both held-net drivers sit at the crossing of the
# middle channel and the channel before the coders. Each coder's taps sit
# in the channel or edge band below its south-west corner.
set mid_y [expr {$bottom(1) - $channel / 2.0}]
set cross_x [expr {($channel_x0 + $channel_x1) / 2.0}]
set cells [list \
  [list u_div        [expr {$cross_x - 4.0}] $mid_y] \
  [list u_div_buf    [expr {$cross_x - 1.5}] $mid_y] \
  [list u_clkmux_inv [expr {$cross_x + 0.5}] [expr {$mid_y + 0.54}]] \
  [list u_clkmux     [expr {$cross_x + 0.5}] $mid_y] \
  [list u_phase_buf  [expr {$cross_x - 4.0}] [expr {$mid_y - 1.62}]] \
  [list u_rst_coder_buf [expr {$cross_x + 0.5}] [expr {$mid_y - 1.62}]]]
foreach {inst master column row orient} $slots {
  if {$master ne "coder"} continue
  set j [string range $inst 7 end]
  lassign $box($inst) x0 y0 x1 y1
  set tap_y [expr {$y0 - $channel / 4.0}]
  lappend cells [list u_phase_tap$j [expr {$x0 + 1.0}] $tap_y]
  lappend cells [list u_reset_tap$j [expr {$x0 + 3.0}] $tap_y]
}
set fixed {}
foreach cell $cells {
  lassign $cell inst cx cy
  lappend fixed [list $inst [snap $cx 0.054] [snap [expr {floor($cy / 0.27) * 0.27}] 0.27]]
}

# The core stops one row pair short of the top edge. Where it reached the
# edge, the top rail's via stacks at the M5 straps lay on the edge as well,
# and the pin placer put cfg_wdata[5] on one of them, a short that the router
# worked on for every remaining iteration of both routes and never cleared.
set core_h [format %.3f [expr {$die_h - 0.54}]]

file mkdir $out
set mk [open $out/geometry.mk w]
puts $mk "export DIE_AREA = 0 0 $die_w $die_h"
puts $mk "export CORE_AREA = 0 0 $die_w $core_h"
puts $mk "export MACRO_ROWS_HALO_X = $row_halo"
close $mk

set tcl [open $out/geometry.tcl w]
puts $tcl "set chip_die {0 0 $die_w $die_h}"
puts $tcl "set chip_placements {$placements}"
puts $tcl "set chip_fixed_cells {$fixed}"
puts $tcl "set chip_channel $channel"
close $tcl
puts "geometry: $arrangement die $die_w x $die_h"
