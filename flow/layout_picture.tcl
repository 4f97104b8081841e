source $::env(SCRIPTS_DIR)/util.tcl

# The GUI here cannot write images offscreen, so the picture is drawn as
# SVG (macros, cells, supply straps and pins) and converted to PNG.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width $::env(LAYOUT_WIDTH)
set scale [expr { double($width) / [$die dx] }]
set height [expr { int(ceil([$die dy] * $scale)) }]

proc rect { out box scale height style } {
  set x [expr { ([$box xMin] - $::die_x) * $scale }]
  set y [expr { $height - ([$box yMax] - $::die_y) * $scale }]
  set w [expr { max(0.3, [$box getDX] * $scale) }]
  set h [expr { max(0.3, [$box getDY] * $scale) }]
  puts $out [format {<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" %s/>} $x $y $w $h $style]
}

set ::die_x [$die xMin]
set ::die_y [$die yMin]
set svg_file [file rootname $::env(LAYOUT_PNG)].svg
set out [open $svg_file w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
puts $out "<rect width=\"$width\" height=\"$height\" fill=\"#ffffff\" stroke=\"#000000\"/>"

# SUPPLY STRAPS
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  set colour [expr { [$net getSigType] == "POWER" ? "#e8b0b0" : "#b0c4e8" }]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getRoutingLevel] < 5 } {
        continue
      }
      rect $out $wire $scale $height "fill=\"$colour\""
    }
  }
}

# CELLS AND MACROS
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] } {
    rect $out [$inst getBBox] $scale $height "fill=\"#2f4f9f\" fill-opacity=\"0.85\" stroke=\"#10204f\""
  } elseif { [$master getType] != "CORE_SPACER" } {
    rect $out [$inst getBBox] $scale $height "fill=\"#606060\""
  }
}

# PINS
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    puts $out [format {<circle cx="%.2f" cy="%.2f" r="1.2" fill="#d02020"/>} \
      [expr { ($x - $::die_x) * $scale }] [expr { $height - ($y - $::die_y) * $scale }]]
  }
}
puts $out "</svg>"
close $out

exec convert $svg_file $::env(LAYOUT_PNG)
file delete $svg_file
puts "Wrote $::env(LAYOUT_PNG) ($width x $height)."
