# -----------------------------------------------------------------------------
# global_place.tcl : first global placement, before the chains
# -----------------------------------------------------------------------------
source flow/common.tcl

load_stage scan_swap 0

create_bounds

# Only the flops' places matter here, so no timing is read. The chains are
# stitched by these places and placement is redone with them. A build
# whose cells start above the flow's density of 0.65 gives its own (option
# density), since the placer cannot pack below its start.
global_placement -density [flow_option density 0.65] {*}[placement_options]

save_stage global_place
