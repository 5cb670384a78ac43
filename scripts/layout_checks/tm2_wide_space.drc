# The kit's rule TM2.bR on the chip's GDS: TopMetal2 lines keep 5.0 um
# apart where at least one of them is wider than 5.0 um and they run side
# by side for more than 50 um.
#
# The kit's deck writes the rule as one check of all TopMetal2 against its
# wide part. KLayout skips an edge that lies on the other layer's outline,
# and a wide line's edges lie on the wide part's, so that form sees a thin
# line beside a wide one but never two wide lines side by side (two 18 um
# lines 4.0 um apart give no marker). Here the wide part is also checked
# against itself.
#
# Run: klayout -b -r tm2_wide_space.drc -rd input=GDS -rd top=CELL -rd report=LYRDB
# Prints the markers and ends with PASS, or raises (klayout then exits 1).
# A failure to write the report at the end does not change klayout's exit
# status, so the caller checks that the report exists.

space_um = 5.0
wide_um = 5.0
run_um = 50.0

raise "FAIL no input GDS given" unless $input && File.file?($input)
raise "FAIL no report path given" unless $report
# KLayout takes a relative report path from the input's folder, so it is
# made absolute from the working folder here. The report is written at the
# end of the run; the make target fails if it is not there.
report_path = File.expand_path($report)
raise "FAIL no folder for the report #{report_path}" unless File.directory?(File.dirname(report_path))
source($input, $top)
report("TopMetal2 space beside a line wider than #{wide_um} um (TM2.bR)", report_path)
deep

metal = input(134, 0)
raise "FAIL no TopMetal2 shapes in #{$input}" if metal.is_empty?

# Parts of a line wider than 5.0 um
wide = metal.sized(-wide_um / 2).sized(wide_um / 2)
limits = projection_limits(run_um + 0.001, nil)

wide_pairs = wide.space(space_um, limits)
mixed_pairs = metal.sep(wide, space_um, limits)
wide_pairs.output("TM2.bR wide", "Space of #{space_um} um between two lines wider than #{wide_um} um over a run of more than #{run_um} um")
mixed_pairs.output("TM2.bR beside", "Space of #{space_um} um beside a line wider than #{wide_um} um over a run of more than #{run_um} um")

count = 0
[["wide", wide_pairs], ["beside", mixed_pairs]].each do |name, pairs|
  n = pairs.count
  count += n
  puts "TM2.bR #{name}: #{n} markers"
  pairs.data.each do |pair|
    box = pair.bbox
    puts format("  (%.2f, %.2f) to (%.2f, %.2f)", box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
  end
end
raise "FAIL #{count} TM2.bR markers" if count > 0
puts "PASS no TM2.bR marker (#{metal.data.count} TopMetal2 polygons, #{wide.data.count} wide parts)"
