# ============================================================================
# pwe_prefetch_swaps.tsv: threshold swaps on the routed prefetcher
# ============================================================================
# Sign-off read the path from ret_in_credit[9] to u_window.credits[18] 3.5 ps
# short at SS and 833 ps, behind the port's hold cell and its LVT buffer.
#
# cell	master	new master
port_buffer_787	BUFx4f_ASAP7_75t_L	BUFx4f_ASAP7_75t_SL
