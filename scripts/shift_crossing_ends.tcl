# sta -no_init -exit scripts/shift_crossing_ends.tcl, with TOP_NETLIST and LANE_LIB (and FLOW_HOME) in the environment
#
# The top's shift constraints give the D inputs of its crossings' first stages and of the core's
# configuration word no hold check, on the ground that each is a scan flop, which loads its scan input
# in shift mode. This check finds every register that those patterns name in the top's netlist and fails
# unless each pin is the D pin of a scan flop (SCAN_CELLS, default SDFH*), or if a pattern finds nothing.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach library [glob $nldm/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $nldm/fakeram7_64x256.lib
read_liberty $nldm/fakeregfile_32x46.lib
read_liberty [setting LANE_LIB]
read_verilog [setting TOP_NETLIST]
link_design [setting TOP_MODULE impost_igr]

# the patterns of the crossings' exception in constraints/impost_igr.shift.sdc
set patterns {u_count_read.g_lane*.u_sync_*.stage1*/D u_count_read.g_unit*.u_sync_*.stage1*/D
  u_regs.u_sync_status.stage1*/D u_regs.u_send.u_sync.stage1*/D u_core_cfg.u_recv.u_sync.stage1*/D
  u_core_cfg.u_recv.cfg*/D}
set scan_cells [setting SCAN_CELLS SDFH*]
set wrong 0
set total 0
foreach pattern $patterns {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "no pin matches $pattern"
    incr wrong
    continue
  }
  set kinds [dict create]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    dict incr kinds $ref
    incr total
    if {![string match $scan_cells $ref]} {
      puts "not a scan flop: [get_full_name $pin] ($ref)"
      incr wrong
    }
  }
  puts "shift crossing ends: $pattern [llength $pins] ([dict keys $kinds])"
}
if {$wrong} {
  puts "shift crossing ends: FAIL ($wrong of $total)"
  exit 1
}
puts "shift crossing ends: PASS ($total pins)"
