# primdist-compact outline

# Die and core of the rectangle W by H (microns), counter-clockwise
# The notch corner of the base's L sits at the far corner, so code written
# for the L finds no notch.
proc outline_polygons {width height} {
  set margin $::floorplan(core_margin)
  set die [list 0 0 $width 0 $width $height 0 $height]
  set core [list $margin $margin [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
  return [dict create die $die core $core notch_x $width notch_y $height]
}
