# SCAN FLOP SWAP
# scan_replace does not serve ASAP7, so every DFFHQNx1-x3 is rebuilt as the
# SDFH of the same drive and Vt. Both have only QN with the same polarity, and
# neither has a reset. SE goes to scan_en. Until the chains are stitched by
# location, SI is tied to the flop's own D so that it floats nowhere and a
# shift only recaptures D.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: port scan_en drives no net"
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }

  set scan_name SDFHx${drive}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_swap: $scan_name is not in the loaded libraries"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SI] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  dict incr swapped $scan_name
}

# LEFTOVER SEQUENTIALS
# Any other register or latch would be a flop without a scan twin.
set leftover 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    utl::warn FLW 903 "scan_swap: [$inst getName] ($master_name) has no scan twin"
    incr leftover
  }
}
if {$leftover > 0} {
  utl::error FLW 904 "scan_swap: $leftover sequential cells left without scan"
}

set total 0
dict for {scan_name count} $swapped {
  utl::report "scan_swap: $count x $scan_name"
  incr total $count
}
utl::report "scan_swap: $total flops swapped to SDFH"
