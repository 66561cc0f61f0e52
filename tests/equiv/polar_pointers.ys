# Sequential equivalence of the polar pointer tables before and after the
# crossbar select split (runs/rtl-pointer-select.rst). gold.sv is the module
# at the commit named in run.sh, gate.sv the working tree's; run.sh writes
# both. The tables keep their names, so equiv_make pairs them, and the select
# outputs are proven two cycles deep. -undef lets the gate differ only where
# the gold reads an array out of range (a stage code of 6 or 7, which the
# sequencer never gives).
read_slang gold.sv gate.sv --top gold --top gate
proc; opt_clean
memory_map; opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef -seq 2
equiv_induct -undef -seq 2
equiv_status -assert
