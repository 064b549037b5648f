# the top's power and drop with each macro at 3 mW, as the requirements take it for the drop. the locked
# macro_mw of 3.0 is added to the macro model's own 6.2 mW, so the whole sign-off counts 9.2 mW a macro and each
# slice at its own run's 83.8 mW. here each slice counts 34.2 mW: its run's 10.2 mW outside the macros plus eight
# macros at 3 mW. run with --only power,ir; the whole sign-off is signoff/lda_top.toml
include = ["signoff/lda_top.toml"]

[power]
macro_mw.lda_slice = 34.2
