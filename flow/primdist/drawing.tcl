# Picture drawing

# The pictures are drawn in microns, written as ImageMagick vector
# graphics and rasterized by convert, because save_image draws no labels
# outside the GUI.
set drawing(font) /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf

proc drawing_start {width height pixels margins} {
  global drawing
  lassign $margins drawing(left) drawing(right) drawing(top) drawing(bottom)
  set drawing(scale) [expr {double($pixels - $drawing(left) - $drawing(right)) / $width}]
  set drawing(height) $height
  set drawing(pixels_x) $pixels
  set drawing(pixels_y) [expr {int(ceil($height * $drawing(scale))) + $drawing(top) + $drawing(bottom)}]
  set drawing(commands) [list "viewbox 0 0 $drawing(pixels_x) $drawing(pixels_y)" \
    "fill white" "rectangle 0,0 $drawing(pixels_x),$drawing(pixels_y)" "font '$drawing(font)'"]
}

proc drawing_x {x} {
  return [format %.2f [expr {$::drawing(left) + $x * $::drawing(scale)}]]
}

proc drawing_y {y} {
  return [format %.2f [expr {$::drawing(top) + ($::drawing(height) - $y) * $::drawing(scale)}]]
}

proc drawing_add {args} {
  lappend ::drawing(commands) {*}$args
}

proc drawing_polygon {points fill stroke stroke_width} {
  set corners {}
  foreach {x y} $points {
    lappend corners "[drawing_x $x],[drawing_y $y]"
  }
  drawing_add "push graphic-context" "fill $fill" "stroke $stroke" "stroke-width $stroke_width" \
    "polygon [join $corners { }]" "pop graphic-context"
}

proc drawing_rectangle {x0 y0 x1 y1 fill stroke stroke_width} {
  drawing_add "push graphic-context" "fill $fill" "stroke $stroke" "stroke-width $stroke_width" \
    "rectangle [drawing_x $x0],[drawing_y $y1] [drawing_x $x1],[drawing_y $y0]" "pop graphic-context"
}

proc drawing_dashed_rectangle {x0 y0 x1 y1 stroke} {
  drawing_add "push graphic-context" "fill none" "stroke $stroke" "stroke-width 1" "stroke-dasharray 4 3" \
    "rectangle [drawing_x $x0],[drawing_y $y1] [drawing_x $x1],[drawing_y $y0]" "pop graphic-context"
}

# Filled boxes without an outline, each at least one pixel wide
proc drawing_boxes {boxes} {
  set current ""
  drawing_add "push graphic-context" "stroke none"
  foreach {x0 y0 x1 y1 fill} $boxes {
    if {$fill ne $current} {
      drawing_add "fill $fill"
      set current $fill
    }
    set left [drawing_x $x0]
    set right [expr {max([drawing_x $x1], $left + 1.0)}]
    set top [drawing_y $y1]
    set bottom [expr {max([drawing_y $y0], $top + 1.0)}]
    drawing_add "rectangle $left,$top $right,$bottom"
  }
  drawing_add "pop graphic-context"
}

proc drawing_line {x0 y0 x1 y1 stroke stroke_width} {
  drawing_add "push graphic-context" "stroke $stroke" "stroke-width $stroke_width" \
    "line [drawing_x $x0],[drawing_y $y0] [drawing_x $x1],[drawing_y $y1]" "pop graphic-context"
}

# Lines of one colour and width in one group, each as x0 y0 x1 y1
proc drawing_lines {lines stroke stroke_width} {
  drawing_add "push graphic-context" "stroke $stroke" "stroke-width $stroke_width"
  foreach {x0 y0 x1 y1} $lines {
    drawing_add "line [drawing_x $x0],[drawing_y $y0] [drawing_x $x1],[drawing_y $y1]"
  }
  drawing_add "pop graphic-context"
}

# Text at a point in microns; anchor is west, center or east, and the
# text is centred on the point vertically
proc drawing_text {x y text fill size anchor} {
  drawing_text_at [drawing_x $x] [drawing_y $y] $text $fill $size $anchor
}

proc drawing_text_at {px py text fill size anchor} {
  set anchors {west start center middle east end}
  set baseline [format %.2f [expr {$py + 0.36 * $size}]]
  set text [string map {' \\'} $text]
  drawing_add "push graphic-context" "fill $fill" "stroke none" "font-size $size" \
    "text-anchor [dict get $anchors $anchor]" "text $px,$baseline '$text'" "pop graphic-context"
}

# A bar just outside the die edge from low to high, with its label beyond
# it; level moves the label further out, so that labels of short bars do
# not overlap.
proc drawing_edge_bar {edge low high fill label level} {
  global drawing
  set gap 3
  set thickness 3
  set step [expr {9 + 2}]
  switch $edge {
    west {
      set px [expr {[drawing_x 0] - $gap - $thickness}]
      drawing_add "push graphic-context" "fill $fill" "stroke none" \
        "rectangle $px,[drawing_y $high] [expr {$px + $thickness}],[drawing_y $low]" "pop graphic-context"
      drawing_text_at [expr {$px - 2}] [expr {([drawing_y $low] + [drawing_y $high]) / 2}] $label #202020 9 east
    }
    east {
      set px [expr {[drawing_x $::width] + $gap}]
      drawing_add "push graphic-context" "fill $fill" "stroke none" \
        "rectangle $px,[drawing_y $high] [expr {$px + $thickness}],[drawing_y $low]" "pop graphic-context"
      drawing_text_at [expr {$px + $thickness + 2}] [expr {([drawing_y $low] + [drawing_y $high]) / 2}] \
        $label #202020 9 west
    }
    north {
      set py [expr {[drawing_y $::height] - $gap - $thickness}]
      drawing_add "push graphic-context" "fill $fill" "stroke none" \
        "rectangle [drawing_x $low],$py [drawing_x $high],[expr {$py + $thickness}]" "pop graphic-context"
      drawing_text_at [expr {([drawing_x $low] + [drawing_x $high]) / 2}] [expr {$py - 7 - $level * $step}] \
        $label #202020 9 center
    }
    south {
      set py [expr {[drawing_y 0] + $gap}]
      drawing_add "push graphic-context" "fill $fill" "stroke none" \
        "rectangle [drawing_x $low],$py [drawing_x $high],[expr {$py + $thickness}]" "pop graphic-context"
      drawing_text_at [expr {([drawing_x $low] + [drawing_x $high]) / 2}] \
        [expr {$py + $thickness + 7 + $level * $step}] $label #202020 9 center
    }
  }
}

# Coloured squares with their names, one a line, from a point in microns
proc drawing_legend {x y entries} {
  set px [drawing_x $x]
  set py [drawing_y $y]
  foreach {fill label} $entries {
    drawing_add "push graphic-context" "fill $fill" "stroke none" \
      "rectangle $px,[expr {$py - 4}] [expr {$px + 8}],[expr {$py + 4}]" "pop graphic-context"
    drawing_text_at [expr {$px + 12}] $py $label #202020 9 west
    set py [expr {$py + 12}]
  }
}

proc drawing_finish {image} {
  set vector [file rootname $image].mvg
  set stream [open $vector w]
  puts $stream [join $::drawing(commands) "\n"]
  close $stream
  exec convert mvg:$vector PNG8:$image
}
