# Tool options of the back-end stages

# The tree builder spends skew on data paths unless -max_skew bounds it.
# CTS_ARGS replaces the flow's own tree flags, so a level that sets
# CTS_MAX_SKEW gets its cluster size and buffer distance repeated here, and
# CTS_SINK_BUFFER names the cell of the tree's leaves.
export CTS_ARGS = $(if $(CTS_MAX_SKEW),-sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW) \
  $(if $(CTS_SINK_BUFFER),-sink_clustering_buffer $(CTS_SINK_BUFFER)))
