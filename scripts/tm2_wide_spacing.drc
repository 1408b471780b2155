# TopMetal2 space beside wide lines, the kit's rule TM2.bR
#
# A TopMetal2 line wider than 5.0 um keeps 5.0 um from any other TopMetal2
# over a parallel run of more than 50.0 um. The kit's deck writes this rule as
# a separation of the layer from its own wide part, which in this KLayout flags
# nothing (make tm2-spacing-fails shows the bad pair passing the kit's form), so
# this deck takes every space or notch under 5.0 um with a projection of more
# than 50.0 um and keeps those that touch a part wider than 5.0 um.
#
#   klayout -b -r tm2_wide_spacing.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB
# It prints the count of markers and of TopMetal2 polygons, and the first
# markers' centres. It stops with an error on no TopMetal2, since it then
# judges nothing.

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep

space = 5.0
width = 5.0
run = 50.0

tm2 = input(134, 0)
polygons = tm2.count
if polygons == 0
  raise "tm2_wide_spacing: no TopMetal2 in #{$input}, nothing to judge"
end
wide = tm2.sized(-(width / 2).um).sized((width / 2).um)
markers = tm2.space(space.um, projection_limits((run + 0.001).um, nil)).interacting(wide)
markers.output("TM2.bR", "Min. TopMetal2 space beside a line wider than #{width} um, over a parallel run of more than #{run} um, is #{space} um")

# The kit's own form of the rule, counted for the record only
kit_form = tm2.sep(wide, space.um, projection_limits((run + 0.001).um, nil))

count = markers.count
puts "tm2_wide_spacing: #{polygons} TopMetal2 polygons, #{wide.count} wide parts, #{count} TM2.bR markers, #{kit_form.count} in the kit's form"
shown = 0
markers.data.each do |pair|
  break if shown >= 10
  box = pair.bbox
  puts format("tm2_wide_spacing: marker at (%.2f, %.2f)", box.center.x * 1.dbu, box.center.y * 1.dbu)
  shown += 1
end
