# ============================================================================
# pnr_settings.tcl: place-and-route tool settings beyond OpenROAD's
# ============================================================================

# The tool's repair also buffers nets into and over hardened blocks against
# switching neighbours, which no limit asks for. At the top those buffers
# landed in the strips, 80 um from their nets, and cost up to 540 ps.
# It is kept in the database, so it is set once a stage has read one.
if {[info exists ::env(REPAIR_NOISE_CURES)] && !$::env(REPAIR_NOISE_CURES) &&
    [ord::get_db_block] ne "NULL"} {
  set_signoff_parts -noise_cures 0
}
