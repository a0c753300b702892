# ============================================================================
# faults.mk: faults planted in a copy of the hand-off
# ============================================================================

HANDOFF_BAD_VIEW       := pwe_prefetch/pwe_prefetch_ff.lib
HANDOFF_BAD_CELL       := AND5x1_ASAP7_75t_SL
HANDOFF_BAD_SDC_EDIT   := s/^set_clock_uncertainty -setup 30.0000 clk$$/set_clock_uncertainty -setup 45.0000 clk/
HANDOFF_BAD_SPEF       := pwe_prefetch/pwe_prefetch_tt.spef

# A view whose grade is given as its period
HANDOFF_BAD_GRADE_VIEW := pwe_prefetch/pwe_prefetch_1200_shift_ff.sdc
HANDOFF_BAD_GRADE      := 833
