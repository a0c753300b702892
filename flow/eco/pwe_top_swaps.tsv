# ============================================================================
# pwe_top_swaps.tsv: threshold swaps on the routed top
# ============================================================================
# The flat run of r36's layouts read the prefetcher's scan inputs 5 and 6
# 7.7 and 0.3 ps over their 305 ps budget at 833 ps, where the port's buffers
# drive 18 to 24 fF of wire to the prefetcher's pins at 84 ps of slew, and
# slice 3's reset pin 1.9 ps inside its 100 ps. Each path keeps 24 ps or more
# of hold at FF.
#
# cell	master	new master
input1158	BUFx6f_ASAP7_75t_L	BUFx6f_ASAP7_75t_SL
rebuffer3504	BUFx12f_ASAP7_75t_L	BUFx12f_ASAP7_75t_SL
hold6666	BUFx4f_ASAP7_75t_L	BUFx4f_ASAP7_75t_SL
input1159	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL
hold6639	BUFx6f_ASAP7_75t_L	BUFx6f_ASAP7_75t_SL
load_slew6737	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL
_06309_	INVx8_ASAP7_75t_L	INVx8_ASAP7_75t_SL
