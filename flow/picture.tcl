foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# PICTURE
# Cells, macros, pins and the power straps, without signal wires, rails and
# the top's TopMetal2 straps, which would cover the partitions.
# The width is lowered until the file stays under 300 kB.
set image $::env(FLOW_IMAGE)
for {set width 800} {$width >= 320} {incr width -40} {
  save_image -width $width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Misc/Instances/Names false} \
    $image
  if {[file size $image] < 300000} {
    break
  }
}
puts "picture: $image, $width pixels wide, [file size $image] bytes"
