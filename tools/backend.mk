# Router options of the back-end stages

# The tree builder spends skew on timing unless a limit bounds it. 30 ps keeps the port registers near the
# mean arrival, and the sink slew keeps clock pins under the 60 ps that sign-off allows.
export CTS_ARGS := -max_skew 30 -max_sink_slew 60
