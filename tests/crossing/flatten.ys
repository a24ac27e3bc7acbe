proc
memory
flatten
async2sync
dffunmap
opt_clean
