# Sequential equivalence of core_crossing before and after the counters'
# carry flags (runs/flow-pass14.rst). gold.sv is the module at the commit
# named in run.sh, gate.sv the working tree's; run.sh writes both. Registers
# keep their names, so equiv_make pairs them; the new flag registers have no
# partner, and describe the counter's value from the second cycle on,
# whatever they held, since each cycle loads them from the same sums and
# carries that the counter loads. The induction therefore takes three steps:
# arbitrary flags, flags that describe the value, and the step proven.
# read_slang elaborates the synchronizers into both.
read_slang gold.sv gate.sv sync_2ff.sv --top gold --top gate
proc; opt_clean
# gate captures settings only once set_req has been seen low since the core
# reset, so that a request left over from before the reset is acknowledged
# without a capture. gold has no such flag and is not equivalent after a
# reset. The flag is tied high in gate to prove everything else, and the
# reset runs of the bench cover the flag itself.
cd gate
connect -set set_req_seen_low 1'b1
cd ..
opt_clean
memory_map; opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef -seq 3
equiv_induct -undef -seq 3
equiv_status -assert
