# Hand-off views of the finished block

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(HANDOFF_DEF)

# Read the cells of this corner
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach flavor {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner_code}_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Time the block with its extracted wires
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "Hand-off: timing model at the $corner corner"
write_timing_model -library_name rre_$corner $out/rre_$corner.lib

# Write the abstract and the netlist once
if { $corner == "typical" } {
  puts "Hand-off: abstract and netlist"
  write_abstract_lef $out/rre.lef
  write_verilog $out/rre.v
}
puts "Hand-off: $corner done"
