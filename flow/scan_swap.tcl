# swap every plain rising-edge flop for its scan twin and tie scan enables to scan_en
# (flops with an asynchronous reset have no scan twin and stay out of the chains)

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_en_net {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    utl::error FLW 901 "scan_swap: the design has no scan_en port"
  }
  return [$port getNet]
}

set enable [scan_en_net $block]
set swapped 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan_swap: no scan twin SDFHx${size}_ASAP7_75t_${flavour} in the libraries"
  }

  # the twin has two more pins, so it is made anew under the same name
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# clock gates hold their clocks open in shift
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [lindex [$old getITerms] 0]
        if {[[[$tie getInst] getMaster] getType] ne "BLOCK" && [$tie isOutputSignal]} {
          # drop the tie cell that held SE low
          odb::dbInst_destroy [$tie getInst]
          odb::dbNet_destroy $old
        }
      }
    }
    $pin connect $enable
    incr gates
  }
}

utl::info FLW 903 "scan_swap: $swapped flops swapped, $gates clock gates on scan_en"
