set stage_in 1_floorplan
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no scan_en net to drive the scan enables"
}

# Each scan input takes its own flop's output until the chains are
# stitched, which keeps the state through a shift.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $name]]
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${inst_name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${inst_name}__q]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain left"
if {$plain > 0} {
  utl::error FLW 11 "$plain flops have no scan twin"
}

write_db $out/2_scan.odb
exit
