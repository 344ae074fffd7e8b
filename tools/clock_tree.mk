# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and its repair then keeps that skew.
# Release 1.1 holds skew at slow to 0.35 ns, and routing added 0.02 to 0.05 ns to the builder's skew, so the bound is
# 0.3 ns. CTS_ARGS replaces the stock options, so the fanout and buffer distance are given again.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.3
