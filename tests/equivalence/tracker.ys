# Tracker equivalence check

# Read the design's tracker and assume the arbiter lemma in it
read_slang -D FUNCTIONAL design/rtl/chirp_pkg.sv design/rtl/age_counter.sv design/rtl/deadline_timer.sv design/rtl/chirp_sender.sv design/rtl/slot_arbiter.sv design/rtl/chirp_tracker.sv --top chirp_tracker
chformal -remove
proc
flatten
opt_clean
add -assume u_arbiter.head_pushed
rename chirp_tracker design
design -stash design

# Read the mutant's tracker in the same way
read_slang -D FUNCTIONAL mutant/rtl/chirp_pkg.sv mutant/rtl/age_counter.sv mutant/rtl/deadline_timer.sv mutant/rtl/chirp_sender.sv mutant/rtl/slot_arbiter.sv mutant/rtl/chirp_tracker.sv --top chirp_tracker
chformal -remove
proc
flatten
opt_clean
add -assume u_arbiter.head_pushed
rename chirp_tracker mutant
design -stash mutant

# Match the ports and every named signal but those in unmatched.txt
design -copy-from design -as design design
design -copy-from mutant -as mutant mutant
equiv_make -blacklist unmatched.txt design mutant equiv
hierarchy -top equiv

# Prove all matches together by induction from equal states
equiv_simple -seq 2
equiv_induct -set-assumes -seq 2
equiv_status -assert
