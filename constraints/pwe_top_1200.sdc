# ============================================================================
# pwe_top_1200.sdc: engine top level constraints, 1200 MHz grade
# ============================================================================

set pwe_grade 1200
source constraints/pwe_top.sdc
