# ============================================================================
# pdn.tcl: power grid of a partition or of the top
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc flow_straps {grid layer} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width   $::env(PDN_${layer}_WIDTH) \
    -spacing $::env(PDN_${layer}_SPACING) \
    -pitch   $::env(PDN_${layer}_PITCH) \
    -offset  $::env(PDN_${layer}_OFFSET)
}

if {$::env(FLOW_PLAN_LEVEL) ne "top"} {
  # --------------------------------------------------------------------------
  # Partition: M1 rails, M5 and M6 straps, supply pins on M6
  # --------------------------------------------------------------------------
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
  add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
  flow_straps core M5
  flow_straps core M6
  add_pdn_connect -grid core -layers {M1 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM supply pins on M4, joined by the M5 straps that cross them
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(FP_SRAM_MASTER) \
    -halo $::env(FP_MACRO_HALO)
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # --------------------------------------------------------------------------
  # Top: M1 rails in the strips, hub and station, M7, M8 and M9 straps
  # --------------------------------------------------------------------------
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
  add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
  flow_straps core M7
  flow_straps core M8
  flow_straps core M9
  add_pdn_connect -grid core -layers {M1 M7}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9}

  # Partitions join on their M6 supply pins. The default M6 to M7 via arrays
  # stand closer than the cut spacing rule allows.
  define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells $::env(FP_PARTITION_MASTERS) -halo $::env(FP_MACRO_HALO)
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
}

pdngen

# Every supply pin on its net
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}

flow_save
