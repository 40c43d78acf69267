# Arbiter lemma

[options]
mode prove

[engines]
abc pdr

[script]
read_slang -D FUNCTIONAL chirp_pkg.sv slot_arbiter.sv --top slot_arbiter
chformal -remove
proc
# Assume the push rule and start from zeros
add -assume push_allowed
setundef -zero -init

# Prove a pushed entry at the read pointer of a buffer that is not empty
add -assert head_pushed
opt_clean

[files]
build/equivalence/lemma/rtl/chirp_pkg.sv
build/equivalence/lemma/rtl/slot_arbiter.sv
