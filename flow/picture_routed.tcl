foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# PICTURE
# Cells, macros, pins and the signal wires, without the supply grid, Metal1
# and fill cells, which would cover the routing.
# The width is lowered until the file stays under 300 kB.
set image $::env(FLOW_IMAGE)
for {set width 900} {$width >= 320} {incr width -40} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $image
  if {[file size $image] < 300000} {
    break
  }
}
puts "picture: $image, $width pixels wide, [file size $image] bytes"
