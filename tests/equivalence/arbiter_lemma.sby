# Arbiter lemma: a buffer that is not empty has a pushed entry at its read pointer

[options]
mode prove

[engines]
abc pdr

[script]
read_slang -D FUNCTIONAL chirp_pkg.sv slot_arbiter.sv --top slot_arbiter
chformal -remove
proc
add -assert head_pushed
add -assume push_allowed
setundef -zero -init
opt_clean

[files]
build/equivalence/lemma/rtl/chirp_pkg.sv
build/equivalence/lemma/rtl/slot_arbiter.sv
