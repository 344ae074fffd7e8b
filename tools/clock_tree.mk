# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and its repair then keeps that skew.
# Release 1.1 held skew at slow to 0.35 ns with a bound of 0.3 ns, where routing added 0.02 to 0.05 ns to the
# builder's skew. The layout of release 2.1 built a tree of 41 levels under that bound, and routing took its skew at
# slow from the builder's 0.31 to 0.46 ns. With 0.25 ns the builder made a tree of 2.8 to 3.1 ns, and the routed skew
# at slow was 0.42 ns. On the RTL of release 2.2, 0.25 ns gave 37 levels and 3.28 to 3.55 ns (CTS-0911: "a limit of
# about 305 ps leaves room"), and the tree took 1.0 mW more in the idle stream than that of 2.1. With 0.3 ns it is 33
# levels and 2.80 to 3.12 ns, and the final stage's leaf repair and setup repair keep the routed skew at slow at
# 0.39 ns. CTS_ARGS replaces the stock options, so the fanout and buffer distance are given again.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.3
