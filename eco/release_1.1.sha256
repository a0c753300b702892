# ============================================================================
# release_1.1.sha256: routed outputs of release 1.1, run r15
# ============================================================================
# make signoff rebuilds release 1.1 from rtl/, and make release11-check holds
# its layouts to these checksums, taken from r15 (make signoff at a0b0cf5).
e4fa88250ce26852f71d24caa161d4967b465efee7570ee0d5c200fa764b7cbb  pwe_slice/final.def
982610711b1bc28b232741db5772f6915687d0b0a8d5b9ff06e71e848a0d1abb  pwe_slice/final.gds
b67899d887b478f272610753585a72665f366d77600015155c4b3f84895b8ba2  pwe_prefetch/final.def
db162ba7cd673bae9f4ab617fd436ef617a464a9ba1931cd88a67b8e63cd7221  pwe_prefetch/final.gds
02f3047db398e4f7db043e58ac2ebc70f7b0057c6ef967d68b69895d639ff718  pwe_top/final.def
426461df298b8ca8113835ffa4b19864227cc64640a6d2a00040764bf61d3a85  pwe_top/final.gds
