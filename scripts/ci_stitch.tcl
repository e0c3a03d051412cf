source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# LEGALIZATION
# CI stops at global placement and leaves out placement repair, so its cells are legalized here,
# as in the flow's detailed placement, before the flow's own hook places the clock gates and
# stitches the chains.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 904 "Placement violations before the stitch [check_placement -verbose]."

# CLOCK GATES, CHAINS AND SUPPLIES
source $::env(POST_DETAIL_PLACE_TCL)

write_db $::env(CI_ODB)
puts "CI PLACEMENT WRITTEN"
