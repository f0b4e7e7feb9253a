# Netlist of a DEF, for the timing sessions
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lef [expr {[info exists ::env(EXPORT_LEFS)] ? $::env(EXPORT_LEFS) : {}}] {
  read_lef $lef
}

foreach name {EXPORT_DEF EXPORT_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL input: $name is not set"
    exit 2
  }
}
if {![file isfile $::env(EXPORT_DEF)]} {
  puts "FAIL input: no DEF at $::env(EXPORT_DEF)"
  exit 2
}
read_def $::env(EXPORT_DEF)
file mkdir [file dirname $::env(EXPORT_NETLIST)]
write_verilog $::env(EXPORT_NETLIST)
puts "written $::env(EXPORT_NETLIST)"
