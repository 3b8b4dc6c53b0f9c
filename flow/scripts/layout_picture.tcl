# Layout picture

# Read the database unless one is loaded
if {[info exists ::env(PICTURE_ODB)]} {
  read_db $::env(PICTURE_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 400}]
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Palette
set palette {
  255 255 255
  240 240 240
  255 190 190
  150 150 150
  40 160 60
  240 140 20
  30 50 140
  250 220 0
  210 30 30
  30 90 250
  0 0 0
  230 0 200
}
lassign {0 1 2 3 4 5 6 7 8 9 10 11} white core band cell flop clock macro pin_edge strap pin outline spare

set image [lrepeat $height [lrepeat $width $white]]

proc fill {x1 y1 x2 y2 colour} {
  upvar image image scale scale height height width width
  set left [expr {max(0, int($x1 * $scale))}]
  set right [expr {min($width - 1, max($left, int($x2 * $scale) - 1))}]
  set top [expr {max(0, $height - 1 - int($y2 * $scale))}]
  set bottom [expr {min($height - 1, max($top, $height - 1 - int($y1 * $scale)))}]
  for {set row $top} {$row <= $bottom} {incr row} {
    for {set column $left} {$column <= $right} {incr column} {
      lset image $row $column $colour
    }
  }
}

# Core and M6 bands
set box [$block getCoreArea]
fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $core
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $band
  }
}

# Cells by kind
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro
    # Mark a register file's pin edge: west in R0, east when mirrored.
    if {![string match fake* $name]} continue
    set edge [expr {[string match *MY* [$inst getOrient]] || [$inst getOrient] eq "R180" ? [$box xMax] - 2 / $scale : [$box xMin]}]
    fill $edge [$box yMin] [expr {$edge + 2 / $scale}] [$box yMax] $pin_edge
  } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  } else {
    set colour $cell
    if {[regexp {^(SDF|DFF)} $name]} { set colour $flop }
    if {[regexp {^ICG} $name] || [string match clk* [$inst getName]]} { set colour $clock }
    if {[string match spare_* [$inst getName]]} continue
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
  }
}

# Spare groups, each in a frame 1 um clear of its cells
set frames {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spare
  if {[dict exists $frames $group]} {
    lassign [dict get $frames $group] x0 y0 x1 y1
    dict set frames $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set frames $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {group frame} $frames {
  lassign $frame x0 y0 x1 y1
  set x0 [expr {$x0 - $dbu}]
  set y0 [expr {$y0 - $dbu}]
  set x1 [expr {$x1 + $dbu}]
  set y1 [expr {$y1 + $dbu}]
  fill $x0 $y0 $x1 [expr {$y0 + 1 / $scale}] $spare
  fill $x0 [expr {$y1 - 1 / $scale}] $x1 $y1 $spare
  fill $x0 $y0 [expr {$x0 + 1 / $scale}] $y1 $spare
  fill [expr {$x1 - 1 / $scale}] $y0 $x1 $y1 $spare
}

# M6 straps
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0}]
      fill [$wire xMin] $y [$wire xMax] [expr {$y + 1 / $scale}] $strap
    }
  }
}

# Pins, drawn larger than life
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      fill [expr {$x - 1 / $scale}] [expr {$y - 3 / $scale}] [expr {$x + 1 / $scale}] [expr {$y + 3 / $scale}] $pin
    }
  }
}

# Die outline
fill [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 1 / $scale}] $outline
fill [$die xMin] [expr {[$die yMax] - 1 / $scale}] [$die xMax] [$die yMax] $outline
fill [$die xMin] [$die yMin] [expr {[$die xMin] + 1 / $scale}] [$die yMax] $outline
fill [expr {[$die xMax] - 1 / $scale}] [$die yMin] [$die xMax] [$die yMax] $outline

# Write an indexed PNG
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $image {
  append raw [binary format cc* 0 $row]
}
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file [binary format c8 {0x89 0x50 0x4e 0x47 0x0d 0x0a 0x1a 0x0a}]
puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [png_chunk PLTE [binary format c* $palette]]
puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [png_chunk IEND ""]
close $file
utl::info FLW 961 "Layout picture: $::env(PICTURE_PNG), $width x $height pixels."
