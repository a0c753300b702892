# ============================================================================
# pwe_prefetch_1200.sdc: prefetch partition constraints, 1200 MHz grade
# ============================================================================

set pwe_grade 1200
source constraints/pwe_prefetch.sdc
