# Cells of one hand-off corner

set platform [file join $::env(FLOW_HOME) platforms asap7]
set corner $::env(HANDOFF_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]

# Read the cells of this corner alone
# A standard-cell library goes first, because the first library read sets
# the units (ps and fF). The macros have a typical view only.
foreach flavor {RVT LVT SLVT} {
  foreach lib [lsort [glob [file join $platform lib NLDM asap7sc7p5t_*_${flavor}_${corner_code}_nldm_*.lib*]]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty [file join $platform lib NLDM $macro.lib]
}
