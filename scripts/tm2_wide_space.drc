# ----------------------------------------------------------------------------
# tm2_wide_space.drc   TopMetal2 space beside wide lines
# ----------------------------------------------------------------------------
#
# The kit's recommended rule TM2.bR: TopMetal2 lines of which at least one
# is wider than 5.0 um, running parallel for more than 50.0 um, stand at
# least 5.0 um apart; inductor areas are left out. The kit's deck states it
# as a separation check between TopMetal2 and its own wide part in the
# shielded mode, where the wide line's own copy shields the space beside
# it: on KLayout 0.30 it marks a narrow line beside a wide one, but not
# two wide lines 3.0 um apart. This deck takes the same layers, width, run
# and space with transparent separation, so both are marked.
#
# As an own deck of sign-off's drc check it reads $input, $top_cell and
# $report, and each edge pair is a marker of TM2.bR. Run alone:
#   klayout -b -r tm2_wide_space.drc -rd input=GDS -rd top_cell=TOP
#     -rd report=LYRDB -rd summary=TXT
# writes to TXT the edge pairs merged into marked places, each with its
# centre, run and least space in um, and a last line PASS or FAIL.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
flat

tm2_space = 5.0
tm2_wide  = 5.0
tm2_run   = 50.0

topmetal2 = polygons(134, 0)
inductor  = polygons(27, 0)
lines     = topmetal2.not(inductor)
wide      = lines.sized(-tm2_wide / 2).sized(tm2_wide / 2)
pairs     = lines.sep(wide, tm2_space.um, projection_limits((tm2_run + 0.001).um, nil), transparent)
pairs.output("TM2.bR", "Space of TopMetal2 lines beside a line wider than #{tm2_wide} um over a run of more " \
             "than #{tm2_run} um is at least #{tm2_space} um")

if $summary
  places = pairs.polygons(0.001.um).merged
  marked = []
  places.data.each do |place|
    box   = place.bbox
    least = nil
    pairs.data.each do |pair|
      next unless pair.bbox.overlaps?(box) || pair.bbox.touches?(box)
      d = pair.distance * 0.001
      least = d if least.nil? || d < least
    end
    marked << format("marker TM2.bR at (%.2f, %.2f), run %.2f um, space %.3f um",
                     (box.left + box.right) / 2000.0, (box.bottom + box.top) / 2000.0,
                     [box.width, box.height].max / 1000.0, least)
  end
  File.open($summary, "w") do |out|
    out.puts "tm2_wide_space: #{$top_cell}: #{lines.count} TopMetal2 shapes, #{wide.count} wide, " \
             "#{places.count} marked places, #{pairs.count} edge pairs"
    marked.each { |line| out.puts line }
    if lines.count == 0
      out.puts "tm2_wide_space: FAIL no TopMetal2 shape in #{$top_cell}"
    elsif places.count > 0
      out.puts "tm2_wide_space: FAIL #{places.count} marked places"
    else
      out.puts "tm2_wide_space: PASS no marker"
    end
  end
  puts File.read($summary)
end
