# Spacing at short edges

source($input, $top_cell)
report("Spacing at short edges", $report)
deep
threads(4)

# Short edge against a long edge on M2 and M3
# An edge of 36 nm or less keeps 25 nm from a longer edge. The kit's deck
# drops every marker that touches a long edge, so it never reports this.
[[20, "M2"], [30, "M3"]].each do |number, name|
  metal = input(number, 0)
  short = metal.edges.with_length(0, 36.nm + 1.dbu)
  long = metal.edges.with_length(36.nm + 1.dbu, nil)
  short.separation(long, 25.nm).output("#{name}.S.2", "#{name}.S.2 : Min. spacing between an edge of 36 nm or less and a longer edge : 25nm")
end

# Short edge against a long edge on M8 and M9
[[80, "M8"], [90, "M9"]].each do |number, name|
  metal = input(number, 0)
  short = metal.edges.with_length(0, 80.nm)
  long = metal.edges.with_length(80.nm, nil)
  short.separation(long, 43.nm, projection).output("#{name}.S.2", "#{name}.S.2 : Min. spacing between an edge under 80 nm and an edge of 80 nm or more : 43nm")
end

# Line ends on adjacent tracks of M4 to M7
# Widen each wire across its track by just over half the side spacing, so
# that line ends on adjacent tracks face each other in projection, then drop
# the pairs on one track, which the kit's deck measures as S.2. The kit's
# deck widens along the track instead, so it never reports this.
[[40, "M4", 24, :horizontal], [50, "M5", 24, :vertical], [60, "M6", 32, :horizontal], [70, "M7", 32, :vertical]].each do |number, name, spacing, direction|
  metal = input(number, 0)
  across = (spacing / 2 + 1).nm
  if direction == :vertical
    ends = metal.sized(across, 0).space(40.nm, projection).edges.with_angle(0)
  else
    ends = metal.sized(0, across).space(40.nm, projection).edges.with_angle(90)
  end
  same_track = metal.space(40.nm, projection).polygons(1.nm)
  ends.not_interacting(same_track).output("#{name}.S.3", "#{name}.S.3 : Min. tip-to-tip spacing between two #{name} on adjacent tracks : 40nm")
end
