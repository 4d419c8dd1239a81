set_thread_count $::env(NUM_THREADS)
read_db $::env(DATABASE)

# NETLIST FOR SIMULATION
# Cells without signal pins (taps, fill, decap) have no simulation model.
if {$::env(STAGE) eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
  exit
}

# VIEWS AND CONSTRAINTS
# Power is taken at the typical corner, as the sign-off power check does.
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation > $::env(REPORT_DIR)/annotation.txt
report_activity_annotation -report_unannotated > $::env(REPORT_DIR)/unannotated.txt

# POWER
report_power > $::env(REPORT_DIR)/power.txt
report_power -format json -digits 6 > $::env(REPORT_DIR)/power.json
