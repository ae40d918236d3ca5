# Metal gaps at short edges
#
# The ASAP7 PDK Design Rule Manual sets the gap between two M1, M2 or M3 edges by the lengths of
# both edges (section 3.12, Table 3.12.1). Each rule classes the edges of the merged layer by their
# whole length, and then measures the facing parts of two edges square to them.

$top_cell ? source($input, $top_cell) : source($input)
report("Metal gaps at short edges", $report)
tiles(40.um)
tile_borders(0.2.um)
threads(($threads || 4).to_i)

# Measure M1 to M3 gaps at edges of 36 nm and less
def short_edge_gaps(layer, name)
  edges = layer.edges
  long_edges = edges.with_length(36.nm + dbu, nil)
  mid_edges = edges.with_length(24.nm, 36.nm + dbu)
  short_edges = edges.with_length(nil, 24.nm)
  long_edges.separation(mid_edges + short_edges, 25.nm, projection)
    .output("#{name}.S.2", "#{name}.S.2: tip to side, one edge 36 nm or less and the other longer: 25 nm")
  mid_edges.space(27.nm, projection)
    .output("#{name}.S.3", "#{name}.S.3: tip to tip, both edges 24 to 36 nm: 27 nm")
  short_edges.space(31.nm, projection)
    .output("#{name}.S.4", "#{name}.S.4: tip to tip, both edges under 24 nm: 31 nm")
  mid_edges.separation(short_edges, 31.nm, projection)
    .output("#{name}.S.5", "#{name}.S.5: tip to tip, one edge 24 to 36 nm and the other under 24 nm: 31 nm")
end

short_edge_gaps(input(19, 0), "M1")
short_edge_gaps(input(20, 0), "M2")
short_edge_gaps(input(30, 0), "M3")
