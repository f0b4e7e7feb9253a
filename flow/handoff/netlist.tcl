# Netlist of a routed database, without fill, taps and decaps
read_db $::env(HANDOFF_DB)

# Physical-only cells have no Liberty view, and a timer would take each of
# them for a black box.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_masters [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_masters $::env(HANDOFF_NETLIST)
puts "netlist $::env(HANDOFF_NETLIST): [llength $physical_masters] physical-only masters left out"
