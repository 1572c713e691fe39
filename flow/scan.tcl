source flow/common.tcl

open_stage 2_4_pdn
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_skipped {name} {
  foreach pattern $::scan_skip {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each DFFHQN becomes the SDFH of its size and flavour, with the same
# name and nets. SE goes to scan_en, and SI takes the flop's own D net
# until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[scan_skipped [string map {\\ ""} $name]]} {
    lappend skipped $name
    continue
  }
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}_scan]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$inst findITerm D] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $skipped] left without scan"
foreach name [lsort $skipped] {
  puts "scan: not scanned $name"
}

# The divider flops are on the clock path, so they take the clock flavour
# and are kept from repair.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $clock_path_flops {
    if {[string match $pattern $name]} {
      set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_$clock_flavour]
      $inst swapMaster [$db findMaster $master]
      $inst setDoNotTouch 1
      puts "scan: clock path flop $name is $master"
    }
  }
}

save_stage 2_5_scan
