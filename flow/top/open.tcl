source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/top/settings.tcl

proc load_top_views {} {
  load_views
  read_lef $::env(SLICE_LEF)
  read_liberty -corner slow $::env(SLICE_LIB_SLOW)
  read_liberty -corner fast $::env(SLICE_LIB_FAST)
}
