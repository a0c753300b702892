# ============================================================================
# pnr_settings.tcl: place-and-route tool settings beyond OpenROAD's
# ============================================================================

# Hold repair with a margin also pads ends that meet the margin narrowly, up
# to 0.6 % of the area. This option pads only the ends that miss the margin.
set ::flow_hold_missed_only {-hold_missed_only}

# The tool's repair also buffers nets into and over hardened blocks against
# switching neighbours, which no limit asks for. At the top those buffers
# landed in the strips, 80 um from their nets, and cost up to 540 ps.
# It is kept in the database, so it is set once a stage has read one.
if {[info exists ::env(REPAIR_NOISE_CURES)] && !$::env(REPAIR_NOISE_CURES) &&
    [ord::get_db_block] ne "NULL"} {
  set_signoff_parts -noise_cures 0
}
