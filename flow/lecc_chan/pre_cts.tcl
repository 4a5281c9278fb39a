# the platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 to M6
set_wire_rc -clock -layer M5

# the builder's settings, repeated because a net list replaces them
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(LECC_LEAF_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(LECC_LEAF_GATE_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST)]
source $::env(LECC_FLOW)/clock_gates.tcl
