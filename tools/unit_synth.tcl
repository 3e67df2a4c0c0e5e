# Synthesis of one unit alone, for its cells and area
#
# Arguments: output folder, threads, unit (module name), then the
# libraries. The unit is built with the engine's settings (the same
# barred cells and register policy) at the engine's clock period, with
# no constraint at its ports, so that two versions of a unit can be set
# against each other; its figures are not those of the unit inside the
# engine, whose boundary logic synthesis optimizes across.

lassign $argv out_dir threads unit
puts "unit synthesis: $unit, writing to $out_dir with $threads threads"
set_thread_count $threads

foreach library [lrange $argv 3 end] {
  read_liberty $library
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [lsort [glob rtl/*.sv]]
set package rtl/rre_pkg.sv
set sources [linsert [lsearch -all -inline -not -exact $sources $package] 0 $package]
read_rtl -top $unit {*}$sources
link_design $unit
set_dont_touch [get_cells -hierarchical *u_icg*]

create_clock -name clk -period 943.0 [get_ports clk]

synthesize
write_netlist $out_dir/$unit.v
report_cell_usage -flat > $out_dir/$unit.cells.txt
puts "unit synthesis: done"
