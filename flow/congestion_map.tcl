lassign $argv map_file png_file
set scale 4

set map [open $map_file]
set lines [split [read $map] \n]
close $map
lassign [lindex $lines 0] - columns rows
set width [expr {$columns * $scale}]
set height [expr {$rows * $scale}]
set background [binary format c3 {24 24 32}]
for {set y 0} {$y < $height} {incr y} {
  set image($y) [string repeat $background $width]
}

proc paint {x y color} {
  global image width height
  if {$x < 0 || $y < 0 || $x >= $width || $y >= $height} {
    return
  }
  set row [expr {$height - 1 - $y}]
  set image($row) [string replace $image($row) [expr {3 * $x}] [expr {3 * $x + 2}] $color]
}

# blue under half, through green and yellow to red at full, magenta above
proc shade {ratio} {
  if {$ratio > 1.0} {
    return [binary format c3 {-1 0 -1}]
  }
  set r [expr {int(255 * min(1.0, max(0.0, 2 * $ratio - 0.6)))}]
  set g [expr {int(255 * min(1.0, 2.5 * $ratio) * (1.0 - max(0.0, $ratio - 0.8) * 5))}]
  set b [expr {int(255 * max(0.0, 1.0 - 2.5 * $ratio))}]
  return [binary format c3 [list $r $g $b]]
}

foreach line $lines {
  switch -- [lindex $line 0] {
    bin {
      lassign $line - i j h v
      set color [shade [expr {max($h, $v)}]]
      for {set dy 0} {$dy < $scale} {incr dy} {
        for {set dx 0} {$dx < $scale} {incr dx} {
          paint [expr {$i * $scale + $dx}] [expr {$j * $scale + $dy}] $color
        }
      }
    }
  }
}
set white [binary format c3 {-1 -1 -1}]
set cyan [binary format c3 {0 -1 -1}]
foreach line $lines {
  switch -- [lindex $line 0] {
    block {
      lassign [lmap value [lrange $line 1 4] {expr {int($value * $scale)}}] x0 y0 x1 y1
      for {set x $x0} {$x <= $x1} {incr x} {
        paint $x $y0 $white
        paint $x $y1 $white
      }
      for {set y $y0} {$y <= $y1} {incr y} {
        paint $x0 $y $white
        paint $x1 $y $white
      }
    }
    cut {
      set x [expr {int([lindex $line 1] * $scale)}]
      for {set y 0} {$y < $height} {incr y 3} {
        paint $x $y $cyan
      }
    }
  }
}

proc chunk {channel type data} {
  puts -nonewline $channel [binary format I [string length $data]]
  puts -nonewline $channel $type$data
  puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}
set raw ""
for {set y 0} {$y < $height} {incr y} {
  append raw \x00 $image($y)
}
set png [open $png_file wb]
puts -nonewline $png \x89PNG\r\n\x1a\n
chunk $png IHDR [binary format IIccccc $width $height 8 2 0 0 0]
chunk $png IDAT [zlib compress $raw 9]
chunk $png IEND ""
close $png
