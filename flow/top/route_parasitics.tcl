# Global-route parasitics held fixed for a repair. On a global-route
# estimate the resizer reroutes the nets of each change, and every reroute
# rebuilt the router's obstruction adjustments of the whole top
# (GlobalRouter::initFastRoute under updateDirtyRoutes): the hold repair on
# the global route of run route-19 placed about 11 buffers a minute. Here
# the estimate is written to SPEF and read back over placement estimates,
# so that untouched nets keep their global-route parasitics and only the
# nets that a repair changes are estimated from placement.
proc hold_route_parasitics {{corners {slow fast}}} {
  set base [file rootname $::env(OUT)]_route
  estimate_parasitics -global_routing -spef_file $base.spef
  estimate_parasitics -placement
  foreach corner $corners {
    if {![file exists ${base}_$corner.spef]} {
      utl::error FLW 98 "no global-route SPEF for the $corner corner"
    }
    read_spef -corner $corner ${base}_$corner.spef
    file delete ${base}_$corner.spef
  }
}
