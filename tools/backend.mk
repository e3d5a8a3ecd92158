# Router options of the back-end stages

# The tree builder spends skew on timing unless a limit bounds it. 30 ps keeps the port registers near the
# mean arrival, and the sink slew keeps clock pins under the 60 ps that sign-off allows.
export CTS_ARGS := -max_skew 30 -max_sink_slew 60

# The 1.25 GHz grade's netlist led the tree builder to leaf clusters of about ten sinks and a path depth of 7 to 9,
# which put the mean arrival at the port registers 10 ps later than release 1.0's. Clusters of 20 sinks give the
# release's depth of 6 to 7.
ifeq ($(GRADE),1g25)
CTS_ARGS += -sink_clustering_size 20
endif
