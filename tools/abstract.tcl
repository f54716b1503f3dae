# The partition's abstract: shapes as drawn within 0.4 um of its edges,
# which covers the pin strip that the top routes in, and the rest closed.
# The option that keeps the edge is the router's own; the stock command only
# grows every shape.
write_abstract_lef -bloat_factor 0 -edge_detail 0.4 $::abstract_file
