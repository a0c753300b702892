# ============================================================================
# pwe_slice_1200.sdc: window slice constraints, 1200 MHz grade
# ============================================================================

set pwe_grade 1200
source constraints/pwe_slice.sdc
