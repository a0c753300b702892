# ============================================================================
# registers.txt: registers whose next state ECO 1 changes
# ============================================================================
u_core0.error_pulse
u_core1.error_pulse
u_core2.error_pulse
u_core3.error_pulse
