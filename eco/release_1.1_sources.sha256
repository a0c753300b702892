# ============================================================================
# release_1.1_sources.sha256: testbench, model and cases of release 1.1
# ============================================================================
# ECO changes to these go into patches under eco/, so the checkout keeps
# release 1.1's. make release11-sources-check holds them to this list.
acda5f494657ae8d2c36722814ae2db0d045b64ed9f69f199ce2f04e13bc1688  model/gen_cases.py
7e38eb89c747beaa036cd94966686821093db3d2bdeb61be7240256b9d300e9f  model/model.mk
4b796a37fe35ba85ad1088c049190466c0e73dc41310045aad2b2da07ceaaa7b  model/murphi/pwe_messages.m
f49e40b1646c0b3ba03d9aa005d6e4d96a7f01b2616ed3f8a9190c6e630208ad  model/murphi/pwe_pipeline.m
2c9bbf5b9024b3c3db00f0e733d73dbc6a843af9569d3db29a7adc65e81dde8d  model/pwe_model.py
8c3db8ef2c6c5ef4ebab3296624a81b3bfe26e579f467a740069c066009671a3  tb/latency_netlist.py
36d82f33f95b4a6b553577c805ddb6d734be08b7279f77177ea53e413d0151e2  tb/netlist.mk
10cdcfa2efe6d1cacf716d7c46c9f3d58cdd551ee1dbcda04867f0834e9e3659  tb/pwe_latency_tb.sv
df11bf5863f401e5b0bc3c2972cceb25073358c044401a89128c3eee0257cfc5  tb/pwe_tb.sv
4514b0a99b627598eb9b836413eaeb21e9dfdbb6510cd31808e69ae0b68d4544  tb/pwe_tb_pkg.sv
ad3707a490a931d1ec8824b0c5d8dabd84e9d472a2fca046785653c86c7e8d89  tb/tb.mk
637c27e25581dfb37ddc988f965a365e5a9c9e042661ceae093d01bec7b0969b  tests/cases/advance_end_cmd.hex
9527e3b6fed5ddd02b9dad65cc9a0017ece187402f8e0e38716d7cd0b7698eed  tests/cases/advance_end_err.hex
2271c544a0a049cdd73855aeebf3d4ba80f850484a6e4dad21b8771edc294bb8  tests/cases/advance_end_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/advance_end_flip.hex
f1d63f83d4dfb5309814da7dde9a8467bcc13cbedb3f5f4d1129411c9bd6ebfc  tests/cases/core_reset_cmd.hex
3846123335fb54a32887408ae48c5fdc9a7e1e19aa293f4efd39c3249bf94d50  tests/cases/core_reset_err.hex
8783ffd1ab91b9f2a0270052d7cb81174df77cd7264a5e4d1efaa76074a1b61b  tests/cases/core_reset_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/core_reset_flip.hex
ce1499b34e34a7fa0f66cba1dd92da6d23554d2aec310ffb8366168491ad5d55  tests/cases/credit_burst_cmd.hex
5b59749cdb80fb3115fd69bc30dd9fd9fd9d40947c3602b039fd73ac3e9e10c0  tests/cases/credit_burst_err.hex
cc41da209e2a9d039974790411d5eca82dd8529051696269e8b8532607a645e3  tests/cases/credit_burst_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/credit_burst_flip.hex
d1ae3d9be8b46f712eff7f4c950d4d2de4608739d7b03659025acc13004e610d  tests/cases/ecc_cmd.hex
506a025715361e66aa6e961f9d162f203be90c51a5bad9c11c9ef0c8a1b0f23d  tests/cases/ecc_err.hex
3f62c275a53243e27c70e80f321457e435fde54f89d87d540c9e670b1d344630  tests/cases/ecc_exp.hex
32289ddaae2aacee4a72e6614b2c1afa498c98127bd3cf14d1bc415dd4d31c22  tests/cases/ecc_flip.hex
2ee079dd0321976bcf0085aa7ffd761ade9a6ed35e38dbe4e2f90fea6d05ba46  tests/cases/limits_cmd.hex
71f637d338f43b5a82192297a14a354ec121b12199617adb98672f0ec7f6c075  tests/cases/limits_err.hex
1cf4c52376f9532b406f2d97703b5d74be05d7a9b24480fc59521f1ba20c71fe  tests/cases/limits_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/limits_flip.hex
ca55827b0428f8d46d61650c509e169d882b809ba785ac84851b1299dae9bb53  tests/cases/long_cmd.hex
c2c27cdcd906e06492b3a7d7110f1b85371440f5834aafb00de76a4df4436c7f  tests/cases/long_err.hex
528ad65573170f69f7b069ea90777f7fc6bc2ac95325555672f5e5bb73260c4d  tests/cases/long_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/long_flip.hex
b4f74bd6287507ee866b859369ab1652f639d6a014837537586b264b48d91c5a  tests/cases/offsets_cmd.hex
506a025715361e66aa6e961f9d162f203be90c51a5bad9c11c9ef0c8a1b0f23d  tests/cases/offsets_err.hex
a7516c46edac6c4be916d5450fa5b4d461bd6205826a8ce7c4452423bacb55d8  tests/cases/offsets_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/offsets_flip.hex
fbfccbeeac57788a6193347f29e6a12ae1ec6a20076879122893fde193b4a92d  tests/cases/reopen_cmd.hex
047c2b34ae68ebda89ee1ef4bf1ec8753deb528b7e1554648d8dfec8f8118e24  tests/cases/reopen_err.hex
81d4d61af60515e54f0c73a13e4f2934f647e39b782f7938790776c34801e970  tests/cases/reopen_exp.hex
d839e2d4f9f0e4fd05a04807af587b055e8c568fae8710cbcbf0c6da43456743  tests/cases/reopen_flip.hex
02340591870a9cb788a62b1e2008bbbee9e9b07162eb0f46a56b225cd77feff3  tests/cases/ring_regs_cmd.hex
7a03c33f4138f41a5b98db4bf984e8f0e8c163c5ee14dbd82b339985382e9a98  tests/cases/ring_regs_err.hex
152a091b02defa0b8fea6648e23fcfe39a8ca840e469cb025417b8a2c4d791f0  tests/cases/ring_regs_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/ring_regs_flip.hex
fdee3a8924e9aab7467cfb0ecaafc79cbf9a0ad7d2d487e342babbacc1c075b5  tests/cases/ring_regs_ring.hex
d2cfb9cabf4614a2449da61f704fd70810c86f7ad37969bde3b8bd7c7da8ccca  tests/cases/ring_reset_cmd.hex
5d30fc4be40dfc2fa0c75478efb45848f5d054a8e49fef4cbc88b9ad875d1ed7  tests/cases/ring_reset_err.hex
881be15e419580186c1584491d6b136e104b659bbf013d11658de9dfad5efeff  tests/cases/ring_reset_exp.hex
2b60d37deba9d37c9e2567e7da5d945399922f5cc9336da1bbd632252ac3c8cf  tests/cases/ring_reset_flip.hex
740ff40a28b59dbd33047fa373f7ddec11151aea3b00e93b05dd735355d1905e  tests/cases/short_cmd.hex
44c1c823a53a3b87f475e14cdf1e76ff23fe0f2eed5e58c8d432748489696a90  tests/cases/short_err.hex
bdb57446f262b63cdb2d53da7638d10ca43e0362e2d54d901169e06e0d3f2154  tests/cases/short_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/short_flip.hex
4f1ea77ff787ee03753a37608775abaaa8495ddf74dc4530d031bba3f7e076bc  tests/cases/workload_cmd.hex
506a025715361e66aa6e961f9d162f203be90c51a5bad9c11c9ef0c8a1b0f23d  tests/cases/workload_err.hex
ab1bb1d3b3f97f484a7cae1c575135086f4c8e6318c168d04b22dacc409104fa  tests/cases/workload_exp.hex
d7410941bc06a7ff0a897297e6035f225b5dfd23afe86be22ba721d468bed3e9  tests/cases/workload_flip.hex
