# inputs of the project's own checks, sourced by scripts/own_checks.sh and its self-test
chan=${CHAN_RESULTS:-build/flow-chan/results/asap7/lecc_chan/base}
top=${TOP_RESULTS:-build/flow-top/results/asap7/lecc_top/base}
export MENDED_LIB_DIR=${MENDED_LIB_DIR:-build/flow-top/liberty}
export TOP_NETLIST=${TOP_NETLIST:-$top/6_final.v}
export CHAN_NETLIST=${CHAN_NETLIST:-$chan/6_final.v}
# a name may hold {corner} for per-corner parasitics (signoff's parasitics/{corner}.spef)
export TOP_SPEF=${TOP_SPEF:-$top/6_final.spef}
export CHAN_SPEF=${CHAN_SPEF:-$chan/6_final.spef}
chan_floorplan=${CHAN_FLOORPLAN_ODB:-$chan/2_floorplan.odb}
chan_odb=${CHAN_ODB:-$chan/6_final.odb}
top_odb=${TOP_ODB:-$top/6_final.odb}
