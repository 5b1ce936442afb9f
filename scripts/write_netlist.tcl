# Netlist of a level's last database, for the scan and equivalence checks
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl

# Database, or a netlist that the flow wrote
set source $::env(SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro [lsort -unique [list $map_macro $dwell_macro $buffer_macro]] {
    read_lef $sram_dir/lef/$macro.lef
  }
  if {[info exists ::env(EXTRA_LEF)] && $::env(EXTRA_LEF) ne ""} {
    read_lef $::env(EXTRA_LEF)
  }
  read_verilog $source
  link_design $::env(DESIGN)
}

# Ports that the reference lacks
set removed_ports {}
if {[info exists ::env(REMOVE_PORTS)]} {
  foreach bterm [[block] getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        lappend removed_ports [$bterm getName]
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
}
puts "ports removed: [llength $removed_ports]"

# Physical-only cells
# Fill, decap and antenna cells drive nothing, so any master without an output is left out.
set physical {}
if {[info exists ::env(REMOVE_PHYSICAL)] && $::env(REMOVE_PHYSICAL)} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] in {SIGNAL CLOCK}} {
          incr outputs
        }
      }
      if {!$outputs} {
        lappend physical [$master getName]
      }
    }
  }
}
set left_out 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
puts "physical-only cells left out: $left_out"

write_verilog -remove_cells $physical $::env(NETLIST)
