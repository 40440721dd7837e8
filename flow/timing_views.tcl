# Timing views

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Read one corner, or several for hold repair
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc read_corner_liberty {corner file} {
  global corners
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach corner $corners {
  # Read standard cells first, so that the SDC takes their ps and fF
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib

  # Read the SLVT logic that synthesis may map to
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_AO_SLVT_${corner}_nldm_211120.lib.gz
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_OA_SLVT_${corner}_nldm_211120.lib.gz
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${corner}_nldm_211120.lib.gz

  # Read the RVT cells that the RTL's clock gates and the port drivers use
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_corner_liberty $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib

  # Read the macros, whose one typical view serves every corner
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_corner_liberty $corner $lib_dir/$macro.lib
  }
}

# Read the functional SDC for the flow's own repairs
# The sign-off modes hold scan_en by case analysis. The flow leaves it free,
# so that repair buffers its net, which it leaves alone as a constant, and
# repairs hold on the scan inputs (review row P8).
# The repairs are kept off SLVT, because the share is held to 35% of cells
# and slew and hold buffers would spend it where no setup path needs it.
proc read_flow_sdc {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]

  # Split wide fanouts in the flow's repairs
  # A BUFx10 of the channel decode drove 65 loads, and its routed wire
  # lost 241 ps at SS (run eco-02).
  set_max_fanout 32 [current_design]
}
