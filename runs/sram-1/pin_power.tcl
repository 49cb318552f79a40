# Power that OpenSTA gives one fakeram_256x64 at 1.06 GHz from the kit's
# Liberty: the clock alone, then every other input toggling 0.93 times a
# cycle (the rate of wd_in in the slice's virus run). Run with sta from
# this folder.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_verilog one_macro.v
link_design one_macro
create_clock -name clk -period 0.943 [get_ports clk]
set_power_activity -input -activity 0.0
puts "clock only:"
report_power -instances [get_cells u_macro] -digits 6
set_power_activity -input -activity 0.93
puts "every input at 0.93 toggles a cycle:"
report_power -instances [get_cells u_macro] -digits 6
