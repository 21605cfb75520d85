set ::env(TOP_STAGE_NAME) 2_floorplan
source $::env(FLOW_DIR)/area_report.tcl
