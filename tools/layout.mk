# layout tool options that OpenROAD lacks
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The flags replace the stock
# clustering settings, so the fanout limit is given again.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW)
