# Scan flops in place of the plain D flops

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt. Both have only QN, so
# the data path keeps its polarity. Every scan flop also inverts from SI to QN, so a chain shifts
# its data out inverted once per register, which the patterns allow for. The x4 flops have Q
# alone, and their SDFHx4 or SDFLx4 drives the old Q net through an inverter.
# SE joins scan_en now, unbuffered, for the repair before detailed placement to buffer. SI stays
# open until the chains are stitched after global placement.
set flops {}
set left_alone [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master_name]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    dict incr left_alone $master_name
  }
}

set swapped [dict create]
set inverters 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge inverted drive vt]} {
    error "scan_swap: no scan twin for [$inst getName] ($master_name)"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$inverted eq "N"} {
    set output_net [[$inst findITerm QN] getNet]
  } else {
    set output_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$inverted eq "N"} {
    if {$output_net ne "NULL"} {
      [$scan_flop findITerm QN] connect $output_net
    }
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_inverted]
    [$scan_flop findITerm QN] connect $inverted_net
    if {$output_net ne "NULL"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_output]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $output_net
      if {$group ne "NULL"} {
        $group addInst $inverter
      }
      incr inverters
    }
  }
  dict incr swapped "$master_name -> [$scan_master getName]"
}

dict for {change count} $swapped {
  puts [format "Scan swap: %6d  %s" $count $change]
}
puts "Scan swap: $inverters output inverters for Q flops"
dict for {master_name count} $left_alone {
  puts [format "Scan swap: %6d  %s left alone" $count $master_name]
}

# New cells' supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/3_1_scan_swap.odb
