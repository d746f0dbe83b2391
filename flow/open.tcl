source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

# options of the router's own, where the tool has them
set extract_options {}
set cts_options {}
set route_options {}
if {[info exists ::env(ROUTER_OPTIONS_HOOK)] && $::env(ROUTER_OPTIONS_HOOK) ne ""} {
  source $::env(ROUTER_OPTIONS_HOOK)
}

if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach timing_corner $timing_corners {
    foreach lib [level_libs $timing_corner] { read_liberty -corner $timing_corner $lib }
  }
} else {
  foreach lib $liberty_files { read_liberty $lib }
}
read_db $out/$stage_in.odb
