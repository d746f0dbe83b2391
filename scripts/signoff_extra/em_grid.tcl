source flow/kit.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

# views and layout at the corner of the runs
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $sram_lefs $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib [kit_libs $::env(CORNER)] { read_liberty $lib }
read_def $::env(DEF)

# supply pins of the blocks, whose metal the analysis takes as part of the grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins [open $out/block_pins.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        puts $pins [format "%s %s %.3f %.3f %.3f %.3f" [[$iterm getNet] getName] [[$box getTechLayer] getName] \
          [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
          [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
      }
    }
  }
}
close $pins

# cells by the name that the power files give, without escapes
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}

# each run's power cell by cell, each rail fed at its own sources
set signal_pins [dict create]
foreach run $::env(RUNS) {
  set powers [open $out/$run.power]
  set total 0
  set unset 0
  set found [dict create]
  while {[gets $powers line] >= 0} {
    set split [string last " " $line]
    set name [string range $line 0 [expr {$split - 1}]]
    incr total
    if {![dict exists $names $name]} {
      incr unset
      continue
    }
    dict set found $name 1
    set_pdnsim_inst_power -inst [dict get $names $name] -power [string range $line [expr {$split + 1}] end]
  }
  close $powers

  # cells left to the analysis's own power must be fill, with no signal pins
  set unpowered 0
  set logic 0
  dict for {name odb_name} $names {
    if {[dict exists $found $name]} {
      continue
    }
    incr unpowered
    set master [[$block findInst $odb_name] getMaster]
    if {![dict exists $signal_pins [$master getName]]} {
      set count 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr count
        }
      }
      dict set signal_pins [$master getName] $count
    }
    if {[dict get $signal_pins [$master getName]] > 0} {
      incr logic
    }
  }
  puts "run $run: $unset cells of $total not found, $unpowered cells without power, $logic of them with signal pins"

  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(VOLTS) : 0.0}]
    analyze_power_grid -net $net -enable_em -em_outfile $out/${run}_$net.em.csv -vsrc $out/${run}_$net.vsrc \
      -voltage_file $out/${run}_$net.voltage.csv -error_file $out/${run}_$net.grid_errors.txt
  }
}
exit
