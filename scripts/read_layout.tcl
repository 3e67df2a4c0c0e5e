# Placed layout loader

# Read a flow setting from flow/config.mk
proc flow_setting { name } {
  if { ![info exists ::flow_config] } {
    set file [open [file join $::project_dir flow config.mk]]
    set ::flow_config [read $file]
    close $file
  }
  if { ![regexp -line "^(?:export +)?$name +\\??= *(.*)\$" $::flow_config -> value] } {
    error "setting $name is not in flow/config.mk"
  }
  return [string trim $value]
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7]

# Read the technology, cells and macros
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro [flow_setting MACRO_MASTERS] {
  read_lef [file join $platform_dir lef $macro.lef]
}

# Read the layout
if { ![file exists $layout_def] } {
  error "layout $layout_def is missing"
}
read_def $layout_def
