# Push rule

[options]
mode prove
depth 1

[engines]
smtbmc

[script]
read_slang -D FUNCTIONAL chirp_pkg.sv age_counter.sv deadline_timer.sv chirp_sender.sv slot_arbiter.sv chirp_tracker.sv --top chirp_tracker
chformal -remove
proc
flatten
opt_clean
# Prove that a push comes only with a load into a buffer that is not full
add -assert u_arbiter.push_allowed

[files]
build/equivalence/lemma/rtl/chirp_pkg.sv
build/equivalence/lemma/rtl/age_counter.sv
build/equivalence/lemma/rtl/deadline_timer.sv
build/equivalence/lemma/rtl/chirp_sender.sv
build/equivalence/lemma/rtl/slot_arbiter.sv
build/equivalence/lemma/rtl/chirp_tracker.sv
