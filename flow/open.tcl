source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

# options of the router's own, where the tool has them
set cts_options {}
set route_options {}
set hold_options {}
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

# cut resistances of the technology LEF, which the platform's wire values
# replace in the database
proc lef_cut_resistances {lef} {
  set channel [open $lef]
  set layer ""
  set type ""
  set resistances {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $channel
  if {[dict size $resistances] == 0} {
    error "no cut layer with a resistance in $lef"
  }
  return $resistances
}

# Parasitics at each timing corner: one extraction with the technology LEF's
# cut resistances, then a SPEF a corner with its capacitance scaled by
# rc_scale (kit.tcl), which the timer reads for that corner. Writes
# PREFIX_CORNER.spef. In a session of several modes, SCENES lists each scene
# with its mode and corner, and every scene reads its corner's file.
proc extract_corners {prefix corners {scenes {}}} {
  global platform_dir tech_lef rc_scale
  set tech [ord::get_db_tech]
  set kept {}
  dict for {layer ohms} [lef_cut_resistances $tech_lef] {
    set cut [$tech findLayer $layer]
    dict set kept $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }
  set nominal ${prefix}_nominal.[pid].spef
  write_spef $nominal
  foreach corner $corners {
    exec python3 scripts/spef_corner.py --factor [dict get $rc_scale $corner] --corner $corner \
      $nominal ${prefix}_$corner.spef
  }
  file delete $nominal
  if {[llength $scenes] == 0} {
    foreach corner $corners {
      lappend scenes $corner {} $corner
    }
  }
  foreach {scene mode corner} $scenes {
    read_spef -corner $scene ${prefix}_$corner.spef
  }
}

# Flat timing counts the port budgets from the mean clock arrival of all
# registers, the partitions' included, which at the fast corner lies before
# the mean of the top's own registers that the top's constraints see. The
# listed inputs get a minimum delay that much lower, so that their hold is
# repaired against the earlier mean. Call after each reading of the SDC.
proc lower_port_minimum {} {
  global port_flat_hold port_flat_inputs port_flat_test_inputs port_flat_capture_inputs
  if {![info exists port_flat_hold] || $port_flat_hold == 0} { return }
  set patterns $port_flat_inputs
  if {$::test} { lappend patterns {*}$port_flat_test_inputs }
  if {$::mode eq "capture"} { lappend patterns {*}$port_flat_capture_inputs }
  set ports [get_ports -quiet $patterns]
  if {[llength $ports]} {
    set_input_delay {*}$::core -min [expr {-$port_flat_hold}] $ports
  }
}

