# Lane miter as an AIG, with the assumptions as constraints
async2sync
chformal -assume -early
chformal -live -fair -cover -remove
opt_clean
formalff -setundef -clk2ff -ff2anyinit
setundef -undriven -anyseq
setattr -unset keep
opt -fast
techmap
opt -fast
memory_map -formal
simplemap
dffunmap
aigmap
opt_clean
stat
