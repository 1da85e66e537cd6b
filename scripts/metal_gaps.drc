# Gaps at short edges on M1, M2 and M3, over the whole layout
#
#   klayout -b -r scripts/metal_gaps.drc -rd input=GDS -rd report=LYRDB \
#       [-rd layers=M2,M3] [-rd threads=N]
#
# The layout is read flat in tiles of 30 um, each with 0.2 um of its
# neighbours around it, side by side on N threads (4 unless given). An edge
# that a tile's border cuts keeps at least 0.17 um of its length next to any
# gap in the tile's own area, so every such gap is judged by the edges' true
# length class (the classes part at 24 and 36 nm). Cut edges can only look
# shorter, and only in the border, where they could add a marker, never hide
# one.
#
# The ASAP7 design rule manual (section 3.12, "M1-M3 Design Rules") sets the
# spacing of two facing M1, M2 or M3 edges by their lengths:
#
#   M*.S.1  both edges > 36 nm                              18 nm
#   M*.S.2  one edge <= 36 nm, the other > 36 nm            25 nm
#   M*.S.3  both edges >= 24 nm and <= 36 nm                27 nm
#   M*.S.4  both edges < 24 nm                              31 nm
#   M*.S.5  one edge >= 24 nm and <= 36 nm, the other < 24  31 nm
#
# The flow's deck drops every gap whose marker touches an edge of the wrong
# length class, so a gap between a short edge and a long one, or a gap that
# touches a short edge beside the two it measures, is not checked by any of
# those rules. This script measures each pair of facing edges (projection
# metric, as for side-to-side, tip-to-side and tip-to-tip gaps) against the
# rule that the two edges' lengths select, over the whole layout, and writes
# every gap that is too small as a marker of its rule. Corner-to-corner gaps
# (M*.S.6) are not measured here.
#
# It prints one line per rule, "metal_gaps: RULE N", with the smallest gap
# where N > 0, and then "metal_gaps: PASS" or "metal_gaps: FAIL, N gaps". The
# caller passes on exit 0 with the PASS line alone.

input_file = $input or raise("metal_gaps: no input given")
report_file = $report or raise("metal_gaps: no report given")
File.exist?(input_file) or raise("metal_gaps: #{input_file} not found")
layer_names = ($layers || "M1,M2,M3").split(",")
numbers = { "M1" => 19, "M2" => 20, "M3" => 30 }
layer_names.each { |name| numbers[name] or raise("metal_gaps: no layer #{name}") }

source(input_file)
report("Gaps at short edges", report_file)
tiles(30.um)
tile_borders(0.2.um)
threads(($threads || "4").to_i)

total = 0
layer_names.each do |name|
  metal = input(numbers[name], 0)
  edges = metal.edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  to36 = edges.with_length(nil, 36.nm + 1.dbu)
  mid = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 24.nm)
  checks = [
    ["#{name}.S.1", long.space(18.nm, projection), "both edges > 36 nm: 18 nm"],
    ["#{name}.S.2", long.separation(to36, 25.nm, projection), "one edge <= 36 nm, the other > 36 nm: 25 nm"],
    ["#{name}.S.3", mid.space(27.nm, projection), "both edges >= 24 nm and <= 36 nm: 27 nm"],
    ["#{name}.S.4", short.space(31.nm, projection), "both edges < 24 nm: 31 nm"],
    ["#{name}.S.5", mid.separation(short, 31.nm, projection), "one edge >= 24 nm and <= 36 nm, the other < 24 nm: 31 nm"],
  ]
  checks.each do |rule, pairs, text|
    pairs.output(rule, "#{rule}: facing #{name} edges, #{text}")
    count = pairs.count
    total += count
    if count > 0
      smallest = pairs.data.each.collect { |pair| pair.distance }.min * 1000.0 * source.layout.dbu
      puts "metal_gaps: #{rule} #{count}, the smallest #{smallest.round(1)} nm"
    else
      puts "metal_gaps: #{rule} 0"
    end
  end
end
puts(total == 0 ? "metal_gaps: PASS" : "metal_gaps: FAIL, #{total} gaps")
